# Lane scpa_lane

export DESIGN_NAME = scpa_lane
export DESIGN_NICKNAME = scpa_lane
LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LANE_DIR)/../common.mk

# Synthesis
export VERILOG_FILES = $(filter-out %/sram_64x28.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))

include $(LANE_DIR)/floorplan.mk
include $(LANE_DIR)/place.mk
include $(LANE_DIR)/cts.mk
include $(LANE_DIR)/route.mk
include $(LANE_DIR)/final.mk
