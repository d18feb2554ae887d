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

# Time a database in both modes at both corners, one session a mode: $(call time_database,DB,FOLDER,LABEL,THREADS)
# writes FOLDER/time_MODE.log and FOLDER/reports/time_MODE.rpt
define time_database
@mkdir -p $(2)/reports
@for mode in func shift; do \
    sdc=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi); \
    echo "$(3): timing $$mode at both corners, log $(2)/time_$$mode.log"; \
    FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) TIME_DB=$(1) TIME_SDC=$$sdc TIME_MODE=$$mode \
        TIME_REPORT=$(2)/reports/time_$$mode.rpt $(LAYOUT) -threads $(4) -no_splash -exit \
        eco/time_modes.tcl > $(2)/time_$$mode.log 2>&1 || \
        { tail -n 20 $(2)/time_$$mode.log; echo "$(3): timing $$mode FAILED"; exit 1; }; \
    grep -E '^time:' $(2)/time_$$mode.log; \
done
endef

# Time the base database the same way, so that the spare database is judged against it rather than against zero: the
# stage's extraction is not sign-off's, and a path that sign-off passes can read negative in both (the 1.2 GHz grade's
# shift-mode path from ahb_hsel into u_ahb.error_q)
$(SPARES_DIR)/base/timing.stamp: $(SPARES_BASE_DB) eco/time_modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call time_database,$<,$(SPARES_DIR)/base,spares base,$(SPARES_THREADS))
	@touch $@

# Time the spare database in both modes at both corners; it fails on a new or deeper violation against its base
$(SPARES_DIR)/timing.stamp: $(SPARES_DIR)/spares.odb $(SPARES_DIR)/base/timing.stamp eco/time_modes.tcl eco/time_compare.py \
    $(FUNC_SDC) $(SHIFT_SDC)
	$(call time_database,$<,$(SPARES_DIR),spares,$(SPARES_THREADS))
	@python3 eco/time_compare.py $(SPARES_DIR)/base $(SPARES_DIR) spares
	@touch $@

# See the timing judgement fail on a bad input: a spare database with a new setup violation, and a log with an
# unparsed line
time-compare-bad:
	@rm -rf build/time-compare-bad && mkdir -p build/time-compare-bad/base build/time-compare-bad/new build/time-compare-bad/odd
	@for mode in func shift; do \
	    for folder in base new odd; do \
	        slack=$$(if [ $$folder = new ] && [ $$mode = shift ]; then echo -3.0; else echo 5.0; fi); \
	        { echo "time: $$mode, slow setup $$slack ps, tns 0.0 ps, hold 20.0 ps, tns 0.0 ps"; \
	          echo "time: $$mode, fast setup 100.0 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps"; \
	          echo "time: $$mode, 0 pins over their slew limit, 0 over their capacitance limit"; \
	          if [ $$folder = odd ]; then echo "time: $$mode, slow setup n/a"; fi; } > build/time-compare-bad/$$folder/time_$$mode.log; \
	    done; \
	done
	@python3 eco/time_compare.py build/time-compare-bad/base build/time-compare-bad/base good > /dev/null || \
	    { echo "time-compare-bad: FAIL, the base against itself did not pass"; exit 1; }
	@for folder in new odd; do \
	    if python3 eco/time_compare.py build/time-compare-bad/base build/time-compare-bad/$$folder $$folder; then \
	        echo "time-compare-bad: FAIL, $$folder passed"; exit 1; \
	    fi; \
	done
	@if python3 eco/time_compare.py build/time-compare-bad/base build/time-compare-bad/new new shift:slow:setup:-2.0; then \
	    echo "time-compare-bad: FAIL, a new violation passed under a waiver for violations that the base has"; exit 1; \
	fi
	@if python3 eco/time_compare.py build/time-compare-bad/new build/time-compare-bad/new deeper shift:slow:setup:x; then \
	    echo "time-compare-bad: FAIL, an unparsed waiver passed"; exit 1; \
	fi
	@echo "time-compare-bad: PASS, a new violation, an unparsed line, a new violation under a waiver and an unparsed waiver all fail"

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

.PHONY: views-spares views-spares-update signoff-spares time-compare-bad

endif
