# Release 1.1 power and area recovery on the routed release database

RECOVERY_DIR ?= build/recovery
RECOVERY_START_DB := $(PNR_DIR)/eco.odb
RECOVERY_THREADS := 8
RECOVERY_HOOKS := tools/eco_hooks.tcl

# Setup aim of the swaps and of hold repair at SS, and hold margin at FF, on the flow's extraction, in ps
RECOVERY_SETUP_AIM := 30
RECOVERY_HOLD_MARGIN := 8
# Lowest hold slack at FF that a swap may leave, in ps, since the hold stage repairs what the swaps take
RECOVERY_VT_HOLD_FLOOR := -50
# Swap the clock tree's LVT buffers too (1) or keep them (0)
RECOVERY_CLOCK_BUFFERS := 0

RECOVERY_SETTINGS = FLOW_HOME=$(FLOW_HOME) THREADS=$(RECOVERY_THREADS) SETUP_AIM=$(RECOVERY_SETUP_AIM) \
    HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) VT_HOLD_FLOOR=$(RECOVERY_VT_HOLD_FLOOR) CLOCK_BUFFERS=$(RECOVERY_CLOCK_BUFFERS)
RECOVERY_SHARED_SCRIPTS := $(PNR_SHARED_SCRIPTS) $(RECOVERY_HOOKS) eco/common.tcl flow/macro_limits.tcl
RECOVERY_RUN = $(PNR_ENV) PNR_DIR=$(RECOVERY_DIR) ECO_HOOKS=$(RECOVERY_HOOKS) RECOVERY_DIR=$(RECOVERY_DIR) RECOVERY_START_DB=$(RECOVERY_START_DB) \
    RECOVERY_SETUP_AIM=$(RECOVERY_SETUP_AIM) RECOVERY_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) \
    RECOVERY_VT_HOLD_FLOOR=$(RECOVERY_VT_HOLD_FLOOR) RECOVERY_CLOCK_BUFFERS=$(RECOVERY_CLOCK_BUFFERS) \
    $(LAYOUT) -threads $(RECOVERY_THREADS) -no_splash -exit

# Stamp a recovery stage on its own script, the shared scripts, the constraints and the settings
# $(1) stage name
define recovery_stamp
$(RECOVERY_DIR)/$(1).stamp: FORCE
	@mkdir -p $(RECOVERY_DIR)
	@scripts/stamp.sh update $$@ "$(RECOVERY_SETTINGS)" eco/$(1).tcl $(RECOVERY_SHARED_SCRIPTS) $(FUNC_SDC)
endef
$(foreach stage,vt unbuffer hold,$(eval $(call recovery_stamp,$(stage))))

# Run a recovery stage into its own database, and show its summary lines
# $(1) stage name, $(2) results removed on a failure
define run_recovery_stage
	@echo "recovery: $(1) with $(RECOVERY_THREADS) threads, log $(RECOVERY_DIR)/$(1).log"
	@$(RECOVERY_RUN) eco/$(1).tcl > $(RECOVERY_DIR)/$(1).log 2>&1 || \
	    { rm -f $(2); tail -n 30 $(RECOVERY_DIR)/$(1).log; echo "recovery: $(1) FAILED"; exit 1; }
	@if grep -E $(UNMATCHED) $(RECOVERY_DIR)/$(1).log; then \
	    rm -f $(2); echo "recovery: $(1) FAILED, constraints name objects that do not exist"; exit 1; fi
	@grep -E '^$(1):' $(RECOVERY_DIR)/$(1).log
endef

# Swap flops, clock gates and, if asked, clock buffers to RVT where timing allows
$(RECOVERY_DIR)/vt.odb: $(RECOVERY_START_DB) $(RECOVERY_DIR)/vt.stamp
	$(call run_recovery_stage,vt,$(RECOVERY_DIR)/vt.odb $(RECOVERY_DIR)/vt.def)

# Take out the hold buffers that the swapped flops don't need at the hold margin, and route the joined nets
$(RECOVERY_DIR)/unbuffer.odb: $(RECOVERY_DIR)/vt.odb $(RECOVERY_DIR)/unbuffer.stamp
	$(call run_recovery_stage,unbuffer,$(RECOVERY_DIR)/unbuffer.odb $(RECOVERY_DIR)/unbuffer.def $(RECOVERY_DIR)/unbuffer.v)

# Put hold buffers back where a load fails, route them and fill
$(RECOVERY_DIR)/recovery.odb: $(RECOVERY_DIR)/unbuffer.odb $(RECOVERY_DIR)/hold.stamp
	$(call run_recovery_stage,hold,$(RECOVERY_DIR)/recovery.odb $(RECOVERY_DIR)/recovery.def $(RECOVERY_DIR)/recovery.v)
$(RECOVERY_DIR)/recovery.def $(RECOVERY_DIR)/recovery.v: $(RECOVERY_DIR)/recovery.odb

# Stream the recovered layout
$(RECOVERY_DIR)/recovery.gds: $(RECOVERY_DIR)/recovery.def $(RECOVERY_DIR)/recovery.odb flow/stream.py
	@echo "recovery: streaming $< to $@, log $(RECOVERY_DIR)/recovery_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(RECOVERY_DIR)/recovery_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(RECOVERY_DIR)/recovery_gds.log; echo "recovery: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(RECOVERY_DIR)/recovery_gds.log

recovery: $(RECOVERY_DIR)/recovery.def $(RECOVERY_DIR)/recovery.gds

.PHONY: recovery
