# Metal-only ECO 2, RETRY_HIGH_WATER restarting at its snapshot, on the spare databases of both grades

# Patched copies of the RTL and the testbench, made from ECO 1's copies, shared by both grades
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco2.json"))["files"]))')

# Copy ECO 1's patched rtl/ and tb/, then apply the patches in order
$(ECO2_SRC)/patched.stamp: FORCE eco1-src
	@mkdir -p $(ECO2_SRC)
	@if scripts/stamp.sh check $@ "eco2" $(ECO1_SRC)/patched.stamp $(ECO2_PATCHES) > /dev/null 2>&1; then exit 0; fi; \
	echo "eco2: copying $(ECO1_SRC)/rtl and tb into $(ECO2_SRC) and applying $(ECO2_PATCHES)"; \
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/ && \
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO2_SRC)/patch.log 2>&1 || \
	        { cat $(ECO2_SRC)/patch.log; echo "eco2: FAIL, $$patch does not apply"; rm -f $@; exit 1; }; \
	done; \
	scripts/stamp.sh write $@ "eco2" $(ECO1_SRC)/patched.stamp $(ECO2_PATCHES) > /dev/null

eco2-src: $(ECO2_SRC)/patched.stamp

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
ECO2_DIR := build/1200/eco2
ECO2_SIGNOFF_CONFIG := signoff/voq_slice_1200_eco2.toml
ECO2_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-eco2
ECO2_VIEWS_COMMITTED := views/1200_eco2
else
ECO2_DIR := build/eco2
ECO2_SIGNOFF_CONFIG := signoff/voq_slice_eco2.toml
ECO2_SIGNOFF_DIR := build/signoff/voq_slice-eco2
ECO2_VIEWS_COMMITTED := views/eco2
endif
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/voq_slice.v
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks

# Check the lock, the design description, the patched testbench, its mutants and coverage on the patched RTL
eco2-bench: eco2-src
	@echo "eco2-bench: sign-off lock, design, bench, mutants and coverage of $(ECO2_SIGNOFF_CONFIG) into $(ECO2_DIR)/signoff/bench"
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO2_DIR)/signoff/bench

# Synthesize the patched RTL with the grade's settings
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_SYNTH_NETLIST): FORCE eco2-src
	@$(MAKE) --no-print-directory synth ECO1_SUBMAKE=1 SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"
endif

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Prove the patched synthesis (default) or the ECO's netlist (ECO2_NETLIST=...) equal to the patched RTL
eco2-equivalence: eco2-synth
	@$(MAKE) --no-print-directory equivalence ECO1_SUBMAKE=1 NETLIST=$(if $(ECO2_NETLIST),$(ECO2_NETLIST),$(ECO2_SYNTH_NETLIST)) \
	    RTL_FILES="$(ECO2_RTL_FILES)" EQUIVALENCE_HINTS=$(ECO2_SYNTH_DIR)/hints \
	    EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence/$(basename $(notdir $(if $(ECO2_NETLIST),$(ECO2_NETLIST),$(ECO2_SYNTH_NETLIST))))

.PHONY: eco2-src eco2-bench eco2-synth eco2-equivalence

ifndef ECO1_SUBMAKE

# Layout stage of ECO 2 on the grade's spare database
ECO2_BASE_DB := $(SPARES_DIR)/spares.odb
ECO2_BASE_NETLIST := $(SPARES_DIR)/spares.v
ECO2_THREADS := 8
# Routing layers of the changed nets: M2 to M7, the signal layers, since the nets that gain or lose a pin already run
# on M6 and M7 and are routed again whole; M1, which holds the cell pins, and the power grid's M8 and M9 with their
# vias stay as the spare database has them (specification, Functional ECO 2)
ECO2_LAYERS := M2-M7
# Reach of the new wire: the changed end points' slack less this margin and a spare gate's delay at each level, at
# this delay of an SLVT x1 drive into wire (specification, Spare cells)
ECO2_REACH_SETTINGS = ECO_MARGIN_PS=20 ECO_WIRE_PS_PER_UM=1.0 ECO_GATE_PS=25
ECO2_SETTINGS = $(ECO2_REACH_SETTINGS) ECO_LAYERS=$(ECO2_LAYERS)
METAL_ECO_SCRIPTS := eco/metal/stage.sh eco/metal/scope.py eco/metal/marker_spares.py eco/metal/without_spares.py \
    eco/eco1/graft_plan.py eco/metal/spare_plan.py eco/metal/connect.tcl eco/metal/finish.tcl eco/metal/marker_nets.py \
    eco/held_route.tcl eco/splice_def.py eco/common.tcl flow/corners.tcl flow/clock_report.tcl $(PNR_HOOKS) $(FUNC_SDC)

$(ECO2_DIR)/eco2.stamp: FORCE
	@mkdir -p $(ECO2_DIR)
	@scripts/stamp.sh update $@ "$(ECO2_SETTINGS) THREADS=$(ECO2_THREADS)" $(METAL_ECO_SCRIPTS) $(ECO2_PATCHES) \
	    $(ECO2_SRC)/patched.stamp

# Plan the change, map it onto usable spares, route it on metal alone and write the database
$(ECO2_DIR)/eco2.odb: $(ECO2_BASE_DB) $(ECO2_SYNTH_NETLIST) $(SPARES_DIR)/spare_map.tsv $(ECO2_DIR)/eco2.stamp
	@echo "eco2: metal-only change of $(ECO2_BASE_DB) into $(ECO2_DIR) with $(ECO2_THREADS) threads"
	@$(ECO2_SETTINGS) FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) LAYOUT=$(LAYOUT) FUNC_SDC=$(FUNC_SDC) \
	    ECO_NAME=eco2 ECO_DIR=$(ECO2_DIR) ECO_SRC=$(ECO2_SRC) ECO_PATCH=eco/eco2/rtl.patch ECO_BASE_DB=$(ECO2_BASE_DB) \
	    ECO_BASE_NETLIST=$(ECO2_BASE_NETLIST) ECO_SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) ECO_EARLIER_USED= \
	    ECO_SPARE_MAP=$(SPARES_DIR)/spare_map.tsv ECO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    ECO_THREADS=$(ECO2_THREADS) eco/metal/stage.sh || { rm -f $@; exit 1; }
$(ECO2_DIR)/eco2.def $(ECO2_DIR)/eco2.v: $(ECO2_DIR)/eco2.odb

# Time the ECO 2 database in both modes at both corners; it fails on a new or deeper violation against the spare
# database, timed the same way
$(ECO2_DIR)/timing.stamp: $(ECO2_DIR)/eco2.odb $(SPARES_DIR)/timing.stamp eco/time_modes.tcl eco/time_compare.py \
    $(FUNC_SDC) $(SHIFT_SDC)
	$(call time_database,$<,$(ECO2_DIR),eco2,$(ECO2_THREADS))
	@python3 eco/time_compare.py $(SPARES_DIR) $(ECO2_DIR) eco2
	@touch $@

# Stream the ECO 2 database
$(ECO2_DIR)/eco2.gds: $(ECO2_DIR)/eco2.def $(ECO2_DIR)/eco2.odb flow/stream.py
	@echo "eco2: streaming $< to $@, log $(ECO2_DIR)/eco2_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(ECO2_DIR)/eco2_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(ECO2_DIR)/eco2_gds.log; echo "eco2: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(ECO2_DIR)/eco2_gds.log

eco2: $(ECO2_DIR)/eco2.def $(ECO2_DIR)/timing.stamp $(ECO2_DIR)/eco2.gds

# Print the except list of the [frozen] table of the ECO 2 configuration
eco2-except: $(ECO2_DIR)/eco2.odb
	@python3 eco/metal/frozen_except.py --plan $(ECO2_DIR)/spare_plan.tsv --used $(ECO2_DIR)/used_spares.tsv

# Run the frozen check alone on a trial copy of the configuration that keeps only base_layers and placement and excepts
# no cell: it passes only if the ECO added, removed, moved and resized no cell and changed no base layer
eco2-frozen-trial: eco2 eco/metal/trial_toml.py
	@mkdir -p $(ECO2_DIR)/trial
	@python3 eco/metal/trial_toml.py $(ECO2_SIGNOFF_CONFIG) $(ECO2_DIR)/trial/frozen_trial.toml
	signoff run $(ECO2_DIR)/trial/frozen_trial.toml -j 2 -D eco2=$(ECO2_DIR) --only frozen --out $(ECO2_DIR)/signoff/frozen-trial

.PHONY: eco2 eco2-except

# Point the views at the ECO 2 database, with its configuration
ECO2_VIEWS_SETTINGS = FINAL_ODB=$(ECO2_DIR)/eco2.odb FINAL_DEF=$(ECO2_DIR)/eco2.def FINAL_GDS=$(ECO2_DIR)/eco2.gds \
    FINAL_NETLIST=$(ECO2_DIR)/eco2.v VIEWS_DIR=$(ECO2_DIR)/views SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG)

# Build the hand-off views of the ECO 2 database into its folder
views-eco2: eco2
	@$(MAKE) --no-print-directory views $(ECO2_VIEWS_SETTINGS)

# Copy the ECO 2 database's built abstract and models into the committed folder, after a review of their difference
views-eco2-update:
	@$(MAKE) --no-print-directory views-update $(ECO2_VIEWS_SETTINGS) VIEWS_COMMITTED=$(ECO2_VIEWS_COMMITTED)

# Shell steps of the ECO 2 database's sign-off on one grade, each run even after a failure, adding the failed ones to
# $failed. Without the ECO 2 database the later steps can't run, so they are counted as failed rather than run.
define eco2_signoff_steps
echo "signoff: make GRADE=$(GRADE) eco2, ECO 2 on $(ECO2_BASE_DB) into $(ECO2_DIR)"; \
if ! $(MAKE) --no-print-directory GRADE=$(GRADE) eco2; then \
    echo "signoff: FAIL, no ECO 2 database, so its views, sign-off run and own checks can't run"; \
    failed="$$failed eco2 views-eco2 eco2-sign-off eco2-equivalence eco2-slvt-share eco2-rules-report"; \
    failed="$$failed eco2-check-floorplan eco2-scan-shift eco2-reset-sim"; \
else \
    echo "signoff: make GRADE=$(GRADE) views-eco2"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) views-eco2 || failed="$$failed views-eco2"; \
    echo "signoff: whole sign-off run of $(ECO2_SIGNOFF_CONFIG) into $(ECO2_SIGNOFF_DIR)"; \
    signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D eco2=$(ECO2_DIR) $(SIGNOFF_FLAGS) \
        --out $(ECO2_SIGNOFF_DIR) || failed="$$failed eco2-sign-off"; \
    echo "signoff: equivalence of $(ECO2_DIR)/eco2.v with the patched RTL"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) eco2-equivalence ECO2_NETLIST=$(ECO2_DIR)/eco2.v || \
        failed="$$failed eco2-equivalence"; \
    echo "signoff: SLVT share of $(ECO2_DIR)/eco2.def"; \
    python3 scripts/slvt_share.py $(ECO2_DIR)/eco2.def || failed="$$failed eco2-slvt-share"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) rules-report RULES_DEF=$(ECO2_DIR)/eco2.def \
        CHECKS_DIR=$(ECO2_CHECKS_DIR) || failed="$$failed eco2-rules-report"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) check-floorplan CHECK_DEF=$(ECO2_DIR)/eco2.def CHECK_STAGE=routed \
        CHECK_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECK_LOG_DIR=$(ECO2_CHECKS_DIR) || failed="$$failed eco2-check-floorplan"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) scan-shift SCAN_NETLIST=$(ECO2_DIR)/eco2.v \
        SCAN_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECKS_DIR=$(ECO2_CHECKS_DIR) || failed="$$failed eco2-scan-shift"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) reset-sim RTL_FILES="$(ECO2_RTL_FILES)" \
        RESET_DESIGNS="rtl=$(subst $(space),$(comma),$(strip $(ECO2_RTL_FILES))) final=$(ECO2_DIR)/eco2.v" \
        CHECKS_DIR=$(ECO2_CHECKS_DIR) || failed="$$failed eco2-reset-sim"; \
fi;
endef

# Build ECO 2 on the grade's spare database, run its sign-off and the project's own checks on it
signoff-eco2:
	@+failed=""; \
	$(eco2_signoff_steps) \
	if [ -n "$$failed" ]; then echo "signoff-eco2: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-eco2: PASS"

.PHONY: views-eco2 views-eco2-update signoff-eco2 eco2-frozen-trial

endif
