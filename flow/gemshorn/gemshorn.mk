# TOP LEVEL LAYOUT
# Stages run in order, each only when the digest of its inputs differs from the one in its stamp. The digest
# of a stage takes in the stamp of the stage before, so a change reaches every later stage.
GEMSHORN_BUILD ?= build/gemshorn
GEMSHORN_SDC ?= constraints/gemshorn.func.sdc
GEMSHORN_PARTITION_DB ?= build/osd_part/final.odb
GEMSHORN_PARTITION_SPEF ?= build/osd_part/final.spef
GEMSHORN_PARTITION_GDS ?= build/osd_part/final.gds
GEMSHORN_VIEWS ?= $(GEMSHORN_BUILD)/views
GEMSHORN_NETLIST ?= $(GEMSHORN_BUILD)/synth/gemshorn.v
GEMSHORN_SOURCES ?= $(sort $(wildcard rtl/lib/*.sv rtl/spine/*.sv rtl/part/*.sv))
GEMSHORN_MODES ?= func bist shift
GEMSHORN_MODE_SDC ?= constraints/gemshorn.%.sdc
GEMSHORN_CONSTRAINTS ?= $(wildcard constraints/gemshorn.*.sdc)
GEMSHORN_PARTITION_SDC_LEVEL ?= osd_part
GEMSHORN_PARTITION_CONSTRAINTS ?= $(wildcard constraints/osd_part.*.sdc)
GEMSHORN_VT_FLAVORS ?= RVT LVT
# Settings of a speed grade for the layout's scripts, and the files that hold them, which every stage follows.
GEMSHORN_LAYOUT_OPTIONS ?=
GEMSHORN_EXTRA_INPUTS ?=

# The top takes eight threads on cores of its own, so that it can run beside the partition.
GEMSHORN_THREADS ?= 8
GEMSHORN_CPUS ?= 7-14

# A netlist given from outside skips the top's synthesis.
GEMSHORN_SYNTH_STAMP = $(if $(filter $(GEMSHORN_BUILD)/synth/gemshorn.v,$(GEMSHORN_NETLIST)),$(GEMSHORN_BUILD)/synth.stamp)

GEMSHORN_VIEW_FILES := $(GEMSHORN_VIEWS)/osd_part.lef $(addprefix $(GEMSHORN_VIEWS)/osd_part_,ss.lib tt.lib ff.lib)
GEMSHORN_COMMON := flow/common.tcl flow/gemshorn/gemshorn.mk flow/gemshorn/pins.tcl flow/gemshorn/modes.tcl \
	flow/gemshorn/static_tree.tcl flow/gemshorn/clock_entry.tcl

GEMSHORN_ENV = BUILD_DIR=$(GEMSHORN_BUILD) NETLIST=$(GEMSHORN_NETLIST) SDC=$(GEMSHORN_SDC) VT_FLAVORS="$(GEMSHORN_VT_FLAVORS)" \
	$(GEMSHORN_LAYOUT_OPTIONS) \
	PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef PARTITION_LIB=$(GEMSHORN_VIEWS)/osd_part_ss.lib \
	PARTITION_FAST_LIB=$(GEMSHORN_VIEWS)/osd_part_ff.lib

# digest FILES
gemshorn_digest = cat $(1) | sha256sum | cut -c1-16

# gemshorn_run STAMP, INPUTS, COMMANDS
gemshorn_run = @mkdir -p $(dir $(1)); \
	digest=$$($(call gemshorn_digest,$(2))) || exit 1; \
	if [ "$$digest" = "$$(cat $(1) 2>/dev/null)" ]; then echo "$(notdir $(basename $(1))): up to date"; \
	else echo "$(notdir $(basename $(1)))"; rm -f $(1); $(3) && echo $$digest > $(1); fi

# gemshorn_stage STAGE, SCRIPT, INPUTS
gemshorn_stage = $(call gemshorn_run,$(GEMSHORN_BUILD)/$(1).stamp,$(GEMSHORN_COMMON) $(GEMSHORN_EXTRA_INPUTS) flow/gemshorn/$(2) $(3), \
	$(GEMSHORN_ENV) $(call layout,flow/gemshorn/$(2),$(GEMSHORN_BUILD)/$(1).log))

.PHONY: gemshorn gemshorn-views gemshorn-synth gemshorn-place gemshorn-report gemshorn-cts gemshorn-route gemshorn-final \
	gemshorn-netlist gemshorn-force
gemshorn: gemshorn-report
gemshorn-views: $(GEMSHORN_VIEWS)/views.stamp
gemshorn-synth: $(GEMSHORN_BUILD)/synth.stamp
gemshorn-place: $(GEMSHORN_BUILD)/5_scan_stitch.stamp
gemshorn-cts: $(GEMSHORN_BUILD)/7_cts.stamp
gemshorn-route: $(GEMSHORN_BUILD)/8_route.stamp
gemshorn-final: $(GEMSHORN_BUILD)/final.gds
gemshorn-netlist: $(GEMSHORN_BUILD)/final.v
gemshorn-report: $(addprefix $(GEMSHORN_BUILD)/6_report.,$(addsuffix .stamp,$(GEMSHORN_MODES)))
gemshorn-force:

$(GEMSHORN_BUILD)/% $(GEMSHORN_VIEWS)/%: private FLOW_THREADS = $(GEMSHORN_THREADS)
$(GEMSHORN_BUILD)/% $(GEMSHORN_VIEWS)/%: private FLOW_CPUS = $(GEMSHORN_CPUS)

# PARTITION VIEWS
# One session a corner, from the partition's routed database, or from its placed one with no SPEF given.
$(GEMSHORN_VIEWS)/views.stamp: gemshorn-force
	$(call gemshorn_run,$@,$(GEMSHORN_COMMON) flow/abstract.tcl $(GEMSHORN_PARTITION_DB) $(GEMSHORN_PARTITION_SPEF) \
		$(GEMSHORN_PARTITION_CONSTRAINTS), \
		for corner in SS TT FF; do \
		BUILD_DIR=$(GEMSHORN_VIEWS) LEVEL=osd_part SDC_LEVEL=$(GEMSHORN_PARTITION_SDC_LEVEL) VT_FLAVORS="$(GEMSHORN_VT_FLAVORS)" \
		DB=$(GEMSHORN_PARTITION_DB) SPEF=$(GEMSHORN_PARTITION_SPEF) CORNER=$$corner \
		$(call layout,flow/abstract.tcl,$(GEMSHORN_VIEWS)/abstract.$$corner.log) || exit 1; done)
$(GEMSHORN_VIEW_FILES): $(GEMSHORN_VIEWS)/views.stamp

# SYNTHESIS
# The partition stays a black box, timed by its slow view. A synthesis script that ignores the black box
# would build the partition into the top, so the rule stops unless the script reads it.
$(GEMSHORN_BUILD)/synth.stamp: gemshorn-force | $(GEMSHORN_VIEWS)/views.stamp
	$(call gemshorn_run,$@,$(GEMSHORN_SOURCES) $(GEMSHORN_CONSTRAINTS) tools/synth.tcl $(GEMSHORN_VIEWS)/views.stamp, \
		grep -q SYNTH_BLACKBOXES tools/synth.tcl || { echo "tools/synth.tcl reads no SYNTH_BLACKBOXES"; exit 1; }; \
		mkdir -p $(GEMSHORN_BUILD)/synth && SYNTH_LIBERTY=$(GEMSHORN_VIEWS)/osd_part_ss.lib SYNTH_BLACKBOXES=osd_part \
		$(call synthesize,gemshorn,$(GEMSHORN_SDC),$(GEMSHORN_BUILD)/synth,$(GEMSHORN_SOURCES)))
$(GEMSHORN_NETLIST): $(GEMSHORN_BUILD)/synth.stamp

# LAYOUT STAGES
$(GEMSHORN_BUILD)/1_floorplan.stamp: gemshorn-force | $(GEMSHORN_SYNTH_STAMP) $(GEMSHORN_VIEWS)/views.stamp
	$(call gemshorn_stage,1_floorplan,floorplan.tcl,$(GEMSHORN_NETLIST) $(GEMSHORN_CONSTRAINTS) $(GEMSHORN_VIEWS)/views.stamp)

$(GEMSHORN_BUILD)/2_pdn.stamp: gemshorn-force | $(GEMSHORN_BUILD)/1_floorplan.stamp
	$(call gemshorn_stage,2_pdn,pdn.tcl,$(GEMSHORN_BUILD)/1_floorplan.stamp)

$(GEMSHORN_BUILD)/3_scan_swap.stamp: gemshorn-force | $(GEMSHORN_BUILD)/2_pdn.stamp
	$(call gemshorn_stage,3_scan_swap,scan_swap.tcl,$(GEMSHORN_BUILD)/2_pdn.stamp)

$(GEMSHORN_BUILD)/4_place.stamp: gemshorn-force | $(GEMSHORN_BUILD)/3_scan_swap.stamp
	$(call gemshorn_stage,4_place,place.tcl,$(GEMSHORN_BUILD)/3_scan_swap.stamp)

$(GEMSHORN_BUILD)/5_scan_stitch.stamp: gemshorn-force | $(GEMSHORN_BUILD)/4_place.stamp
	$(call gemshorn_stage,5_scan_stitch,scan_stitch.tcl,$(GEMSHORN_BUILD)/4_place.stamp)

# PLACED TIMING
# One report a mode, each with its own constraints.
$(GEMSHORN_BUILD)/6_report.%.stamp: gemshorn-force | $(GEMSHORN_BUILD)/5_scan_stitch.stamp
	$(call gemshorn_run,$@,$(GEMSHORN_COMMON) flow/gemshorn/report.tcl $(GEMSHORN_CONSTRAINTS) \
		$(GEMSHORN_BUILD)/5_scan_stitch.stamp, \
		$(GEMSHORN_ENV) MODE=$* MODE_SDC=$(subst %,$*,$(GEMSHORN_MODE_SDC)) \
		$(call layout,flow/gemshorn/report.tcl,$(GEMSHORN_BUILD)/6_report.$*.log))

# CLOCK TREE, ROUTING
$(GEMSHORN_BUILD)/7_cts.stamp: gemshorn-force | $(GEMSHORN_BUILD)/5_scan_stitch.stamp
	$(call gemshorn_stage,7_cts,cts.tcl,flow/corners.tcl $(GEMSHORN_CONSTRAINTS) $(GEMSHORN_VIEW_FILES) \
		$(GEMSHORN_BUILD)/5_scan_stitch.stamp)
	@grep -E '^(slow|fast) |^cells' $(GEMSHORN_BUILD)/7_cts.log | tail -14

$(GEMSHORN_BUILD)/8_route.stamp: gemshorn-force | $(GEMSHORN_BUILD)/7_cts.stamp
	$(call gemshorn_stage,8_route,route.tcl,flow/corners.tcl $(GEMSHORN_BUILD)/7_cts.stamp)
	@grep -E '^(slow|fast) |^overflow|^router violations|^cells' $(GEMSHORN_BUILD)/8_route.log | tail -12

# GDS
# The partitions' own streams are merged in; the row buffers have no layout of their own and stay empty.
$(GEMSHORN_BUILD)/final.gds: $(GEMSHORN_BUILD)/8_route.stamp $(GEMSHORN_PARTITION_GDS) flow/stream_gds.py
	$(KLAYOUT) -zz -rd def_file=$(GEMSHORN_BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
		-rd empty='fakeregfile_.*' -rd blocks='osd_part=$(GEMSHORN_PARTITION_GDS)' -rd block_lefs=$(GEMSHORN_VIEWS)/osd_part.lef \
		-rd flavors="$(subst LVT,L,$(subst RVT,R,$(GEMSHORN_VT_FLAVORS)))" \
		-r flow/stream_gds.py > $(GEMSHORN_BUILD)/9_gds.log 2>&1 || { tail -8 $(GEMSHORN_BUILD)/9_gds.log; exit 1; }

# Routed netlist, for simulation and flat timing.
$(GEMSHORN_BUILD)/final.v: $(GEMSHORN_BUILD)/8_route.stamp flow/write_netlist.tcl
	DB=$(GEMSHORN_BUILD)/final.odb OUT=$@ PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef BUILD_DIR=$(GEMSHORN_BUILD) \
		$(call layout,flow/write_netlist.tcl,$(GEMSHORN_BUILD)/9_netlist.log)

# BUMP FEED POINTS
# The sign-off configuration includes a committed copy of the points that the grid stage writes.
.PHONY: gemshorn-power-sources check-power-sources
gemshorn-power-sources: $(GEMSHORN_BUILD)/2_pdn.stamp
	cp $(GEMSHORN_BUILD)/power_sources.toml signoff/gemshorn.power.toml
check-power-sources: $(GEMSHORN_BUILD)/2_pdn.stamp
	@cmp $(GEMSHORN_BUILD)/power_sources.toml signoff/gemshorn.power.toml && echo "bump feed points: signoff/gemshorn.power.toml matches the layout"
