# Patched testbench of ECO 1 on the released RTL

# See the READ_WAIT_LIMIT checks of the patched testbench fail on the released RTL, where offset 0x48 is unmapped
# Each run must end in BENCH FAIL with its message: test=registers on the reset value of READ_WAIT_LIMIT,
# test=trc63 on a limit write and on the read that a limit below the count must send within T_RC + 16 cycles, and
# test=core_reset on the limit write that waits behind the configuration load.
ECO1_BAD_DIR := build/eco1/bench-bad
ECO1_BAD_RUNS := test=registers,seed=12 test=trc63,seed=8 test=core_reset,seed=9
eco1-bench-bad: BENCH_FILES := sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
    $(ECO1_SRC)/tb/voq_ref_model.sv $(ECO1_SRC)/tb/voq_slice_tb.sv
eco1-bench-bad: eco1-src
	$(call build_bench,$(ECO1_BAD_DIR),)
	@failed=""; \
	for run in $(ECO1_BAD_RUNS); do \
	    log=$(ECO1_BAD_DIR)/run.$$run.log; \
	    case $$run in \
	        test=registers*) expected='READ_WAIT_LIMIT reads [0-9]* after reset, 320 expected';; \
	        test=trc63*) expected='AHB write of 00000028 to 48: *OKAY expected, ERROR seen|of a limit below the count';; \
	        *) expected='READ_WAIT_LIMIT write behind the configuration load: *ERROR';; \
	    esac; \
	    echo "eco1-bench-bad: running +$$run on the released RTL, which must end in BENCH FAIL on: $$expected"; \
	    $(ECO1_BAD_DIR)/obj/bench $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=0.943 > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep -E "$$expected" $$log | head -n 4 | sed 's/^/  /'; \
	    missing=""; \
	    set -f; IFS='|'; \
	    for message in $$expected; do grep -qE "$$message" $$log || missing="$$missing [$$message]"; done; \
	    unset IFS; set +f; \
	    if [ "$$last" != "BENCH PASS" ] && grep -q 'BENCH FAIL' $$log && [ -z "$$missing" ]; then \
	        echo "eco1-bench-bad: PASS $$run, the bench failed with the expected messages"; \
	    else \
	        echo "eco1-bench-bad: FAIL $$run, last line: $$last, missing:$$missing (see $$log)"; failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-bench-bad: FAIL in$$failed"; exit 1; fi; \
	echo "eco1-bench-bad: PASS, the patched bench fails on the released RTL in every run"

.PHONY: eco1-bench-bad
