# Speed grade of the build: empty for the 1.06 GHz slice (the released databases), 1200 for the 1.2 GHz grade
# The grade builds from the same scripts in folders of its own under build/1200, with its own constraints, design
# description and sign-off configuration, so that the released databases rebuild as they were.
GRADE ?=

ifeq ($(GRADE),1200)
GRADE_DIR := build/1200
SYNTH_DIR := $(GRADE_DIR)/synth
PNR_DIR := $(GRADE_DIR)/pnr
FUNC_SDC := constraints/voq_slice_1200_func.sdc
SHIFT_SDC := constraints/voq_slice_1200_shift.sdc
# RVT flops, LVT and RVT logic (specification, Speed grade 1.2 GHz)
SYNTH_FLAVOURS := R L
SIGNOFF_CONFIG := signoff/voq_slice_1200.toml
SIGNOFF_DIR := $(GRADE_DIR)/signoff/voq_slice-1200
VIEWS_DIR := $(GRADE_DIR)/views
VIEWS_COMMITTED := views/1200
CHECKS_DIR := $(GRADE_DIR)/checks
EXCEPTIONS_DIR := $(GRADE_DIR)/exceptions
BASELINE_DIR := $(GRADE_DIR)/baseline
BASELINE_LIMITS := signoff/voq_slice-1200.limits.toml
else ifneq ($(GRADE),)
$(error GRADE is $(GRADE); the grades are empty (1.06 GHz) and 1200)
else
GRADE_DIR := build
endif

# Whole sign-off run of the grade's configuration
SIGNOFF_DIR ?= build/signoff/voq_slice

# Folder of the project's own checks
CHECKS_DIR ?= build/checks
