# Tool commands of the flow

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck

# Inputs shared with layout
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/voq_slice.v
FUNC_SDC ?= constraints/voq_slice_func.sdc
SHIFT_SDC ?= constraints/voq_slice_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis settings
# LVT comes first so that the flops take it. SLVT is added only as far as the share limit of 25% allows.
SYNTH_FLAVOURS ?= L R
SYNTH_THREADS ?= 8
SYNTH_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null | head -n 1)
SYNTH_SETTINGS = NUM_BANKS=$(NUM_BANKS) FLAVOURS=$(SYNTH_FLAVOURS) VERSION=$(SYNTH_VERSION)
SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)

# Restamp the synthesis inputs on every call
# The stamp's date moves only when their content does, so make redoes synthesis only then.
$(SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh update $@ "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

# Synthesize the slice
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: voq_slice at NUM_BANKS=$(NUM_BANKS), flavours $(SYNTH_FLAVOURS), $(SYNTH_THREADS) threads, log $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(NUM_BANKS) $(SYNTH_THREADS) "$(SYNTH_FLAVOURS)" $(FUNC_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; echo "synth: FAILED, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -E '^Warning|^ERROR|^Note: \[(FLOW-04|PROOF)' $(SYNTH_DIR)/synth.log | grep -v 'WIR-001' | head -n 40 || true
	@sed -n '/^cells /,/^peak memory/p' $(SYNTH_DIR)/synth.log
	@python3 scripts/slvt_share.py $@ | tee $(SYNTH_DIR)/reports/share.txt

# Equivalence settings
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR ?= $(GRADE_DIR)/eqcheck/$(basename $(notdir $(NETLIST)))
EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/hints
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null | head -n 1)

# Prove a netlist equal to the RTL (NETLIST=..., default the synthesized one)
equivalence eqcheck: $(NETLIST)
	@echo "eqcheck: $(NETLIST) against the RTL at NUM_BANKS=$(NUM_BANKS), in $(EQUIVALENCE_DIR)"
	@tools/eqcheck/run.sh $(NETLIST) $(EQUIVALENCE_DIR) $(NUM_BANKS) $(EQUIVALENCE_HINTS) $(EQUIVALENCE_THREADS) \
	    "$(SYNTH_VERSION) $(EQUIVALENCE_VERSION)" $(RTL_FILES)

.PHONY: FORCE equivalence eqcheck
FORCE:

# Simulator of the project's own checks (scan shift and reset simulation)
# Netlists run from an unknown start with the kit's cell models and without their timing.
SIMULATOR := poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST_OPTIONS := -nospecify
