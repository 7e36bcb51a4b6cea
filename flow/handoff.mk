# HAND-OFF VIEWS
# One folder a level, from the level's final database. The sources may be pointed at a frozen copy of the
# layout, which keeps the hand-off still while the layout moves on.
HANDOFF ?= build/handoff
HANDOFF_PART_DIR ?= build/osd_part
HANDOFF_TOP_DIR ?= build/gemshorn
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func bist shift
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# A speed grade's constraints carry a suffix on the level's name (constraints/osd_part_1125.func.sdc), and its
# libraries its own threshold flavours. The views keep the modules' names.
HANDOFF_SDC_SUFFIX ?=
HANDOFF_VT_FLAVORS ?= RVT LVT

.PHONY: handoff handoff-osd_part handoff-gemshorn handoff-selftest
handoff: handoff-osd_part handoff-gemshorn
	@for log in $(wildcard $(HANDOFF_CHECKS)/*/*.log); do printf '%-44s %s\n' $$log "$$(tail -1 $$log)"; done
	@echo "handoff: PASS, views in $(HANDOFF)/osd_part and $(HANDOFF)/gemshorn"

$(HANDOFF)/% $(HANDOFF_WORK)/% $(HANDOFF_CHECKS)/%: private FLOW_CPUS = $(HANDOFF_CPUS)
$(HANDOFF)/% $(HANDOFF_WORK)/% $(HANDOFF_CHECKS)/%: private FLOW_THREADS = $(HANDOFF_THREADS)

# The flat figures stay for the Liberty checks and the self-test.
.SECONDARY: $(foreach level,osd_part gemshorn,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/flat.$(corner).txt))

# handoff_upper CORNER
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# handoff_check LOG, COMMAND: the log is kept either way, the target only when the check passes.
handoff_check = @mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; cat $(1); [ $$status -eq 0 ] && touch $@

# handoff_level LEVEL, SOURCE_DIR, PARTITION
# The top brings the partition's own hand-off views: its Liberty to time the blocks, its netlist and SPEF for
# flat timing, its chain description.
define handoff_level
handoff_sdc_files_$(1) := $(wildcard constraints/$(1).*.sdc constraints/$(1)$(HANDOFF_SDC_SUFFIX).*.sdc)

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS \
	$(HANDOFF_CHECKS)/$(1)/lef_gds.passed \
	$(addprefix $(HANDOFF_CHECKS)/$(1)/liberty_,$(addsuffix .passed,$(HANDOFF_CORNERS))) \
	$(addprefix $(HANDOFF_CHECKS)/$(1)/sdc_,$(addsuffix .passed,$(HANDOFF_MODES)))

# STREAM AND NETLIST
# Both are the layout's own, streamed and written from the final database by its rules.
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# PARASITICS
# The routed stage's own extraction, from which the level above wrote its copies of this level's views. A
# second extraction of the saved database numbers the instances differently and moved a few table entries of
# the grade's partition views by 0.01 ps.
$(HANDOFF)/$(1)/$(1).spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# LIBERTY AND LEF
# One session a corner, each in a folder of its own; the slow corner's session writes the LEF too.
$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/final.odb $(HANDOFF)/$(1)/$(1).spef flow/abstract.tcl $$(handoff_sdc_files_$(1)) \
		$(if $(3),$(HANDOFF)/$(3)/$(3)_%.lib)
	@rm -rf $(HANDOFF_WORK)/$(1)/$$* && mkdir -p $(HANDOFF_WORK)/$(1)/$$*
	BUILD_DIR=$(HANDOFF_WORK)/$(1)/$$* LEVEL=$(1) SDC_LEVEL=$(1)$(HANDOFF_SDC_SUFFIX) VT_FLAVORS="$(HANDOFF_VT_FLAVORS)" \
		DB=$(2)/final.odb SPEF=$(HANDOFF)/$(1)/$(1).spef \
		CORNER=$$(call handoff_upper,$$*) BLOCK_LIBS=$(if $(3),$(HANDOFF)/$(3)/$(3)_$$*.lib) \
		$$(call layout,flow/abstract.tcl,$(HANDOFF_WORK)/$(1)/$$*/abstract.log)
	mv $(HANDOFF_WORK)/$(1)/$$*/$(1)_$$*.lib $$@
	if [ -f $(HANDOFF_WORK)/$(1)/$$*/$(1).lef ]; then mv $(HANDOFF_WORK)/$(1)/$$*/$(1).lef $(HANDOFF)/$(1)/$(1).lef; fi
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_ss.lib ;

# CONSTRAINTS
# Each mode written whole from a session on the routed database, with the slack of each path group beside it
# for the check.
$(HANDOFF)/$(1)/$(1).%.sdc: $(2)/final.odb $(2)/final.spef scripts/handoff_sdc.tcl flow/common.tcl \
		$$(handoff_sdc_files_$(1)) $(if $(3),$(HANDOFF)/$(3)/$(3)_ss.lib)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	BUILD_DIR=$(HANDOFF_WORK)/$(1) LEVEL=$(1) MODE=$$* DB=$(2)/final.odb SPEF=$(2)/final.spef \
		VT_FLAVORS="$(HANDOFF_VT_FLAVORS)" SDC=constraints/$(1)$(HANDOFF_SDC_SUFFIX).$$*.sdc OUT=$$@ \
		FIGURES=$(HANDOFF_WORK)/$(1)/sdc.$$*.figures \
		$(if $(3),PARTITION_LIB=$(HANDOFF)/$(3)/$(3)_ss.lib) \
		$$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc.$$*.log)

# SCAN CHAINS
$(HANDOFF)/$(1)/$(1).scan_chains.txt: $(2)/final.odb scripts/scan_chains.tcl \
		$(if $(3),$(HANDOFF)/$(3)/$(3).scan_chains.txt)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	BUILD_DIR=$(HANDOFF_WORK)/$(1) DB=$(2)/final.odb LEVEL=$(1) OUT=$$@ \
		$(if $(3),PART_CHAINS=$(HANDOFF)/$(3)/$(3).scan_chains.txt) \
		$$(call layout,scripts/scan_chains.tcl,$(HANDOFF_WORK)/$(1)/scan_chains.log)

$(HANDOFF)/$(1)/SHA256SUMS: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef .scan_chains.txt \
		$(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))) $(addsuffix .sdc,$(addprefix .,$(HANDOFF_MODES))))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)

# CHECKS
$(HANDOFF_CHECKS)/$(1)/lef_gds.passed: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds scripts/check_lef_gds.py
	$$(call handoff_check,$(HANDOFF_CHECKS)/$(1)/lef_gds.log,taskset -c $$(FLOW_CPUS) $(HANDOFF_KLAYOUT_PYTHON) \
		scripts/check_lef_gds.py --lef $(HANDOFF)/$(1)/$(1).lef --gds $(HANDOFF)/$(1)/$(1).gds \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt)

# Flat timing of the level's routed netlist and SPEF at each corner, which the Liberty of that corner must
# match arc by arc; the partition's own netlist and SPEF stand under every instance at the top.
$(HANDOFF_WORK)/$(1)/flat.%.txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef scripts/check_liberty.tcl \
		$$(handoff_sdc_files_$(1)) $(if $(3),$(HANDOFF)/$(3)/$(3).v $(HANDOFF)/$(3)/$(3).spef)
	@mkdir -p $$(@D)
	LEVEL=$(1) SDC_LEVEL=$(1)$(HANDOFF_SDC_SUFFIX) VT_FLAVORS="$(HANDOFF_VT_FLAVORS)" CORNER=$$(call handoff_upper,$$*) \
		NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef OUT=$$@ \
		$(if $(3),PART_NETLIST=$(HANDOFF)/$(3)/$(3).v PART_SPEF=$(HANDOFF)/$(3)/$(3).spef) \
		$$(call layout,scripts/check_liberty.tcl,$(HANDOFF_WORK)/$(1)/flat.$$*.log)

$(HANDOFF_CHECKS)/$(1)/liberty_%.passed: $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF_WORK)/$(1)/flat.%.txt $(HANDOFF)/$(1)/$(1).lef \
		scripts/check_liberty.py
	$$(call handoff_check,$(HANDOFF_CHECKS)/$(1)/liberty_$$*.log,$(HANDOFF_PYTHON) scripts/check_liberty.py \
		--liberty $$< --figures $(HANDOFF_WORK)/$(1)/flat.$$*.txt --lef $(HANDOFF)/$(1)/$(1).lef \
		--report $(HANDOFF_CHECKS)/$(1)/liberty_$$*.figures)

# Each mode's written SDC on the hand-off netlist and SPEF, against the slack that the layout gave.
$(HANDOFF_CHECKS)/$(1)/sdc_%.passed: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef
	@mkdir -p $$(@D)
	BUILD_DIR=$(HANDOFF_WORK)/$(1) LEVEL=$(1) MODE=$$* CHECK=1 NETLIST=$(HANDOFF)/$(1)/$(1).v \
		VT_FLAVORS="$(HANDOFF_VT_FLAVORS)" SPEF=$(HANDOFF)/$(1)/$(1).spef OUT=$$< FIGURES=$(HANDOFF_WORK)/$(1)/sdc.$$*.figures \
		$(if $(3),PARTITION_LIB=$(HANDOFF)/$(3)/$(3)_ss.lib) \
		$$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/$(1)/sdc_$$*.log)
	@grep -E '^(setup|hold) |^check_sdc' $(HANDOFF_CHECKS)/$(1)/sdc_$$*.log
	@touch $$@
endef

$(eval $(call handoff_level,osd_part,$(HANDOFF_PART_DIR),))
$(eval $(call handoff_level,gemshorn,$(HANDOFF_TOP_DIR),osd_part))

# PARTITION VIEWS AT THE TOP
# The top's own copies of the partition's views, which it was laid out against, must be the partition's
# hand-off views byte for byte. They are read as they stand, and not made prerequisites, because the top's rule
# for them would first write them afresh from the partition's database.
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_DIR)/views
HANDOFF_PART_VIEWS := osd_part.lef osd_part_ss.lib osd_part_tt.lib osd_part_ff.lib

# handoff_same_views HAND-OFF_DIR, TOP_VIEWS_DIR
handoff_same_views = for view in $(HANDOFF_PART_VIEWS); do \
		if cmp -s $(1)/$$view $(2)/$$view; then echo "$$view: the top was laid out against the hand-off's view"; \
		else echo "FAIL $$view: $(2)/$$view differs from $(1)/$$view"; status=1; fi; \
	done; echo "partition views: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"

.PHONY: handoff-force
handoff-force:
handoff-gemshorn: $(HANDOFF_CHECKS)/gemshorn/partition_views.passed
$(HANDOFF_CHECKS)/gemshorn/partition_views.passed: $(addprefix $(HANDOFF)/osd_part/,$(HANDOFF_PART_VIEWS)) handoff-force
	@mkdir -p $(@D)
	@status=0; { $(call handoff_same_views,$(HANDOFF)/osd_part,$(HANDOFF_TOP_VIEWS)); } > $(basename $@).log; \
		cat $(basename $@).log; [ $$status -eq 0 ] && touch $@

# SPEED GRADE
# The 1.125 GHz grade hands over its two levels in a folder of its own, from its own constraints and with SLVT
# in the libraries. The hand-off runs in the grade's make of the top, which holds the rules of its final files.
# The top was laid out against its own copies of the partition's views, which the check compares with the
# grade's hand-off.
.PHONY: grade-handoff
grade-handoff: final-osd_part_1125 netlist-osd_part_1125 gemshorn_1125-final gemshorn_1125-netlist
	$(MAKE) --no-print-directory handoff $(GRADE_TOP_VARIABLES) HANDOFF=build/handoff_1125 \
		HANDOFF_PART_DIR=$(GRADE_PART) HANDOFF_TOP_DIR=$(GRADE_TOP) HANDOFF_SDC_SUFFIX=_1125 \
		HANDOFF_VT_FLAVORS="$(GRADE_VT_FLAVORS)"

# RELEASE 1.3
# Its two levels in a folder of their own, with the 941 ps constraints, from release 1.3's make of the top.
.PHONY: gemshorn_13-handoff gemshorn_13-patterns
gemshorn_13-handoff: final-osd_part_13 netlist-osd_part_13 gemshorn_13-final gemshorn_13-netlist
	$(MAKE) --no-print-directory handoff $(R13_TOP_VARIABLES) HANDOFF=build/handoff_13 \
		HANDOFF_PART_DIR=$(R13_PART) HANDOFF_TOP_DIR=$(R13_TOP)

gemshorn_13-patterns: gemshorn_13-handoff
	$(MAKE) --no-print-directory patterns $(R13_TOP_VARIABLES) HANDOFF=build/handoff_13 \
		HANDOFF_PART_DIR=$(R13_PART) HANDOFF_TOP_DIR=$(R13_TOP)

# The grade's stuck-at patterns, from its own hand-off views (dft/patterns.mk).
.PHONY: grade-patterns
grade-patterns: grade-handoff
	$(MAKE) --no-print-directory patterns $(GRADE_TOP_VARIABLES) HANDOFF=build/handoff_1125 \
		HANDOFF_PART_DIR=$(GRADE_PART) HANDOFF_TOP_DIR=$(GRADE_TOP) HANDOFF_SDC_SUFFIX=_1125 \
		HANDOFF_VT_FLAVORS="$(GRADE_VT_FLAVORS)"

# SELF-TEST
# Every check must fail on a bad copy of the partition's views: the LEF with a pin moved and with a taller SIZE,
# the Liberty with a setup arc moved beyond the tolerance, with an output's arcs dropped and beside a LEF with a
# pin renamed, the written SDC without its setup uncertainty, a top copy of the LEF that differs by one space,
# and the SPEF cut to its first 2,000 nets.
HANDOFF_SELFTEST = $(HANDOFF)/selftest
HANDOFF_PART = $(HANDOFF)/osd_part/osd_part

# handoff_bad CASE, REASON, COMMAND
handoff_bad = ( $(3) ) > /dev/null 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^FAIL.*$(2)' $(HANDOFF_SELFTEST)/$(1).log 2>/dev/null; then \
		echo "$(1): fails as it must"; grep -m2 '^FAIL.*$(2)' $(HANDOFF_SELFTEST)/$(1).log | sed 's/^/    /'; \
	else echo "$(1): NOT CAUGHT (log $(HANDOFF_SELFTEST)/$(1).log)"; status=1; fi

handoff-selftest: private FLOW_CPUS = $(HANDOFF_CPUS)
handoff-selftest: private FLOW_THREADS = $(HANDOFF_THREADS)
handoff-selftest: $(addprefix $(HANDOFF_PART),.lef .gds _ss.lib .func.sdc .v .spef) $(HANDOFF_WORK)/osd_part/flat.ss.txt
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@sed '/^set_clock_uncertainty -setup/d' $(HANDOFF_PART).func.sdc > $(HANDOFF_SELFTEST)/osd_part.func.sdc
	@cmp -s $(HANDOFF_PART).func.sdc $(HANDOFF_SELFTEST)/osd_part.func.sdc \
		&& { echo "$(HANDOFF_PART).func.sdc sets no setup uncertainty to drop"; exit 1; } || true
	@awk '/^\*D_NET/ && ++nets > 2000 {exit} {print}' $(HANDOFF_PART).spef > $(HANDOFF_SELFTEST)/osd_part_cut.spef
	@status=0; \
	taskset -c $(FLOW_CPUS) $(HANDOFF_KLAYOUT_PYTHON) scripts/check_lef_gds.py --self-test --lef $(HANDOFF_PART).lef \
		--gds $(HANDOFF_PART).gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --work $(HANDOFF_SELFTEST)/lef_gds || status=1; \
	$(HANDOFF_PYTHON) scripts/check_liberty.py --self-test --liberty $(HANDOFF_PART)_ss.lib \
		--figures $(HANDOFF_WORK)/osd_part/flat.ss.txt --lef $(HANDOFF_PART).lef --work $(HANDOFF_SELFTEST)/liberty || status=1; \
	$(call handoff_bad,sdc_without_uncertainty,setup clk_core,BUILD_DIR=$(HANDOFF_SELFTEST) LEVEL=osd_part MODE=func CHECK=1 \
		NETLIST=$(HANDOFF_PART).v SPEF=$(HANDOFF_PART).spef OUT=$(HANDOFF_SELFTEST)/osd_part.func.sdc \
		FIGURES=$(HANDOFF_WORK)/osd_part/sdc.func.figures \
		$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_SELFTEST)/sdc_without_uncertainty.log)); \
	mkdir -p $(HANDOFF_SELFTEST)/views && cp $(addprefix $(HANDOFF)/osd_part/,$(HANDOFF_PART_VIEWS)) $(HANDOFF_SELFTEST)/views/ \
		&& sed -i '0,/^ *RECT /s/RECT /RECT  /' $(HANDOFF_SELFTEST)/views/osd_part.lef; \
	$(call handoff_bad,views_differ,osd_part.lef,status=0; { $(call handoff_same_views,$(HANDOFF)/osd_part,$(HANDOFF_SELFTEST)/views); } \
		> $(HANDOFF_SELFTEST)/views_differ.log; exit $$status); \
	$(call handoff_bad,spef_cut,lack parasitics,LEVEL=osd_part CORNER=SS NETLIST=$(HANDOFF_PART).v \
		SPEF=$(HANDOFF_SELFTEST)/osd_part_cut.spef OUT=$(HANDOFF_SELFTEST)/flat_cut/flat.ss.txt \
		$(call layout,scripts/check_liberty.tcl,$(HANDOFF_SELFTEST)/spef_cut.log)); \
	if [ $$status -eq 0 ]; then echo "handoff self-test: PASS"; else echo "handoff self-test: FAIL"; fi; \
	exit $$status
