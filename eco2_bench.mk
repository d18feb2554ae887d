# Patched testbench of ECO 2 on ECO 1's RTL, and the assertion on the high-water mark at its snapshot edge

# Build without inlining in the compiler, as the regression does, which keeps the bench's behaviour and cuts the
# compile to a few minutes, on at most three threads
ECO2_BUILD_OPTIONS := -CFLAGS -fno-inline -j 3
ECO2_MODEL_FILES := sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv $(ECO2_SRC)/tb/voq_ref_model.sv
ECO2_MARK_CHECK := $(ECO2_SRC)/tb/voq_mark_check.sv

# See the RETRY_HIGH_WATER checks of the patched testbench fail on ECO 1's RTL, whose mark keeps its peak since the
# core reset
# The build leaves the assertion out, as the sign-off bench does, and it binds to ports that only ECO 2's counters
# have. Each run must end in BENCH FAIL with its message: test=latency on the deferral whose one sample counts in both reads around a
# snapshot, test=retry_full on the second read that returns the peak before the first, test=core_reset on a read
# above the peak that the deferred reads allow since the last read, and test=fab_reset on the read after a fab reset
# cut off a read that the core had answered.
ECO2_BAD_DIR := build/eco2/bench-bad
ECO2_BAD_RUNS := test=latency,seed=2 test=retry_full,seed=3 test=core_reset,seed=9 test=fab_reset,seed=10
eco2-bench-bad: BENCH_FILES := $(ECO2_MODEL_FILES) $(ECO2_SRC)/tb/voq_slice_tb.sv
eco2-bench-bad: eco2-src
	$(call build_bench,$(ECO2_BAD_DIR),$(ECO2_BUILD_OPTIONS),$(ECO1_RTL_FILES))
	@failed=""; \
	for run in $(ECO2_BAD_RUNS); do \
	    log=$(ECO2_BAD_DIR)/run.$$run.log; \
	    case $$run in \
	        test=latency*) expected='but the one sample of 2 at edge [0-9]* counts in exactly one read';; \
	        test=retry_full*) expected='after 40 deferred reads and then [0-9]* after 4 more, 40 and 4 expected';; \
	        test=core_reset*) expected='RETRY_HIGH_WATER reads [0-9]*, the deferred reads give [0-9]* to [0-9]*';; \
	        *) expected='RETRY_HIGH_WATER reads [0-9]* after a fab reset cut a read off';; \
	    esac; \
	    echo "eco2-bench-bad: running +$$run on ECO 1's RTL, which must end in BENCH FAIL on: $$expected"; \
	    $(ECO2_BAD_DIR)/obj/bench $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=0.943 > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep -E "$$expected" $$log | head -n 2 | sed 's/^/  /'; \
	    if [ "$$last" != "BENCH PASS" ] && grep -q 'BENCH FAIL' $$log && grep -qE "$$expected" $$log; then \
	        echo "eco2-bench-bad: PASS $$run, the bench failed with the expected message"; \
	    else \
	        echo "eco2-bench-bad: FAIL $$run, last line: $$last (see $$log)"; failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-bench-bad: FAIL in$$failed"; exit 1; fi; \
	echo "eco2-bench-bad: PASS, the patched bench fails on ECO 1's RTL in every run"

# Assertion on the mark at its snapshot edge
# tb/voq_mark_check.sv binds it into the counters. Sign-off's design check refuses a bench that reaches inside the
# design, so the sign-off bench runs without it, and these targets run the same bench with it: make eco2-assert runs
# the twelve sign-off runs at both periods on ECO 2's RTL in the sign-off's bench build and in the simulator, and
# make eco2-assert-bad sees the assertion fire on two bad copies of ECO 2's counters.
ECO2_ASSERT_DIR := build/eco2/assert-bad
ECO2_ASSERT_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "").replace("+", ",")[1:] for run in json.load(open("design_eco2.json"))["bench"]["plusargs"]))')
ECO2_ASSERT_PERIODS := 0.943 0.833
ECO2_ASSERT_MESSAGE := RETRY_HIGH_WATER mark [0-9]* after the edge, [0-9]* expected
ECO2_COUNTERS := $(ECO2_SRC)/rtl/voq_counters.sv
ECO2_SIM = $(SIM_RUN) --timescale 1ns/1ps --top voq_slice_tb -Isim $(CELL_MODELS) $(1) $(ECO2_MODEL_FILES) $(ECO2_MARK_CHECK) \
    $(ECO2_SRC)/tb/voq_slice_tb.sv

# Run the bench with the assertion in both tools on one copy of the RTL, and judge every run
# $(1) copy name, $(2) RTL files, $(3) runs, $(4) periods, $(5) 1 when every run must fail on the assertion
define eco2_assert_runs
	$(call build_bench,$(ECO2_ASSERT_DIR)/$(1),$(ECO2_BUILD_OPTIONS),$(2))
	@failed=""; \
	for period in $(4); do for run in $(3); do \
	    arguments="$$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$$period"; \
	    for tool in bench sim; do \
	        log=$(ECO2_ASSERT_DIR)/$(1)/$$tool.$$run.$$period.log; \
	        if [ $$tool = bench ]; then $(ECO2_ASSERT_DIR)/$(1)/obj/bench $$arguments > $$log 2>&1; \
	        else $(call ECO2_SIM,$(2)) $$arguments > $$log 2>&1; fi; \
	        status=$$?; \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        if grep -qE "$(ECO2_ASSERT_MESSAGE)" $$log; then fired=1; else fired=0; fi; \
	        if [ "$(5)" = 1 ]; then \
	            grep -E "$(ECO2_ASSERT_MESSAGE)" $$log | head -n 1 | sed 's/^/  /'; \
	            if [ $$fired = 1 ] && [ "$$last" != "BENCH PASS" -o $$status != 0 ]; then \
	                echo "eco2-assert-bad: PASS $(1) $$tool +$$run at $$period ns, the assertion fired"; \
	            else echo "eco2-assert-bad: FAIL $(1) $$tool +$$run at $$period ns, the assertion did not fire (see $$log)"; \
	                failed="$$failed $$tool:$$run"; fi; \
	        elif [ $$fired = 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$status = 0 ]; then \
	            echo "eco2-assert: PASS $$tool +$$run at $$period ns, $$(grep -c '^mark check: snapshot' $$log) snapshot edges above the mark"; \
	        else echo "eco2-assert: FAIL $$tool +$$run at $$period ns, last line: $$last (see $$log)"; failed="$$failed $$tool:$$run"; fi; \
	    done; \
	done; done; \
	if [ -n "$$failed" ]; then echo "eco2-assert: FAIL on the copy $(1) in$$failed"; exit 1; fi
endef

# Make a copy of ECO 2's RTL with one sed script applied to the counters
# $(1) copy name, $(2) sed script
define eco2_bad_copy
	@rm -rf $(ECO2_ASSERT_DIR)/$(1)/rtl && mkdir -p $(ECO2_ASSERT_DIR)/$(1)/rtl && cp $(ECO2_RTL_FILES) $(ECO2_ASSERT_DIR)/$(1)/rtl/
	@sed -i $(2) $(ECO2_ASSERT_DIR)/$(1)/rtl/voq_counters.sv
	@if cmp -s $(ECO2_COUNTERS) $(ECO2_ASSERT_DIR)/$(1)/rtl/voq_counters.sv; then \
	    echo "eco2-assert-bad: FAIL, the copy $(1) left $(ECO2_COUNTERS) unchanged"; exit 1; fi
	@echo "eco2-assert-bad: copy $(1) of the counters:"; diff $(ECO2_COUNTERS) $(ECO2_ASSERT_DIR)/$(1)/rtl/voq_counters.sv | sed 's/^/  /'
endef

eco2-assert: BENCH_FILES := $(ECO2_MODEL_FILES) $(ECO2_MARK_CHECK) $(ECO2_SRC)/tb/voq_slice_tb.sv
eco2-assert: eco2-src
	@echo "eco2-assert: the sign-off runs on ECO 2's RTL with the assertion on the mark, in the bench build and the simulator"
	$(call eco2_assert_runs,own,$(ECO2_RTL_FILES),$(ECO2_ASSERT_RUNS),$(ECO2_ASSERT_PERIODS),0)
	@echo "eco2-assert: PASS, every run passed with the assertion in place"

# The copy "keep" holds the larger value at the snapshot edge, as ECO 1's counters do, and the copy "zero" restarts
# the mark at 0 there, which loses the sample that the edge compares (RV-23). test=retry_full reads the mark at a level
# held by a refresh window, where both copies differ from ECO 2's counters.
ECO2_KEEP_SED := 's/if (mark_restart | (occupancy_q > /if ((occupancy_q > /'
ECO2_ZERO_SED := "s/counts\[RETRY_HIGH_WATER\] <= {23'd0, occupancy_q};/counts[RETRY_HIGH_WATER] <= mark_restart ? 32'd0 : {23'd0, occupancy_q};/"
eco2-assert-bad: BENCH_FILES := $(ECO2_MODEL_FILES) $(ECO2_MARK_CHECK) $(ECO2_SRC)/tb/voq_slice_tb.sv
eco2-assert-bad: eco2-src
	$(call eco2_bad_copy,keep,$(ECO2_KEEP_SED))
	$(call eco2_bad_copy,zero,$(ECO2_ZERO_SED))
	$(call eco2_assert_runs,keep,$(addprefix $(ECO2_ASSERT_DIR)/keep/rtl/,$(notdir $(ECO2_RTL_FILES))),test=retry_full$(comma)seed=3,0.943,1)
	$(call eco2_assert_runs,zero,$(addprefix $(ECO2_ASSERT_DIR)/zero/rtl/,$(notdir $(ECO2_RTL_FILES))),test=retry_full$(comma)seed=3,0.943,1)
	@echo "eco2-assert-bad: PASS, the assertion fires on both bad copies in both tools"

.PHONY: eco2-bench-bad eco2-assert eco2-assert-bad
