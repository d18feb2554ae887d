# Core reset bounds and setting write wait states of the testbench

# See the bound of a counter read at a core reset fail when the bench expects one edge less than the read takes
# The read of test=core_reset ends 6 fab_clk edges after core_rst_n falls, so a bound of 5 must end in BENCH FAIL.
# The bench is the one of bench-bad-stimulus, built with the same options, so a second build reuses it.
BAD_RESET_BOUND_EDGES := 5
bench-bad-reset-bound:
	$(call build_bench,$(BAD_STIMULUS_DIR),)
	@log=$(BAD_STIMULUS_DIR)/run.test=core_reset,seed=9,bound=$(BAD_RESET_BOUND_EDGES).log; \
	echo "bench-bad-reset-bound: running +test=core_reset with the bound at $(BAD_RESET_BOUND_EDGES) fab_clk edges, which must end in BENCH FAIL on it"; \
	$(BAD_STIMULUS_DIR)/obj/bench +verilator+seed+1 +test=core_reset +seed=9 +period_ns=0.943 \
	    +counter_abort_edges=$(BAD_RESET_BOUND_EDGES) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep '(counter read abort bound)' $$log | sed 's/^/  /'; \
	if echo "$$last" | grep -q '^BENCH FAIL' && grep -q '(counter read abort bound)' $$log; then \
	    echo "bench-bad-reset-bound: PASS, the bench failed on the bound"; exit 0; \
	fi; \
	echo "bench-bad-reset-bound: FAIL, last line: $$last (see $$log)"; exit 1

.PHONY: bench-bad-reset-bound

# See the bounds of a setting write at a core reset fail when the bench expects one edge less than the write takes
# The writes of test=core_reset that the reset meets half a nanosecond or more before their request leaves end 8 fab_clk
# edges after core_rst_n falls, or 10 when they wait behind the core's configuration load, so bounds of 7 and 9 must end
# in BENCH FAIL on both checks.
BAD_WRITE_BOUND_EDGES := 7
BAD_LOAD_WRITE_BOUND_EDGES := 9
bench-bad-write-bound:
	$(call build_bench,$(BAD_STIMULUS_DIR),)
	@log=$(BAD_STIMULUS_DIR)/run.test=core_reset,seed=9,write_bound=$(BAD_WRITE_BOUND_EDGES),$(BAD_LOAD_WRITE_BOUND_EDGES).log; \
	echo "bench-bad-write-bound: running +test=core_reset with the bounds at $(BAD_WRITE_BOUND_EDGES) and $(BAD_LOAD_WRITE_BOUND_EDGES) fab_clk edges, which must end in BENCH FAIL on both"; \
	$(BAD_STIMULUS_DIR)/obj/bench +verilator+seed+1 +test=core_reset +seed=9 +period_ns=0.943 \
	    +write_abort_edges=$(BAD_WRITE_BOUND_EDGES) +load_write_abort_edges=$(BAD_LOAD_WRITE_BOUND_EDGES) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep 'write abort bound' $$log | sed 's/^/  /'; \
	if echo "$$last" | grep -q '^BENCH FAIL' && grep -q '(setting write abort bound)' $$log \
	    && grep -q '(setting write abort bound behind the load)' $$log; then \
	    echo "bench-bad-write-bound: PASS, the bench failed on both bounds"; exit 0; \
	fi; \
	echo "bench-bad-write-bound: FAIL, last line: $$last (see $$log)"; exit 1

.PHONY: bench-bad-write-bound

# See the wait states of pipelined setting writes fail when the bench expects one fewer than the crossing takes
# test=registers pipelines four setting writes, each of which takes 8 wait states in simulation, so an expectation of 7
# must end in BENCH FAIL on all four.
BAD_WRITE_WAITS := 7
bench-bad-write-waits:
	$(call build_bench,$(BAD_STIMULUS_DIR),)
	@log=$(BAD_STIMULUS_DIR)/run.test=registers,seed=12,write_waits=$(BAD_WRITE_WAITS).log; \
	echo "bench-bad-write-waits: running +test=registers expecting $(BAD_WRITE_WAITS) wait states, which must end in BENCH FAIL on all four writes"; \
	$(BAD_STIMULUS_DIR)/obj/bench +verilator+seed+1 +test=registers +seed=12 +period_ns=0.943 \
	    +setting_write_waits=$(BAD_WRITE_WAITS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep '(setting write wait states)' $$log | sed 's/^/  /'; \
	if echo "$$last" | grep -q '^BENCH FAIL' && [ $$(grep -c '(setting write wait states)' $$log) -eq 4 ]; then \
	    echo "bench-bad-write-waits: PASS, the bench failed on all four writes"; exit 0; \
	fi; \
	echo "bench-bad-write-waits: FAIL, last line: $$last (see $$log)"; exit 1

.PHONY: bench-bad-write-waits
