# Saltator-SCPA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

LANE_SDC ?= constraints/scpa_lane.sdc
TOP_SDC ?= constraints/scpa_top.sdc
LANE_SDC_FILES = $(LANE_SDC) $(wildcard constraints/scpa_common.sdc constraints/scpa_lane_*.sdc)
TOP_SDC_FILES = $(TOP_SDC) $(wildcard constraints/scpa_common.sdc constraints/scpa_top_*.sdc)

# Flop without a scan twin is barred here, because the platform overwrites DONT_USE_CELLS
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"
STAGE = $(PYTHON) flow/scripts/stage.py
REPORT = run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
         REPORT_STAGE=3_place

LANE_WORK = build/flow/scpa_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/scpa_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_WORK) \
            SDC_FILE=$(abspath $(LANE_SDC))
LANE_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv)

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-abstract

# Lane stages
lane-synth:
	$(STAGE) $(LANE_WORK) synth --result $(LANE_RESULTS)/1_synth.odb \
	  --inputs $(LANE_RTL) $(LANE_SDC_FILES) flow/common.mk flow/lane/config.mk -- \
	  $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_WORK) floorplan --after synth --result $(LANE_RESULTS)/2_floorplan.odb \
	  --inputs flow/lane/floorplan.mk flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl \
	  flow/scripts/scan_replace.tcl -- \
	  $(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(STAGE) $(LANE_WORK) place --after floorplan --result $(LANE_RESULTS)/3_place.odb \
	  --inputs flow/lane/place.mk flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl -- \
	  $(LANE_ORFS) do-place
	$(MAKE) --no-print-directory lane-report

lane-report:
	$(STAGE) $(LANE_WORK) place-report --after place --result $(LANE_WORK)/place_timing.rpt \
	  --inputs flow/scripts/report_timing.tcl -- \
	  $(LANE_ORFS) $(REPORT) REPORT_FILE=$(CURDIR)/$(LANE_WORK)/place_timing.rpt

# Write each corner's view in a session of its own, so the fast view keeps its own clock-to-output
LANE_ABSTRACT = $(LANE_RESULTS)/scpa_lane.lef $(LANE_RESULTS)/scpa_lane_slow.lib $(LANE_RESULTS)/scpa_lane_fast.lib \
                $(LANE_RESULTS)/scpa_lane_typical.lib
lane-abstract: lane-place
	$(STAGE) $(LANE_WORK) abstract --after place $(foreach file,$(LANE_ABSTRACT),--result $(file)) \
	  --inputs flow/scripts/abstract.tcl flow/scripts/each_corner.sh -- \
	  flow/scripts/each_corner.sh $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  ABSTRACT_STAGE=3_place RUN_LOG_NAME_STEM=abstract

TOP_WORK = build/flow/scpa_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/scpa_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
           SDC_FILE=$(abspath $(TOP_SDC))
TOP_RTL = $(wildcard rtl/common/*.sv rtl/top/*.sv)

.PHONY: top-synth top-floorplan top-place top-report top-route

# Top stages, on the lane abstract
top-synth: lane-abstract
	$(STAGE) $(TOP_WORK) synth --result $(TOP_RESULTS)/1_synth.odb \
	  --inputs $(TOP_RTL) $(TOP_SDC_FILES) $(LANE_ABSTRACT) flow/common.mk flow/top/config.mk -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $(TOP_WORK) floorplan --after synth --result $(TOP_RESULTS)/2_floorplan.odb \
	  --inputs flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl flow/scripts/scan_replace.tcl -- \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_WORK) place --after floorplan --result $(TOP_RESULTS)/3_place.odb \
	  --inputs flow/top/place.mk flow/top/place.tcl flow/top/port_buffers.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl -- \
	  $(TOP_ORFS) do-place
	$(MAKE) --no-print-directory top-report

top-report:
	$(STAGE) $(TOP_WORK) place-report --after place --result $(TOP_WORK)/place_timing.rpt \
	  --inputs flow/scripts/report_timing.tcl -- \
	  $(TOP_ORFS) $(REPORT) REPORT_FILE=$(CURDIR)/$(TOP_WORK)/place_timing.rpt

# Floorplan and scan targets on the placed levels; pass SETTING=VALUE to try a setting
CHECK_LEVELS ?= scpa_lane scpa_top
.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LEVELS) $(CHECK_SETTINGS)

# Global route of the placed top, to read the band's overflow
ROUTE_ITERATIONS ?= 10
top-route: top-place
	$(STAGE) $(TOP_WORK) route --after place --result $(TOP_WORK)/route.rpt \
	  --inputs flow/scripts/global_route.tcl -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt \
	  ROUTE_REPORT=$(CURDIR)/$(TOP_WORK)/route.rpt ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
