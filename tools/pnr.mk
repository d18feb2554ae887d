# Layout commands of the flow

LAYOUT := laypnr
LAYOUT_VIEWER := openroad
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
PNR_NETLIST ?= $(SYNTH_NETLIST)
# Commands of the layout tool that the flow's scripts call by name
PNR_HOOKS := tools/pnr_hooks.tcl
# Scripts of the stages behind placement; the floorplan's stamp leaves them out
PNR_LATE_SCRIPTS := flow/corners.tcl flow/clock_report.tcl flow/clock_layers.tcl flow/scan_hold.tcl flow/cts.tcl flow/groute.tcl flow/droute.tcl flow/eco.tcl \
    flow/views.tcl flow/bumps.tcl flow/image_route.tcl $(wildcard flow/handoff_*.tcl)
PNR_SCRIPTS := $(filter-out $(PNR_LATE_SCRIPTS),$(wildcard flow/*.tcl))
PNR_SHARED_SCRIPTS := $(PNR_HOOKS) flow/corners.tcl flow/clock_report.tcl flow/clock_layers.tcl flow/scan_hold.tcl flow/constraints.tcl flow/stripes.tcl flow/rules.tcl flow/checks.tcl
PNR_ENV = FLOW_HOME=$(FLOW_HOME) SYNTH_NETLIST=$(PNR_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_DIR=$(PNR_DIR) PNR_HOOKS=$(PNR_HOOKS)

LAYOUT_RUN = $(PNR_ENV) $(LAYOUT) -threads $(PNR_THREADS) -no_splash -exit

# Fail on a constraint whose object matches nothing (the timer's "not found" warnings)
UNMATCHED = '^\[WARNING STA-0(349|351|354|361|363|366)\]'

# The router's message for a pin that it can't reach, ending in the instance and pin
NO_ACCESS_PATTERN = 'No access point for [^ ]+'

# A failed step leaves no result behind
.DELETE_ON_ERROR:

# Restamp the layout inputs on every call; the stamp's date moves only when their content does
$(PNR_DIR)/floorplan.stamp: FORCE $(PNR_NETLIST)
	@scripts/stamp.sh update $@ "FLOW_HOME=$(FLOW_HOME)" $(PNR_NETLIST) $(FUNC_SDC) $(PNR_SCRIPTS)

# Floorplan, macros, taps, power grid, pins, scan flops and placement rules
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.stamp
	@mkdir -p $(PNR_DIR)
	@echo "pnr: floorplan of $(PNR_NETLIST), log $(PNR_DIR)/floorplan.log"
	@$(LAYOUT_RUN) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || \
	    { rm -f $@; tail -n 30 $(PNR_DIR)/floorplan.log; echo "pnr: floorplan FAILED"; exit 1; }
	@if grep -E $(UNMATCHED) $(PNR_DIR)/floorplan.log; then \
	    rm -f $@; echo "pnr: floorplan FAILED, constraints name objects that do not exist"; exit 1; fi
	@grep -E '^(floorplan|macros|pins|rules|check):' $(PNR_DIR)/floorplan.log

# Global placement, scan stitching, repair and detailed placement
$(PNR_DIR)/place.def: $(PNR_DIR)/floorplan.odb
	@echo "pnr: placement with $(PNR_THREADS) threads, log $(PNR_DIR)/place.log"
	@$(LAYOUT_RUN) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || \
	    { rm -f $@ $(PNR_DIR)/place.v; tail -n 30 $(PNR_DIR)/place.log; echo "pnr: placement FAILED"; exit 1; }
	@if grep -E $(UNMATCHED) $(PNR_DIR)/place.log; then \
	    rm -f $@ $(PNR_DIR)/place.v; echo "pnr: placement FAILED, constraints name objects that do not exist"; exit 1; fi
	@grep -E '^(scan|check|place):' $(PNR_DIR)/place.log | grep -v '^scan: chain'
	@grep -E '^(tns|worst|Design area)' $(PNR_DIR)/reports/place_timing.rpt

$(PNR_DIR)/place.v: $(PNR_DIR)/place.def

# Estimate the static drop at placement, fed at a model of the chip's bumps
ir-estimate: $(PNR_DIR)/place.def
	@$(LAYOUT_RUN) flow/ir.tcl > $(PNR_DIR)/ir.log 2>&1 || { tail -n 20 $(PNR_DIR)/ir.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(PNR_DIR)/ir.log

# Draw the placed layout
$(PNR_DIR)/place.png: $(PNR_DIR)/place.def
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(LAYOUT_VIEWER) -no_init -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 || \
	    { tail -n 20 $(PNR_DIR)/image.log; exit 1; }
	@echo "pnr: picture $@"

# Hold the placed design to the floorplan and scan targets, then see the check fail on a copy broken in memory
# (CHECK_DEF=... CHECK_STAGE=routed CHECK_LOG_DIR=... for a routed database, CHECK_CHAINS=... for an ECO's chains)
CHECK_DEF ?= $(PNR_DIR)/place.def
CHECK_STAGE ?= placed
CHECK_LOG_DIR ?= $(PNR_DIR)
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) CHECK_CHAINS=$(CHECK_CHAINS) \
    $(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@$(CHECK_RUN) > $(CHECK_LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(floorplan check|  )' $(CHECK_LOG_DIR)/check_floorplan.log; exit $$status
	@echo "check-floorplan: self-test on a broken copy (a window macro in R0, ing_valid north, an M6 strap on a stripe)"
	@if CHECK_BREAK=1 $(CHECK_RUN) > $(CHECK_LOG_DIR)/check_floorplan_broken.log 2>&1; then \
	    echo "check-floorplan: FAIL, the broken copy passed"; exit 1; fi
	@grep -E '^  FAIL' $(CHECK_LOG_DIR)/check_floorplan_broken.log
	@echo "check-floorplan: the broken copy fails, as it must"

# Count the SLVT share of the placed design, then see the count fail on a netlist that is three quarters SLVT
slvt-share: $(PNR_DIR)/place.def
	@python3 scripts/slvt_share.py $<
	@echo "slvt-share: self-test on tests/cases/slvt_heavy.v, which must fail"
	@result=$$(python3 scripts/slvt_share.py tests/cases/slvt_heavy.v); status=$$?; echo "$$result" | tail -n 1; \
	    if [ $$status -eq 0 ]; then echo "slvt-share: FAIL, the SLVT-heavy case passed"; exit 1; fi
	@echo "slvt-share: the SLVT-heavy case fails, as it must"

# Stamp a stage on its own script, the shared scripts and the constraints
# $(1) stage name
define stage_stamp
$(PNR_DIR)/$(1).stamp: FORCE
	@scripts/stamp.sh update $$@ "FLOW_HOME=$(FLOW_HOME)" flow/$(1).tcl $(PNR_SHARED_SCRIPTS) $(FUNC_SDC)
endef
$(foreach stage,cts groute droute eco,$(eval $(call stage_stamp,$(stage))))

# Run a stage from its input database into its own database, and show its summary lines
# $(1) stage name, $(2) summary prefixes, $(3) results removed on a failure
define run_stage
	@echo "pnr: $(1) with $(PNR_THREADS) threads, log $(PNR_DIR)/$(1).log"
	@$(LAYOUT_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || \
	    { rm -f $(3); tail -n 30 $(PNR_DIR)/$(1).log; echo "pnr: $(1) FAILED"; exit 1; }
	@if grep -E $(UNMATCHED) $(PNR_DIR)/$(1).log; then \
	    rm -f $(3); echo "pnr: $(1) FAILED, constraints name objects that do not exist"; exit 1; fi
	@grep -E '^($(2)):' $(PNR_DIR)/$(1).log
endef

# Clock trees, timing repair at both corners and legalization
$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.def $(PNR_DIR)/cts.stamp
	$(call run_stage,cts,cts|clock,$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def)
$(PNR_DIR)/cts.def: $(PNR_DIR)/cts.odb

# Global routing with zero overflow, timing repair on the routes
$(PNR_DIR)/groute.odb: $(PNR_DIR)/cts.odb $(PNR_DIR)/groute.stamp
	$(call run_stage,groute,groute|clock|\[INFO GRT-90(38|11)\],$(PNR_DIR)/groute.odb $(PNR_DIR)/groute.def)
$(PNR_DIR)/groute.def: $(PNR_DIR)/groute.odb

# Detailed routing, fill and the final database, netlist and DEF
$(PNR_DIR)/final.odb: $(PNR_DIR)/groute.odb $(PNR_DIR)/droute.stamp
	$(call run_stage,droute,droute|clock,$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v)
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

# Repair the last setup, hold, slew and capacitance misses on the routed database
$(PNR_DIR)/eco.odb: $(PNR_DIR)/final.odb $(PNR_DIR)/eco.stamp
	$(call run_stage,eco,eco,$(PNR_DIR)/eco.odb $(PNR_DIR)/eco.def $(PNR_DIR)/eco.v)
$(PNR_DIR)/eco.def $(PNR_DIR)/eco.v: $(PNR_DIR)/eco.odb

# Final layout of the flow, for sign-off, the rules report and the views: the routed database after its ECO
# The ECO writes the routed database unchanged when nothing fails.
FINAL_ODB ?= $(PNR_DIR)/eco.odb
FINAL_NETLIST ?= $(PNR_DIR)/eco.v
FINAL_DEF ?= $(PNR_DIR)/eco.def
FINAL_GDS ?= $(PNR_DIR)/eco.gds

# Draw the signal wires of M6 and M7 on the final layout
$(PNR_DIR)/route.png: $(FINAL_DEF) flow/image_route.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(LAYOUT_VIEWER) -no_init -exit flow/image_route.tcl > $(PNR_DIR)/route_image.log 2>&1 || \
	    { tail -n 20 $(PNR_DIR)/route_image.log; exit 1; }
	@echo "pnr: picture $@"

# Write the bump feed points of the final layout for sign-off's drop analysis
bumps: $(FINAL_ODB)
	@$(PNR_ENV) BUMPS_DB=$(FINAL_ODB) BUMPS_TOML=$(PNR_DIR)/final_power_sources.toml $(LAYOUT) -threads 1 -no_splash -exit \
	    flow/bumps.tcl > $(PNR_DIR)/bumps.log 2>&1 || { tail -n 20 $(PNR_DIR)/bumps.log; exit 1; }
	@grep -E '^bumps:' $(PNR_DIR)/bumps.log
	@echo "bumps: feed points in $(PNR_DIR)/final_power_sources.toml"

# Stream a routed DEF to GDS with the kit's cell layouts, the SRAMs kept as empty macros
# The database is named too, since make takes the DEF, written by the same step, for unchanged within one call.
$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def $(PNR_DIR)/%.odb flow/stream.py
	@echo "pnr: streaming $< to $@, log $(PNR_DIR)/$*_gds.log"
	@FLOW_HOME=$(FLOW_HOME) STREAM_DEF=$< STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(PNR_DIR)/$*_gds.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(PNR_DIR)/$*_gds.log; echo "pnr: streaming $< FAILED"; exit 1; }
	@grep -E '^stream:' $(PNR_DIR)/$*_gds.log

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.def $(PNR_DIR)/place.png
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/groute.odb
droute: $(PNR_DIR)/final.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/eco.def $(PNR_DIR)/eco.gds
eco: $(PNR_DIR)/eco.def $(PNR_DIR)/eco.gds

.PHONY: floorplan place cts groute droute final eco bumps check-floorplan slvt-share ir-estimate
