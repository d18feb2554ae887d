# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_COMMITTED ?= views
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Sessions of the views, never more than 4 threads at a time
# Two layout sessions run side by side at 2 threads each; the timer sessions run 4 at a time at one thread each.
VIEWS_LAYOUT = $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FINAL_ODB) VIEWS_MODEL_SDC=$(VIEWS_DIR)/timing_model.sdc \
    $(LAYOUT) -threads 2 -no_splash -exit
VIEWS_TIMER = FLOW_HOME=$(FLOW_HOME) $(LAYOUT_VIEWER) -threads 1 -no_init -no_splash -exit

# Run one command a case, side by side, and fail if any fails or logs an unmatched constraint
# $(1) step name, $(2) cases, $(3) command with $$case, $(4) log with $$case
define views_parallel
	@start=$$(date +%s); \
	for case in $(2); do ( $(3) > $(4) 2>&1; echo $$? > $(4).status ) & done; wait; \
	failed=""; \
	for case in $(2); do \
	    if [ "$$(cat $(4).status)" != 0 ] || grep -q -E $(UNMATCHED) $(4); then \
	        grep -E $(UNMATCHED) $(4) | head -n 5; tail -n 20 $(4); failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "views: $(1) FAILED in$$failed"; exit 1; fi; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Build the views of the final database and check them
# Each corner's timing model and parasitics come from a session of their own, since with both corners loaded the fast
# model takes the slow clock-to-output.
views: $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS)
	@echo "views: GDS, LEF, Liberty, netlist, SPEF and SDC of $(FINAL_ODB) into $(VIEWS_DIR)"
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/readback
	@start=$$(date +%s); \
	for step in views-corners views-sdc views-readback views-models check-lef views-rules; do \
	    $(MAKE) --no-print-directory $$step || exit 1; \
	done; \
	cp $(FINAL_GDS) $(VIEWS_DIR)/voq_slice.gds; \
	rm -f $(VIEWS_DIR)/*.status $(VIEWS_DIR)/readback/*.status; \
	echo "views: all views built and checked in $$(( $$(date +%s) - start )) s"
	@ls $(VIEWS_DIR)

# Write the manufacturability rules report of the final database, which is handed off with the layout
views-rules:
	@$(MAKE) --no-print-directory rules-report RULES_DEF=$(FINAL_DEF) RULES_STAGE=routed RULES_DIR=$(VIEWS_DIR)/rules
	@cp $(VIEWS_DIR)/rules/routed.rpt $(VIEWS_DIR)/voq_slice_rules.rpt
	@echo "views: rules report $(VIEWS_DIR)/voq_slice_rules.rpt"

# Write the parasitics, timing models, port slacks, netlist and abstract, one session a corner
# The models are written from constraints without set_driving_cell, which would count the port driver into every arc.
views-corners:
	@mkdir -p $(VIEWS_DIR)
	@sed -e '/^set_driving_cell/d' -e '/^source .*sdc\.tcl/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' \
	    $(FUNC_SDC) > $(VIEWS_DIR)/timing_model.sdc
	$(call views_parallel,corners,slow fast,VIEWS_CORNER=$$case $(VIEWS_LAYOUT) flow/views.tcl,$(VIEWS_DIR)/views_$$case.log)
	@grep -h -E '^views:' $(VIEWS_DIR)/views_slow.log $(VIEWS_DIR)/views_fast.log

# Resolve the port delays of both modes against the routed tree, from both corners at once
views-sdc:
	$(call views_parallel,hand-off constraints,func shift,HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF_DIR=$(VIEWS_DIR) \
	    HANDOFF_SOURCE_SDC=$$(if [ $$case = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) HANDOFF_SDC=$(VIEWS_DIR)/voq_slice_$$case.sdc \
	    $(VIEWS_TIMER) flow/handoff_sdc.tcl,$(VIEWS_DIR)/handoff_sdc_$$case.log)
	@grep -h -E '^handoff sdc:' $(VIEWS_DIR)/handoff_sdc_func.log $(VIEWS_DIR)/handoff_sdc_shift.log
	@if grep -l -E '^source|at_mean_arrival' $(VIEWS_DIR)/voq_slice_func.sdc $(VIEWS_DIR)/voq_slice_shift.sdc; then \
	    echo "views: FAIL, the hand-off constraints still source the sign-off SDC library"; exit 1; fi

# Read the project's and the hand-off constraints back in fresh timer sessions, one a mode and corner, and compare them
READBACK_CASES := project:func:slow project:func:fast project:shift:slow project:shift:fast \
    handoff:func:slow handoff:func:fast handoff:shift:slow handoff:shift:fast
READBACK_RUN = set -- $$(echo $$case | tr : ' '); \
    if [ $$1 = project ]; then sdc=$$(if [ $$2 = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi); else sdc=$(VIEWS_DIR)/voq_slice_$$2.sdc; fi; \
    READBACK_CORNER=$$3 READBACK_DEF=$(FINAL_DEF) READBACK_SPEF=$(VIEWS_DIR)/voq_slice_$$3.spef READBACK_SDC=$$sdc \
    READBACK_OUT=$(VIEWS_DIR)/readback/$$1_$$2_$$3 $(VIEWS_TIMER) scripts/sdc_readback.tcl
READBACK_COMPARE = python3 scripts/compare_sdc.py \
    $(foreach mode,func shift,$(foreach corner,slow fast,--case $(mode):$(corner):$(VIEWS_DIR)/readback/project_$(mode)_$(corner):$(VIEWS_DIR)/readback/handoff_$(mode)_$(corner)))
views-readback:
	$(call views_parallel,read-back of the project's constraints,$(wordlist 1,4,$(READBACK_CASES)),$(READBACK_RUN),$(VIEWS_DIR)/readback/$$(echo $$case | tr : _).log)
	$(call views_parallel,read-back of the hand-off constraints,$(wordlist 5,8,$(READBACK_CASES)),$(READBACK_RUN),$(VIEWS_DIR)/readback/$$(echo $$case | tr : _).log)
	@$(READBACK_COMPARE) --report $(VIEWS_DIR)/sdc_readback.rpt

# See the read-back fail on a copy of the hand-off constraints that drops the input delay of ing_valid
SDC_BAD_DIR = $(VIEWS_DIR)/readback_bad
sdc-readback-bad:
	@echo "sdc-readback-bad: a copy of $(VIEWS_DIR)/voq_slice_func.sdc without the input delay of ing_valid, which must fail"
	@rm -rf $(SDC_BAD_DIR) && mkdir -p $(SDC_BAD_DIR)
	@sed 's/^set ingress_inputs \[get_ports {ing_valid /set ingress_inputs [get_ports {/' $(VIEWS_DIR)/voq_slice_func.sdc \
	    > $(SDC_BAD_DIR)/voq_slice_func.sdc
	@if cmp -s $(VIEWS_DIR)/voq_slice_func.sdc $(SDC_BAD_DIR)/voq_slice_func.sdc; then \
	    echo "sdc-readback-bad: FAIL, ing_valid was not found in the ingress inputs"; exit 1; fi
	@READBACK_CORNER=slow READBACK_DEF=$(FINAL_DEF) READBACK_SPEF=$(VIEWS_DIR)/voq_slice_slow.spef \
	    READBACK_SDC=$(SDC_BAD_DIR)/voq_slice_func.sdc READBACK_OUT=$(SDC_BAD_DIR)/handoff_func_slow \
	    $(VIEWS_TIMER) scripts/sdc_readback.tcl > $(SDC_BAD_DIR)/readback.log 2>&1 || \
	    { tail -n 20 $(SDC_BAD_DIR)/readback.log; echo "sdc-readback-bad: FAIL, the read-back did not run"; exit 1; }
	@python3 scripts/compare_sdc.py --case func:slow:$(VIEWS_DIR)/readback/project_func_slow:$(SDC_BAD_DIR)/handoff_func_slow \
	    --report $(SDC_BAD_DIR)/sdc_readback.rpt > $(SDC_BAD_DIR)/compare.log 2>&1; status=$$?; \
	    grep -E 'FAIL' $(SDC_BAD_DIR)/compare.log | head -n 6; \
	    if [ $$status -eq 0 ]; then echo "sdc-readback-bad: FAIL, the copy passed"; exit 1; fi; \
	    if ! grep -q 'input delay of ing_valid is missing' $(SDC_BAD_DIR)/compare.log; then \
	        echo "sdc-readback-bad: FAIL, the comparison failed without finding ing_valid (see $(SDC_BAD_DIR)/compare.log)"; exit 1; fi
	@echo "sdc-readback-bad: the copy without the delay of ing_valid fails, as it must"

# Time each model in a wrapper and compare its port slacks with the block's
views-models:
	$(call views_parallel,model sessions,slow fast,VIEWS_CORNER=$$case $(VIEWS_LAYOUT) flow/handoff_model.tcl,$(VIEWS_DIR)/model_$$case.log)
	@python3 scripts/compare_model.py --dir $(VIEWS_DIR) --report $(VIEWS_DIR)/model_compare.rpt

# Check the abstract against the stripes, the pin plan and the bumps, and its M6 to M9 against the layout's metal
CHECK_LEF = python3 scripts/check_lef.py --tech-lef $(TECH_LEF) --stripes flow/stripes.tcl --spec doc/spec.rst \
    --sources $(SIGNOFF_CONFIG)
CHECK_LEF_LAYOUT = python3 scripts/check_lef_layout.py
check-lef: $(FINAL_GDS)
	@$(CHECK_LEF) $(VIEWS_DIR)/voq_slice.lef
	@$(CHECK_LEF_LAYOUT) $(VIEWS_DIR)/voq_slice.lef $(FINAL_GDS)

# See the abstract checks fail on the writer's own abstract, which blocks the stripes, and on three broken copies
LEF_BAD_CASES := bloated:overlaps.the.reserved.tracks pin:pin.ing_valid.lies.on.M5 supply:VSS.has.no.port.shape.on.M9 \
    open:M7.is.open.from
check-lef-bad: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)/lef_bad
	@failed=""; \
	for case in $(LEF_BAD_CASES); do \
	    kind=$${case%%:*}; expected=$$(echo $${case#*:} | tr . ' '); lef=$(VIEWS_DIR)/lef_bad/$$kind.lef; \
	    if [ $$kind = bloated ]; then cp $(VIEWS_DIR)/voq_slice_bloated.lef $$lef; \
	    else python3 tests/cases/lef_break.py $(VIEWS_DIR)/voq_slice.lef $$kind $$lef || { failed="$$failed $$kind"; continue; }; fi; \
	    $(CHECK_LEF) $$lef > $(VIEWS_DIR)/lef_bad/$$kind.log 2>&1; status=$$?; \
	    grep -E 'FAIL' $(VIEWS_DIR)/lef_bad/$$kind.log | head -n 3 | sed "s/^/  $$kind: /"; \
	    if [ $$status -ne 0 ] && grep -q "$$expected" $(VIEWS_DIR)/lef_bad/$$kind.log; then \
	        echo "check-lef-bad: the $$kind abstract fails, as it must"; \
	    else echo "check-lef-bad: FAIL, the $$kind abstract did not fail with '$$expected'"; failed="$$failed $$kind"; fi; \
	done; \
	$(CHECK_LEF_LAYOUT) $(VIEWS_DIR)/lef_bad/open.lef $(FINAL_GDS) > $(VIEWS_DIR)/lef_bad/open_layout.log 2>&1; status=$$?; \
	grep -E 'FAIL' $(VIEWS_DIR)/lef_bad/open_layout.log | head -n 3 | sed "s/^/  open, layout: /"; \
	if [ $$status -ne 0 ] && grep -q 'M7 metal at .* lies outside' $(VIEWS_DIR)/lef_bad/open_layout.log; then \
	    echo "check-lef-bad: the open abstract fails against the layout, as it must"; \
	else echo "check-lef-bad: FAIL, the open abstract did not fail against the layout"; failed="$$failed open-layout"; fi; \
	if [ -n "$$failed" ]; then echo "check-lef-bad: FAIL in$$failed"; exit 1; fi

# Copy the built abstract and models into the committed views, after a review of their difference
views-update:
	@for file in voq_slice.lef voq_slice_slow.lib voq_slice_fast.lib; do \
	    if [ ! -f $(VIEWS_DIR)/$$file ]; then echo "views-update: FAIL, $(VIEWS_DIR)/$$file is missing"; exit 1; fi; \
	done
	@mkdir -p $(VIEWS_COMMITTED)
	@cp $(VIEWS_DIR)/voq_slice.lef $(VIEWS_DIR)/voq_slice_slow.lib $(VIEWS_DIR)/voq_slice_fast.lib $(VIEWS_COMMITTED)/
	@echo "views-update: $(VIEWS_COMMITTED)/ now holds the abstract and models of $(VIEWS_DIR)"

.PHONY: views views-rules views-corners views-sdc views-readback views-models check-lef check-lef-bad sdc-readback-bad views-update
