# MUTANT SURVIVORS
# The row buffer's two-copy proof, and the shadow comparison over the bench runs of releases 1.0 and 1.1.
SURVIVOR_OUT ?= build/survivors
SURVIVOR_SOURCE ?= .
SURVIVOR_CPUS ?= 11-12
SURVIVOR_RELEASES ?= 1.0=design.json 1.1=eco/design.json

.PHONY: survivors survivor-proof survivor-harness
survivors: survivor-proof survivor-harness

survivor-proof:
	SURVIVOR_OUT=$(SURVIVOR_OUT) SURVIVOR_SOURCE=$(SURVIVOR_SOURCE) SURVIVOR_CPUS=$(SURVIVOR_CPUS) \
		tests/survivors/proof.sh

survivor-harness: eco-src
	python3 tests/survivors/harness.py $(addprefix --release ,$(SURVIVOR_RELEASES)) --out $(SURVIVOR_OUT)/harness \
		--cpus $(SURVIVOR_CPUS)
