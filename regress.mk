# Seed regression of the testbench

# Seeds 1 to REGRESS_SEEDS of every test at each period, REGRESS_JOBS runs at once, each stopped after REGRESS_TIMEOUT s
REGRESS_SEEDS ?= 32
REGRESS_PERIODS ?= 0.943 0.833
REGRESS_JOBS ?= 8
REGRESS_TIMEOUT ?= 300
REGRESS_DIR := build/regress

# Judge the delivered RTL and its testbench, the copies that ECO 3's patches make
# Another description needs the target that makes its sources too (REGRESS_DESIGN=design.json REGRESS_SOURCES=).
REGRESS_DESIGN := design_eco3.json
REGRESS_SOURCES := eco3-src
REGRESS_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REGRESS_DESIGN)"))["files"]))')
REGRESS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REGRESS_DESIGN)"))["bench"]["files"]))')
REGRESS_TOP_FILE := $(filter %/voq_slice.sv,$(REGRESS_RTL_FILES))

# Build without inlining in the compiler, which keeps -O1 and the bench's behaviour but cuts the compile of the
# stimulus coroutine from about 15 minutes to 4, because its SSA updates after each inlined call grow with its size.
REGRESS_BUILD_OPTIONS := -CFLAGS -fno-inline
REGRESS = python3 scripts/regress.py --design $(REGRESS_DESIGN) --periods "$(REGRESS_PERIODS)" --jobs $(REGRESS_JOBS)

# Check that the design description names the sources and that they are made
regress-sources: $(REGRESS_SOURCES)
	@if [ -z "$(REGRESS_BENCH_FILES)" ] || [ "$(words $(REGRESS_TOP_FILE))" != 1 ]; then \
	    echo "regress: FAIL, $(REGRESS_DESIGN) names no bench files or not exactly one voq_slice.sv"; exit 1; fi
	@for file in $(REGRESS_RTL_FILES) $(REGRESS_BENCH_FILES); do \
	    [ -f $$file ] || { echo "regress: FAIL, $$file of $(REGRESS_DESIGN) is missing"; exit 1; }; \
	done
	@echo "regress: RTL and bench of $(REGRESS_DESIGN), $(words $(REGRESS_RTL_FILES)) and $(words $(REGRESS_BENCH_FILES)) files"

# Run every test of the sign-off bench over the seeds and periods
regress regress-bad: BENCH_FILES := $(REGRESS_BENCH_FILES)
regress: regress-sources
	$(call build_bench,$(REGRESS_DIR),$(REGRESS_BUILD_OPTIONS),$(REGRESS_RTL_FILES))
	@$(REGRESS) --bench $(REGRESS_DIR)/obj/bench --seeds $(REGRESS_SEEDS) --timeout $(REGRESS_TIMEOUT) --out $(REGRESS_DIR)

# See the regression fail on a bench built from a copy of the judged RTL whose egress data has bit 0 inverted
# Every test compares each released cell with the reference model and must see traffic, so every run must fail. A
# second pass on the sound bench with a time-out shorter than any registers run must report no verdict.
REGRESS_BAD_DIR := build/regress-bad
REGRESS_BAD_SEEDS := 2
REGRESS_BAD_TIMEOUT := 1
regress-bad: regress-sources
	@echo "regress-bad: a copy of the RTL of $(REGRESS_DESIGN) in $(REGRESS_BAD_DIR)/rtl with egress data bit 0 inverted on every port"
	@rm -rf $(REGRESS_BAD_DIR)/rtl && mkdir -p $(REGRESS_BAD_DIR)/rtl && cp $(REGRESS_RTL_FILES) $(REGRESS_BAD_DIR)/rtl/
	@sed -i "s/^\(  assign egr[0-3]_data = egr_data\[[0-3]\]\);/\1 ^ 512'd1;/" $(REGRESS_BAD_DIR)/rtl/voq_slice.sv
	@changed=$$(diff $(REGRESS_TOP_FILE) $(REGRESS_BAD_DIR)/rtl/voq_slice.sv | grep -c '^>'); \
	    if [ "$$changed" != 4 ]; then echo "regress-bad: FAIL, $$changed egress data lines changed instead of 4"; exit 1; fi
	$(call build_bench,$(REGRESS_BAD_DIR),$(REGRESS_BUILD_OPTIONS),$(addprefix $(REGRESS_BAD_DIR)/rtl/,$(notdir $(REGRESS_RTL_FILES))))
	@log=$(REGRESS_BAD_DIR)/fault.log; \
	echo "regress-bad: seeds 1 to $(REGRESS_BAD_SEEDS) on the copy, where every run must fail on egress data"; \
	$(REGRESS) --bench $(REGRESS_BAD_DIR)/obj/bench --seeds $(REGRESS_BAD_SEEDS) --timeout $(REGRESS_TIMEOUT) \
	    --out $(REGRESS_BAD_DIR)/fault > $$log 2>&1; status=$$?; \
	sed -n '/^test /,$$p' $$log | grep -v '^  '; \
	runs=$$(ls $(REGRESS_BAD_DIR)/fault/logs | wc -l); \
	if [ $$status -eq 0 ] || ! grep -q "^regress: FAIL, 0 of $$runs runs passed, $$runs failed, 0 with no verdict$$" $$log; then \
	    echo "regress-bad: FAIL, the regression did not fail every run of the copy (see $$log)"; exit 1; fi; \
	if [ $$(grep -c '^  .*: fail, BENCH ERROR .* cell serial .* expected' $$log) -ne $$runs ]; then \
	    echo "regress-bad: FAIL, not every run failed first on egress data (see $$log)"; exit 1; fi; \
	echo "regress-bad: all $$runs runs of the copy failed on egress data, as they must"
	$(call build_bench,$(REGRESS_DIR),$(REGRESS_BUILD_OPTIONS),$(REGRESS_RTL_FILES))
	@log=$(REGRESS_BAD_DIR)/timeout.log; \
	echo "regress-bad: test registers on the sound bench with a time-out of $(REGRESS_BAD_TIMEOUT) s, which must give no verdict"; \
	$(REGRESS) --bench $(REGRESS_DIR)/obj/bench --seeds $(REGRESS_BAD_SEEDS) --tests registers \
	    --timeout $(REGRESS_BAD_TIMEOUT) --out $(REGRESS_BAD_DIR)/timeout > $$log 2>&1; status=$$?; \
	sed -n '/^test /,$$p' $$log; \
	runs=$$(ls $(REGRESS_BAD_DIR)/timeout/logs | wc -l); \
	if [ $$status -eq 0 ] || ! grep -q "^regress: FAIL, 0 of $$runs runs passed, 0 failed, $$runs with no verdict$$" $$log || \
	    [ $$(grep -c '^  .*: no verdict, time-out after $(REGRESS_BAD_TIMEOUT) s' $$log) -ne $$runs ]; then \
	    echo "regress-bad: FAIL, the runs cut short were not all reported with no verdict (see $$log)"; exit 1; fi; \
	echo "regress-bad: all $$runs runs cut short were reported with no verdict, as they must"

.PHONY: regress regress-bad regress-sources
