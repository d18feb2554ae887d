# Timing exception reach

# Name the layout run that the documents cite, and the whole sign-off that judged the same DEF
EXCEPTIONS_RUN ?= route_9
EXCEPTIONS_DEF ?= $(FINAL_DEF)
EXCEPTIONS_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
EXCEPTIONS_DIR ?= build/exceptions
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

# See the reach fail on copies of the functional constraints with one bad line added from tests/cases
# The lines are a command that it cannot classify, an exception form that it does not trace, and an exception whose
# pins match nothing.
EXCEPTIONS_BAD_DIR := $(EXCEPTIONS_DIR)/bad
EXCEPTIONS_BAD_CASES := unknown_command rise_from no_object
EXCEPTIONS_BAD_unknown_command := cannot classify the command set_data_check
EXCEPTIONS_BAD_rise_from := the form -rise_from of set_max_delay is not supported
EXCEPTIONS_BAD_no_object := -to names nothing
exceptions-bad:
	@rm -rf $(EXCEPTIONS_BAD_DIR) && mkdir -p $(EXCEPTIONS_BAD_DIR)
	@echo "exceptions-bad: copies of $(FUNC_SDC) in $(EXCEPTIONS_BAD_DIR), each with the lines of a tests/cases/exception_*.sdc"
	@for case in $(EXCEPTIONS_BAD_CASES); do \
	    cat $(FUNC_SDC) tests/cases/exception_$$case.sdc > $(EXCEPTIONS_BAD_DIR)/$$case.sdc; \
	    ( EXCEPTIONS_MODE=func EXCEPTIONS_SDC=$(EXCEPTIONS_BAD_DIR)/$$case.sdc EXCEPTIONS_OUT=$(EXCEPTIONS_BAD_DIR)/$$case.tsv \
	        $(EXCEPTIONS_SESSION) > $(EXCEPTIONS_BAD_DIR)/$$case.log 2>&1; echo $$? > $(EXCEPTIONS_BAD_DIR)/$$case.status ) & \
	done; wait
	@failed=""; \
	check() { \
	    log=$(EXCEPTIONS_BAD_DIR)/$$1.log; \
	    grep -E '^exception reach: FAIL' $$log | sed "s/^/  $$1: /"; \
	    if [ "$$(cat $(EXCEPTIONS_BAD_DIR)/$$1.status)" != 0 ] && grep -q '^exception reach: FAIL' $$log && \
	        grep -qF -- "$$2" $$log && ! grep -q '^exception reach: PASS' $$log; then \
	        echo "exceptions-bad: the $$1 copy fails, as it must"; \
	    else echo "exceptions-bad: FAIL, the $$1 copy did not fail on: $$2 (see $$log)"; failed="$$failed $$1"; fi; \
	}; \
	$(foreach case,$(EXCEPTIONS_BAD_CASES),check $(case) "$(EXCEPTIONS_BAD_$(case))";) \
	if [ -n "$$failed" ]; then echo "exceptions-bad: FAIL in$$failed"; exit 1; fi

.PHONY: exceptions exceptions-bad
