# Saltator-SCPA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

LANE_SDC ?= constraints/scpa_lane.sdc
TOP_SDC ?= constraints/scpa_top.sdc

# Flop without a scan twin is barred here, because the platform overwrites DONT_USE_CELLS
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"
STAGE = $(PYTHON) flow/scripts/stage.py

LANE_WORK = build/flow/scpa_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/scpa_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_WORK) \
            SDC_FILE=$(abspath $(LANE_SDC))
LANE_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv)

.PHONY: lane-synth lane-floorplan lane-place lane-report

# Lane stages
lane-synth:
	$(STAGE) $(LANE_WORK) synth --result $(LANE_RESULTS)/1_synth.odb \
	  --inputs $(LANE_RTL) $(LANE_SDC) flow/common.mk flow/lane/config.mk -- \
	  $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_WORK) floorplan --after synth --result $(LANE_RESULTS)/2_floorplan.odb \
	  --inputs flow/lane/floorplan.mk flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl \
	  flow/scripts/scan_replace.tcl -- \
	  $(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(STAGE) $(LANE_WORK) place --after floorplan --result $(LANE_RESULTS)/3_place.odb \
	  --inputs flow/lane/place.mk flow/scripts/scan_stitch.tcl -- \
	  $(LANE_ORFS) do-place
	$(MAKE) --no-print-directory lane-report

lane-report:
	$(STAGE) $(LANE_WORK) place-report --after place --result $(LANE_WORK)/place_timing.rpt \
	  --inputs flow/scripts/report_timing.tcl -- \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=place_timing REPORT_STAGE=3_place REPORT_FILE=$(CURDIR)/$(LANE_WORK)/place_timing.rpt
