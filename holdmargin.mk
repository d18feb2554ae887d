# Hold margin of the ECO from the flow's extraction against sign-off's

HOLD_MARGIN_DB ?= $(FINAL_ODB)
# Sign-off's FF parasitics of HOLD_MARGIN_DB's layout
HOLD_MARGIN_SPEF ?= $(SIGNOFF_DIR)/parasitics/FF.spef
HOLD_MARGIN_DIR ?= build/hold_margin
HOLD_MARGIN_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# One session per source, two threads each
HOLD_MARGIN_RUN = $(PNR_ENV) HOLD_MARGIN_DB=$(HOLD_MARGIN_DB) $(LAYOUT) -threads 2 -no_splash -exit scripts/hold_margin.tcl

# Time every endpoint's FF hold on the flow's extraction and on sign-off's SPEF, side by side, and derive the margin
hold-margin:
	@echo "hold-margin: $(HOLD_MARGIN_DB) on the flow's extraction and on $(HOLD_MARGIN_SPEF), logs in $(HOLD_MARGIN_DIR)"
	@for file in $(HOLD_MARGIN_DB) $(HOLD_MARGIN_SPEF) $(HOLD_MARGIN_RULES) $(FUNC_SDC); do \
	    if [ ! -f $$file ]; then echo "hold-margin: FAIL, $$file is missing"; exit 1; fi; done
	@rm -rf $(HOLD_MARGIN_DIR)/flow $(HOLD_MARGIN_DIR)/signoff $(HOLD_MARGIN_DIR)/*.status && mkdir -p $(HOLD_MARGIN_DIR)
	@for session in flow:extraction signoff:$(HOLD_MARGIN_SPEF); do \
	    name=$${session%%:*}; source=$${session#*:}; \
	    ( HOLD_MARGIN_SOURCE=$$source HOLD_MARGIN_OUT=$(HOLD_MARGIN_DIR)/$$name $(HOLD_MARGIN_RUN) \
	        > $(HOLD_MARGIN_DIR)/$$name.log 2>&1; echo $$? > $(HOLD_MARGIN_DIR)/$$name.status ) & \
	done; wait; \
	failed=""; \
	for name in flow signoff; do \
	    grep -E '^hold margin: ' $(HOLD_MARGIN_DIR)/$$name.log | sed "s/^hold margin:/hold-margin: $$name:/"; \
	    if [ "$$(cat $(HOLD_MARGIN_DIR)/$$name.status)" != 0 ] || ! grep -q '^hold margin: PASS' $(HOLD_MARGIN_DIR)/$$name.log; then \
	        grep -E '^(Error|\[ERROR)' $(HOLD_MARGIN_DIR)/$$name.log | head -n 5; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-margin: FAIL, sessions$$failed"; exit 1; fi
	@python3 scripts/hold_margin.py report --flow $(HOLD_MARGIN_DIR)/flow/slacks.tsv \
	    --signoff $(HOLD_MARGIN_DIR)/signoff/slacks.tsv --out $(HOLD_MARGIN_DIR)/hold_margin.rpt

# See the SPEF session refuse parasitics of another layout, a SPEF cut short between nets or inside one, and none
# The other layout is the routed database before its ECO, extracted here by tests/cases/hold_margin_spef.tcl.
HOLD_MARGIN_BAD_DIR := $(HOLD_MARGIN_DIR)/bad
HOLD_MARGIN_BAD_CASES := other_layout cut_at_net cut_in_net missing
HOLD_MARGIN_OTHER_DB ?= $(PNR_DIR)/final.odb
hold-margin-bad:
	@for file in $(HOLD_MARGIN_DB) $(HOLD_MARGIN_SPEF) $(HOLD_MARGIN_OTHER_DB); do \
	    if [ ! -f $$file ]; then echo "hold-margin-bad: FAIL, $$file is missing"; exit 1; fi; done
	@rm -rf $(HOLD_MARGIN_BAD_DIR) && mkdir -p $(HOLD_MARGIN_BAD_DIR)
	@echo "hold-margin-bad: extracting $(HOLD_MARGIN_OTHER_DB), another layout, into $(HOLD_MARGIN_BAD_DIR)/other_layout.spef"
	@FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) SPEF_DB=$(HOLD_MARGIN_OTHER_DB) SPEF_OUT=$(HOLD_MARGIN_BAD_DIR)/other_layout.spef \
	    $(LAYOUT) -threads 2 -no_splash -exit tests/cases/hold_margin_spef.tcl > $(HOLD_MARGIN_BAD_DIR)/other_layout_spef.log 2>&1 || \
	    { tail -n 20 $(HOLD_MARGIN_BAD_DIR)/other_layout_spef.log; echo "hold-margin-bad: FAIL, the other layout's SPEF was not written"; exit 1; }
	@echo "hold-margin-bad: cutting $(HOLD_MARGIN_SPEF) at its middle D_NET and in the middle of a net"
	@cut=$$(grep -n '^\*D_NET' $(HOLD_MARGIN_SPEF) | awk -F: '{line[NR] = $$1} END {print line[int(NR / 2)] - 1}'); \
	    head -n $$cut $(HOLD_MARGIN_SPEF) > $(HOLD_MARGIN_BAD_DIR)/cut_at_net.spef; \
	    head -n $$((cut + 5)) $(HOLD_MARGIN_SPEF) > $(HOLD_MARGIN_BAD_DIR)/cut_in_net.spef
	@failed=""; \
	for case in $(HOLD_MARGIN_BAD_CASES); do \
	    ( HOLD_MARGIN_SOURCE=$(HOLD_MARGIN_BAD_DIR)/$$case.spef HOLD_MARGIN_OUT=$(HOLD_MARGIN_BAD_DIR)/$$case \
	        $(PNR_ENV) HOLD_MARGIN_DB=$(HOLD_MARGIN_DB) $(LAYOUT) -threads 1 -no_splash -exit scripts/hold_margin.tcl \
	        > $(HOLD_MARGIN_BAD_DIR)/$$case.log 2>&1; echo $$? > $(HOLD_MARGIN_BAD_DIR)/$$case.status ) & \
	done; wait; \
	for case in $(HOLD_MARGIN_BAD_CASES); do \
	    log=$(HOLD_MARGIN_BAD_DIR)/$$case.log; \
	    grep -E '^hold margin: (  |FAIL)|hold margin: FAIL' $$log | head -n 4 | sed "s/^/  $$case: /"; \
	    if [ "$$(cat $(HOLD_MARGIN_BAD_DIR)/$$case.status)" != 0 ] && grep -q 'hold margin: FAIL' $$log && \
	        ! grep -q '^hold margin: PASS' $$log; then \
	        echo "hold-margin-bad: the $$case SPEF is refused, as it must be"; \
	    else echo "hold-margin-bad: FAIL, the $$case SPEF was taken (see $$log)"; failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-margin-bad: FAIL in$$failed"; exit 1; fi

.PHONY: hold-margin hold-margin-bad
