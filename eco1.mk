# Functional ECO 1, READ_WAIT_LIMIT as a setting, on the routed databases of both grades

# Patched copies of the RTL and the testbench, shared by both grades
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["files"]))')
# The base sources come from design.json itself, not from RTL_FILES, which the calls for the patched synthesis,
# equivalence and reset simulation set to the patched copies: a stamp over those would differ and copy the sources
# again while other steps read them.
ECO1_BASE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    tb/voq_ref_model.sv tb/voq_slice_tb.sv

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
ECO1_DIR := build/1200/eco1
ECO1_BASE_DB := $(PNR_DIR)/eco.odb
ECO1_BASE_DEF := $(PNR_DIR)/eco.def
ECO1_SIGNOFF_CONFIG := signoff/voq_slice_1200_eco1.toml
ECO1_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-eco1
ECO1_VIEWS_COMMITTED := views/1200_eco1
else
ECO1_DIR := build/eco1
ECO1_BASE_DB := $(RECOVERY_DIR)/recovery.odb
ECO1_BASE_DEF := $(RECOVERY_DIR)/recovery.def
ECO1_SIGNOFF_CONFIG := signoff/voq_slice_eco1.toml
ECO1_SIGNOFF_DIR := build/signoff/voq_slice-eco1
ECO1_VIEWS_COMMITTED := views/eco1
endif
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/voq_slice.v
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks

# Copy rtl/ and tb/, then apply the patches in order
$(ECO1_SRC)/patched.stamp: FORCE
	@mkdir -p $(ECO1_SRC)
	@if scripts/stamp.sh check $@ "eco1" $(ECO1_BASE_SOURCES) $(ECO1_PATCHES) > /dev/null 2>&1; then exit 0; fi; \
	echo "eco1: copying rtl/ and tb/ into $(ECO1_SRC) and applying $(ECO1_PATCHES)"; \
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && cp -r rtl tb $(ECO1_SRC)/ && \
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO1_SRC)/patch.log 2>&1 || \
	        { cat $(ECO1_SRC)/patch.log; echo "eco1: FAIL, $$patch does not apply"; rm -f $@; exit 1; }; \
	done; \
	scripts/stamp.sh write $@ "eco1" $(ECO1_BASE_SOURCES) $(ECO1_PATCHES) > /dev/null

eco1-src: $(ECO1_SRC)/patched.stamp

# Check the lock, the design description, the patched testbench, its mutants and coverage on the patched RTL
eco1-bench: eco1-src
	@echo "eco1-bench: sign-off lock, design, bench, mutants and coverage of $(ECO1_SIGNOFF_CONFIG) into $(ECO1_DIR)/signoff/bench"
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO1_DIR)/signoff/bench

# Synthesize the patched RTL with the grade's settings
# The recursive call's content stamp decides whether synthesis runs, and the netlist's date moves only when it does.
# Inside that call the synthesis rule of the tools' include builds the netlist.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_SYNTH_NETLIST): FORCE eco1-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"
endif

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Prove the patched synthesis (default) or the ECO's netlist (ECO1_NETLIST=...) equal to the patched RTL
# The call takes the patched RTL's files, so it must not reach the rules that build the bases from rtl/: ECO1_SUBMAKE
# leaves the layout rules of this file out of it.
eco1-equivalence: eco1-synth
	@$(MAKE) --no-print-directory equivalence ECO1_SUBMAKE=1 NETLIST=$(if $(ECO1_NETLIST),$(ECO1_NETLIST),$(ECO1_SYNTH_NETLIST)) \
	    RTL_FILES="$(ECO1_RTL_FILES)" EQUIVALENCE_HINTS=$(ECO1_SYNTH_DIR)/hints \
	    EQUIVALENCE_DIR=$(ECO1_DIR)/equivalence/$(basename $(notdir $(if $(ECO1_NETLIST),$(ECO1_NETLIST),$(ECO1_SYNTH_NETLIST))))

.PHONY: eco1-src eco1-bench eco1-synth eco1-equivalence

ifndef ECO1_SUBMAKE

# Layout stages of the ECO
ifeq ($(GRADE),1200)
ECO1_BASE_NETLIST := $(PNR_DIR)/eco.v
# Hold margin at FF on the flow's extraction, in ps: the grade's own ECO margin
ECO1_HOLD_MARGIN := 5
else
ECO1_BASE_NETLIST := $(RECOVERY_DIR)/recovery.v
# Hold margin at FF on the flow's extraction, in ps: release 1.1's ECO margin (runs/recovery_4.rst)
ECO1_HOLD_MARGIN := $(RECOVERY_HOLD_MARGIN)
endif
ECO1_BASE_CHAINS := $(PNR_DIR)/scan_chains.txt
ECO1_THREADS := 8
ECO1_PLAN := $(ECO1_DIR)/plan.tsv

# Instances whose RTL the patch changes, and the register and port that read their changed outputs: ingress_hold
# reaches only the ingress unit's ing_ready flop, and the read data of the register file only ahb_hrdata
ECO1_SCOPE := u_ahb. u_regs. u_cfg_sync. u_issue. u_ingress.ing_ready port:ahb_hrdata

ECO1_SETTINGS = FLOW_HOME=$(FLOW_HOME) THREADS=$(ECO1_THREADS) HOLD_MARGIN=$(ECO1_HOLD_MARGIN) SCOPE=$(ECO1_SCOPE)
ECO1_SHARED_SCRIPTS := $(PNR_SHARED_SCRIPTS) tools/eco_hooks.tcl eco/common.tcl
ECO1_RUN = $(PNR_ENV) PNR_DIR=$(ECO1_DIR) ECO_HOOKS=tools/eco_hooks.tcl ECO1_DIR=$(ECO1_DIR) ECO1_BASE_DB=$(ECO1_BASE_DB) \
    ECO1_PLAN=$(ECO1_PLAN) ECO1_BASE_CHAINS=$(ECO1_BASE_CHAINS) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
    $(LAYOUT) -threads $(ECO1_THREADS) -no_splash -exit

# Stamp each stage on its script, the shared scripts, the constraints and the settings
$(ECO1_DIR)/plan.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@scripts/stamp.sh update $@ "$(ECO1_SETTINGS)" eco/eco1/graft_plan.py
$(ECO1_DIR)/graft.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@scripts/stamp.sh update $@ "$(ECO1_SETTINGS)" eco/eco1/graft.tcl $(ECO1_SHARED_SCRIPTS) $(FUNC_SDC)
$(ECO1_DIR)/route.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@scripts/stamp.sh update $@ "$(ECO1_SETTINGS)" eco/eco1/route.tcl $(ECO1_SHARED_SCRIPTS) $(FUNC_SDC)

# Compare the routed base with the patched synthesis and plan the graft
$(ECO1_PLAN): $(ECO1_BASE_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO1_DIR)/plan.stamp
	@echo "eco1: planning the graft of $(ECO1_SYNTH_NETLIST) into $(ECO1_BASE_NETLIST), log $(ECO1_DIR)/plan.log"
	@python3 eco/eco1/graft_plan.py --routed $(ECO1_BASE_NETLIST) --patched $(ECO1_SYNTH_NETLIST) \
	    --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --scope $(ECO1_SCOPE) --plan $@ > $(ECO1_DIR)/plan.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(ECO1_DIR)/plan.log; echo "eco1: planning FAILED"; exit 1; }
	@grep -v -E 'graft_plan: (changed|outside)' $(ECO1_DIR)/plan.log

# Run an ECO stage into its own database, and show its summary lines
# $(1) stage name, $(2) results removed on a failure
define run_eco1_stage
	@echo "eco1: $(1) with $(ECO1_THREADS) threads, log $(ECO1_DIR)/$(1).log"
	@$(ECO1_RUN) eco/eco1/$(1).tcl > $(ECO1_DIR)/$(1).log 2>&1 || \
	    { rm -f $(2); tail -n 30 $(ECO1_DIR)/$(1).log; echo "eco1: $(1) FAILED"; exit 1; }
	@if grep -E $(UNMATCHED) $(ECO1_DIR)/$(1).log; then \
	    rm -f $(2); echo "eco1: $(1) FAILED, constraints name objects that do not exist"; exit 1; fi
	@grep -E '^($(1)|graft|repair):' $(ECO1_DIR)/$(1).log | grep -v -E '^route: (moved|resized) ' | head -n 60
endef

# Graft the patched logic into the base, stitch its registers into the chains and place its cells
$(ECO1_DIR)/graft.odb: $(ECO1_BASE_DB) $(ECO1_PLAN) $(ECO1_DIR)/graft.stamp
	$(call run_eco1_stage,graft,$@ $(ECO1_DIR)/scan_chains.txt)

# Route the graft, repair its paths, route again and fill
$(ECO1_DIR)/eco1.odb: $(ECO1_DIR)/graft.odb $(ECO1_DIR)/route.stamp
	$(call run_eco1_stage,route,$@ $(ECO1_DIR)/eco1.def $(ECO1_DIR)/eco1.v)
$(ECO1_DIR)/eco1.def $(ECO1_DIR)/eco1.v: $(ECO1_DIR)/eco1.odb

# Stream the ECO's layout
$(ECO1_DIR)/eco1.gds: $(ECO1_DIR)/eco1.def $(ECO1_DIR)/eco1.odb flow/stream.py
	@echo "eco1: streaming $< to $@, log $(ECO1_DIR)/eco1_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(ECO1_DIR)/eco1_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(ECO1_DIR)/eco1_gds.log; echo "eco1: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(ECO1_DIR)/eco1_gds.log

# Print the except list of the [frozen] table of the ECO's configuration from its plan
eco1-except: $(ECO1_PLAN)
	@python3 eco/eco1/frozen_except.py $(ECO1_PLAN)

eco1-plan: $(ECO1_PLAN)
eco1: $(ECO1_DIR)/eco1.def $(ECO1_DIR)/eco1.gds

.PHONY: eco1-plan eco1-except eco1

# Point the views at the ECO database, with the ECO's configuration
ECO1_VIEWS_SETTINGS = FINAL_ODB=$(ECO1_DIR)/eco1.odb FINAL_DEF=$(ECO1_DIR)/eco1.def FINAL_GDS=$(ECO1_DIR)/eco1.gds \
    FINAL_NETLIST=$(ECO1_DIR)/eco1.v VIEWS_DIR=$(ECO1_DIR)/views SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG)

# Build the hand-off views of the ECO database into the ECO's folder
views-eco1: eco1
	@$(MAKE) --no-print-directory views $(ECO1_VIEWS_SETTINGS)

# Copy the ECO's built abstract and models into the committed folder, after a review of their difference
views-eco1-update:
	@$(MAKE) --no-print-directory views-update $(ECO1_VIEWS_SETTINGS) VIEWS_COMMITTED=$(ECO1_VIEWS_COMMITTED)

# Shell steps of the ECO's sign-off on one grade, each run even after a failure, adding the failed ones to $failed
# Without the ECO database the later steps can't run, so they are counted as failed rather than run.
define eco1_signoff_steps
echo "signoff: make GRADE=$(GRADE) eco1, ECO 1 on $(ECO1_BASE_DEF) into $(ECO1_DIR)"; \
if ! $(MAKE) --no-print-directory GRADE=$(GRADE) eco1; then \
    echo "signoff: FAIL, no ECO 1 database, so its views, sign-off run and own checks can't run"; \
    failed="$$failed eco1 views-eco1 eco1-sign-off eco1-slvt-share eco1-rules-report eco1-check-floorplan"; \
    failed="$$failed eco1-scan-shift eco1-reset-sim"; \
else \
    echo "signoff: make GRADE=$(GRADE) views-eco1"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) views-eco1 || failed="$$failed views-eco1"; \
    echo "signoff: whole sign-off run of $(ECO1_SIGNOFF_CONFIG) into $(ECO1_SIGNOFF_DIR)"; \
    signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D eco1=$(ECO1_DIR) $(SIGNOFF_FLAGS) \
        --out $(ECO1_SIGNOFF_DIR) || failed="$$failed eco1-sign-off"; \
    echo "signoff: SLVT share of $(ECO1_DIR)/eco1.def"; \
    python3 scripts/slvt_share.py $(ECO1_DIR)/eco1.def || failed="$$failed eco1-slvt-share"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) rules-report RULES_DEF=$(ECO1_DIR)/eco1.def CHECKS_DIR=$(ECO1_CHECKS_DIR) || \
        failed="$$failed eco1-rules-report"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) check-floorplan CHECK_DEF=$(ECO1_DIR)/eco1.def CHECK_STAGE=routed \
        CHECK_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECK_LOG_DIR=$(ECO1_CHECKS_DIR) || failed="$$failed eco1-check-floorplan"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) scan-shift SCAN_NETLIST=$(ECO1_DIR)/eco1.v \
        SCAN_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECKS_DIR=$(ECO1_CHECKS_DIR) || failed="$$failed eco1-scan-shift"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) reset-sim RTL_FILES="$(ECO1_RTL_FILES)" \
        RESET_DESIGNS="rtl=$(subst $(space),$(comma),$(strip $(ECO1_RTL_FILES))) final=$(ECO1_DIR)/eco1.v" \
        CHECKS_DIR=$(ECO1_CHECKS_DIR) || failed="$$failed eco1-reset-sim"; \
fi;
endef

# Build ECO 1 on the grade's base, run its sign-off and the project's own checks on it
signoff-eco1:
	@+failed=""; \
	$(eco1_signoff_steps) \
	if [ -n "$$failed" ]; then echo "signoff-eco1: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-eco1: PASS"

.PHONY: views-eco1 views-eco1-update signoff-eco1

endif
