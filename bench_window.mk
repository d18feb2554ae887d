# Window fill bound of the testbench

# See the window fill of test=window_full fail when its bound is shorter than a fill can take
# A port takes at most one request per cycle, and every round after the first starts with the port's window nearly
# empty, so a bound of 20 cycles must end in BENCH FAIL on it.
# The bench is the one of bench-bad-stimulus, built with the same options, so a second build reuses it.
BAD_WINDOW_FILL_CYCLES := 20
bench-bad-window-fill:
	$(call build_bench,$(BAD_STIMULUS_DIR),)
	@log=$(BAD_STIMULUS_DIR)/run.test=window_full,seed=1,fill=$(BAD_WINDOW_FILL_CYCLES).log; \
	echo "bench-bad-window-fill: running +test=window_full with the fill bound at $(BAD_WINDOW_FILL_CYCLES) cycles, which must end in BENCH FAIL on it"; \
	$(BAD_STIMULUS_DIR)/obj/bench +verilator+seed+1 +test=window_full +seed=1 +period_ns=0.943 \
	    +window_fill_cycles=$(BAD_WINDOW_FILL_CYCLES) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep '(window fill bound)' $$log | sed 's/^/  /'; \
	if echo "$$last" | grep -q '^BENCH FAIL' && grep -q '(window fill bound)' $$log; then \
	    echo "bench-bad-window-fill: PASS, the bench failed on the bound"; exit 0; \
	fi; \
	echo "bench-bad-window-fill: FAIL, last line: $$last (see $$log)"; exit 1

.PHONY: bench-bad-window-fill
