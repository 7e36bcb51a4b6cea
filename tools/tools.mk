# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQCHECK_TOOL := eqcheck

# One layout run takes eight threads, pinned to eight cores.
SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR FLOW_THREADS

# synthesize TOP, SDC, OUT_DIR, SOURCES
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }

# layout STAGE_SCRIPT, LOG
layout = taskset -c $(FLOW_CPUS) $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	|| { grep -E 'Error|ERROR|^FAIL' $(2) | tail -8; exit 1; }

# equivalence LEVEL_DIR, TOP, CLOCKS
equivalence = tools/eqcheck.sh $(1) $(2) '$(3)'
