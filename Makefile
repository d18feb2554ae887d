# ECRU-VOQ slice build

# Tracked banks, 16 or 32
NUM_BANKS ?= 32

SIGNOFF_CONFIG ?= signoff/voq_slice.toml

# Cores for one sign-off run, and options of the whole run (such as --record or --release)
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

# Speed grade (GRADE=1200 for the 1.2 GHz grade), ahead of the tool includes that take its folders
include grade.mk

include tools/tools.mk
include tools/pnr.mk
include model/model.mk

# Layout results, unless the layout include names others
PLACED_DEF ?= $(PNR_DIR)/place.def
PLACED_NETLIST ?= $(PNR_DIR)/place.v
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds

.DEFAULT_GOAL := synth

# Synthesize the RTL
synth: $(SYNTH_NETLIST)

# Check the lock, the design description, the testbench, its mutants and coverage (from the RTL freeze on)
bench:
	@echo "bench: sign-off lock, design, bench, mutants and coverage into $(GRADE_DIR)/signoff/bench"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(GRADE_DIR)/signoff/bench

# Build the testbench with the options of the sign-off bench
# $(1) build folder, $(2) extra options, $(3) RTL files if not the design's
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define build_bench
	@echo "bench: building the testbench in $(1), log $(1)/build.log"
	@mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique $(2) \
	    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(1)/obj --top-module voq_slice_tb -o bench -Isim -Itb -Irtl \
	    $(CELL_MODELS) $(if $(3),$(3),$(RTL_FILES)) $(BENCH_FILES) > $(1)/build.log 2>&1 || \
	    { tail -n 30 $(1)/build.log; echo "bench: FAIL, the testbench did not build"; exit 1; }
endef

# Run the testbench at NUM_BANKS=16, outside sign-off
# A run passes when its last line ahead of the simulator's closing report is BENCH PASS.
BENCH16_DIR := build/bench16
BENCH16_RUNS := test=workload,seed=1 test=latency,seed=2 test=retry_full,seed=3 test=refresh_all,seed=6 test=trc63,seed=8
bench16:
	$(call build_bench,$(BENCH16_DIR),-DTRACKED_BANKS_16)
	@failed=""; \
	for run in $(BENCH16_RUNS); do \
	    log=$(BENCH16_DIR)/run.$$run.log; \
	    $(BENCH16_DIR)/obj/bench +verilator+seed+1 $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=0.943 > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "bench16: PASS $$run"; \
	    else echo "bench16: FAIL $$run, last line: $$last"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench16: FAIL in$$failed"; exit 1; fi; \
	echo "bench16: PASS"

# See the testbench's index-reuse check fail on stimulus that breaks the rule
BAD_STIMULUS_DIR := build/bench-bad-stimulus
bench-bad-stimulus:
	$(call build_bench,$(BAD_STIMULUS_DIR),)
	@log=$(BAD_STIMULUS_DIR)/run.test=reuse_violation,seed=1.log; \
	echo "bench-bad-stimulus: running +test=reuse_violation, which must end in BENCH FAIL on index reuse"; \
	$(BAD_STIMULUS_DIR)/obj/bench +verilator+seed+1 +test=reuse_violation +seed=1 +period_ns=0.943 > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if echo "$$last" | grep -q '^BENCH FAIL' && grep -q '(index reuse)' $$log; then \
	    echo "bench-bad-stimulus: PASS, the bench failed on index reuse"; exit 0; \
	fi; \
	echo "bench-bad-stimulus: FAIL, last line: $$last (see $$log)"; exit 1

# Check the constraints of both modes on a netlist or placed DEF (EARLY_INPUT=..., default the synthesized netlist)
EARLY_INPUT ?= $(SYNTH_NETLIST)
early: $(EARLY_INPUT)
	@echo "early: sign-off early mode on $(EARLY_INPUT) into $(GRADE_DIR)/flow/early"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(EARLY_INPUT) --out $(GRADE_DIR)/flow/early

# Run the flow of continuous integration as chains side by side, every step even after a failure
# Each chain pins its threads so that the chains together take about 15 cores. Steps joined by + run side by side
# within their chain. Each chain's output goes to build/ci/CHAIN.log.
CI_REGRESS_SEEDS := 8
CI_DIR := build/ci
CI_FIRST_STEPS := eco1-src eco2-src eco3-src
CI_CHAINS := flow grade-flow bench eco1-bench regress grade-bench eco1-equivalence eco2-bench eco2-equivalence \
    eco3-bench eco3-equivalence
CI_GRADE_CHAINS := grade-flow grade-bench

# Settings and steps of each chain
# Early sign-off times each mode at each corner on one thread, and the shift mode at SS takes five to six minutes, so it
# gets four threads to start that corner at once. The benches are shorter and get two.
CI_SETTINGS_flow := SYNTH_THREADS=2 PNR_THREADS=2 EQUIVALENCE_THREADS=1 SIGNOFF_THREADS=4
CI_STEPS_flow := place ci-early+ci-equivalence+check-floorplan
CI_SETTINGS_grade-flow := GRADE=1200 SYNTH_THREADS=2 PNR_THREADS=2 EQUIVALENCE_THREADS=1 SIGNOFF_THREADS=4
CI_STEPS_grade-flow := place ci-early+ci-equivalence
CI_SETTINGS_bench := SIGNOFF_THREADS=2
CI_STEPS_bench := bench
CI_SETTINGS_eco1-bench := SIGNOFF_THREADS=2
CI_STEPS_eco1-bench := eco1-bench
CI_SETTINGS_regress := REGRESS_JOBS=2
CI_STEPS_regress := ci-regress
CI_SETTINGS_grade-bench := GRADE=1200 SIGNOFF_THREADS=1
CI_STEPS_grade-bench := grade-bench
CI_SETTINGS_eco1-equivalence := SYNTH_THREADS=1 EQUIVALENCE_THREADS=1
CI_STEPS_eco1-equivalence := eco1-equivalence
CI_SETTINGS_eco2-bench := SIGNOFF_THREADS=2
CI_STEPS_eco2-bench := eco2-bench
CI_SETTINGS_eco2-equivalence := SYNTH_THREADS=1 EQUIVALENCE_THREADS=1
CI_STEPS_eco2-equivalence := eco2-equivalence time-compare-bad
CI_SETTINGS_eco3-bench := SIGNOFF_THREADS=2
CI_STEPS_eco3-bench := eco3-bench
CI_SETTINGS_eco3-equivalence := SYNTH_THREADS=1 EQUIVALENCE_THREADS=1
CI_STEPS_eco3-equivalence := eco3-equivalence

ci_chain_arguments = $(foreach chain,$(1),"$(chain)|$(CI_SETTINGS_$(chain))|$(CI_STEPS_$(chain))")
ci:
	@MAKE="$(MAKE)" scripts/ci_chains.sh $(CI_DIR) "$(CI_FIRST_STEPS)" $(call ci_chain_arguments,$(CI_CHAINS))

ci-equivalence:
	@echo "ci: equivalence of the placed netlist $(PLACED_NETLIST)"
	@$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED_NETLIST)

ci-early:
	@echo "ci: early sign-off on the placed DEF $(PLACED_DEF)"
	@$(MAKE) --no-print-directory early EARLY_INPUT=$(PLACED_DEF)

ci-regress:
	@echo "ci: seed regression of $(REGRESS_DESIGN) over seeds 1 to $(CI_REGRESS_SEEDS)"
	@$(MAKE) --no-print-directory regress REGRESS_SEEDS=$(CI_REGRESS_SEEDS)

# Run the chains of the 1.2 GHz grade alone: the locked bench at 0.833 ns, and its flow through placement, equivalence
# of its placed netlist and early sign-off
ci-grade:
	@MAKE="$(MAKE)" scripts/ci_chains.sh $(CI_DIR) "" $(call ci_chain_arguments,$(CI_GRADE_CHAINS))

# Check the lock, the design description and the bench of a grade (its RTL is the slice's, so mutants and coverage are
# judged once, by make bench)
grade-bench:
	@echo "grade-bench: sign-off lock, design and bench of $(SIGNOFF_CONFIG) into $(GRADE_DIR)/signoff/grade-bench"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(GRADE_DIR)/signoff/grade-bench

# Rebuild the layout of the grade (GRADE=..., default the 1.06 GHz slice) to GDS and its views, then run its whole
# sign-off and the project's own checks, every step even after a failure
signoff-layout:
	@echo "signoff-layout: rebuilding $(PNR_DIR) to GDS, and the hand-off views that sign-off compares with the committed ones"
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory views
	@failed=""; \
	echo "signoff-layout: whole sign-off run of $(SIGNOFF_CONFIG) into $(SIGNOFF_DIR)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D pnr=$(PNR_DIR) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || failed="$$failed sign-off"; \
	echo "signoff-layout: SLVT share of $(FINAL_DEF)"; \
	python3 scripts/slvt_share.py $(FINAL_DEF) || failed="$$failed slvt-share"; \
	for check in rules-report check-floorplan; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory reset-sim RESET_DESIGNS="rtl=$(subst $(space),$(comma),$(strip $(RTL_FILES))) final=$(FINAL_NETLIST)" || failed="$$failed reset-sim"; \
	if [ -n "$$failed" ]; then echo "signoff-layout: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-layout: PASS"

# Sign off every database of the release: the 1.06 GHz slice (route_9), the release 1.1 ECO on it (recovery_4), the
# 1.2 GHz grade, functional ECO 1 on recovery_4 and on the grade, the spare databases on both ECO 1 databases,
# functional ECO 2 on both spare databases and functional ECO 3 on both ECO 2 databases, each with the project's own
# checks, every step even after a failure
# The two grades share nothing but the patched sources, so they run side by side, each with its own sign-off threads
# and the layout's pinned thread count, which keeps every database byte for byte.
SIGNOFF_GRADE_THREADS ?= 7
SIGNOFF_LOGS := build/signoff-logs
signoff:
	@+mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory eco1-src eco2-src eco3-src || exit 1; \
	start=$$(date +%s); \
	echo "signoff: the 1.06 GHz databases, log $(SIGNOFF_LOGS)/slice.log"; \
	$(MAKE) --no-print-directory signoff-slice SIGNOFF_THREADS=$(SIGNOFF_GRADE_THREADS) > $(SIGNOFF_LOGS)/slice.log 2>&1 & slice=$$!; \
	echo "signoff: the 1.2 GHz databases, log $(SIGNOFF_LOGS)/grade.log"; \
	$(MAKE) --no-print-directory signoff-grade SIGNOFF_THREADS=$(SIGNOFF_GRADE_THREADS) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	failed=""; \
	wait $$slice || failed="$$failed 1.06-GHz"; \
	wait $$grade || failed="$$failed 1.2-GHz"; \
	for log in slice grade; do \
	    echo "signoff: summary of $(SIGNOFF_LOGS)/$$log.log"; \
	    grep -E '^(signoff|signoff-layout|signoff-eco1|signoff-spares|signoff-eco2|signoff-eco3|SIGNOFF|slvt_share|scan-shift|reset-sim|rules-report|check-floorplan):' \
	        $(SIGNOFF_LOGS)/$$log.log | grep -v -E '^(scan-shift|reset-sim): (chain|run) ' || true; \
	    grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$log.log || true; \
	done; \
	echo "signoff: both grades in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# The 1.06 GHz databases: route_9, recovery_4, ECO 1 on recovery_4, its spare database, ECO 2 on that and ECO 3 on
# ECO 2
signoff-slice:
	@+failed=""; \
	echo "signoff: the 1.06 GHz slice"; \
	$(MAKE) --no-print-directory signoff-layout GRADE= || failed="$$failed voq_slice"; \
	$(recovery_signoff_steps) \
	echo "signoff: functional ECO 1 on recovery_4"; \
	$(MAKE) --no-print-directory signoff-eco1 GRADE= || failed="$$failed voq_slice-eco1"; \
	echo "signoff: spare cells on ECO 1 of recovery_4"; \
	$(MAKE) --no-print-directory signoff-spares GRADE= || failed="$$failed voq_slice-spares"; \
	echo "signoff: functional ECO 2 on the spare database of recovery_4"; \
	$(MAKE) --no-print-directory signoff-eco2 GRADE= || failed="$$failed voq_slice-eco2"; \
	echo "signoff: functional ECO 3 on ECO 2 of recovery_4"; \
	$(MAKE) --no-print-directory signoff-eco3 GRADE= || failed="$$failed voq_slice-eco3"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS of the 1.06 GHz databases"

# The 1.2 GHz databases: grade_3, ECO 1 on it, its spare database, ECO 2 on that and ECO 3 on ECO 2
signoff-grade:
	@+failed=""; \
	echo "signoff: the 1.2 GHz grade"; \
	$(MAKE) --no-print-directory signoff-layout GRADE=1200 || failed="$$failed voq_slice-1200"; \
	echo "signoff: functional ECO 1 on grade_3"; \
	$(MAKE) --no-print-directory signoff-eco1 GRADE=1200 || failed="$$failed voq_slice-1200-eco1"; \
	echo "signoff: spare cells on ECO 1 of grade_3"; \
	$(MAKE) --no-print-directory signoff-spares GRADE=1200 || failed="$$failed voq_slice-1200-spares"; \
	echo "signoff: functional ECO 2 on the spare database of grade_3"; \
	$(MAKE) --no-print-directory signoff-eco2 GRADE=1200 || failed="$$failed voq_slice-1200-eco2"; \
	echo "signoff: functional ECO 3 on ECO 2 of grade_3"; \
	$(MAKE) --no-print-directory signoff-eco3 GRADE=1200 || failed="$$failed voq_slice-1200-eco3"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS of the 1.2 GHz databases"

# Hand-off views
include views.mk

# Hold buffer breakdown
include holds.mk

# Measured figures of the documents
include measure.mk

# Worst paths of a sign-off run
include verif.mk

# Floorplan picture
include picture.mk

# Endpoints under the timing exceptions
include exceptions.mk

# Testbench self-tests of the core reset bounds and the setting write wait states
include bench_reset.mk

# Testbench self-test of the window fill bound
include bench_window.mk

# Seed regression of the testbench
include regress.mk

# Power and area baseline
include baseline.mk

# Release 1.1 recovery ECO
include recovery.mk

# Hold margin of the ECO at FF
include holdmargin.mk

# Sign-off and views of the release 1.1 ECO
include recovery_signoff.mk

# Functional ECO 1 on both grades
include eco1.mk
include eco1_bench.mk

# Compare the slews of the final layout under the flow's estimates and extraction with sign-off's extraction at SS
# Sign-off's parasitics must come from the same layout (COMPARE_SPEF=..., default the last whole run's).
COMPARE_DIR := $(CHECKS_DIR)/extraction
COMPARE_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
COMPARE_SOURCES := placement global_routing extraction
extraction-compare:
	@mkdir -p $(COMPARE_DIR)
	@for file in $(FINAL_ODB) $(COMPARE_SPEF); do \
	    if [ ! -f $$file ]; then echo "extraction-compare: FAIL, $$file is missing"; exit 1; fi; done
	@for source in $(COMPARE_SOURCES) $(COMPARE_SPEF); do \
	    name=$$(basename $$source .spef); \
	    ( $(PNR_ENV) SLEWS_DB=$(FINAL_ODB) SLEWS_SOURCE=$$source SLEWS_TSV=$(COMPARE_DIR)/$$name.tsv \
	        $(LAYOUT) -threads 2 -no_splash -exit scripts/extraction_slews.tcl > $(COMPARE_DIR)/$$name.log 2>&1 || \
	        echo "extraction-compare: FAIL, see $(COMPARE_DIR)/$$name.log" > $(COMPARE_DIR)/$$name.failed ) & \
	done; wait
	@if ls $(COMPARE_DIR)/*.failed > /dev/null 2>&1; then cat $(COMPARE_DIR)/*.failed; rm -f $(COMPARE_DIR)/*.failed; exit 1; fi
	@for source in $(COMPARE_SOURCES); do \
	    python3 scripts/extraction_compare.py $(COMPARE_DIR)/$$source.tsv $(COMPARE_DIR)/$$(basename $(COMPARE_SPEF) .spef).tsv || exit 1; \
	done

# Models and build folder of the project's own checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv
comma := ,
empty :=
space := $(empty) $(empty)

# Shift a pattern through every scan chain of a stitched netlist (SCAN_NETLIST=..., default the placed one)
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --simulator "$(SIM_RUN) $(SIM_NETLIST_OPTIONS)" \
    --cell-models $(CELL_MODEL_DIR) --macro-models $(MACRO_MODELS)
scan-shift:
	@echo "scan-shift: every chain of $(SCAN_NETLIST) at the tester period, chains from $(SCAN_CHAINS)"
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_shift

# See the scan shift fail on a copy of the netlist with one chain cut short by two swapped SI connections
# The chain broken is the first that passes on the netlist as it is, so that its failure shows the cut alone.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad
scan-shift-bad:
	@echo "scan-shift-bad: finding a chain of $(SCAN_NETLIST) that passes as it is"
	@mkdir -p $(SCAN_BAD_DIR)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_BAD_DIR)/whole > $(SCAN_BAD_DIR)/whole.log 2>&1; \
	    chain=$$(sed -n 's/^  scan shift: chain \([0-9]*\) PASS.*/\1/p' $(SCAN_BAD_DIR)/whole.log | head -n 1); \
	    if [ -z "$$chain" ]; then echo "scan-shift-bad: FAIL, no chain passes on the netlist as it is, so no cut can be shown"; exit 1; fi; \
	    echo "scan-shift-bad: a copy with two SI connections of chain $$chain swapped, which must fail"; \
	    python3 tests/cases/scan_swap_si.py $(SCAN_NETLIST) $(SCAN_CHAINS) $$chain $(SCAN_BAD_DIR)/netlist.v || exit 1; \
	    $(SCAN_SHIFT) --netlist $(SCAN_BAD_DIR)/netlist.v --work $(SCAN_BAD_DIR)/broken > $(SCAN_BAD_DIR)/check.log 2>&1; status=$$?; \
	    grep -E "^  scan shift: chain $$chain |^scan-shift: (PASS|FAIL)" $(SCAN_BAD_DIR)/check.log; \
	    if [ $$status -eq 0 ]; then echo "scan-shift-bad: FAIL, the broken copy passed"; exit 1; fi; \
	    if ! grep -q "^  scan shift: chain $$chain FAIL.*the output follows scan_in after [0-9]* shifts" $(SCAN_BAD_DIR)/check.log; then \
	        echo "scan-shift-bad: FAIL, the check failed without finding chain $$chain cut short (see $(SCAN_BAD_DIR)/check.log)"; exit 1; fi; \
	    echo "scan-shift-bad: the broken chain $$chain fails, as it must"

# Simulate both resets from an unknown start on the RTL and the netlists (RESET_DESIGNS="name=file ...")
RESET_DESIGNS ?= rtl=$(subst $(space),$(comma),$(strip $(RTL_FILES))) synth=$(SYNTH_NETLIST) placed=$(PLACED_NETLIST)
RESET_SIM = python3 scripts/reset_sim.py --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)" \
    --cell-models $(CELL_MODEL_DIR) --macro-models $(MACRO_MODELS)
reset-sim:
	@echo "reset-sim: control outputs after reset on $(foreach design,$(RESET_DESIGNS),$(firstword $(subst =, ,$(design))))"
	@$(RESET_SIM) $(addprefix --design ,$(RESET_DESIGNS)) --work $(CHECKS_DIR)/reset_sim

# See the reset simulation fail on a copy of the RTL whose ing_ready register lost its reset
RESET_BAD_DIR := $(CHECKS_DIR)/reset_sim_bad
reset-sim-bad:
	@echo "reset-sim-bad: a copy of the RTL without the reset of ing_ready, which must fail"
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)/rtl && cp $(RTL_FILES) $(RESET_BAD_DIR)/rtl/
	@sed -i "/if (!rst_n) begin/,/end else begin/{/ing_ready <= 1'b0;/d}" $(RESET_BAD_DIR)/rtl/voq_ingress.sv
	@if cmp -s rtl/voq_ingress.sv $(RESET_BAD_DIR)/rtl/voq_ingress.sv; then \
	    echo "reset-sim-bad: FAIL, the reset of ing_ready was not found in rtl/voq_ingress.sv"; exit 1; fi
	@$(RESET_SIM) --design rtl_bad=$(subst $(space),$(comma),$(addprefix $(RESET_BAD_DIR)/rtl/,$(notdir $(RTL_FILES)))) \
	    --work $(RESET_BAD_DIR) > $(RESET_BAD_DIR)/check.log 2>&1; status=$$?; \
	    grep -E '^  reset sim: FAIL|^reset-sim: (PASS|FAIL)' $(RESET_BAD_DIR)/check.log | head -n 6; \
	    if [ $$status -eq 0 ]; then echo "reset-sim-bad: FAIL, the copy without the reset passed"; exit 1; fi; \
	    if ! grep -q 'ing_ready is x' $(RESET_BAD_DIR)/check.log; then \
	        echo "reset-sim-bad: FAIL, the check failed without finding ing_ready unknown (see $(RESET_BAD_DIR)/check.log)"; exit 1; fi
	@echo "reset-sim-bad: the copy without the reset fails, as it must"

# Report the manufacturability rules on the routed database (RULES_DEF=..., RULES_STAGE=placed for a placed one)
RULES_DEF ?= $(FINAL_DEF)
RULES_STAGE ?= routed
RULES_DIR := $(CHECKS_DIR)/rules
RULES_RUN = FLOW_HOME=$(FLOW_HOME) $(LAYOUT_VIEWER) -no_init -no_splash -exit scripts/rules_report.tcl
rules-report:
	@echo "rules-report: $(RULES_DEF) as a $(RULES_STAGE) database, every violation in $(RULES_DIR)/$(RULES_STAGE).rpt"
	@mkdir -p $(RULES_DIR)
	@if [ ! -f $(RULES_DEF) ]; then echo "rules-report: FAIL, $(RULES_DEF) is missing"; exit 1; fi
	@RULES_DEF=$(RULES_DEF) RULES_STAGE=$(RULES_STAGE) RULES_REPORT=$(RULES_DIR)/$(RULES_STAGE).rpt \
	    $(RULES_RUN) > $(RULES_DIR)/$(RULES_STAGE).log 2>&1; status=$$?; \
	    grep -E '^(rules report|  (padding|stripes|clock):)' $(RULES_DIR)/$(RULES_STAGE).log; \
	    if [ $$status -ne 0 ] || ! grep -q '^rules report: PASS' $(RULES_DIR)/$(RULES_STAGE).log; then \
	        grep -E '^\[ERROR' $(RULES_DIR)/$(RULES_STAGE).log | head -n 5; echo "rules-report: FAIL"; exit 1; fi

# Report the rules on the placed database, for what it can judge
rules-report-placed:
	@$(MAKE) --no-print-directory rules-report RULES_DEF=$(PLACED_DEF) RULES_STAGE=placed

# See the rules report fail on broken copies of the placed database, and pass on a clock net routed by the rule
# The copies have the grid's via stacks moved onto the stripes, padding taken from clock gates, and a clock net above
# the leaves routed on M4 and across a stripe; the passing copy routes that net on M6 and M7 with short stubs.
RULES_CASES := stripes:placed:fail padding:placed:fail clock_bad:routed:fail clock_good:routed:pass
rules-report-bad:
	@echo "rules-report-bad: broken copies of $(PLACED_DEF) in $(RULES_DIR)/cases, made by tests/cases/rules_break.tcl"
	@rm -rf $(RULES_DIR)/cases && mkdir -p $(RULES_DIR)/cases
	@for case in $(RULES_CASES); do \
	    mode=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; \
	    ( FLOW_HOME=$(FLOW_HOME) BREAK_DEF=$(PLACED_DEF) BREAK_MODE=$$mode BREAK_OUT=$(RULES_DIR)/cases/$$mode.def \
	        $(LAYOUT_VIEWER) -no_init -no_splash -exit tests/cases/rules_break.tcl > $(RULES_DIR)/cases/$$mode.break.log 2>&1 && \
	      RULES_DEF=$(RULES_DIR)/cases/$$mode.def RULES_STAGE=$$stage RULES_REPORT=$(RULES_DIR)/cases/$$mode.rpt \
	        $(RULES_RUN) > $(RULES_DIR)/cases/$$mode.log 2>&1; echo $$? > $(RULES_DIR)/cases/$$mode.status ) & \
	done; wait
	@failed=""; \
	for case in $(RULES_CASES); do \
	    mode=$${case%%:*}; expected=$${case##*:}; log=$(RULES_DIR)/cases/$$mode.log; \
	    if [ ! -f $$log ]; then echo "rules-report-bad: $$mode copy not made, see $(RULES_DIR)/cases/$$mode.break.log"; \
	        failed="$$failed $$mode"; continue; fi; \
	    grep -E '^rules report: (padding [0-9]|FAIL|PASS)' $$log | sed "s/^/  $$mode: /"; \
	    case $$mode in clock_*) rule="clock layers";; *) rule=$$mode;; esac; \
	    if [ "$$expected" = fail ] && [ "$$(cat $(RULES_DIR)/cases/$$mode.status)" != 0 ] && grep -q '^rules report: FAIL$$' $$log && \
	        grep -q "^rules report: .*$$rule [1-9]" $$log; then \
	        echo "rules-report-bad: the $$mode copy fails on the $$rule rule, as it must"; \
	    elif [ "$$expected" = pass ] && [ "$$(cat $(RULES_DIR)/cases/$$mode.status)" = 0 ] && grep -q '^rules report: PASS$$' $$log; then \
	        echo "rules-report-bad: the $$mode copy passes, as it must"; \
	    else echo "rules-report-bad: FAIL, the $$mode copy did not $$expected"; failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "rules-report-bad: FAIL in$$failed"; exit 1; fi

.PHONY: synth bench bench16 bench-bad-stimulus early ci ci-equivalence ci-early ci-regress ci-grade grade-bench signoff signoff-slice signoff-grade signoff-layout views
.PHONY: extraction-compare scan-shift scan-shift-bad reset-sim reset-sim-bad rules-report rules-report-placed rules-report-bad

# Spare cells and metal-only ECO 2 and ECO 3 on both grades
include spares.mk
include eco2.mk
include eco2_bench.mk
include eco3.mk
