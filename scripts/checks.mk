# CHECKS ON THE FINAL NETLISTS
# Flat timing across both levels, the clock tree's insertion delay and skew, the worst paths at the register
# files, the SLVT share and the latency to the bank write. Run from the repository's root as
# make -f scripts/checks.mk TARGET, or include it in the Makefile.
CHECKS_MK := $(lastword $(MAKEFILE_LIST))
ifndef PNR_TOOL
include tools/tools.mk
endif

.PHONY: checks flat-timing clock-tree macro-paths slvt-share bank-latency checks-selftest flat-timing-selftest \
	clock-tree-selftest macro-paths-selftest slvt-share-selftest bank-latency-selftest checks-force
checks-force:

CHECKS_DIR ?= build/checks
CHECK_CPUS ?= 6
CHECK_THREADS ?= 1

# A speed grade names its own constraints (constraints/LEVEL.MODE.sdc) and threshold flavours; the netlists'
# modules stay gemshorn and osd_part.
CHECK_TOP_SDC_LEVEL ?= gemshorn
CHECK_PART_SDC_LEVEL ?= osd_part
VT_FLAVORS ?= RVT LVT
export VT_FLAVORS

# Netlists and parasitics come from the layout's own outputs, or with CHECK_SOURCE=signoff from a sign-off run,
# which extracts each corner apart.
CHECK_SOURCE ?= layout
ifeq ($(CHECK_SOURCE),signoff)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORNER_SS ?= SS
SIGNOFF_CORNER_FF ?= FF
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/gemshorn/layout/final.v
CHECK_PART_NETLIST ?= $(SIGNOFF_OUT)/osd_part/layout/final.v
CHECK_TOP_SPEF_SS ?= $(SIGNOFF_OUT)/gemshorn/parasitics/$(SIGNOFF_CORNER_SS).spef
CHECK_TOP_SPEF_FF ?= $(SIGNOFF_OUT)/gemshorn/parasitics/$(SIGNOFF_CORNER_FF).spef
CHECK_PART_SPEF_SS ?= $(SIGNOFF_OUT)/osd_part/parasitics/$(SIGNOFF_CORNER_SS).spef
CHECK_PART_SPEF_FF ?= $(SIGNOFF_OUT)/osd_part/parasitics/$(SIGNOFF_CORNER_FF).spef
else
CHECK_TOP_NETLIST ?= build/gemshorn/final.v
CHECK_PART_NETLIST ?= build/osd_part/final.v
CHECK_TOP_SPEF ?= build/gemshorn/final.spef
CHECK_PART_SPEF ?= build/osd_part/final.spef
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SPEF)
CHECK_PART_SPEF_SS ?= $(CHECK_PART_SPEF)
CHECK_PART_SPEF_FF ?= $(CHECK_PART_SPEF)
endif

# Every check runs, whatever the one before gave.
checks checks-selftest:
	@status=0; \
	for target in $(if $(filter checks,$@),flat-timing clock-tree macro-paths slvt-share bank-latency,flat-timing-selftest \
			clock-tree-selftest macro-paths-selftest slvt-share-selftest bank-latency-selftest); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) $$target || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# One session a mode and corner. A failed session still leaves its summary, and the last step reads all six.
FLAT_OUT := $(CHECKS_DIR)/flat_timing
FLAT_MODES ?= func bist shift
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(mode).SS $(mode).FF)

# flat_session RUN, OUT, more variables
flat_session = MODE=$(basename $(1)) CORNER=$(subst .,,$(suffix $(1))) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	PART_NETLIST=$(CHECK_PART_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(subst .,,$(suffix $(1)))) \
	PART_SPEF=$(CHECK_PART_SPEF_$(subst .,,$(suffix $(1)))) SDC=constraints/$(CHECK_TOP_SDC_LEVEL).$(basename $(1)).sdc \
	OUT=$(2) $(3) \
	$(call layout,scripts/flat_timing.tcl,$(2)/$(1).log)

$(FLAT_OUT)/%.session: private FLOW_CPUS = $(CHECK_CPUS)
$(FLAT_OUT)/%.session: private FLOW_THREADS = $(CHECK_THREADS)
$(FLAT_OUT)/%.session: checks-force
	@mkdir -p $(FLAT_OUT)
	-@$(call flat_session,$*,$(FLAT_OUT))

flat-timing: $(addprefix $(FLAT_OUT)/,$(addsuffix .session,$(FLAT_RUNS)))
	@status=0; \
	printf '%-6s %-6s %-30s %-30s %-16s %s\n' mode corner 'setup wns / tns ps (ends)' 'hold wns / tns ps (ends)' 'boundary s / h' verdict \
		| tee $(FLAT_OUT)/summary.txt; \
	for run in $(FLAT_RUNS); do \
		file=$(FLAT_OUT)/$$run.summary; \
		if [ ! -f $$file ]; then echo "FAIL $$run wrote no summary" | tee -a $(FLAT_OUT)/summary.txt; status=1; continue; fi; \
		awk -v run=$$run '/^setup /{s=sprintf("%.1f / %.1f (%d)", $$3, $$5, $$7)} /^hold /{h=sprintf("%.1f / %.1f (%d)", $$3, $$5, $$7)} \
			/^setup_boundary /{bs=$$3} /^hold_boundary /{bh=$$3} /^verdict /{v=$$2} \
			END{split(run, p, "."); printf "%-6s %-6s %-30s %-30s %-16s %s\n", p[1], p[2], s, h, bs " / " bh, v}' $$file \
			| tee -a $(FLAT_OUT)/summary.txt; \
		grep '^FAIL' $$file | tee -a $(FLAT_OUT)/summary.txt; \
		grep -q '^verdict PASS' $$file || status=1; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "flat_timing: $$verdict (setup at SS, hold at SS and FF, in $(FLAT_MODES))" | tee -a $(FLAT_OUT)/summary.txt; \
	exit $$status

# Each bad input must end its session with FAIL for its own reason, which the session on the inputs as they are
# must not give: a missing SPEF, a clock period 300 ps short, a top SPEF cut to its first 200 nets, and a
# partition netlist with one cell of a master that no library holds.
FLAT_BAD := $(FLAT_OUT)/selftest
FLAT_SDC := constraints/$(CHECK_TOP_SDC_LEVEL).func.sdc

# flat_bad CASE, REASON, VARIABLES
flat_bad = mkdir -p $(FLAT_BAD)/$(1); \
	( $(call flat_session,func.SS,$(FLAT_BAD)/$(1),$(3)) ) > /dev/null 2>&1; \
	if grep -q '^FAIL.*$(2)' $(FLAT_BAD)/good/func.SS.summary; then \
		echo "$(1): not shown, as the inputs as they are fail for the same reason"; missed=1; \
	elif grep -q '^verdict FAIL' $(FLAT_BAD)/$(1)/func.SS.summary 2>/dev/null \
			&& grep -q '^FAIL.*$(2)' $(FLAT_BAD)/$(1)/func.SS.summary; then \
		echo "$(1): fails as it must"; \
	else \
		echo "$(1): NOT CAUGHT"; missed=1; \
	fi; \
	grep '^FAIL' $(FLAT_BAD)/$(1)/func.SS.summary 2>/dev/null | head -3 | sed 's/^/  /'

flat-timing-selftest: private FLOW_CPUS = $(CHECK_CPUS)
flat-timing-selftest: private FLOW_THREADS = $(CHECK_THREADS)
flat-timing-selftest:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/constraints
	@period=$$(sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(FLAT_SDC)); \
	sed "s/^set core_period $$period$$/set core_period $$((period - 300))/" $(FLAT_SDC) > $(FLAT_BAD)/$(FLAT_SDC); \
	cmp -s $(FLAT_SDC) $(FLAT_BAD)/$(FLAT_SDC) && { echo "$(FLAT_SDC) sets no core_period to shorten"; exit 1; }; \
	echo "shortened core period: $$((period - 300)) ps in place of $$period ps"
	@cp constraints/gemshorn.functional.sdc $(FLAT_BAD)/constraints/
	@awk '/^\*D_NET/ && ++nets > 200 {exit} {print}' $(CHECK_TOP_SPEF_SS) > $(FLAT_BAD)/top_cut.spef
	@sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_UNKNOWN /' $(CHECK_PART_NETLIST) > $(FLAT_BAD)/osd_part_unknown_cell.v
	@grep -q BUFx2_ASAP7_75t_UNKNOWN $(FLAT_BAD)/osd_part_unknown_cell.v \
		|| { echo "$(CHECK_PART_NETLIST) has no BUFx2_ASAP7_75t_R to rename"; exit 1; }
	@mkdir -p $(FLAT_BAD)/good; ( $(call flat_session,func.SS,$(FLAT_BAD)/good) ) > /dev/null 2>&1; \
	test -f $(FLAT_BAD)/good/func.SS.summary || { echo "the session on the inputs as they are wrote no summary"; exit 1; }; \
	echo "inputs as they are: $$(grep '^verdict' $(FLAT_BAD)/good/func.SS.summary)"; \
	missed=0; \
	$(call flat_bad,missing,missing $(FLAT_BAD)/none.spef,TOP_SPEF=$(FLAT_BAD)/none.spef); \
	$(call flat_bad,period,setup slack,SDC=$(FLAT_BAD)/$(FLAT_SDC)); \
	$(call flat_bad,cut,drivers with loads lack parasitics,TOP_SPEF=$(FLAT_BAD)/top_cut.spef); \
	$(call flat_bad,unlinked,in no Liberty file,PART_NETLIST=$(FLAT_BAD)/osd_part_unknown_cell.v); \
	if [ $$missed -eq 0 ]; then echo "flat_timing self-test: PASS"; else echo "flat_timing self-test: FAIL"; fi; \
	exit $$missed

# CLOCK TREE
# Insertion delay and skew of clk_core in the functional mode, flat across both levels, one session a corner.
# Each figure counts from the top's clock port: the spine's registers, each partition's clock pin, the
# registers inside each partition (and their own insertion from that pin), and the skew of the register pairs
# on the two sides of every partition port.
CLOCK_OUT := $(CHECKS_DIR)/clock_tree
CLOCK_CORNERS ?= SS TT FF

# clock_session CORNER, OUT, more variables
clock_session = CORNER=$(1) TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
	TOP_SPEF=$(or $(CHECK_TOP_SPEF_$(1)),$(CHECK_TOP_SPEF_SS)) PART_SPEF=$(or $(CHECK_PART_SPEF_$(1)),$(CHECK_PART_SPEF_SS)) \
	SDC=constraints/$(CHECK_TOP_SDC_LEVEL).func.sdc OUT=$(2) $(3) $(call layout,scripts/clock_tree.tcl,$(2)/$(1).log)

$(CLOCK_OUT)/%.session: private FLOW_CPUS = $(CHECK_CPUS)
$(CLOCK_OUT)/%.session: private FLOW_THREADS = $(CHECK_THREADS)
$(CLOCK_OUT)/%.session: checks-force
	@mkdir -p $(CLOCK_OUT)
	-@$(call clock_session,$*,$(CLOCK_OUT))

# The check fails only where a session did not run through; the figures are for the reader.
clock-tree: $(addprefix $(CLOCK_OUT)/,$(addsuffix .session,$(CLOCK_CORNERS)))
	@status=0; \
	printf '%-6s %-10s %-18s %7s %8s %8s %8s %7s\n' corner level sinks count min mean max skew \
		| tee $(CLOCK_OUT)/summary.txt; \
	for corner in $(CLOCK_CORNERS); do \
		file=$(CLOCK_OUT)/$$corner.summary; \
		if [ ! -f $$file ]; then echo "FAIL $$corner wrote no summary" | tee -a $(CLOCK_OUT)/summary.txt; status=1; continue; fi; \
		awk -v corner=$$corner ' \
			$$1 == "registers" || $$1 == "macros" || $$1 == "own" { \
				sinks = $$1 == "own" ? "registers from pin" : $$1; \
				printf "%-6s %-10s %-18s %7s %8s %8s %8s %7s\n", corner, $$2, sinks, $$3, $$4, $$5, $$6, $$7 } \
			$$1 == "pin" { printf "%-6s %-10s %-18s %7s %8s %8s %8s %7s\n", corner, $$2, "clk_core pin", 1, $$3, $$3, $$3, "-" }' $$file \
			| tee -a $(CLOCK_OUT)/summary.txt; \
		grep '^FAIL' $$file | tee -a $(CLOCK_OUT)/summary.txt; \
		grep -q '^verdict PASS' $$file || status=1; \
	done; \
	echo | tee -a $(CLOCK_OUT)/summary.txt; \
	printf '%-6s %-10s %-7s %5s %11s %15s %22s\n' corner partition port nets 'spine mean' 'partition mean' \
		'pair skew min/mean/max' | tee -a $(CLOCK_OUT)/summary.txt; \
	for corner in $(CLOCK_CORNERS); do \
		test -f $(CLOCK_OUT)/$$corner.summary || continue; \
		awk -v corner=$$corner '$$1 == "boundary" { printf "%-6s %-10s %-7s %5s %11s %15s %22s\n", corner, $$2, $$3, \
			$$5, $$8, $$11, $$14 " / " $$15 " / " $$16 }' $(CLOCK_OUT)/$$corner.summary | tee -a $(CLOCK_OUT)/summary.txt; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "clock_tree: $$verdict (clk_core in func at $(CLOCK_CORNERS), ps from the top's clock port, no derates)" \
		| tee -a $(CLOCK_OUT)/summary.txt; \
	exit $$status

# Each bad input must end its session with FAIL for its own reason, which the session on the inputs as they are
# must not give: a missing SPEF and a top SPEF cut to its first 200 nets.
CLOCK_BAD := $(CLOCK_OUT)/selftest

# clock_bad CASE, REASON, VARIABLES
clock_bad = mkdir -p $(CLOCK_BAD)/$(1); \
	( $(call clock_session,SS,$(CLOCK_BAD)/$(1),$(3)) ) > /dev/null 2>&1; \
	if grep -q '^FAIL.*$(2)' $(CLOCK_BAD)/good/SS.summary; then \
		echo "$(1): not shown, as the inputs as they are fail for the same reason"; missed=1; \
	elif grep -q '^verdict FAIL' $(CLOCK_BAD)/$(1)/SS.summary 2>/dev/null \
			&& grep -q '^FAIL.*$(2)' $(CLOCK_BAD)/$(1)/SS.summary; then \
		echo "$(1): fails as it must"; \
	else \
		echo "$(1): NOT CAUGHT"; missed=1; \
	fi; \
	grep '^FAIL' $(CLOCK_BAD)/$(1)/SS.summary 2>/dev/null | head -3 | sed 's/^/  /'

clock-tree-selftest: private FLOW_CPUS = $(CHECK_CPUS)
clock-tree-selftest: private FLOW_THREADS = $(CHECK_THREADS)
clock-tree-selftest:
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	@awk '/^\*D_NET/ && ++nets > 200 {exit} {print}' $(CHECK_TOP_SPEF_SS) > $(CLOCK_BAD)/top_cut.spef
	@mkdir -p $(CLOCK_BAD)/good; ( $(call clock_session,SS,$(CLOCK_BAD)/good) ) > /dev/null 2>&1; \
	test -f $(CLOCK_BAD)/good/SS.summary || { echo "the session on the inputs as they are wrote no summary"; exit 1; }; \
	echo "inputs as they are: $$(grep '^verdict' $(CLOCK_BAD)/good/SS.summary)"; \
	missed=0; \
	$(call clock_bad,missing,missing $(CLOCK_BAD)/none.spef,TOP_SPEF=$(CLOCK_BAD)/none.spef); \
	$(call clock_bad,cut,drivers with loads lack parasitics,TOP_SPEF=$(CLOCK_BAD)/top_cut.spef); \
	if [ $$missed -eq 0 ]; then echo "clock_tree self-test: PASS"; else echo "clock_tree self-test: FAIL"; fi; \
	exit $$missed

# MACRO PATHS
# The worst setup path into and out of each register-file kind, func at SS, each level alone as sign-off times
# it: the cell and scratch banks in the partition, the row buffers in the top over the partition's view.
MACRO_OUT := $(CHECKS_DIR)/macro_paths
MACRO_LEVELS := osd_part gemshorn
MACRO_KINDS := osd_part:fakeregfile_128x64 osd_part:fakeregfile_32x46 gemshorn:fakeregfile_64x64
CHECK_PART_VIEW_SS ?= build/gemshorn/views/osd_part_ss.lib

macro_inputs_osd_part = NETLIST=$(CHECK_PART_NETLIST) SPEF=$(CHECK_PART_SPEF_SS) SDC=constraints/$(CHECK_PART_SDC_LEVEL).func.sdc
macro_inputs_gemshorn = NETLIST=$(CHECK_TOP_NETLIST) SPEF=$(CHECK_TOP_SPEF_SS) PART_LIB=$(CHECK_PART_VIEW_SS) \
	SDC=constraints/$(CHECK_TOP_SDC_LEVEL).func.sdc

# macro_session LEVEL, OUT, more variables
macro_session = LEVEL=$(1) $(macro_inputs_$(1)) OUT=$(2) $(3) $(call layout,scripts/macro_paths.tcl,$(2)/$(1).log)

$(MACRO_OUT)/%.session: private FLOW_CPUS = $(CHECK_CPUS)
$(MACRO_OUT)/%.session: private FLOW_THREADS = $(CHECK_THREADS)
$(MACRO_OUT)/%.session: checks-force
	@mkdir -p $(MACRO_OUT)
	-@$(call macro_session,$*,$(MACRO_OUT))

# A kind or direction that no summary gives fails, so six figures must be found.
macro-paths: $(addprefix $(MACRO_OUT)/,$(addsuffix .session,$(MACRO_LEVELS)))
	@status=0; \
	for level in $(MACRO_LEVELS); do \
		file=$(MACRO_OUT)/$$level.summary; \
		test -f $$file || continue; \
		grep -E '^(netlist|spef|sdc|partition_view) ' $$file | while read key path; do \
			echo "$$level $$key $$path sha256 $$(sha256sum $$path 2>/dev/null | cut -c1-8)"; \
		done; \
		grep '^clock ' $$file | sed "s/^/$$level /"; \
	done | tee $(MACRO_OUT)/summary.txt; \
	printf '%-9s %-19s %-5s %7s %8s %8s %-4s %s\n' level kind path slack arrival required bist 'startpoint -> endpoint' \
		| tee -a $(MACRO_OUT)/summary.txt; \
	for level in $(MACRO_LEVELS); do \
		file=$(MACRO_OUT)/$$level.summary; \
		if [ ! -f $$file ]; then echo "FAIL $$level wrote no summary" | tee -a $(MACRO_OUT)/summary.txt; status=1; continue; fi; \
		awk -v level=$$level '/^path /{bist=$$7; sub(/:.*/, "", bist); \
			printf "%-9s %-19s %-5s %7s %8s %8s %-4s %s -> %s\n", level, $$2, $$3, $$4, $$5, $$6, bist, $$8, $$9; \
			if ($$7 != "no") printf "  BIST cells: %s\n", substr($$7, 5)}' $$file | tee -a $(MACRO_OUT)/summary.txt; \
		grep '^FAIL' $$file | tee -a $(MACRO_OUT)/summary.txt; \
		grep -q '^verdict PASS' $$file || status=1; \
	done; \
	for pair in $(MACRO_KINDS); do \
		for direction in into register out; do \
			grep -q "^path $${pair#*:} $$direction " $(MACRO_OUT)/$${pair%%:*}.summary 2>/dev/null \
				|| { echo "FAIL no figure $$direction $${pair#*:}" | tee -a $(MACRO_OUT)/summary.txt; status=1; }; \
		done; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "macro_paths: $$verdict (worst setup into and out of the register files, func at SS)" \
		| tee -a $(MACRO_OUT)/summary.txt; \
	exit $$status

# Each bad input must end its session with FAIL for its own reason, which the session on the inputs as they are
# must not give: a missing SPEF, a clock period 300 ps short, a partition SPEF cut to its first 200 nets, the
# scratch banks' delay arcs disabled so that no path leaves them, and a missing timing view of the partition.
MACRO_BAD := $(MACRO_OUT)/selftest
MACRO_SDC := constraints/$(CHECK_PART_SDC_LEVEL).func.sdc

# macro_bad CASE, LEVEL, REASON, VARIABLES
macro_bad = mkdir -p $(MACRO_BAD)/$(1); \
	( $(call macro_session,$(2),$(MACRO_BAD)/$(1),$(4)) ) > /dev/null 2>&1; \
	if grep -q '^FAIL.*$(3)' $(MACRO_BAD)/good/$(2).summary; then \
		echo "$(1): not shown, as the inputs as they are fail for the same reason"; missed=1; \
	elif grep -q '^verdict FAIL' $(MACRO_BAD)/$(1)/$(2).summary 2>/dev/null \
			&& grep -q '^FAIL.*$(3)' $(MACRO_BAD)/$(1)/$(2).summary; then \
		echo "$(1): fails as it must"; \
	else \
		echo "$(1): NOT CAUGHT"; missed=1; \
	fi; \
	grep '^FAIL' $(MACRO_BAD)/$(1)/$(2).summary 2>/dev/null | head -3 | sed 's/^/  /'

macro-paths-selftest: private FLOW_CPUS = $(CHECK_CPUS)
macro-paths-selftest: private FLOW_THREADS = $(CHECK_THREADS)
macro-paths-selftest:
	@rm -rf $(MACRO_BAD) && mkdir -p $(MACRO_BAD)/constraints
	@period=$$(sed -n 's/^set period \([0-9]*\)$$/\1/p' $(MACRO_SDC)); \
	sed "s/^set period $$period$$/set period $$((period - 300))/" $(MACRO_SDC) > $(MACRO_BAD)/constraints/osd_part.short.sdc; \
	cmp -s $(MACRO_SDC) $(MACRO_BAD)/constraints/osd_part.short.sdc && { echo "$(MACRO_SDC) sets no period to shorten"; exit 1; }; \
	echo "shortened period: $$((period - 300)) ps in place of $$period ps"
	@{ cat $(MACRO_SDC); echo 'set_disable_timing [get_lib_cells */fakeregfile_32x46]'; } \
		> $(MACRO_BAD)/constraints/osd_part.disabled.sdc
	@cp constraints/osd_part.ports.sdc $(MACRO_BAD)/constraints/
	@awk '/^\*D_NET/ && ++nets > 200 {exit} {print}' $(CHECK_PART_SPEF_SS) > $(MACRO_BAD)/osd_part_cut.spef
	@mkdir -p $(MACRO_BAD)/good; \
	for level in $(MACRO_LEVELS); do \
		( $(call macro_session,$$level,$(MACRO_BAD)/good) ) > /dev/null 2>&1; \
		test -f $(MACRO_BAD)/good/$$level.summary || { echo "the $$level session on the inputs as they are wrote no summary"; exit 1; }; \
		echo "inputs as they are, $$level: $$(grep '^verdict' $(MACRO_BAD)/good/$$level.summary)"; \
	done; \
	missed=0; \
	$(call macro_bad,missing,osd_part,missing $(MACRO_BAD)/none.spef,SPEF=$(MACRO_BAD)/none.spef); \
	$(call macro_bad,period,osd_part,slack -,SDC=$(MACRO_BAD)/constraints/osd_part.short.sdc); \
	$(call macro_bad,cut,osd_part,without parasitics,SPEF=$(MACRO_BAD)/osd_part_cut.spef); \
	$(call macro_bad,disabled,osd_part,no setup path out fakeregfile_32x46,SDC=$(MACRO_BAD)/constraints/osd_part.disabled.sdc); \
	$(call macro_bad,view,gemshorn,missing $(MACRO_BAD)/none.lib,PART_LIB=$(MACRO_BAD)/none.lib); \
	if [ $$missed -eq 0 ]; then echo "macro_paths self-test: PASS"; else echo "macro_paths self-test: FAIL"; fi; \
	exit $$missed

# SLVT SHARE AND LATENCY
# check NAME, ARGUMENTS
check = @mkdir -p $(CHECKS_DIR); \
	taskset -c $(CHECK_CPUS) python3 scripts/$(1).py --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PART_NETLIST) \
		$(2) > $(CHECKS_DIR)/$(1)$(if $(2),.selftest).log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/$(1)$(if $(2),.selftest).log; exit $$status

slvt-share:
	$(call check,slvt_share)
slvt-share-selftest:
	$(call check,slvt_share,--self-test --work $(CHECKS_DIR)/slvt_share)
bank-latency:
	$(call check,bank_latency)
bank-latency-selftest:
	$(call check,bank_latency,--self-test --work $(CHECKS_DIR)/bank_latency)
