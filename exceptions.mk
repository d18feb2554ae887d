# Timing exception reach

# Name the layout run that the documents cite, and the whole sign-off that judged the same DEF
EXCEPTIONS_RUN ?= route_9
EXCEPTIONS_DEF ?= $(FINAL_DEF)
EXCEPTIONS_SIGNOFF_DIR ?= build/signoff/voq_slice
EXCEPTIONS_DIR := build/exceptions
EXCEPTIONS_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
EXCEPTIONS_SESSION = FLOW_HOME=$(FLOW_HOME) EXCEPTIONS_DEF=$(EXCEPTIONS_DEF) \
    $(LAYOUT_VIEWER) -no_init -no_splash -threads 2 -exit scripts/exception_reach.tcl

# Count the endpoints that each timing exception of both modes reaches, and compare the sums with sign-off's figures
# The two modes are timed side by side at two threads each, on the DEF without parasitics.
exceptions:
	@echo "exceptions: $(EXCEPTIONS_DEF) as run $(EXCEPTIONS_RUN), logs $(EXCEPTIONS_DIR)/func.log and shift.log"
	@mkdir -p $(EXCEPTIONS_DIR)
	@rm -f $(EXCEPTIONS_DIR)/*.tsv $(EXCEPTIONS_DIR)/*.status $(EXCEPTIONS_DIR)/exceptions.*
	@for entry in $(EXCEPTIONS_MODES); do \
	    mode=$${entry%%:*}; sdc=$${entry#*:}; \
	    ( EXCEPTIONS_MODE=$$mode EXCEPTIONS_SDC=$$sdc EXCEPTIONS_OUT=$(EXCEPTIONS_DIR)/$$mode.tsv $(EXCEPTIONS_SESSION) \
	        > $(EXCEPTIONS_DIR)/$$mode.log 2>&1; echo $$? > $(EXCEPTIONS_DIR)/$$mode.status ) & \
	done; wait
	@failed=""; \
	for entry in $(EXCEPTIONS_MODES); do \
	    mode=$${entry%%:*}; log=$(EXCEPTIONS_DIR)/$$mode.log; \
	    grep -E '^exception reach' $$log; \
	    if [ "$$(cat $(EXCEPTIONS_DIR)/$$mode.status)" != 0 ] || ! grep -q '^exception reach: PASS' $$log; then \
	        grep -E '^(Error|\[ERROR)' $$log | head -n 5; failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "exceptions: FAIL in$$failed"; exit 1; fi
	@python3 scripts/exception_report.py --run $(EXCEPTIONS_RUN) --def $(EXCEPTIONS_DEF) \
	    --signoff-report $(EXCEPTIONS_SIGNOFF_DIR)/report.json --work $(EXCEPTIONS_DIR) \
	    $(foreach entry,$(EXCEPTIONS_MODES),$(firstword $(subst :, ,$(entry))))

.PHONY: exceptions
