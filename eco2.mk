# Metal-only ECO 2, RETRY_HIGH_WATER restarting at its snapshot, on the spare databases of both grades

# Patched copies of the RTL and the testbench, made from ECO 1's copies, shared by both grades
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco2.json"))["files"]))')

# Copy ECO 1's patched rtl/ and tb/, then apply the patches in order
$(ECO2_SRC)/patched.stamp: FORCE eco1-src
	@mkdir -p $(ECO2_SRC)
	@if scripts/stamp.sh check $@ "eco2" $(ECO1_SRC)/patched.stamp $(ECO2_PATCHES) > /dev/null 2>&1; then exit 0; fi; \
	echo "eco2: copying $(ECO1_SRC)/rtl and tb into $(ECO2_SRC) and applying $(ECO2_PATCHES)"; \
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/ && \
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO2_SRC)/patch.log 2>&1 || \
	        { cat $(ECO2_SRC)/patch.log; echo "eco2: FAIL, $$patch does not apply"; rm -f $@; exit 1; }; \
	done; \
	scripts/stamp.sh write $@ "eco2" $(ECO1_SRC)/patched.stamp $(ECO2_PATCHES) > /dev/null

eco2-src: $(ECO2_SRC)/patched.stamp

# Base database, folders and configuration of each grade
ifeq ($(GRADE),1200)
ECO2_DIR := build/1200/eco2
ECO2_SIGNOFF_CONFIG := signoff/voq_slice_1200_eco2.toml
ECO2_SIGNOFF_DIR := build/1200/signoff/voq_slice-1200-eco2
ECO2_VIEWS_COMMITTED := views/1200_eco2
else
ECO2_DIR := build/eco2
ECO2_SIGNOFF_CONFIG := signoff/voq_slice_eco2.toml
ECO2_SIGNOFF_DIR := build/signoff/voq_slice-eco2
ECO2_VIEWS_COMMITTED := views/eco2
endif
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/voq_slice.v
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks

# Check the lock, the design description, the patched testbench, its mutants and coverage on the patched RTL
eco2-bench: eco2-src
	@echo "eco2-bench: sign-off lock, design, bench, mutants and coverage of $(ECO2_SIGNOFF_CONFIG) into $(ECO2_DIR)/signoff/bench"
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO2_DIR)/signoff/bench

# Synthesize the patched RTL with the grade's settings
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_SYNTH_NETLIST): FORCE eco2-src
	@$(MAKE) --no-print-directory synth ECO1_SUBMAKE=1 SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"
endif

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Prove the patched synthesis (default) or the ECO's netlist (ECO2_NETLIST=...) equal to the patched RTL
eco2-equivalence: eco2-synth
	@$(MAKE) --no-print-directory equivalence ECO1_SUBMAKE=1 NETLIST=$(if $(ECO2_NETLIST),$(ECO2_NETLIST),$(ECO2_SYNTH_NETLIST)) \
	    RTL_FILES="$(ECO2_RTL_FILES)" EQUIVALENCE_HINTS=$(ECO2_SYNTH_DIR)/hints \
	    EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence/$(basename $(notdir $(if $(ECO2_NETLIST),$(ECO2_NETLIST),$(ECO2_SYNTH_NETLIST))))

.PHONY: eco2-src eco2-bench eco2-synth eco2-equivalence
