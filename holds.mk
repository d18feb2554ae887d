# Hold buffer breakdown

HOLD_DB ?= $(FINAL_ODB)
HOLD_DIR ?= build/holds
# Folder of SS.spef and FF.spef extracted from HOLD_DB; empty extracts the wires in the layout tool
HOLD_SPEF_DIR ?=
HOLD_THREADS ?= 4
HOLD_RUN = FLOW_HOME=$(FLOW_HOME) FUNC_SDC=$(FUNC_SDC) HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) PNR_HOOKS=$(PNR_HOOKS) \
    $(LAYOUT) -threads $(HOLD_THREADS) -no_splash -exit scripts/hold_buffers.tcl

# Break the hold buffers of the routed database down by the endpoints that they serve, and time the SRAM clock pins
hold-buffers:
	@echo "hold-buffers: $(HOLD_DB), tables in $(HOLD_DIR)/hold_buffers.rpt, log $(HOLD_DIR)/hold_buffers.log"
	@mkdir -p $(HOLD_DIR)
	@HOLD_DB=$(HOLD_DB) HOLD_DIR=$(HOLD_DIR) $(HOLD_RUN) > $(HOLD_DIR)/hold_buffers.log 2>&1; status=$$?; \
	    grep -E '^(hold buffers|sram):' $(HOLD_DIR)/hold_buffers.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^hold buffers: PASS' $(HOLD_DIR)/hold_buffers.log; then \
	        grep -E '^(Error|\[ERROR)' $(HOLD_DIR)/hold_buffers.log | head -n 5; echo "hold-buffers: FAIL"; exit 1; fi

# See the breakdown fail on a missing database and on the placed one, which has no hold buffers
HOLD_BAD_DIR := $(HOLD_DIR)/bad
HOLD_BAD_CASES := missing:$(HOLD_BAD_DIR)/missing.odb placed:$(PNR_DIR)/place.odb
hold-buffers-bad:
	@mkdir -p $(HOLD_BAD_DIR)
	@failed=""; \
	for case in $(HOLD_BAD_CASES); do \
	    name=$${case%%:*}; database=$${case#*:}; log=$(HOLD_BAD_DIR)/$$name.log; \
	    echo "hold-buffers-bad: $$name case, $$database, which must fail"; \
	    HOLD_DB=$$database HOLD_DIR=$(HOLD_BAD_DIR)/$$name $(HOLD_RUN) > $$log 2>&1; status=$$?; \
	    grep -E 'hold buffers: FAIL' $$log | head -n 1; \
	    if [ $$status -ne 0 ] && grep -q 'hold buffers: FAIL' $$log && ! grep -q '^hold buffers: PASS' $$log; then \
	        echo "hold-buffers-bad: the $$name case fails, as it must"; \
	    else echo "hold-buffers-bad: FAIL, the $$name case did not fail (see $$log)"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-buffers-bad: FAIL in$$failed"; exit 1; fi

.PHONY: hold-buffers hold-buffers-bad
