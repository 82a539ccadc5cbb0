# Settings shared by both levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. Adders are left to ABC, since the
# stock full-adder map is slow at this clock.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SPEED_GRADE ?= base
CORE_PERIOD := $(shell sed -n 's/^set core_period //p' $(PROJECT_DIR)/constraints/grade_$(SPEED_GRADE).sdc)
export ABC_CLOCK_PERIOD_IN_PS = $(firstword $(subst ., ,$(CORE_PERIOD)))

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Typical corner, used only to write the typical view of a block
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Scan
export SCAN_ENABLE_PORT = scan_en
