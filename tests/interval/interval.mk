# BENCH INTERVAL OVER THE CORE PERIOD
# The speed grade's workload run at core periods around 0.888 ns, held to the grade's limit.
.PHONY: interval-sweep
interval-sweep: eco13-src
	tests/interval/sweep.sh
