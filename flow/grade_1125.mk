# SPEED GRADE 1.125 GHZ
# Release 1.3's sources laid out at 888 ps, as the levels osd_part_1125 and gemshorn_1125. The grade shares
# the scripts of the 941 ps levels and adds SLVT, which only its own swap by path places (flow/vt_plan.tcl).
GRADE_VT_FLAVORS := RVT LVT SLVT

# PARTITION
GRADE_PART := build/osd_part_1125
$(eval $(call partition_level,osd_part_1125,$(GRADE_PART),$(R13_PART_SOURCES),$(GRADE_VT_FLAVORS),flow/grade_1125.mk flow/vt_plan.tcl flow/osd_part_1125/pins.tcl))
# The outline and pins of release 1.1. The tree is built of LVT buffers with leaf clusters of up to 40 sinks
# within 50 um, which took the partition's clock latency from 421-451 ps to 283-318 ps at SS in the tree
# builder's estimate (run record of the grade).
osd_part_1125_ENV += OUTLINE="149.688 239.490" PIN_PLACEMENT=flow/osd_part_1125/pins.tcl CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	CLOCK_CLUSTERS="-sink_clustering_size 40 -sink_clustering_max_diameter 50"

# TOP
# The top's rules run again in a make of their own, with the grade's build folder, constraints, sources and
# partition. The patched copy must exist first, because that make lists its sources when it starts.
GRADE_TOP := build/gemshorn_1125
# The partition that the top is laid out against; continuous integration gives the placed one, with no SPEF.
GRADE_PARTITION_DB ?= $(GRADE_PART)/final.odb
GRADE_PARTITION_SPEF ?= $(GRADE_PART)/final.spef
GRADE_TOP_VARIABLES = GEMSHORN_BUILD=$(GRADE_TOP) GEMSHORN_SDC=constraints/gemshorn_1125.func.sdc \
	GEMSHORN_MODE_SDC=constraints/gemshorn_1125.%.sdc \
	GEMSHORN_CONSTRAINTS="$(wildcard constraints/gemshorn_1125.*.sdc) constraints/gemshorn.functional.sdc constraints/gemshorn.shift.sdc" \
	GEMSHORN_SOURCES="$(RELEASE_13_SOURCES)" GEMSHORN_VT_FLAVORS="$(GRADE_VT_FLAVORS)" \
	GEMSHORN_PARTITION_DB=$(GRADE_PARTITION_DB) GEMSHORN_PARTITION_SPEF=$(GRADE_PARTITION_SPEF) \
	GEMSHORN_PARTITION_GDS=$(GRADE_PART)/final.gds GEMSHORN_PARTITION_SDC_LEVEL=osd_part_1125 \
	GEMSHORN_PARTITION_CONSTRAINTS="$(wildcard constraints/osd_part_1125.*.sdc) constraints/osd_part.ports.sdc constraints/osd_part.shift.sdc" \
	GEMSHORN_LAYOUT_OPTIONS="CLOCK_ENTRY=channel CLOCK_BUFFER=BUFx12_ASAP7_75t_L SUPPLY_PINS_INSIDE=1 \
	HOLD_DELAY_PINS=flow/gemshorn_1125/hold_delay_pins.txt" \
	GEMSHORN_EXTRA_INPUTS="flow/grade_1125.mk flow/vt_plan.tcl flow/gemshorn_1125/hold_delay_pins.txt"

.PHONY: gemshorn_1125-views gemshorn_1125-synth gemshorn_1125-place gemshorn_1125-report gemshorn_1125-cts \
	gemshorn_1125-route gemshorn_1125-final gemshorn_1125-netlist
gemshorn_1125-views gemshorn_1125-synth gemshorn_1125-place gemshorn_1125-report gemshorn_1125-cts gemshorn_1125-route \
		gemshorn_1125-final gemshorn_1125-netlist: gemshorn_1125-%: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory gemshorn-$* $(GRADE_TOP_VARIABLES)
