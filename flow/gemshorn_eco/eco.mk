# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S ROUTED TOP
# Release 1.0's sources and scripts build its databases unchanged. The ECO's source changes are a patch, applied
# to a copy of the sources; the patched top is synthesized, its changed cones are found against release 1.0's
# synthesis, and the ECO stage writes them into release 1.0's routed top. The partition is not touched.
# The copy carries release 1.1's patch and then release 1.2's, the sources of every delivered top.
ECO_PATCH := eco/release-1.1.patch eco/release-1.2.patch
ECO_SRC := build/eco/src
ECO_BUILD := build/gemshorn_eco
ECO_START := $(GEMSHORN_BUILD)/final.odb
# The copy is a whole source tree, so that the project's own checks run from it on the ECO'd top; its build
# folder is a link back to this one.
ECO_COPIED := Makefile design.json constraints dft doc flow model rtl scripts signoff sim tb tests tools
ECO_SOURCES = $(sort $(wildcard $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/spine/*.sv $(ECO_SRC)/rtl/part/*.sv))
ECO_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: eco-src eco-synth eco-derive eco-layout eco-final eco-netlist eco-handoff
eco-src: $(ECO_SRC)/patched.stamp
eco-synth: $(ECO_BUILD)/synth.stamp
eco-derive: $(ECO_BUILD)/derive.stamp
eco-layout: $(ECO_BUILD)/eco.stamp
eco-final: $(ECO_BUILD)/final.gds
eco-netlist: $(ECO_BUILD)/final.v

$(ECO_BUILD)/% $(ECO_SRC)/%: private FLOW_THREADS = $(GEMSHORN_THREADS)
$(ECO_BUILD)/% $(ECO_SRC)/%: private FLOW_CPUS = $(GEMSHORN_CPUS)

# PATCHED SOURCES
# The copy is made anew whenever the patch or a copied source changes, so it never holds a half-applied patch.
# The patches go on with a fuzz of 3 because the bench notes' limits paragraph was rewritten after release 1.1's
# patch was made, and that patch's last hunk on the notes keeps only its leading context. Patch tries every hunk
# with less fuzz first, so each hunk that applied exactly before still lands where it did.
$(ECO_SRC)/patched.stamp: gemshorn-force
	$(call gemshorn_run,$@,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort), \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCH); do patch -p1 -s -F3 -d $(ECO_SRC) < $$patch || exit 1; done && \
		ln -s ../.. $(ECO_SRC)/build)

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as release 1.0's top; the partition stays a black box on its release views.
# The stage follows the patched RTL files themselves, so that a change to the bench, the cases or the documents
# in the copy leaves the netlist and the layout as they are.
$(ECO_BUILD)/synth.stamp: gemshorn-force | $(ECO_SRC)/patched.stamp $(GEMSHORN_VIEWS)/views.stamp
	$(call gemshorn_run,$@,$(ECO_SOURCES) $(GEMSHORN_CONSTRAINTS) tools/synth.tcl $(GEMSHORN_VIEWS)/views.stamp, \
		mkdir -p $(ECO_BUILD)/synth && SYNTH_LIBERTY=$(GEMSHORN_VIEWS)/osd_part_ss.lib SYNTH_BLACKBOXES=osd_part \
		$(call synthesize,gemshorn,$(GEMSHORN_SDC),$(ECO_BUILD)/synth,$(ECO_SOURCES)))

# CELL CHANGES
$(ECO_BUILD)/derive.stamp: gemshorn-force | $(ECO_BUILD)/synth.stamp $(GEMSHORN_BUILD)/synth.stamp
	$(call gemshorn_run,$@,flow/gemshorn_eco/derive.py $(ECO_BUILD)/synth.stamp $(GEMSHORN_BUILD)/synth.stamp, \
		python3 flow/gemshorn_eco/derive.py --old $(GEMSHORN_BUILD)/synth/gemshorn.v --new $(ECO_BUILD)/synth/gemshorn.v \
		--partition-lef $(GEMSHORN_VIEWS)/osd_part.lef --macros sim/macros/*.v --liberty $(ECO_LIBERTY) \
		--tcl $(ECO_BUILD)/patch.tcl --summary $(ECO_BUILD)/patch.json > $(ECO_BUILD)/derive.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/derive.log; exit 1; }; cat $(ECO_BUILD)/derive.log)

# ECO STAGE
$(ECO_BUILD)/eco.stamp: gemshorn-force | $(ECO_BUILD)/derive.stamp $(GEMSHORN_BUILD)/8_route.stamp
	$(call gemshorn_run,$@,$(GEMSHORN_COMMON) flow/corners.tcl flow/gemshorn_eco/eco.tcl $(ECO_BUILD)/derive.stamp \
		$(GEMSHORN_BUILD)/8_route.stamp, \
		BUILD_DIR=$(ECO_BUILD) START_DB=$(ECO_START) PATCH=$(ECO_BUILD)/patch.tcl SDC=$(GEMSHORN_SDC) \
		PARTITION_LIB=$(GEMSHORN_VIEWS)/osd_part_ss.lib PARTITION_FAST_LIB=$(GEMSHORN_VIEWS)/osd_part_ff.lib \
		$(call layout,flow/gemshorn_eco/eco.tcl,$(ECO_BUILD)/eco.log))
	@grep -E '^(patch|swept|chain|nets to route|router violations|cells|slow|fast) ' $(ECO_BUILD)/eco.log | tail -20

# GDS AND NETLIST
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/eco.stamp $(GEMSHORN_PARTITION_GDS) flow/stream_gds.py
	$(KLAYOUT) -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
		-rd empty='fakeregfile_.*' -rd blocks='osd_part=$(GEMSHORN_PARTITION_GDS)' -rd block_lefs=$(GEMSHORN_VIEWS)/osd_part.lef \
		-r flow/stream_gds.py > $(ECO_BUILD)/9_gds.log 2>&1 || { tail -8 $(ECO_BUILD)/9_gds.log; exit 1; }

$(ECO_BUILD)/final.v: $(ECO_BUILD)/eco.stamp flow/write_netlist.tcl
	DB=$(ECO_BUILD)/final.odb OUT=$@ PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef BUILD_DIR=$(ECO_BUILD) \
		$(call layout,flow/write_netlist.tcl,$(ECO_BUILD)/9_netlist.log)

# HAND-OFF VIEWS
# Release 1.1 hands over release 1.0's partition and the ECO'd top, which was laid out against release 1.0's
# partition views.
eco-handoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_DIR=$(ECO_BUILD) HANDOFF_TOP_VIEWS=$(GEMSHORN_VIEWS)

# Release 1.1's stuck-at patterns, from its hand-off views (dft/patterns.mk).
.PHONY: eco-patterns
eco-patterns: eco-handoff
	$(MAKE) --no-print-directory patterns HANDOFF_TOP_DIR=$(ECO_BUILD) HANDOFF_TOP_VIEWS=$(GEMSHORN_VIEWS)

# ROUTED FLOORPLAN CHECK OF THE ECO'D TOP
.PHONY: check-routed-gemshorn_eco
check-routed-gemshorn_eco: $(ECO_BUILD)/eco.stamp
	CHECK_DEF=$(ECO_BUILD)/final.def BUILD_DIR=$(ECO_BUILD) PARTITION_LEF=$(GEMSHORN_VIEWS)/osd_part.lef \
		$(call layout,scripts/check_top_floorplan.tcl,$(ECO_BUILD)/check_routed.log)
	@grep -E '^(FAIL|pass|check_top_floorplan)' $(ECO_BUILD)/check_routed.log
