include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE all ci signoff signoff-1.3 signoff-grade pictures-1.3 release release-1.3 release-grade grade-checks pictures unit-control synth-osd_part floorplan-osd_part pdn-osd_part scan-swap-osd_part place-osd_part \
	stitch-osd_part report-osd_part check-floorplan-osd_part check-routed-osd_part equivalence-osd_part \
	cts-osd_part route-osd_part final-osd_part netlist-osd_part \
	synth-gemshorn place-gemshorn report-gemshorn check-floorplan-gemshorn check-routed-gemshorn

all: place-osd_part_13 check-floorplan-osd_part_13

# The test command of continuous integration.
ci:
	scripts/ci.sh

# The delivered levels of both speed grades from RTL to GDS, sign-off of each and the project's own checks on
# the final netlists. Either grade's chain also runs alone.
signoff:
	scripts/signoff.sh

signoff-1.3:
	scripts/signoff.sh signoff-1.3

signoff-grade:
	scripts/signoff.sh signoff-grade

# The same from a clean clone, with the release bars: nothing may be open. Its two chains also run alone, each
# from a clean clone of the same commit: release 1.3 at 941 ps and the grade (3 to 3.5 hours each).
release:
	scripts/signoff.sh release

release-1.3:
	scripts/signoff.sh release-1.3

release-grade:
	scripts/signoff.sh release-grade

# The speed grade's own checks alone, on its final netlists as they are built.
grade-checks:
	scripts/signoff.sh grade-checks

# Unit benches of the spine's BIST controller and register handshake.
unit-control:
	tests/unit/control/run.sh

# Each stage keeps the sums of its inputs in a file that is rewritten only when they change, so a stage is
# redone when the content of its inputs changes, not their dates.
define sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PARTITION
# One set of rules serves each build of the partition: release 1.0's and the 1.125 GHz speed grade's.
PART_FLOW := flow/common.tcl
PART_CORNERS := flow/corners.tcl
KLAYOUT ?= klayout

# partition_level LEVEL, BUILD, SOURCES, VT_FLAVORS, EXTRA_INPUTS
# LEVEL names the targets and the constraints (constraints/LEVEL.MODE.sdc); the netlist's top stays osd_part.
define partition_level
$(1)_BUILD := $(2)
$(1)_SOURCES = $(3)
$(1)_SDC := $$(wildcard constraints/$(1).*.sdc) $$(if $$(filter-out osd_part,$(1)),constraints/osd_part.ports.sdc constraints/osd_part.shift.sdc)
$(1)_ENV := BUILD_DIR=$(2) NETLIST=$(2)/synth/osd_part.v SDC=constraints/$(1).func.sdc VT_FLAVORS="$(4)"

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-swap-$(1) stitch-$(1) report-$(1) place-$(1) cts-$(1) route-$(1) \
	final-$(1) netlist-$(1) check-floorplan-$(1) check-routed-$(1) equivalence-$(1)
synth-$(1): $(2)/synth/osd_part.v
floorplan-$(1): $(2)/1_floorplan.odb
pdn-$(1): $(2)/2_pdn.odb
scan-swap-$(1): $(2)/3_scan_swap.odb
stitch-$(1): $(2)/5_scan_stitch.odb
report-$(1): $(2)/6_report.func.paths.txt $(2)/6_report.bist.paths.txt $(2)/6_report.shift.paths.txt
place-$(1): $(2)/4_place.odb report-$(1)
cts-$(1): $(2)/7_cts.odb
route-$(1): $(2)/final.odb
final-$(1): $(2)/final.gds

$(2)/synth.sums: $$($(1)_SOURCES) tools/synth.tcl $$($(1)_SDC) FORCE
	$$(sums)
$(2)/synth/osd_part.v: $(2)/synth.sums
	@mkdir -p $$(@D)
	$$(call synthesize,osd_part,constraints/$(1).func.sdc,$$(@D),$$($(1)_SOURCES))
	@grep FLOW-040 $$(@D)/synth.log

$(2)/floorplan.sums: $(2)/synth/osd_part.v flow/osd_part/floorplan.tcl $(PART_FLOW) $$($(1)_SDC) $(5) FORCE
	$$(sums)
$(2)/1_floorplan.odb: $(2)/floorplan.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/floorplan.tcl,$(2)/1_floorplan.log)
	@grep '^outline' $(2)/1_floorplan.log

$(2)/pdn.sums: $(2)/1_floorplan.def flow/osd_part/pdn.tcl $(PART_FLOW) FORCE
	$$(sums)
$(2)/2_pdn.odb: $(2)/pdn.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/pdn.tcl,$(2)/2_pdn.log)

$(2)/scan_swap.sums: $(2)/2_pdn.def flow/osd_part/scan_swap.tcl $(PART_FLOW) $$($(1)_SDC) FORCE
	$$(sums)
$(2)/3_scan_swap.odb: $(2)/scan_swap.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/scan_swap.tcl,$(2)/3_scan_swap.log)

$(2)/place.sums: $(2)/3_scan_swap.def flow/osd_part/place.tcl $(PART_FLOW) $$($(1)_SDC) $(5) FORCE
	$$(sums)
$(2)/4_place.odb: $(2)/place.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/place.tcl,$(2)/4_place.log)

$(2)/scan_stitch.sums: $(2)/4_place.def flow/osd_part/scan_stitch.tcl $(PART_FLOW) $$($(1)_SDC) FORCE
	$$(sums)
$(2)/5_scan_stitch.odb: $(2)/scan_stitch.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/scan_stitch.tcl,$(2)/5_scan_stitch.log)

$(2)/report.sums: $(2)/5_scan_stitch.def flow/osd_part/report.tcl $(PART_FLOW) $$($(1)_SDC) FORCE
	$$(sums)
$(2)/6_report.%.paths.txt: $(2)/report.sums
	MODE=$$* MODE_SDC=constraints/$(1).$$*.sdc $$($(1)_ENV) $$(call layout,flow/osd_part/report.tcl,$(2)/6_report.$$*.log)
	@head -1 $$@

$(2)/cts.sums: $(2)/5_scan_stitch.def flow/osd_part/cts.tcl $(PART_FLOW) $(PART_CORNERS) $$($(1)_SDC) $(5) FORCE
	$$(sums)
$(2)/7_cts.odb: $(2)/cts.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/cts.tcl,$(2)/7_cts.log)
	@grep -E '^(slow|fast) |^cells' $(2)/7_cts.log | tail -5

$(2)/route.sums: $(2)/7_cts.def flow/osd_part/route.tcl $(PART_FLOW) $(PART_CORNERS) $$($(1)_SDC) $(5) FORCE
	$$(sums)
$(2)/final.odb: $(2)/route.sums
	$$($(1)_ENV) $$(call layout,flow/osd_part/route.tcl,$(2)/8_route.log)
	@grep -E '^(slow|fast) |^overflow|^router violations|^cells' $(2)/8_route.log | tail -12

# Routed netlist, for simulation and flat timing.
netlist-$(1): $(2)/final.v
$(2)/netlist.sums: $(2)/final.def flow/write_netlist.tcl FORCE
	$$(sums)
$(2)/final.v: $(2)/netlist.sums
	DB=$(2)/final.odb OUT=$$@ $$($(1)_ENV) $$(call layout,flow/write_netlist.tcl,$(2)/9_netlist.log)

# The register files have no layout of their own, so their cells stay empty in the stream.
$(2)/gds.sums: $(2)/final.def flow/stream_gds.py FORCE
	$$(sums)
$(2)/final.gds: $(2)/gds.sums
	$$(KLAYOUT) -zz -rd def_file=$(2)/final.def -rd gds_file=$$@ -rd platform=$$(PLATFORM_DIR) -rd empty='fakeregfile_.*' \
		-rd flavors="$(subst LVT,L,$(subst RVT,R,$(4)))" -r flow/stream_gds.py > $(2)/9_gds.log 2>&1 || { tail -8 $(2)/9_gds.log; exit 1; }

# A stage writes its DEF beside its database.
$(2)/%.def: $(2)/%.odb ;

check-floorplan-$(1): $(2)/5_scan_stitch.def
	$$($(1)_ENV) $$(call layout,scripts/check_floorplan.tcl,$(2)/check_floorplan.log)
	@grep -E '^(FAIL|pass|check_floorplan)' $(2)/check_floorplan.log

check-routed-$(1): $(2)/final.def
	CHECK_DEF=$(2)/final.def CHECK_ROUTED=1 $$($(1)_ENV) $$(call layout,scripts/check_floorplan.tcl,$(2)/check_routed.log)
	@grep -E '^(FAIL|pass|check_floorplan)' $(2)/check_routed.log

equivalence-$(1): $(2)/synth/osd_part.v
	$$(call equivalence,$(2)/synth,osd_part,clk_core) rst_n=0 4
endef

PART := build/osd_part
PART_SOURCES ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv)
$(eval $(call partition_level,osd_part,$(PART),$(PART_SOURCES),RVT LVT,))

# TOP
# The top's rules stand in their own file; these names follow the partition's.
include flow/gemshorn/gemshorn.mk
include flow/handoff.mk
include flow/gemshorn_eco/eco.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include flow/grade_1125.mk
include flow/grade_1125_checks.mk
include dft/patterns.mk
include tests/survivors/survivors.mk
include tests/interval/interval.mk
include tests/rate/rate.mk

synth-gemshorn: gemshorn-synth
place-gemshorn: gemshorn-place
report-gemshorn: gemshorn-report

check-floorplan-gemshorn: gemshorn-place
	BUILD_DIR=$(GEMSHORN_BUILD) PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef \
		$(call layout,scripts/check_top_floorplan.tcl,$(GEMSHORN_BUILD)/check_top_floorplan.log)
	@grep -E '^(FAIL|pass|check_top_floorplan)' $(GEMSHORN_BUILD)/check_top_floorplan.log

check-routed-gemshorn: gemshorn-route
	CHECK_DEF=$(GEMSHORN_BUILD)/final.def BUILD_DIR=$(GEMSHORN_BUILD) PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef \
		$(call layout,scripts/check_top_floorplan.tcl,$(GEMSHORN_BUILD)/check_routed.log)
	@grep -E '^(FAIL|pass|check_top_floorplan)' $(GEMSHORN_BUILD)/check_routed.log

# LAYOUT PICTURES
# The routed levels as the README shows them, drawn by OpenROAD's viewer without a display: release 1.3's
# partition and top, and (pictures) release 1.0's partition and release 1.2's top.
pictures-1.3: build/osd_part_13/final.def build/gemshorn_13/final.v
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/osd_part_13/final.def \
		PNG=runs/osd_part_13-routed.png RESOLUTION=0.3 openroad -no_splash -exit flow/image.tcl \
		> build/osd_part_13/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/gemshorn_13/final.def \
		PNG=runs/gemshorn_13-routed.png RESOLUTION=0.6 PARTITION_LEF=build/gemshorn_13/views/osd_part.lef \
		openroad -no_splash -exit flow/image.tcl > build/gemshorn_13/picture.log 2>&1

pictures: build/osd_part/final.def build/gemshorn_12/final.v
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/osd_part/final.def PNG=runs/osd_part-routed.png \
		RESOLUTION=0.3 openroad -no_splash -exit flow/image.tcl > build/osd_part/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/gemshorn_12/final.def PNG=runs/gemshorn-routed.png \
		RESOLUTION=0.6 PARTITION_LEF=build/gemshorn_12/views/osd_part.lef openroad -no_splash -exit flow/image.tcl \
		> build/gemshorn_12/picture.log 2>&1
