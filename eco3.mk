# Metal-only ECO 3, the crossings refusing what a short core reset meets, on the ECO 2 databases of both grades

# Patched copies of the RTL and the testbench, made from ECO 2's copies, shared by both grades
ECO3_SRC := build/eco3/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco3.json"))["files"]))')

# Copy ECO 2's patched rtl/ and tb/, then apply the patches in order
$(ECO3_SRC)/patched.stamp: FORCE eco2-src
	@mkdir -p $(ECO3_SRC)
	@if scripts/stamp.sh check $@ "eco3" $(ECO2_SRC)/patched.stamp $(ECO3_PATCHES) > /dev/null 2>&1; then exit 0; fi; \
	echo "eco3: copying $(ECO2_SRC)/rtl and tb into $(ECO3_SRC) and applying $(ECO3_PATCHES)"; \
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO3_SRC)/ && \
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO3_SRC)/patch.log 2>&1 || \
	        { cat $(ECO3_SRC)/patch.log; echo "eco3: FAIL, $$patch does not apply"; rm -f $@; exit 1; }; \
	done; \
	scripts/stamp.sh write $@ "eco3" $(ECO2_SRC)/patched.stamp $(ECO3_PATCHES) > /dev/null

eco3-src: $(ECO3_SRC)/patched.stamp

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
ECO3_DIR := build/1200/eco3
# The stage's timer reads the AHB-Lite port path from ahb_hsel to u_ahb.error_q in shift mode at -18.8 ps, against
# -16.5 ps on the ECO 2 database; sign-off reads the ECO 2 database's worst shift path at +9.5 ps, and judges the ECO 3
# database in its own run (runs/eco3_2.rst). The path's nets keep their wires; the change comes from wires rerouted
# beside them. This floor lets that figure pass the stage and nothing deeper (doc/open_items.rst).
ECO3_TIME_WAIVER := shift:slow:setup:-19.0
ECO3_SIGNOFF_CONFIG := signoff/voq_slice_1200_eco3.toml
ECO3_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-eco3
ECO3_VIEWS_COMMITTED := views/1200_eco3
else
ECO3_DIR := build/eco3
ECO3_SIGNOFF_CONFIG := signoff/voq_slice_eco3.toml
ECO3_SIGNOFF_DIR := build/signoff/voq_slice-eco3
ECO3_VIEWS_COMMITTED := views/eco3
endif
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/voq_slice.v
ECO3_CHECKS_DIR := $(ECO3_DIR)/checks

# Check the lock, the design description, the patched testbench, its mutants and coverage on the patched RTL
eco3-bench: eco3-src
	@echo "eco3-bench: sign-off lock, design, bench, mutants and coverage of $(ECO3_SIGNOFF_CONFIG) into $(ECO3_DIR)/signoff/bench"
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO3_DIR)/signoff/bench

# Synthesize the patched RTL with the grade's settings
ifneq ($(SYNTH_DIR),$(ECO3_SYNTH_DIR))
$(ECO3_SYNTH_NETLIST): FORCE eco3-src
	@$(MAKE) --no-print-directory synth ECO1_SUBMAKE=1 SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)"
endif

eco3-synth: $(ECO3_SYNTH_NETLIST)

# Prove the patched synthesis (default) or the ECO's netlist (ECO3_NETLIST=...) equal to the patched RTL
eco3-equivalence: eco3-synth
	@$(MAKE) --no-print-directory equivalence ECO1_SUBMAKE=1 NETLIST=$(if $(ECO3_NETLIST),$(ECO3_NETLIST),$(ECO3_SYNTH_NETLIST)) \
	    RTL_FILES="$(ECO3_RTL_FILES)" EQUIVALENCE_HINTS=$(ECO3_SYNTH_DIR)/hints \
	    EQUIVALENCE_DIR=$(ECO3_DIR)/equivalence/$(basename $(notdir $(if $(ECO3_NETLIST),$(ECO3_NETLIST),$(ECO3_SYNTH_NETLIST))))

.PHONY: eco3-src eco3-bench eco3-synth eco3-equivalence

ifndef ECO1_SUBMAKE

# Layout stage of ECO 3 on the grade's ECO 2 database, with the spares that ECO 2 left unused
ECO3_BASE_DB := $(ECO2_DIR)/eco2.odb
ECO3_BASE_NETLIST := $(ECO2_DIR)/eco2.v
ECO3_THREADS := 8
# Routing layers: M2 to M7, the signal layers of the slice's own route (flow/rules.tcl); M1, which holds the cell pins,
# and the power grid's M8 and M9 with their vias stay as the ECO 2 database has them (specification, Functional ECO 3)
ECO3_LAYERS := M2-M7
# Reach of the new wire: the changed end points' slack less this margin and a spare gate's delay at each level, at
# this delay of an SLVT x1 drive into wire (specification, Spare cells)
ECO3_REACH_SETTINGS = ECO_MARGIN_PS=20 ECO_WIRE_PS_PER_UM=1.0 ECO_GATE_PS=25
# No cap on the gates taken from one spare group: each gate takes the nearest usable spare, which gave the shortest new
# wires (307 um at most at 1.06 GHz, against 535 um with at most six from a group)
ECO3_GROUP_SETTINGS = ECO_GROUP_LIMIT=0
# Route the changed nets among the other nets' wires, which may make way for them: the 140 and 156 gates' new nets
# did not fit among held wires (runs/eco3_1.rst), and a route of every net anew lost up to 74 ps of setup
ECO3_ROUTE_SETTINGS = ECO_ROUTE=changed
# Feed the new spare inputs of a routed net with under this setup slack (ps) at its driver, in either mode, through a
# spare buffer beside the driver, and hold the wires of the other nets of under this slack; move the spare inputs of a
# net that the change drives over this slew (ps), with wire estimated from the placement, onto a spare buffer
ECO3_BUFFER_SETTINGS = ECO_ISOLATE_PS=100 ECO_SPLIT_SLEW=220
ECO3_SETTINGS = $(ECO3_REACH_SETTINGS) $(ECO3_GROUP_SETTINGS) $(ECO3_ROUTE_SETTINGS) $(ECO3_BUFFER_SETTINGS) ECO_LAYERS=$(ECO3_LAYERS)

$(ECO3_DIR)/eco3.stamp: FORCE eco3-src
	@mkdir -p $(ECO3_DIR)
	@scripts/stamp.sh update $@ "$(ECO3_SETTINGS) THREADS=$(ECO3_THREADS)" $(METAL_ECO_SCRIPTS) eco/metal/full_route.tcl eco/metal/net_slack.tcl \
	    flow/rules.tcl flow/clock_layers.tcl $(SHIFT_SDC) eco/eco3/rtl.patch \
	    $(ECO3_RTL_FILES)

# Plan the change, map it onto usable spares, route it on metal alone and write the database
$(ECO3_DIR)/eco3.odb: $(ECO3_BASE_DB) $(ECO3_SYNTH_NETLIST) $(SPARES_DIR)/spare_map.tsv $(ECO2_DIR)/used_spares.tsv \
    $(ECO3_DIR)/eco3.stamp
	@echo "eco3: metal-only change of $(ECO3_BASE_DB) into $(ECO3_DIR) with $(ECO3_THREADS) threads"
	@$(ECO3_SETTINGS) FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) LAYOUT=$(LAYOUT) FUNC_SDC=$(FUNC_SDC) \
	    SHIFT_SDC=$(SHIFT_SDC) ECO_NAME=eco3 ECO_DIR=$(ECO3_DIR) ECO_SRC=$(ECO3_SRC) ECO_PATCH=eco/eco3/rtl.patch ECO_BASE_DB=$(ECO3_BASE_DB) \
	    ECO_BASE_NETLIST=$(ECO3_BASE_NETLIST) ECO_SYNTH_NETLIST=$(ECO3_SYNTH_NETLIST) ECO_EARLIER_USED=$(ECO2_DIR)/used_spares.tsv \
	    ECO_SPARE_MAP=$(SPARES_DIR)/spare_map.tsv ECO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    ECO_THREADS=$(ECO3_THREADS) eco/metal/stage.sh || { rm -f $@; exit 1; }
$(ECO3_DIR)/eco3.def $(ECO3_DIR)/eco3.v: $(ECO3_DIR)/eco3.odb

# Time the ECO 3 database in both modes at both corners; it fails on a new or deeper violation against the ECO 2
# database, timed the same way
$(ECO3_DIR)/timing.stamp: $(ECO3_DIR)/eco3.odb $(ECO2_DIR)/timing.stamp eco/time_modes.tcl eco/time_compare.py \
    $(FUNC_SDC) $(SHIFT_SDC)
	$(call time_database,$<,$(ECO3_DIR),eco3,$(ECO3_THREADS))
	@python3 eco/time_compare.py $(ECO2_DIR) $(ECO3_DIR) eco3 $(ECO3_TIME_WAIVER)
	@touch $@

# Stream the ECO 3 database
$(ECO3_DIR)/eco3.gds: $(ECO3_DIR)/eco3.def $(ECO3_DIR)/eco3.odb flow/stream.py
	@echo "eco3: streaming $< to $@, log $(ECO3_DIR)/eco3_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(ECO3_DIR)/eco3_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(ECO3_DIR)/eco3_gds.log; echo "eco3: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(ECO3_DIR)/eco3_gds.log

eco3: $(ECO3_DIR)/eco3.def $(ECO3_DIR)/timing.stamp $(ECO3_DIR)/eco3.gds

# Print the except list of the [frozen] table of the ECO 3 configuration
eco3-except: $(ECO3_DIR)/eco3.odb
	@python3 eco/metal/frozen_except.py --plan $(ECO3_DIR)/spare_plan.tsv --used $(ECO3_DIR)/used_spares.tsv \
	    --netlist $(ECO3_DIR)/eco3.v

# Run the frozen check alone on a trial copy of the configuration that keeps only base_layers and placement and excepts
# no cell: it passes only if the ECO added, removed, moved and resized no cell and changed no base layer
eco3-frozen-trial: eco3 eco/metal/trial_toml.py
	@mkdir -p $(ECO3_DIR)/trial
	@python3 eco/metal/trial_toml.py $(ECO3_SIGNOFF_CONFIG) $(ECO3_DIR)/trial/frozen_trial.toml
	signoff run $(ECO3_DIR)/trial/frozen_trial.toml -j 2 -D eco3=$(ECO3_DIR) --only frozen --out $(ECO3_DIR)/signoff/frozen-trial

.PHONY: eco3 eco3-except

# Point the views at the ECO 3 database, with its configuration
ECO3_VIEWS_SETTINGS = FINAL_ODB=$(ECO3_DIR)/eco3.odb FINAL_DEF=$(ECO3_DIR)/eco3.def FINAL_GDS=$(ECO3_DIR)/eco3.gds \
    FINAL_NETLIST=$(ECO3_DIR)/eco3.v VIEWS_DIR=$(ECO3_DIR)/views SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG)

# Build the hand-off views of the ECO 3 database into its folder
views-eco3: eco3
	@$(MAKE) --no-print-directory views $(ECO3_VIEWS_SETTINGS)

# Copy the ECO 3 database's built abstract and models into the committed folder, after a review of their difference
views-eco3-update:
	@$(MAKE) --no-print-directory views-update $(ECO3_VIEWS_SETTINGS) VIEWS_COMMITTED=$(ECO3_VIEWS_COMMITTED)

# Shell steps of the ECO 3 database's sign-off on one grade, each run even after a failure, adding the failed ones to
# $failed. Without the ECO 3 database the later steps can't run, so they are counted as failed rather than run.
define eco3_signoff_steps
echo "signoff: make GRADE=$(GRADE) eco3, ECO 3 on $(ECO3_BASE_DB) into $(ECO3_DIR)"; \
if ! $(MAKE) --no-print-directory GRADE=$(GRADE) eco3; then \
    echo "signoff: FAIL, no ECO 3 database, so its views, sign-off run and own checks can't run"; \
    failed="$$failed eco3 views-eco3 eco3-sign-off eco3-equivalence eco3-slvt-share eco3-rules-report"; \
    failed="$$failed eco3-check-floorplan eco3-scan-shift eco3-reset-sim"; \
else \
    echo "signoff: make GRADE=$(GRADE) views-eco3"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) views-eco3 || failed="$$failed views-eco3"; \
    echo "signoff: whole sign-off run of $(ECO3_SIGNOFF_CONFIG) into $(ECO3_SIGNOFF_DIR)"; \
    signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D eco3=$(ECO3_DIR) $(SIGNOFF_FLAGS) \
        --out $(ECO3_SIGNOFF_DIR) || failed="$$failed eco3-sign-off"; \
    echo "signoff: equivalence of $(ECO3_DIR)/eco3.v with the patched RTL"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) eco3-equivalence ECO3_NETLIST=$(ECO3_DIR)/eco3.v || \
        failed="$$failed eco3-equivalence"; \
    echo "signoff: SLVT share of $(ECO3_DIR)/eco3.def"; \
    python3 scripts/slvt_share.py $(ECO3_DIR)/eco3.def || failed="$$failed eco3-slvt-share"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) rules-report RULES_DEF=$(ECO3_DIR)/eco3.def \
        CHECKS_DIR=$(ECO3_CHECKS_DIR) || failed="$$failed eco3-rules-report"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) check-floorplan CHECK_DEF=$(ECO3_DIR)/eco3.def CHECK_STAGE=routed \
        CHECK_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECK_LOG_DIR=$(ECO3_CHECKS_DIR) || failed="$$failed eco3-check-floorplan"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) scan-shift SCAN_NETLIST=$(ECO3_DIR)/eco3.v \
        SCAN_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECKS_DIR=$(ECO3_CHECKS_DIR) || failed="$$failed eco3-scan-shift"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) reset-sim RTL_FILES="$(ECO3_RTL_FILES)" \
        RESET_DESIGNS="rtl=$(subst $(space),$(comma),$(strip $(ECO3_RTL_FILES))) final=$(ECO3_DIR)/eco3.v" \
        CHECKS_DIR=$(ECO3_CHECKS_DIR) || failed="$$failed eco3-reset-sim"; \
fi;
endef

# Build ECO 3 on the grade's ECO 2 database, run its sign-off and the project's own checks on it
signoff-eco3:
	@+failed=""; \
	$(eco3_signoff_steps) \
	if [ -n "$$failed" ]; then echo "signoff-eco3: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-eco3: PASS"

.PHONY: views-eco3 views-eco3-update signoff-eco3 eco3-frozen-trial

endif

# Patched testbench of ECO 3: the short core reset test at NUM_BANKS = 16, and on ECO 2's RTL

# Build without inlining in the compiler, as the regression does, on at most three threads
ECO3_BUILD_OPTIONS := -CFLAGS -fno-inline -j 3
ECO3_BENCH_FILES := sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv $(ECO3_SRC)/tb/voq_ref_model.sv \
    $(ECO3_SRC)/tb/voq_slice_tb.sv
ECO3_SHORT_PERIODS := 0.943 0.833

# Run +test=short_reset on one build at both periods; $(1) build folder, $(2) label, $(3) pass or fail expected
define eco3_short_runs
	@failed=""; \
	for period in $(ECO3_SHORT_PERIODS); do \
	    log=$(1)/short_reset.$$period.log; \
	    $(1)/obj/bench +test=short_reset +seed=13 +period_ns=$$period > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep -E '^(short core resets|counter reads|setting writes|readies)' $$log | sed 's/^/  /'; \
	    if [ "$(3)" = pass ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$(2): PASS at $$period ns"; \
	    elif [ "$(3)" = fail ] && grep -q 'BENCH FAIL' $$log && \
	        grep -qE 'but the readies|two reads of one tracked bank left|behind a refresh window left|not the count from before the reset' $$log; then \
	        grep -E 'but the readies|two reads of one tracked bank left|behind a refresh window left|not the count from before' $$log | head -n 3 | sed 's/^/  /'; \
	        echo "$(2): PASS at $$period ns, the test failed on the copies apart, as it must"; \
	    else echo "$(2): FAIL at $$period ns, last line: $$last (see $$log)"; failed="$$failed $$period"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL at$$failed ns"; exit 1; fi
endef

# Run the short core reset test at NUM_BANKS = 16 on ECO 3's RTL at both periods
ECO3_BENCH16_DIR := build/eco3/bench16
eco3-bench16: BENCH_FILES := $(ECO3_BENCH_FILES)
eco3-bench16: eco3-src
	$(call build_bench,$(ECO3_BENCH16_DIR),$(ECO3_BUILD_OPTIONS) -DTRACKED_BANKS_16,$(ECO3_RTL_FILES))
	$(call eco3_short_runs,$(ECO3_BENCH16_DIR),eco3-bench16,pass)

# See the short core reset test fail on ECO 2's RTL, whose core takes a write's request as its load
ECO3_BAD_DIR := build/eco3/bench-bad
eco3-bench-bad: BENCH_FILES := $(ECO3_BENCH_FILES)
eco3-bench-bad: eco3-src
	$(call build_bench,$(ECO3_BAD_DIR),$(ECO3_BUILD_OPTIONS),$(ECO2_RTL_FILES))
	$(call eco3_short_runs,$(ECO3_BAD_DIR),eco3-bench-bad,fail)

.PHONY: eco3-bench16 eco3-bench-bad
