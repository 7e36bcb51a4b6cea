include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE all ci signoff release pictures unit-control synth-osd_part floorplan-osd_part pdn-osd_part scan-swap-osd_part place-osd_part \
	stitch-osd_part report-osd_part check-floorplan-osd_part check-routed-osd_part equivalence-osd_part \
	cts-osd_part route-osd_part final-osd_part netlist-osd_part \
	synth-gemshorn place-gemshorn report-gemshorn check-floorplan-gemshorn check-routed-gemshorn

all: place-osd_part check-floorplan-osd_part

# The test command of continuous integration.
ci:
	scripts/ci.sh

# Both levels from RTL to GDS, sign-off of each and the project's own checks on the final netlists.
signoff:
	scripts/signoff.sh

# The same from a clean clone, with the release bars: nothing may be open.
release:
	scripts/signoff.sh release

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
PART := build/osd_part
PART_SOURCES ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv)
PART_FLOW := flow/common.tcl
PART_SDC := $(wildcard constraints/osd_part.*.sdc)
PART_ENV := BUILD_DIR=$(PART) NETLIST=$(PART)/synth/osd_part.v
PART_CORNERS := flow/corners.tcl
KLAYOUT ?= klayout

synth-osd_part: $(PART)/synth/osd_part.v
floorplan-osd_part: $(PART)/1_floorplan.odb
pdn-osd_part: $(PART)/2_pdn.odb
scan-swap-osd_part: $(PART)/3_scan_swap.odb
stitch-osd_part: $(PART)/5_scan_stitch.odb
report-osd_part: $(PART)/6_report.func.paths.txt $(PART)/6_report.bist.paths.txt $(PART)/6_report.shift.paths.txt
place-osd_part: $(PART)/4_place.odb report-osd_part
cts-osd_part: $(PART)/7_cts.odb
route-osd_part: $(PART)/final.odb
final-osd_part: $(PART)/final.gds

$(PART)/synth.sums: $(PART_SOURCES) tools/synth.tcl $(PART_SDC) FORCE
	$(sums)
$(PART)/synth/osd_part.v: $(PART)/synth.sums
	@mkdir -p $(@D)
	$(call synthesize,osd_part,constraints/osd_part.func.sdc,$(@D),$(PART_SOURCES))
	@grep FLOW-040 $(@D)/synth.log

$(PART)/floorplan.sums: $(PART)/synth/osd_part.v flow/osd_part/floorplan.tcl $(PART_FLOW) $(PART_SDC) FORCE
	$(sums)
$(PART)/1_floorplan.odb: $(PART)/floorplan.sums
	$(PART_ENV) $(call layout,flow/osd_part/floorplan.tcl,$(PART)/1_floorplan.log)
	@grep '^outline' $(PART)/1_floorplan.log

$(PART)/pdn.sums: $(PART)/1_floorplan.def flow/osd_part/pdn.tcl $(PART_FLOW) FORCE
	$(sums)
$(PART)/2_pdn.odb: $(PART)/pdn.sums
	$(PART_ENV) $(call layout,flow/osd_part/pdn.tcl,$(PART)/2_pdn.log)

$(PART)/scan_swap.sums: $(PART)/2_pdn.def flow/osd_part/scan_swap.tcl $(PART_FLOW) $(PART_SDC) FORCE
	$(sums)
$(PART)/3_scan_swap.odb: $(PART)/scan_swap.sums
	$(PART_ENV) $(call layout,flow/osd_part/scan_swap.tcl,$(PART)/3_scan_swap.log)

$(PART)/place.sums: $(PART)/3_scan_swap.def flow/osd_part/place.tcl $(PART_FLOW) $(PART_SDC) FORCE
	$(sums)
$(PART)/4_place.odb: $(PART)/place.sums
	$(PART_ENV) $(call layout,flow/osd_part/place.tcl,$(PART)/4_place.log)

$(PART)/scan_stitch.sums: $(PART)/4_place.def flow/osd_part/scan_stitch.tcl $(PART_FLOW) $(PART_SDC) FORCE
	$(sums)
$(PART)/5_scan_stitch.odb: $(PART)/scan_stitch.sums
	$(PART_ENV) $(call layout,flow/osd_part/scan_stitch.tcl,$(PART)/5_scan_stitch.log)

$(PART)/report.sums: $(PART)/5_scan_stitch.def flow/osd_part/report.tcl $(PART_FLOW) $(PART_SDC) FORCE
	$(sums)
$(PART)/6_report.%.paths.txt: $(PART)/report.sums
	MODE=$* $(PART_ENV) $(call layout,flow/osd_part/report.tcl,$(PART)/6_report.$*.log)
	@head -1 $@

$(PART)/cts.sums: $(PART)/5_scan_stitch.def flow/osd_part/cts.tcl $(PART_FLOW) $(PART_CORNERS) $(PART_SDC) FORCE
	$(sums)
$(PART)/7_cts.odb: $(PART)/cts.sums
	$(PART_ENV) $(call layout,flow/osd_part/cts.tcl,$(PART)/7_cts.log)
	@grep -E '^(slow|fast) |^cells' $(PART)/7_cts.log | tail -5

$(PART)/route.sums: $(PART)/7_cts.def flow/osd_part/route.tcl $(PART_FLOW) $(PART_CORNERS) $(PART_SDC) FORCE
	$(sums)
$(PART)/final.odb: $(PART)/route.sums
	$(PART_ENV) $(call layout,flow/osd_part/route.tcl,$(PART)/8_route.log)
	@grep -E '^(slow|fast) |^overflow|^router violations|^cells' $(PART)/8_route.log | tail -12

# Routed netlist, for simulation and flat timing.
netlist-osd_part: $(PART)/final.v
$(PART)/netlist.sums: $(PART)/final.def flow/write_netlist.tcl FORCE
	$(sums)
$(PART)/final.v: $(PART)/netlist.sums
	DB=$(PART)/final.odb OUT=$@ $(PART_ENV) $(call layout,flow/write_netlist.tcl,$(PART)/9_netlist.log)

# The register files have no layout of their own, so their cells stay empty in the stream.
$(PART)/gds.sums: $(PART)/final.def flow/stream_gds.py FORCE
	$(sums)
$(PART)/final.gds: $(PART)/gds.sums
	$(KLAYOUT) -zz -rd def_file=$(PART)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd empty='fakeregfile_.*' \
		-r flow/stream_gds.py > $(PART)/9_gds.log 2>&1 || { tail -8 $(PART)/9_gds.log; exit 1; }

# A stage writes its DEF beside its database.
$(PART)/%.def: $(PART)/%.odb ;

check-floorplan-osd_part: $(PART)/5_scan_stitch.def
	$(PART_ENV) $(call layout,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)
	@grep -E '^(FAIL|pass|check_floorplan)' $(PART)/check_floorplan.log

check-routed-osd_part: $(PART)/final.def
	CHECK_DEF=$(PART)/final.def CHECK_ROUTED=1 $(PART_ENV) $(call layout,scripts/check_floorplan.tcl,$(PART)/check_routed.log)
	@grep -E '^(FAIL|pass|check_floorplan)' $(PART)/check_routed.log

equivalence-osd_part: $(PART)/synth/osd_part.v
	$(call equivalence,$(PART)/synth,osd_part,clk_core) rst_n=0 4

# TOP
# The top's rules stand in their own file; these names follow the partition's.
include flow/gemshorn/gemshorn.mk
include flow/handoff.mk
include flow/gemshorn_eco/eco.mk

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
# The routed levels as the README shows them, the top with the release 1.1 ECO, drawn by OpenROAD's viewer
# without a display.
pictures: build/osd_part/final.def build/gemshorn_eco/final.v
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/osd_part/final.def PNG=runs/osd_part-routed.png \
		RESOLUTION=0.3 openroad -no_splash -exit flow/image.tcl > build/osd_part/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/gemshorn_eco/final.def PNG=runs/gemshorn-routed.png \
		RESOLUTION=0.6 PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef openroad -no_splash -exit flow/image.tcl \
		> build/gemshorn/picture.log 2>&1
