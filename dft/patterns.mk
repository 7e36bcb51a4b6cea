# STUCK-AT PATTERNS
# Made from a configuration's hand-off views (netlists and chain descriptions), written beside them in
# HANDOFF/patterns, and checked in simulation on the same netlists. The generator runs on eight pinned threads,
# so that a second run gives the same files byte for byte.
DFT_ENGINE := build/dft/bin/atpg
DFT_ENGINE_SOURCES := $(wildcard dft/engine/*.cpp dft/engine/*.hpp)
DFT_MODEL_SOURCES := dft/model.py dft/cells.py tests/netlist/netlist.py
DFT_CPUS ?= 0-7
DFT_THREADS ?= 8
DFT_SEED ?= 1
DFT_SIM_CPUS ?= 8-11
# Fault injection runs one simulator a core, each with the fault-free partition and up to three faulty copies
# (about 1 GB a copy in direct mode).
DFT_INJECT_CPUS ?= 8-11
DFT_INJECT_COPIES ?= 3
PATTERNS = $(HANDOFF)/patterns
PATTERNS_WORK = $(HANDOFF_WORK)/patterns
PATTERNS_CHECKS = $(HANDOFF_CHECKS)/patterns
PATTERNS_TOP_CHAINS = $(HANDOFF)/gemshorn/gemshorn.scan_chains.txt
PATTERNS_PART_CHAINS = $(HANDOFF)/osd_part/osd_part.scan_chains.txt
PATTERNS_MACROS := $(wildcard sim/macros/*.v)

.PHONY: patterns patterns-gate-analysis patterns-repeat

$(DFT_ENGINE): $(DFT_ENGINE_SOURCES)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^) -lcadical

# MODELS
$(PATTERNS_WORK)/osd_part%model: $(HANDOFF)/osd_part/osd_part.v $(PATTERNS_PART_CHAINS) $(DFT_MODEL_SOURCES)
	@mkdir -p $(@D)
	python3 dft/model.py --netlist $< --top osd_part --chains $(PATTERNS_PART_CHAINS) --macros $(PATTERNS_MACROS) \
		$(if $(findstring .te.,$@),--gate-test-enable scan_en) --out $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

$(PATTERNS_WORK)/gemshorn%model: $(HANDOFF)/gemshorn/gemshorn.v $(HANDOFF)/osd_part/osd_part.v $(PATTERNS_TOP_CHAINS) \
		$(DFT_MODEL_SOURCES)
	@mkdir -p $(@D)
	python3 dft/model.py --netlist $< --netlist $(HANDOFF)/osd_part/osd_part.v --top gemshorn \
		--chains $(PATTERNS_TOP_CHAINS) --macros $(PATTERNS_MACROS) $(if $(findstring .te.,$@),--gate-test-enable scan_en) \
		--out $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# generate OUT_DIR, MODEL, SUB_MODEL, CHAINS
generate = rm -rf $(1) && mkdir -p $(1) && taskset -c $(DFT_CPUS) /usr/bin/time -v -o $(1)/time.txt \
	$(DFT_ENGINE) --model $(2) $(if $(3),--sub $(3)) --chains $(4) --out $(1) --threads $(DFT_THREADS) \
	--seed $(DFT_SEED) > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; exit 1; }

# GENERATION
$(PATTERNS_WORK)/top.sums: $(PATTERNS_WORK)/gemshorn.model $(PATTERNS_WORK)/osd_part.model $(PATTERNS_TOP_CHAINS) \
		$(DFT_ENGINE) FORCE
	$(sums)
$(PATTERNS_WORK)/top/coverage.json: $(PATTERNS_WORK)/top.sums
	$(call generate,$(@D),$(PATTERNS_WORK)/gemshorn.model,$(PATTERNS_WORK)/osd_part.model,$(PATTERNS_TOP_CHAINS))

# The partition alone, with its own patterns, for the check of the grader by fault injection
$(PATTERNS_WORK)/part.sums: $(PATTERNS_WORK)/osd_part.model $(PATTERNS_PART_CHAINS) $(DFT_ENGINE) FORCE
	$(sums)
$(PATTERNS_WORK)/part/coverage.json: $(PATTERNS_WORK)/part.sums
	$(call generate,$(@D),$(PATTERNS_WORK)/osd_part.model,,$(PATTERNS_PART_CHAINS))

# HAND-OFF FILES
$(PATTERNS)/gemshorn.stil: $(PATTERNS_WORK)/top/coverage.json dft/stil_write.py $(PATTERNS_TOP_CHAINS) \
		$(HANDOFF)/gemshorn/gemshorn.v
	@mkdir -p $(@D)
	python3 dft/stil_write.py --patterns $(<D) --chains $(PATTERNS_TOP_CHAINS) --netlist $(HANDOFF)/gemshorn/gemshorn.v --out $@

$(PATTERNS)/gemshorn.faults.txt: $(PATTERNS_WORK)/top/coverage.json
	@mkdir -p $(@D)
	cp $(<D)/faults.txt $@

$(PATTERNS)/gemshorn.coverage.rst: $(PATTERNS_WORK)/top/coverage.json dft/report.py $(PATTERNS_TOP_CHAINS)
	@mkdir -p $(@D)
	python3 dft/report.py --coverage $< --faults $(<D)/faults.txt --chains $(PATTERNS_TOP_CHAINS) \
		--title "Stuck-at coverage of gemshorn with four osd_part" --json $(PATTERNS_WORK)/top/figures.json > $@

$(PATTERNS)/SHA256SUMS: $(addprefix $(PATTERNS)/gemshorn,.stil .faults.txt .coverage.rst)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

# CHECKS
# The STIL as it ships, read back and played on the hand-off netlists through the top's ports: serially for the
# chain test, the first four patterns and four chosen by a named seed, and every pattern with the chains loaded
# directly. The two modes are independent and may run side by side.
# simulation MODE
simulation = $(call handoff_check,$(PATTERNS_CHECKS)/simulation_$(1).log,SIM_CPUS=$(DFT_SIM_CPUS) dft/simulate.sh \
	--top-only --mode $(1) --top $(HANDOFF)/gemshorn/gemshorn.v --part $(HANDOFF)/osd_part/osd_part.v \
	--top-chains $(PATTERNS_TOP_CHAINS) --top-stil $(PATTERNS)/gemshorn.stil --out $(PATTERNS_WORK)/simulation_$(1))
PATTERNS_SIMULATION_INPUTS = $(PATTERNS)/gemshorn.stil $(HANDOFF)/gemshorn/gemshorn.v $(HANDOFF)/osd_part/osd_part.v \
	dft/stil_read.py dft/simulate.sh $(wildcard dft/tb/*)

$(PATTERNS_CHECKS)/simulation_serial.passed: $(PATTERNS_SIMULATION_INPUTS)
	$(call simulation,serial)

$(PATTERNS_CHECKS)/simulation_direct.passed: $(PATTERNS_SIMULATION_INPUTS)
	$(call simulation,direct)

# The serial check must fail on the partition's STIL with one expected bit flipped and with one chain reversed.
$(PATTERNS_CHECKS)/self_test.passed: $(PATTERNS_WORK)/part/coverage.json $(HANDOFF)/osd_part/osd_part.v \
		dft/stil_write.py dft/stil_read.py dft/simulate.sh $(wildcard dft/tb/*)
	$(call handoff_check,$(PATTERNS_CHECKS)/self_test.log,SIM_CPUS=$(DFT_SIM_CPUS) dft/simulate.sh --self-test \
		--part $(HANDOFF)/osd_part/osd_part.v --part-chains $(PATTERNS_PART_CHAINS) \
		--part-patterns $(PATTERNS_WORK)/part --out $(PATTERNS_WORK)/self_test)

# The grader's own check: faults chosen by a named seed, forced one at a time in copies of the partition's
# netlist and simulated with the partition's own patterns. Every one it calls detected must mismatch on the
# pattern it names, no other one on any pattern.
$(PATTERNS_CHECKS)/injection.passed: $(PATTERNS_WORK)/part/coverage.json $(HANDOFF)/osd_part/osd_part.v \
		tests/unit/dft/inject.py tests/unit/dft/tb_inject.sv dft/stil_write.py dft/stil_read.py $(wildcard dft/tb/*)
	$(call handoff_check,$(PATTERNS_CHECKS)/injection.log,python3 tests/unit/dft/inject.py --mode direct \
		--copies $(DFT_INJECT_COPIES) --netlist $(HANDOFF)/osd_part/osd_part.v --top osd_part \
		--chains $(PATTERNS_PART_CHAINS) --patterns $(PATTERNS_WORK)/part --seed injection-1 --detected 50 \
		--other 20 --cpus $(DFT_INJECT_CPUS) --out $(PATTERNS_WORK)/injection)

PATTERNS_CHECK_FILES = $(addprefix $(PATTERNS_CHECKS)/,simulation_serial.passed simulation_direct.passed \
	self_test.passed injection.passed)

patterns: $(PATTERNS)/SHA256SUMS $(PATTERNS_CHECK_FILES)
	@cat $(PATTERNS)/gemshorn.coverage.rst | sed -n '1,8p'
	@echo "patterns: PASS, files in $(PATTERNS)"

# CLOCK-GATE ANALYSIS
# A copy of the model with every clock gate's test enable on scan_en instead of test_mode, graded as analysis
# only: the figure that such a change of the design would give.
$(PATTERNS_WORK)/gate_analysis/coverage.json: $(PATTERNS_WORK)/gemshorn.te.model $(PATTERNS_WORK)/osd_part.te.model \
		$(DFT_ENGINE)
	$(call generate,$(@D),$(PATTERNS_WORK)/gemshorn.te.model,$(PATTERNS_WORK)/osd_part.te.model,$(PATTERNS_TOP_CHAINS))

patterns-gate-analysis: $(PATTERNS_WORK)/gate_analysis/coverage.json
	python3 dft/report.py --coverage $< --faults $(<D)/faults.txt --chains $(PATTERNS_TOP_CHAINS) \
		--title "Analysis: clock-gate test enables on scan_en" > $(<D)/coverage.rst
	@sed -n '1,8p' $(<D)/coverage.rst

# A second run of the generator into a folder of its own, compared file by file with the first.
patterns-repeat: $(PATTERNS_WORK)/top/coverage.json
	$(call generate,$(PATTERNS_WORK)/repeat,$(PATTERNS_WORK)/gemshorn.model,$(PATTERNS_WORK)/osd_part.model,$(PATTERNS_TOP_CHAINS))
	@status=0; for file in patterns.json load.bits capture_value.bits capture_known.bits pi.bits po_value.bits \
		po_known.bits faults.txt; do \
		first=$$(sha256sum < $(PATTERNS_WORK)/top/$$file | cut -c1-64); second=$$(sha256sum < $(PATTERNS_WORK)/repeat/$$file | cut -c1-64); \
		if [ "$$first" = "$$second" ]; then echo "$$file $$first same"; else echo "FAIL $$file differs"; status=1; fi; \
	done; exit $$status
