# Layout commands of the flow

LAYOUT := laypnr
LAYOUT_VIEWER := openroad
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SCRIPTS := $(wildcard flow/*.tcl)
PNR_ENV = FLOW_HOME=$(FLOW_HOME) SYNTH_NETLIST=$(PNR_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_DIR=$(PNR_DIR)

LAYOUT_RUN = $(PNR_ENV) $(LAYOUT) -threads $(PNR_THREADS) -no_splash -exit

# Fail on a constraint whose object matches nothing (the timer's "not found" warnings)
UNMATCHED = '^\[WARNING STA-0(349|351|354|361|363|366)\]'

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
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(PNR_DIR)/place.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
    $(LAYOUT_VIEWER) -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(PNR_DIR)/place.def
	@$(CHECK_RUN) > $(PNR_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(floorplan check|  )' $(PNR_DIR)/check_floorplan.log; exit $$status
	@echo "check-floorplan: self-test on a broken copy (a window macro in R0, ing_valid north, an M6 strap on a stripe)"
	@if CHECK_BREAK=1 $(CHECK_RUN) > $(PNR_DIR)/check_floorplan_broken.log 2>&1; then \
	    echo "check-floorplan: FAIL, the broken copy passed"; exit 1; fi
	@grep -E '^  FAIL' $(PNR_DIR)/check_floorplan_broken.log
	@echo "check-floorplan: the broken copy fails, as it must"

# Count the SLVT share of the placed design, then see the count fail on a netlist that is three quarters SLVT
slvt-share: $(PNR_DIR)/place.def
	@python3 scripts/slvt_share.py $<
	@echo "slvt-share: self-test on tests/cases/slvt_heavy.v, which must fail"
	@result=$$(python3 scripts/slvt_share.py tests/cases/slvt_heavy.v); status=$$?; echo "$$result" | tail -n 1; \
	    if [ $$status -eq 0 ]; then echo "slvt-share: FAIL, the SLVT-heavy case passed"; exit 1; fi
	@echo "slvt-share: the SLVT-heavy case fails, as it must"

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.def $(PNR_DIR)/place.png

.PHONY: floorplan place check-floorplan slvt-share ir-estimate
