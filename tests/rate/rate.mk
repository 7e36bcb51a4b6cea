# SUSTAINED EVENT RATE
# Pile-ups at every row and column phase, mixed, lattice and searched pile-ups and a random template set,
# offered back to back and at the periods of both speed grades, on the delivered sources.
.PHONY: event-rate
event-rate: eco13-src
	tests/rate/rate.sh

# Hill-climbing searches for the costliest pile-up arrangement, twelve side by side on a core each: seeds 1 to
# 12 from random lattice arrangements, then seeds 13 to 24 from the three best of the first round. The bench
# comes from the rate run above.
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
