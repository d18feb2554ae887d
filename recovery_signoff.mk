# Release 1.1 recovery ECO sign-off and views

RECOVERY_SIGNOFF_CONFIG := signoff/voq_slice_recovery.toml
RECOVERY_SIGNOFF_DIR := build/signoff/voq_slice-recovery
RECOVERY_CHECKS_DIR := $(RECOVERY_DIR)/checks
RECOVERY_VIEWS_COMMITTED := views/recovery

# Point the views at the ECO database, with the bump feed points of the ECO's configuration
RECOVERY_VIEWS_SETTINGS = FINAL_ODB=$(RECOVERY_DIR)/recovery.odb FINAL_DEF=$(RECOVERY_DIR)/recovery.def \
    FINAL_GDS=$(RECOVERY_DIR)/recovery.gds FINAL_NETLIST=$(RECOVERY_DIR)/recovery.v VIEWS_DIR=$(RECOVERY_DIR)/views \
    SIGNOFF_CONFIG=$(RECOVERY_SIGNOFF_CONFIG)

# Build the hand-off views of the ECO database into build/recovery/views
views-recovery:
	@$(MAKE) --no-print-directory views $(RECOVERY_VIEWS_SETTINGS)

# Copy the ECO's built abstract and models into views/recovery, after a review of their difference
views-recovery-update:
	@$(MAKE) --no-print-directory views-update $(RECOVERY_VIEWS_SETTINGS) VIEWS_COMMITTED=$(RECOVERY_VIEWS_COMMITTED)

# Shell steps of the ECO's sign-off, each run even after a failure, adding the failed ones to $failed
# Without the ECO database the later steps can't run, so they are counted as failed rather than run, since each would
# start the failed ECO stage again.
define recovery_signoff_steps
echo "signoff: make recovery, the ECO on route_9 into $(RECOVERY_DIR)"; \
if ! $(MAKE) --no-print-directory recovery; then \
    echo "signoff: FAIL, no ECO database, so its views, sign-off run and own checks can't run"; \
    failed="$$failed recovery views-recovery recovery-sign-off recovery-slvt-share recovery-rules-report"; \
    failed="$$failed recovery-check-floorplan recovery-scan-shift recovery-reset-sim"; \
else \
    echo "signoff: make views-recovery"; \
    $(MAKE) --no-print-directory views-recovery || failed="$$failed views-recovery"; \
    echo "signoff: whole sign-off run of the ECO into $(RECOVERY_SIGNOFF_DIR)"; \
    signoff run $(RECOVERY_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D recovery=$(RECOVERY_DIR) $(SIGNOFF_FLAGS) \
        --out $(RECOVERY_SIGNOFF_DIR) || failed="$$failed recovery-sign-off"; \
    echo "signoff: SLVT share of $(RECOVERY_DIR)/recovery.def"; \
    python3 scripts/slvt_share.py $(RECOVERY_DIR)/recovery.def || failed="$$failed recovery-slvt-share"; \
    $(MAKE) --no-print-directory rules-report RULES_DEF=$(RECOVERY_DIR)/recovery.def CHECKS_DIR=$(RECOVERY_CHECKS_DIR) || \
        failed="$$failed recovery-rules-report"; \
    $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(RECOVERY_DIR)/recovery.def CHECK_STAGE=routed \
        CHECK_LOG_DIR=$(RECOVERY_CHECKS_DIR) || failed="$$failed recovery-check-floorplan"; \
    $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RECOVERY_DIR)/recovery.v CHECKS_DIR=$(RECOVERY_CHECKS_DIR) || \
        failed="$$failed recovery-scan-shift"; \
    $(MAKE) --no-print-directory reset-sim RESET_DESIGNS="final=$(RECOVERY_DIR)/recovery.v" CHECKS_DIR=$(RECOVERY_CHECKS_DIR) || \
        failed="$$failed recovery-reset-sim"; \
fi;
endef

# Build the ECO on the built route_9, run its sign-off and the project's own checks on it
signoff-recovery:
	@+failed=""; \
	$(recovery_signoff_steps) \
	if [ -n "$$failed" ]; then echo "signoff-recovery: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-recovery: PASS"

.PHONY: views-recovery views-recovery-update signoff-recovery
