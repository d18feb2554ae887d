# Power and area baseline of a signed-off layout

# Name the layout run and its whole sign-off, as the record cites them
BASELINE_RUN ?= route_9
BASELINE_SIGNOFF_RUN ?= signoff_5
BASELINE_DEF ?= $(FINAL_DEF)
BASELINE_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
BASELINE_DIR ?= build/baseline
# Timing sessions as name, corner and tasks, one thread each and four in all
BASELINE_SESSIONS := slow:SS:power,swaps slow_paths:SS:paths fast:FF:holds,swaps typical:TT:power,swaps
BASELINE_NAMES := $(foreach session,$(BASELINE_SESSIONS),$(firstword $(subst :, ,$(session))))
BASELINE_LIMITS ?= signoff/voq_slice.limits.toml
BASELINE_REPORT = python3 scripts/power_baseline.py --run $(BASELINE_RUN) --signoff-run $(BASELINE_SIGNOFF_RUN) \
    --def $(BASELINE_DEF) --signoff-dir $(BASELINE_SIGNOFF_DIR) --work $(BASELINE_DIR) --limits $(BASELINE_LIMITS)

# Break sign-off's power and the cell area down by class, and time the repair buffers on sign-off's parasitics
# Each session times one corner: SS for leakage, the setup repair buffers and the what-if steps, FF for the hold buffers,
# TT to repeat sign-off's power. The what-if steps change masters in memory, and nothing is written into the layout.
# Sign-off keeps one extraction, the same in SS.spef and FF.spef, so the TT session reads SS.spef.
power-baseline:
	@echo "power-baseline: $(BASELINE_DEF) as run $(BASELINE_RUN), sign-off $(BASELINE_SIGNOFF_RUN) in $(BASELINE_SIGNOFF_DIR)"
	@for file in $(BASELINE_DEF) $(BASELINE_SIGNOFF_DIR)/report.json $(BASELINE_SIGNOFF_DIR)/power/instances.tsv \
	    $(BASELINE_SIGNOFF_DIR)/activity/activity.tcl $(BASELINE_SIGNOFF_DIR)/parasitics/SS.spef $(BASELINE_SIGNOFF_DIR)/parasitics/FF.spef; do \
	    if [ ! -f $$file ]; then echo "power-baseline: FAIL, $$file is missing"; exit 1; fi; done
	@$(BASELINE_REPORT) --check-signoff
	@mkdir -p $(BASELINE_DIR) && rm -f $(BASELINE_DIR)/*.tsv $(BASELINE_DIR)/session_*
	@for session in $(BASELINE_SESSIONS); do \
	    name=$${session%%:*}; rest=$${session#*:}; corner=$${rest%%:*}; tasks=$${rest#*:}; \
	    spef=$$corner; [ $$corner = TT ] && spef=SS; \
	    ( BASELINE_SESSION=$$name BASELINE_CORNER=$$corner BASELINE_TASKS=$$tasks BASELINE_DEF=$(BASELINE_DEF) \
	        BASELINE_SPEF=$(BASELINE_SIGNOFF_DIR)/parasitics/$$spef.spef BASELINE_SDC=$(FUNC_SDC) \
	        BASELINE_ACTIVITY=$(BASELINE_SIGNOFF_DIR)/activity/activity.tcl BASELINE_DIR=$(BASELINE_DIR) FLOW_HOME=$(FLOW_HOME) \
	        $(LAYOUT_VIEWER) -no_init -no_splash -threads 1 -exit scripts/power_baseline.tcl \
	        > $(BASELINE_DIR)/session_$$name.log 2>&1; echo $$? > $(BASELINE_DIR)/session_$$name.status ) & \
	done; \
	echo "power-baseline: sessions $(BASELINE_NAMES) side by side, logs $(BASELINE_DIR)/session_*.log"; \
	wait; \
	failed=""; \
	for name in $(BASELINE_NAMES); do \
	    grep -E '^power baseline: ' $(BASELINE_DIR)/session_$$name.log | tail -n 2; \
	    if [ "$$(cat $(BASELINE_DIR)/session_$$name.status)" != 0 ] || ! grep -q "^power baseline: $$name .* done$$" \
	        $(BASELINE_DIR)/session_$$name.log; then \
	        grep -E '^(Error|\[ERROR)' $(BASELINE_DIR)/session_$$name.log | head -n 5; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "power-baseline: FAIL, sessions$$failed"; exit 1; fi
	@$(BASELINE_REPORT)

# See the baseline refuse a layout that sign-off did not judge, and a power table that misses one instance
# Both cases reuse the sessions of the last power-baseline run.
BASELINE_BAD_DIR := $(BASELINE_DIR)/bad
power-baseline-bad:
	@mkdir -p $(BASELINE_BAD_DIR)
	@other=$(dir $(BASELINE_DEF))final.def; \
	echo "power-baseline-bad: $$other against sign-off's report, which must be refused"; \
	if python3 scripts/power_baseline.py --run $(BASELINE_RUN) --signoff-run $(BASELINE_SIGNOFF_RUN) --def $$other \
	    --signoff-dir $(BASELINE_SIGNOFF_DIR) --work $(BASELINE_DIR) --check-signoff; then \
	    echo "power-baseline-bad: FAIL, a layout that sign-off did not judge was taken"; exit 1; fi
	@echo "power-baseline-bad: sign-off's instance power without its largest standard cell, which must fail the sum"
	@largest=$$(awk -F'\t' 'NR > 1 && $$2 !~ /^fake/ && $$6 > best {best = $$6; name = $$1} END {print name}' \
	    $(BASELINE_SIGNOFF_DIR)/power/instances.tsv); \
	    awk -F'\t' -v name="$$largest" '$$1 != name' $(BASELINE_SIGNOFF_DIR)/power/instances.tsv > $(BASELINE_BAD_DIR)/instances.tsv
	@if $(BASELINE_REPORT) --instances $(BASELINE_BAD_DIR)/instances.tsv --out $(BASELINE_BAD_DIR) \
	    > $(BASELINE_BAD_DIR)/report.log 2>&1; then \
	    echo "power-baseline-bad: FAIL, the table without one instance was taken"; exit 1; fi
	@grep -E 'FAIL' $(BASELINE_BAD_DIR)/report.log | head -n 2
	@if ! grep -q 'differs from sign-off' $(BASELINE_BAD_DIR)/report.log; then \
	    echo "power-baseline-bad: FAIL, the report failed for another reason (see $(BASELINE_BAD_DIR)/report.log)"; exit 1; fi
	@echo "power-baseline-bad: both cases fail, as they must"

.PHONY: power-baseline power-baseline-bad
