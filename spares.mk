# Spare cells, a base-layer ECO on ECO 1 of both grades

ifndef ECO1_SUBMAKE

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
SPARES_DIR := build/1200/spares
SPARES_BASE_DB := build/1200/eco1/eco1.odb
SPARES_SIGNOFF_CONFIG := signoff/voq_slice_1200_spares.toml
SPARES_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-spares
SPARES_VIEWS_COMMITTED := views/1200_spares
else
SPARES_DIR := build/spares
SPARES_BASE_DB := build/eco1/eco1.odb
SPARES_SIGNOFF_CONFIG := signoff/voq_slice_spares.toml
SPARES_SIGNOFF_DIR := build/signoff/voq_slice-spares
SPARES_VIEWS_COMMITTED := views/spares
endif
SPARES_CHECKS_DIR := $(SPARES_DIR)/checks
SPARES_THREADS := 8

# Group grids (specification, Spare cells): a group in each 24 um bin of 150 standing cells or more, and one more in
# each 12 um bin of 12 registers or more of the control and counter units; the ties route on M2 to M4
SPARES_SETTINGS = SPARES_LOGIC_PITCH=24 SPARES_LOGIC_MIN_CELLS=150 SPARES_CONTROL_PITCH=12 SPARES_CONTROL_MIN_REGISTERS=12 \
    SPARES_LAYERS=M2-M4
SPARES_SCRIPTS := eco/spares/stage.sh eco/spares/place.tcl eco/spares/finish.tcl eco/held_route.tcl eco/splice_def.py \
    eco/common.tcl flow/rules.tcl $(PNR_HOOKS)

$(SPARES_DIR)/spares.stamp: FORCE
	@mkdir -p $(SPARES_DIR)
	@scripts/stamp.sh update $@ "$(SPARES_SETTINGS) THREADS=$(SPARES_THREADS)" $(SPARES_SCRIPTS)

# Place the groups, route their ties with every other wire held and write the database
$(SPARES_DIR)/spares.odb: $(SPARES_BASE_DB) $(SPARES_DIR)/spares.stamp
	@echo "spares: groups on $(SPARES_BASE_DB) into $(SPARES_DIR) with $(SPARES_THREADS) threads"
	@$(SPARES_SETTINGS) FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) LAYOUT=$(LAYOUT) NO_ACCESS_PATTERN=$(NO_ACCESS_PATTERN) \
	    SPARES_DIR=$(SPARES_DIR) SPARES_BASE_DB=$(SPARES_BASE_DB) SPARES_THREADS=$(SPARES_THREADS) eco/spares/stage.sh || \
	    { rm -f $@; exit 1; }
$(SPARES_DIR)/spares.def $(SPARES_DIR)/spares.v: $(SPARES_DIR)/spares.odb

# Time the spare database in both modes at both corners
$(SPARES_DIR)/timing.stamp: $(SPARES_DIR)/spares.odb eco/time_modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in func shift; do \
	    sdc=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi); \
	    echo "spares: timing $$mode at both corners, log $(SPARES_DIR)/time_$$mode.log"; \
	    FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) TIME_DB=$< TIME_SDC=$$sdc TIME_MODE=$$mode \
	        TIME_REPORT=$(SPARES_DIR)/reports/time_$$mode.rpt $(LAYOUT) -threads $(SPARES_THREADS) -no_splash -exit \
	        eco/time_modes.tcl > $(SPARES_DIR)/time_$$mode.log 2>&1 || \
	        { tail -n 20 $(SPARES_DIR)/time_$$mode.log; echo "spares: timing $$mode FAILED"; exit 1; }; \
	    grep -E '^time:' $(SPARES_DIR)/time_$$mode.log; \
	done
	@touch $@

# Stream the spare database
$(SPARES_DIR)/spares.gds: $(SPARES_DIR)/spares.def $(SPARES_DIR)/spares.odb flow/stream.py
	@echo "spares: streaming $< to $@, log $(SPARES_DIR)/spares_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(SPARES_DIR)/spares_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(SPARES_DIR)/spares_gds.log; echo "spares: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(SPARES_DIR)/spares_gds.log

# Write the spare map: group, place, nearest unit, and the reach of every pin
$(SPARES_DIR)/spare_map.tsv: $(SPARES_DIR)/spares.def eco/spares/spare_map.py
	@python3 eco/spares/spare_map.py --def $< --spares $(SPARES_DIR)/spare_cells.tsv --probe-log $(SPARES_DIR)/route.log --out $@

spares: $(SPARES_DIR)/spares.def $(SPARES_DIR)/timing.stamp $(SPARES_DIR)/spares.gds $(SPARES_DIR)/spare_map.tsv

# Print the except list of the [frozen] table of the spare configuration
spares-except: $(SPARES_DIR)/spares.odb
	@python3 eco/spares/frozen_except.py $(SPARES_DIR)/replaced_fillers.txt

.PHONY: spares spares-except

# Point the views at the spare database, with the spare configuration
SPARES_VIEWS_SETTINGS = FINAL_ODB=$(SPARES_DIR)/spares.odb FINAL_DEF=$(SPARES_DIR)/spares.def \
    FINAL_GDS=$(SPARES_DIR)/spares.gds FINAL_NETLIST=$(SPARES_DIR)/spares.v VIEWS_DIR=$(SPARES_DIR)/views \
    SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG)

# Build the hand-off views of the spare database into its folder
views-spares: spares
	@$(MAKE) --no-print-directory views $(SPARES_VIEWS_SETTINGS)

# Copy the spare database's built abstract and models into the committed folder, after a review of their difference
views-spares-update:
	@$(MAKE) --no-print-directory views-update $(SPARES_VIEWS_SETTINGS) VIEWS_COMMITTED=$(SPARES_VIEWS_COMMITTED)

# Shell steps of the spare database's sign-off on one grade, each run even after a failure, adding the failed ones to
# $failed. Without the spare database the later steps can't run, so they are counted as failed rather than run.
define spares_signoff_steps
echo "signoff: make GRADE=$(GRADE) spares, spare cells on $(SPARES_BASE_DB) into $(SPARES_DIR)"; \
if ! $(MAKE) --no-print-directory GRADE=$(GRADE) spares; then \
    echo "signoff: FAIL, no spare database, so its views, sign-off run and own checks can't run"; \
    failed="$$failed spares views-spares spares-sign-off spares-slvt-share spares-rules-report spares-check-floorplan"; \
    failed="$$failed spares-scan-shift spares-reset-sim"; \
else \
    echo "signoff: make GRADE=$(GRADE) views-spares"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) views-spares || failed="$$failed views-spares"; \
    echo "signoff: whole sign-off run of $(SPARES_SIGNOFF_CONFIG) into $(SPARES_SIGNOFF_DIR)"; \
    signoff run $(SPARES_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D spares=$(SPARES_DIR) $(SIGNOFF_FLAGS) \
        --out $(SPARES_SIGNOFF_DIR) || failed="$$failed spares-sign-off"; \
    echo "signoff: SLVT share of $(SPARES_DIR)/spares.def"; \
    python3 scripts/slvt_share.py $(SPARES_DIR)/spares.def || failed="$$failed spares-slvt-share"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) rules-report RULES_DEF=$(SPARES_DIR)/spares.def \
        CHECKS_DIR=$(SPARES_CHECKS_DIR) || failed="$$failed spares-rules-report"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) check-floorplan CHECK_DEF=$(SPARES_DIR)/spares.def CHECK_STAGE=routed \
        CHECK_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECK_LOG_DIR=$(SPARES_CHECKS_DIR) || failed="$$failed spares-check-floorplan"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) scan-shift SCAN_NETLIST=$(SPARES_DIR)/spares.v \
        SCAN_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECKS_DIR=$(SPARES_CHECKS_DIR) || failed="$$failed spares-scan-shift"; \
    $(MAKE) --no-print-directory GRADE=$(GRADE) reset-sim RTL_FILES="$(ECO1_RTL_FILES)" \
        RESET_DESIGNS="rtl=$(subst $(space),$(comma),$(strip $(ECO1_RTL_FILES))) final=$(SPARES_DIR)/spares.v" \
        CHECKS_DIR=$(SPARES_CHECKS_DIR) || failed="$$failed spares-reset-sim"; \
fi;
endef

# Build the spare database on the grade's ECO 1, run its sign-off and the project's own checks on it
signoff-spares:
	@+failed=""; \
	$(spares_signoff_steps) \
	if [ -n "$$failed" ]; then echo "signoff-spares: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-spares: PASS"

.PHONY: views-spares views-spares-update signoff-spares

endif
