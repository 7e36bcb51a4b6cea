# SCAN CHAIN DESCRIPTIONS
# Run from the repository's root as make -f tests/netlist/scan_chains/scan_chains.mk TARGET.
ifndef PNR_TOOL
include tools/tools.mk
endif

.PHONY: scan-chains scan-chains-selftest scan-chains-session

SCAN_CHAINS_CPUS ?= 14

scan-chains:
	tests/netlist/scan_chains/run.sh

scan-chains-selftest:
	tests/netlist/scan_chains/run.sh --self-test

# One layout session of the check, SESSION_SCRIPT logged to SESSION_LOG, with the script's settings in the
# environment
scan-chains-session: private FLOW_CPUS = $(SCAN_CHAINS_CPUS)
scan-chains-session: private FLOW_THREADS = 1
scan-chains-session:
	@$(call layout,$(SESSION_SCRIPT),$(SESSION_LOG))
