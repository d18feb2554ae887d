# Verification and run-record targets

# Sign-off run whose timing reports give the worst paths
WORST_PATHS_RUN ?= $(SIGNOFF_DIR)
WORST_PATHS_DIR := build/verif/worst_paths

# Print the five worst setup paths at SS and hold paths at FF of each mode as rst tables
worst-paths:
	@echo "worst-paths: worst setup and hold paths of $(WORST_PATHS_RUN)"
	@python3 scripts/worst_paths.py $(WORST_PATHS_RUN)

# See the tables fail on broken copies of the run's reports
# The copies lose the shift hold report, garble one row of the func setup report, and keep four paths of the
# func hold report. Each must end in FAIL with its own message.
WORST_PATHS_REPORTS := func/SS/setup.rpt func/FF/hold.rpt shift/SS/setup.rpt shift/FF/hold.rpt
WORST_PATHS_CASES := missing:is.missing garbled:names.neither.a.pin four:fewer.than.5
worst-paths-bad:
	@echo "worst-paths-bad: broken copies of the reports of $(WORST_PATHS_RUN) in $(WORST_PATHS_DIR)"
	@rm -rf $(WORST_PATHS_DIR) && mkdir -p $(WORST_PATHS_DIR)
	@for case in $(WORST_PATHS_CASES); do \
	    name=$${case%%:*}; \
	    for report in $(WORST_PATHS_REPORTS); do \
	        mkdir -p $(WORST_PATHS_DIR)/$$name/timing/$$(dirname $$report); \
	        cp $(WORST_PATHS_RUN)/timing/$$report $(WORST_PATHS_DIR)/$$name/timing/$$report || \
	            { echo "worst-paths-bad: FAIL, $(WORST_PATHS_RUN)/timing/$$report can't be copied"; exit 1; }; \
	    done; \
	done
	@rm $(WORST_PATHS_DIR)/missing/timing/shift/FF/hold.rpt
	@sed -i '0,/\/QN (/s//\/QN ?? (/' $(WORST_PATHS_DIR)/garbled/timing/func/SS/setup.rpt
	@awk '/^Startpoint: /{paths++} paths <= 4' $(WORST_PATHS_RUN)/timing/func/FF/hold.rpt > $(WORST_PATHS_DIR)/four/timing/func/FF/hold.rpt
	@failed=""; \
	for case in $(WORST_PATHS_CASES); do \
	    name=$${case%%:*}; message=$$(echo $${case#*:} | tr . ' '); log=$(WORST_PATHS_DIR)/$$name.log; \
	    python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/$$name > $$log 2>&1; status=$$?; \
	    grep '^worst_paths: FAIL' $$log | sed "s/^/  $$name: /"; \
	    if [ $$status -ne 0 ] && grep -q "^worst_paths: FAIL.*$$message" $$log; then \
	        echo "worst-paths-bad: the $$name copy fails, as it must"; \
	    else echo "worst-paths-bad: FAIL, the $$name copy did not fail on '$$message' (see $$log)"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "worst-paths-bad: FAIL in$$failed"; exit 1; fi

.PHONY: worst-paths worst-paths-bad
