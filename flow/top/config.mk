# Top scpa_top

export DESIGN_NAME = scpa_top
export DESIGN_NICKNAME = scpa_top
TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TOP_DIR)/../common.mk

# Lane abstract from the lane's own build, and the table SRAM. The Makefile names the lane's
# build folder.
LANE_VIEWS ?= $(PROJECT_DIR)/build/flow/scpa_lane/results/asap7/scpa_lane/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(LANE_VIEWS)/scpa_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_VIEWS)/scpa_lane_slow.lib
export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_VIEWS)/scpa_lane_slow.lib
export FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_VIEWS)/scpa_lane_fast.lib
export TYPICAL_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_VIEWS)/scpa_lane_typical.lib

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))

# Map with ABC's delay script. The stock speed script left ripple carries in the interpolator's
# five-operand adds, 111 ps short at placement, for 12% less area.
export ABC_AREA = 1

include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
include $(TOP_DIR)/final.mk
