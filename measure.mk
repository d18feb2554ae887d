# Measured figures of the integration notes and the specification's risks

# Name the layout run and its whole sign-off, as the documents cite them
MEASURE_RUN ?= route_7
MEASURE_SIGNOFF_RUN ?= signoff_2
MEASURE_DIR := build/measure
MEASURE_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
MEASURE_DEF ?= $(FINAL_DEF)
MEASURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LEFS = $(addprefix --lef $(MEASURE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
MEASURE_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MEASURE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MEASURE_REPORT = python3 scripts/measure_report.py --run $(MEASURE_RUN) --signoff-run $(MEASURE_SIGNOFF_RUN) \
    --def $(MEASURE_DEF) --signoff-dir $(MEASURE_SIGNOFF_DIR) --work $(MEASURE_DIR)

# Measure the read latency once per RTL and bench, since the bench takes minutes to build
$(MEASURE_DIR)/latency.json: $(RTL_FILES) $(MEASURE_BENCH_FILES) design.json scripts/measure_latency.py
	@mkdir -p $(MEASURE_DIR)
	@python3 scripts/measure_latency.py --work $(MEASURE_DIR)/latency --cell-models $(MEASURE_CELL_MODELS) \
	    --threads 4 --out $@

# Measure the routed layout at SS and FF, its routes and tracks, and print every table and figure of the documents
# The two timing sessions run side by side at two threads each, and read the parasitics of the sign-off run that judged
# this very DEF.
measure: $(MEASURE_DIR)/latency.json
	@echo "measure: $(MEASURE_DEF) as run $(MEASURE_RUN), sign-off $(MEASURE_SIGNOFF_RUN) in $(MEASURE_SIGNOFF_DIR)"
	@$(MEASURE_REPORT) --check-signoff
	@for corner in SS FF; do \
	    ( MEASURE_CORNER=$$corner MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF=$(MEASURE_SIGNOFF_DIR)/parasitics/$$corner.spef \
	        MEASURE_SDC=$(FUNC_SDC) MEASURE_OUT=$(MEASURE_DIR)/timing_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	        $(LAYOUT_VIEWER) -no_init -no_splash -threads 2 -exit scripts/measure_timing.tcl \
	        > $(MEASURE_DIR)/timing_$$corner.log 2>&1; echo $$? > $(MEASURE_DIR)/timing_$$corner.status ) & \
	done; \
	echo "measure: timing at SS and FF, logs $(MEASURE_DIR)/timing_SS.log and timing_FF.log"; \
	python3 scripts/measure_routes.py --def $(MEASURE_DEF) $(MEASURE_LEFS) --stripes flow/stripes.tcl \
	    --out $(MEASURE_DIR)/routes.json || { wait; exit 1; }; \
	wait; \
	for corner in SS FF; do \
	    if [ "$$(cat $(MEASURE_DIR)/timing_$$corner.status)" != 0 ]; then \
	        tail -n 20 $(MEASURE_DIR)/timing_$$corner.log; echo "measure: FAIL, timing at $$corner"; exit 1; fi; \
	done
	@$(MEASURE_REPORT) --groute-log $(PNR_DIR)/groute.log --chains $(PNR_DIR)/scan_chains.txt
	@echo "measure: tables in $(MEASURE_DIR)/*.rst, figures in $(MEASURE_DIR)/figures.tsv"

# See the measurement refuse a layout that sign-off did not judge
measure-bad:
	@echo "measure-bad: $(PNR_DIR)/final.def against sign-off's report, which must be refused"
	@if $(MEASURE_REPORT) --def $(PNR_DIR)/final.def --check-signoff; then \
	    echo "measure-bad: FAIL, a layout that sign-off did not judge was taken"; exit 1; fi
	@echo "measure-bad: the layout was refused, as it must be"

.PHONY: measure measure-bad
