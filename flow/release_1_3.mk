# RELEASE 1.3 CANDIDATE, PARTITION
# The slot planner's repair laid out at 941 ps in release 1.0's outline, under the top gemshorn_13 below.
R13_PART := build/osd_part_13
R13_PART_SOURCES := $(addprefix $(RELEASE_13_SRC)/,$(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv))
$(R13_PART_SOURCES): $(RELEASE_13_SRC)/patched.stamp ;
$(eval $(call partition_level,osd_part_13,$(R13_PART),$(R13_PART_SOURCES),RVT LVT,flow/release_1_3.mk))
osd_part_13_ENV += OUTLINE="149.688 239.490"

# RELEASE 1.3 CANDIDATE, TOP
# Release 1.2's top, its scripts, settings and delay-cell list, laid out again around the candidate partition.
R13_TOP := build/gemshorn_13
RELEASE_13_SOURCES = $(addprefix $(RELEASE_13_SRC)/,$(wildcard rtl/lib/*.sv) $(wildcard rtl/spine/*.sv) $(wildcard rtl/part/*.sv))
R13_TOP_VARIABLES = GEMSHORN_BUILD=$(R13_TOP) GEMSHORN_SOURCES="$(RELEASE_13_SOURCES)" \
	GEMSHORN_PARTITION_DB=$(R13_PART)/final.odb GEMSHORN_PARTITION_SPEF=$(R13_PART)/final.spef \
	GEMSHORN_PARTITION_GDS=$(R13_PART)/final.gds GEMSHORN_PARTITION_SDC_LEVEL=osd_part_13 \
	GEMSHORN_PARTITION_CONSTRAINTS="$(wildcard constraints/osd_part_13.*.sdc) $(wildcard constraints/osd_part.*.sdc)" \
	GEMSHORN_LAYOUT_OPTIONS="RESET_SYNC_REGION=1 HOLD_DELAY_PINS=flow/gemshorn_12/hold_delay_pins.txt" \
	GEMSHORN_EXTRA_INPUTS="flow/release_1_3.mk flow/gemshorn_12/hold_delay_pins.txt"

.PHONY: gemshorn_13-views gemshorn_13-synth gemshorn_13-place gemshorn_13-report gemshorn_13-cts gemshorn_13-route \
	gemshorn_13-final gemshorn_13-netlist check-floorplan-gemshorn_13 check-routed-gemshorn_13
gemshorn_13-views gemshorn_13-synth gemshorn_13-place gemshorn_13-report gemshorn_13-cts gemshorn_13-route \
		gemshorn_13-final gemshorn_13-netlist: gemshorn_13-%: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory gemshorn-$* $(R13_TOP_VARIABLES)

check-floorplan-gemshorn_13 check-routed-gemshorn_13: check-%-gemshorn_13: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-$*-gemshorn $(R13_TOP_VARIABLES)
