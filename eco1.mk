# Functional ECO 1, READ_WAIT_LIMIT as a setting, on the routed databases of both grades

# Patched copies of the RTL and the testbench, shared by both grades
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["files"]))')
ECO1_BASE_SOURCES := $(RTL_FILES) tb/voq_ref_model.sv tb/voq_slice_tb.sv

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
ECO1_DIR := build/1200/eco1
ECO1_BASE_DB := $(PNR_DIR)/eco.odb
ECO1_BASE_DEF := $(PNR_DIR)/eco.def
ECO1_SIGNOFF_CONFIG := signoff/voq_slice_1200_eco1.toml
ECO1_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-eco1
ECO1_VIEWS_COMMITTED := views/1200_eco1
else
ECO1_DIR := build/eco1
ECO1_BASE_DB := $(RECOVERY_DIR)/recovery.odb
ECO1_BASE_DEF := $(RECOVERY_DIR)/recovery.def
ECO1_SIGNOFF_CONFIG := signoff/voq_slice_eco1.toml
ECO1_SIGNOFF_DIR := build/signoff/voq_slice-eco1
ECO1_VIEWS_COMMITTED := views/eco1
endif
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/voq_slice.v
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks

# Copy rtl/ and tb/, then apply the patches in order
$(ECO1_SRC)/patched.stamp: FORCE
	@mkdir -p $(ECO1_SRC)
	@if scripts/stamp.sh check $@ "eco1" $(ECO1_BASE_SOURCES) $(ECO1_PATCHES) > /dev/null 2>&1; then exit 0; fi; \
	echo "eco1: copying rtl/ and tb/ into $(ECO1_SRC) and applying $(ECO1_PATCHES)"; \
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && cp -r rtl tb $(ECO1_SRC)/ && \
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO1_SRC)/patch.log 2>&1 || \
	        { cat $(ECO1_SRC)/patch.log; echo "eco1: FAIL, $$patch does not apply"; rm -f $@; exit 1; }; \
	done; \
	scripts/stamp.sh write $@ "eco1" $(ECO1_BASE_SOURCES) $(ECO1_PATCHES) > /dev/null

eco1-src: $(ECO1_SRC)/patched.stamp

# Check the lock, the design description, the patched testbench, its mutants and coverage on the patched RTL
eco1-bench: eco1-src
	@echo "eco1-bench: sign-off lock, design, bench, mutants and coverage of $(ECO1_SIGNOFF_CONFIG) into $(ECO1_DIR)/signoff/bench"
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO1_DIR)/signoff/bench

# Synthesize the patched RTL with the grade's settings
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

# Prove the patched synthesis (NETLIST=..., default) or the ECO's netlist equal to the patched RTL
eco1-equivalence: eco1-synth
	@$(MAKE) --no-print-directory equivalence NETLIST=$(if $(ECO1_NETLIST),$(ECO1_NETLIST),$(ECO1_SYNTH_NETLIST)) \
	    RTL_FILES="$(ECO1_RTL_FILES)" EQCHECK_HINTS=$(ECO1_SYNTH_DIR)/hints \
	    EQCHECK_DIR=$(ECO1_DIR)/eqcheck/$(basename $(notdir $(if $(ECO1_NETLIST),$(ECO1_NETLIST),$(ECO1_SYNTH_NETLIST))))

.PHONY: eco1-src eco1-bench eco1-synth eco1-equivalence
