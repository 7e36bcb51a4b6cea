# RELEASE 1.3 SOURCES
# Release 1.2's sources (the patched copy) with the slot planner's repair. Every delivered level is built from
# this copy, which is made anew when the copy under it or the patch changes.
RELEASE_13_PATCH := eco/release-1.3.patch
RELEASE_13_SRC := build/eco13/src
.PHONY: eco13-src
eco13-src: $(RELEASE_13_SRC)/patched.stamp
$(RELEASE_13_SRC)/patched.stamp: $(ECO_SRC)/patched.stamp $(RELEASE_13_PATCH)
	rm -rf $(RELEASE_13_SRC) && mkdir -p $(RELEASE_13_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(RELEASE_13_SRC)/
	patch -p1 -s -d $(RELEASE_13_SRC) < $(RELEASE_13_PATCH)
	ln -s ../.. $(RELEASE_13_SRC)/build
	touch $@

# RELEASE 1.3, PARTITION
# Laid out at 941 ps in release 1.0's outline, under the top gemshorn_13 below.
R13_PART := build/osd_part_13
R13_PART_SOURCES := $(addprefix $(RELEASE_13_SRC)/,$(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv))
$(R13_PART_SOURCES): $(RELEASE_13_SRC)/patched.stamp ;
$(eval $(call partition_level,osd_part_13,$(R13_PART),$(R13_PART_SOURCES),RVT LVT,flow/release_1_3.mk))
osd_part_13_ENV += OUTLINE="149.688 239.490"

# RELEASE 1.3, TOP
# Release 1.2's top, its scripts, settings and delay-cell list, laid out again around the new partition.
R13_TOP := build/gemshorn_13
# The partition that the top is laid out against; continuous integration gives the placed one, with no SPEF.
R13_PARTITION_DB ?= $(R13_PART)/final.odb
R13_PARTITION_SPEF ?= $(R13_PART)/final.spef
RELEASE_13_SOURCES = $(addprefix $(RELEASE_13_SRC)/,$(wildcard rtl/lib/*.sv) $(wildcard rtl/spine/*.sv) $(wildcard rtl/part/*.sv))
R13_TOP_VARIABLES = GEMSHORN_BUILD=$(R13_TOP) GEMSHORN_SOURCES="$(RELEASE_13_SOURCES)" \
	GEMSHORN_PARTITION_DB=$(R13_PARTITION_DB) GEMSHORN_PARTITION_SPEF=$(R13_PARTITION_SPEF) \
	GEMSHORN_PARTITION_GDS=$(R13_PART)/final.gds GEMSHORN_PARTITION_SDC_LEVEL=osd_part_13 \
	GEMSHORN_PARTITION_CONSTRAINTS="$(wildcard constraints/osd_part_13.*.sdc) $(wildcard constraints/osd_part.*.sdc)" \
	GEMSHORN_LAYOUT_OPTIONS="RESET_SYNC_REGION=1 HOLD_DELAY_PINS=flow/gemshorn_12/hold_delay_pins.txt" \
	GEMSHORN_EXTRA_INPUTS="flow/release_1_3.mk flow/gemshorn_12/hold_delay_pins.txt"

.PHONY: gemshorn_13-views gemshorn_13-synth gemshorn_13-place gemshorn_13-report gemshorn_13-cts gemshorn_13-route \
	gemshorn_13-final gemshorn_13-netlist check-floorplan-gemshorn_13 check-routed-gemshorn_13 \
	check-power-sources-gemshorn_13
gemshorn_13-views gemshorn_13-synth gemshorn_13-place gemshorn_13-report gemshorn_13-cts gemshorn_13-route \
		gemshorn_13-final gemshorn_13-netlist: gemshorn_13-%: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory gemshorn-$* $(R13_TOP_VARIABLES)

check-floorplan-gemshorn_13 check-routed-gemshorn_13: check-%-gemshorn_13: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-$*-gemshorn $(R13_TOP_VARIABLES)

# The grid is release 1.0's, so the committed bump feed points of release 1.0 serve this top too.
check-power-sources-gemshorn_13: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-power-sources $(R13_TOP_VARIABLES)
