# SUSTAINED EVENT RATE
# Pile-ups at every row and column phase, mixed, lattice and searched pile-ups and a random template set,
# offered back to back and at the periods of both speed grades, on the patched sources.
.PHONY: event-rate event-rate-1.3
event-rate: eco-src
	tests/rate/rate.sh

# RELEASE 1.3 CANDIDATE
# The planner's repair, a patch on a copy of the delivered sources. The copy is made anew when the delivered copy
# or the patch changes.
RELEASE_13_PATCH := eco/release-1.3.patch
RELEASE_13_SRC := build/eco13/src
.PHONY: eco13-src
eco13-src: $(RELEASE_13_SRC)/patched.stamp
$(RELEASE_13_SRC)/patched.stamp: $(ECO_SRC)/patched.stamp $(RELEASE_13_PATCH)
	rm -rf $(RELEASE_13_SRC) && mkdir -p $(RELEASE_13_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(RELEASE_13_SRC)/
	patch -p1 -s -d $(RELEASE_13_SRC) < $(RELEASE_13_PATCH)
	ln -s ../.. $(RELEASE_13_SRC)/build
	touch $@

event-rate-1.3: eco13-src
	RATE_SOURCE=$(RELEASE_13_SRC) RATE_OUT=build/rate13 tests/rate/rate.sh

# Hill-climbing searches for the costliest pile-up arrangement, twelve side by side on a core each: seeds 1 to
# 12 from random lattice arrangements, then seeds 13 to 24 from the three best of the first round. The bench
# comes from a rate run above: SEARCH_BENCH=build/rate13/obj/bench searches the release 1.3 candidate.
SEARCH_STEPS ?= 500
SEARCH_BENCH ?= build/rate/obj/bench
SEARCH_OUT ?= build/rate_search
.PHONY: event-rate-search
event-rate-search:
	@test -x $(SEARCH_BENCH) || { echo "FAIL no rate bench $(SEARCH_BENCH), run its rate target first"; exit 1; }
	rm -rf $(SEARCH_OUT) && mkdir -p $(SEARCH_OUT)
	for seed in $$(seq 1 12); do \
		python3 tests/rate/search.py --bench $(SEARCH_BENCH) --folder $(SEARCH_OUT)/seed_$$seed \
			--cpus $$((seed - 1)) --seed $$seed --steps $(SEARCH_STEPS) > $(SEARCH_OUT)/seed_$$seed.log 2>&1 & \
	done; \
	wait
	grep -h ' final ' $(SEARCH_OUT)/seed_*.log | sort -s -k4,4n > $(SEARCH_OUT)/first.txt
	[ $$(grep -c ' final ' $(SEARCH_OUT)/first.txt) -eq 12 ]
	for seed in $$(seq 13 24); do \
		python3 tests/rate/search.py --bench $(SEARCH_BENCH) --folder $(SEARCH_OUT)/seed_$$seed \
			--cpus $$((seed - 13)) --seed $$seed --steps $(SEARCH_STEPS) --start-from $(SEARCH_OUT)/first.txt \
			--start-rank $$(((seed - 13) % 3)) > $(SEARCH_OUT)/seed_$$seed.log 2>&1 & \
	done; \
	wait
	grep -h ' final ' $(SEARCH_OUT)/seed_*.log | sort -s -k4,4n | tee $(SEARCH_OUT)/final.txt
	[ $$(grep -c ' final ' $(SEARCH_OUT)/final.txt) -eq 24 ]
