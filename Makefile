# Saltator-SCPA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Speed grade: base (1.12 GHz) or 1g2 (1.2 GHz). Its file in constraints/ holds the core period,
# which the constraints, the flow and the checks read from there.
SPEED_GRADE ?= base
export SPEED_GRADE

LANE_SDC ?= constraints/scpa_lane.sdc
TOP_SDC ?= constraints/scpa_top.sdc
LANE_SDC_FILES = $(LANE_SDC) $(wildcard constraints/scpa_common.sdc constraints/scpa_lane_*.sdc) \
                 constraints/grade_$(SPEED_GRADE).sdc
TOP_SDC_FILES = $(TOP_SDC) $(wildcard constraints/scpa_common.sdc constraints/scpa_top_*.sdc) \
                constraints/grade_$(SPEED_GRADE).sdc

# Flops without a scan twin are barred here, because the platform overwrites DONT_USE_CELLS
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
       SPEED_GRADE=$(SPEED_GRADE) \
       DONT_USE_CELLS="$(DONT_USE)"
STAGE = $(PYTHON) flow/scripts/stage.py
REPORT = run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
         REPORT_STAGE=3_place

LANE_WORK = build/flow/scpa_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/scpa_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_WORK) \
            SDC_FILE=$(abspath $(LANE_SDC)) FLOW_SDC=$(abspath $(LANE_SDC))
LANE_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv)

# Both levels to GDS, with the lane's views
.DEFAULT_GOAL := all
.PHONY: all
all: lane-abstract top-final

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-cts lane-route lane-final lane-abstract

# Lane stages
lane-synth:
	$(STAGE) $(LANE_WORK) synth --result $(LANE_RESULTS)/1_synth.odb \
	  --inputs $(LANE_RTL) $(LANE_SDC_FILES) flow/common.mk flow/lane/config.mk -- \
	  $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_WORK) floorplan --after synth --result $(LANE_RESULTS)/2_floorplan.odb \
	  --inputs flow/lane/floorplan.mk flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl \
	  flow/scripts/scan_replace.tcl flow/scripts/spare_cells.tcl -- \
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

lane-cts: lane-place
	$(STAGE) $(LANE_WORK) cts --after place --result $(LANE_RESULTS)/4_cts.odb \
	  --inputs flow/lane/cts.mk constraints/scpa_lane_skew.csv flow/scripts/cts_schedule.tcl \
	  flow/scripts/clock_schedule.tcl flow/scripts/clock_delay.tcl flow/scripts/cts_roots.tcl -- \
	  $(LANE_ORFS) do-cts

lane-route: lane-cts
	$(STAGE) $(LANE_WORK) route --after cts --result $(LANE_RESULTS)/5_route.odb \
	  --inputs flow/lane/route.mk $(wildcard flow/scripts/route_*.tcl) -- \
	  $(LANE_ORFS) do-route

lane-final: lane-route
	$(STAGE) $(LANE_WORK) final --after route --result $(LANE_RESULTS)/6_final.odb \
	  --result $(LANE_RESULTS)/6_final.gds --inputs flow/lane/final.mk -- \
	  $(LANE_ORFS) do-finish do-gds

# Write each corner's view in a session of its own, so the fast view keeps its own clock-to-output
VIEW_FILES = scpa_lane.lef scpa_lane_slow.lib scpa_lane_fast.lib scpa_lane_typical.lib
LANE_ABSTRACT = $(addprefix $(LANE_RESULTS)/,$(VIEW_FILES))
lane-abstract: lane-final
	$(STAGE) $(LANE_WORK) abstract --after final $(foreach file,$(LANE_ABSTRACT),--result $(file)) \
	  --inputs flow/scripts/abstract.tcl flow/scripts/each_corner.sh -- \
	  flow/scripts/each_corner.sh $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  ABSTRACT_STAGE=6_final VIEWS_DIR=$(CURDIR)/$(LANE_RESULTS) RUN_LOG_NAME_STEM=abstract

# Views of the placed lane, estimates that let the top synthesize before the lane is routed
LANE_PLACED_VIEWS = $(LANE_WORK)/placed_views
lane-placed-views: lane-place
	$(STAGE) $(LANE_WORK) placed-views --after place \
	  $(foreach file,$(VIEW_FILES),--result $(LANE_PLACED_VIEWS)/$(file)) \
	  --inputs flow/scripts/abstract.tcl flow/scripts/each_corner.sh -- \
	  flow/scripts/each_corner.sh $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  ABSTRACT_STAGE=3_place VIEWS_DIR=$(CURDIR)/$(LANE_PLACED_VIEWS) RUN_LOG_NAME_STEM=placed_views

TOP_WORK ?= build/flow/scpa_top
TOP_CORES ?= $(NUM_CORES)
TOP_RESULTS = $(TOP_WORK)/results/asap7/scpa_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
           SDC_FILE=$(abspath $(TOP_SDC)) FLOW_SDC=$(abspath $(TOP_SDC)) NUM_CORES=$(TOP_CORES) \
           LANE_VIEWS=$(CURDIR)/$(LANE_RESULTS)
TOP_RTL = $(wildcard rtl/common/*.sv rtl/top/*.sv)

.PHONY: top-synth top-floorplan top-place top-report top-place-route top-cts top-route top-final

# Top stages, synthesized on the placed lane's views and laid out on the routed lane's
top-synth: lane-placed-views
	$(STAGE) $(TOP_WORK) synth --result $(TOP_RESULTS)/1_synth.odb \
	  --inputs $(TOP_RTL) $(TOP_SDC_FILES) $(addprefix $(LANE_PLACED_VIEWS)/,$(VIEW_FILES)) \
	  flow/common.mk flow/top/config.mk -- \
	  $(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(LANE_PLACED_VIEWS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth lane-abstract
	$(STAGE) $(TOP_WORK) floorplan --after synth --after ../scpa_lane/abstract \
	  --result $(TOP_RESULTS)/2_floorplan.odb \
	  --inputs flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl flow/scripts/scan_replace.tcl flow/scripts/spare_cells.tcl -- \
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

# Global route of the placed top, which judges a floorplan before the clock tree
top-place-route: top-place
	$(STAGE) $(TOP_WORK) place-route --after place --result $(TOP_WORK)/place_route.rpt \
	  --inputs flow/scripts/global_route.tcl -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=place_route \
	  ROUTE_REPORT=$(CURDIR)/$(TOP_WORK)/place_route.rpt ROUTE_ITERATIONS=10

top-cts: top-place
	$(STAGE) $(TOP_WORK) cts --after place --result $(TOP_RESULTS)/4_cts.odb \
	  --inputs flow/top/cts.mk flow/top/cts_split.tcl flow/top/cts_trunks.tcl constraints/scpa_top_tree_skew.csv \
	  flow/scripts/clock_schedule.tcl flow/scripts/clock_delay.tcl flow/scripts/cts_roots.tcl -- \
	  $(TOP_ORFS) do-cts

# Global route with its repair after the tree, to judge a trial before detailed routing
.PHONY: top-grt
top-grt: top-cts
	$(STAGE) $(TOP_WORK) grt --after cts --result $(TOP_RESULTS)/5_1_grt.odb \
	  --inputs flow/top/route.mk flow/top/route_margin.tcl flow/top/clock_guides.tcl \
	  $(wildcard flow/scripts/route_*.tcl) -- \
	  $(TOP_ORFS) do-5_1_grt

# Timing of the global-routed top: figures, the worst path to each endpoint at SS and FF as JSON,
# and the top's netlist and estimated SPEF, which the timing checks can read as a trial's
GRT_REPORT_DIR ?= $(TOP_WORK)/grt_report
GRT_REPORT_PATHS ?= 3000
.PHONY: top-grt-report
top-grt-report: top-grt
	$(STAGE) $(TOP_WORK) grt-report --after grt --result $(GRT_REPORT_DIR)/figures.txt \
	  --inputs flow/scripts/grt_report.tcl -- \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl RUN_LOG_NAME_STEM=grt_report \
	  GRT_REPORT_DIR=$(abspath $(GRT_REPORT_DIR)) GRT_REPORT_PATHS=$(GRT_REPORT_PATHS)

top-route: top-cts
	$(STAGE) $(TOP_WORK) route --after cts --result $(TOP_RESULTS)/5_route.odb \
	  --inputs flow/top/route.mk flow/top/route_margin.tcl flow/top/clock_guides.tcl \
	  $(wildcard flow/scripts/route_*.tcl) -- \
	  $(TOP_ORFS) do-route

top-final: top-route
	$(STAGE) $(TOP_WORK) final --after route --result $(TOP_RESULTS)/6_final.odb \
	  --result $(TOP_RESULTS)/6_final.gds --inputs flow/top/final.mk flow/top/final_report.tcl \
	  flow/top/drive_find.tcl flow/top/drive_eco.tcl flow/top/routed_checks.tcl flow/scripts/eco_route.tcl \
	  flow/top/eco_swap.tcl flow/top/gds_lane_cells.py -- \
	  sh -c '$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/drive_find.tcl RUN_LOG_NAME_STEM=6_drive_find DRIVE_STAGE=5_route && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/drive_eco.tcl RUN_LOG_NAME_STEM=6_drive_eco && \
	  $(TOP_ORFS) do-6_1_fill.sdc && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/drive_find.tcl RUN_LOG_NAME_STEM=6_drive_check DRIVE_STAGE=6_1_fill && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(TOP_ORFS) do-6_final.sdc do-6_report elapsed do-gds && \
	  $(KLAYOUT_PYTHON) flow/top/gds_lane_cells.py $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds'

# Floorplan and scan targets on the placed levels; pass SETTING=VALUE to try a setting
CHECK_LEVELS ?= scpa_lane scpa_top
.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LEVELS) $(CHECK_SETTINGS)


# Scan shift through every chain and the four-state reset check; SCAN_VIEW=3_place.odb checks
# an earlier stage
SCAN_VIEW ?= 6_final.v
.PHONY: scan-shift reset-x
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(LANE_RESULTS)/$(SCAN_VIEW)
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/$(SCAN_VIEW) $(LANE_RESULTS)/$(SCAN_VIEW)

reset-x:
	$(PYTHON) scripts/reset_x_check.py

# Sign-off of both levels from the routed databases, then the project's own checks. Every step
# runs, and the target fails if any of them failed. The lane's sign-off needs only the lane and
# is a target of its own, whose exit status waits in a file. Run make without -j: the flow's own
# make then runs its steps in parallel and breaks (synthesis read a file not yet written).
SIGNOFF_THREADS ?= 8
LANE_SIGNOFF_STATUS = build/signoff/scpa_lane.status
.PHONY: signoff-lane
signoff-lane: lane-abstract
	@mkdir -p build/signoff
	@echo "=== signoff run signoff/scpa_lane.toml"
	@signoff run signoff/scpa_lane.toml --out build/signoff/scpa_lane -j $(SIGNOFF_THREADS); \
	  echo $$? > $(LANE_SIGNOFF_STATUS)

SIGNOFF_CHECKS = \
  "test \"\$$(cat $(LANE_SIGNOFF_STATUS))\" = 0" \
  "signoff run signoff/scpa_top.toml --out build/signoff/scpa_top -j $(SIGNOFF_THREADS)" \
  "$(PYTHON) scripts/check_clock_schedule.py scpa_lane" \
  "$(PYTHON) scripts/check_clock_schedule.py scpa_top" \
  "$(PYTHON) scripts/flat_timing.py" \
  "$(PYTHON) scripts/check_layout.py" \
  "$(PYTHON) scripts/check_port_buffers.py --top $(TOP_RESULTS)/6_final.odb --lane $(LANE_RESULTS)/6_final.v" \
  "$(PYTHON) scripts/check_fifo_window.py --top $(TOP_RESULTS) --lane $(LANE_RESULTS)" \
  "$(MAKE) --no-print-directory scan-shift" \
  "$(MAKE) --no-print-directory reset-x"
.PHONY: signoff
signoff: signoff-lane lane-abstract top-final
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  sh -c "$$check" || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	exit $$failed

# Hand-off views of both levels
include flow/handoff.mk

# Functional ECO on the routed top
include flow/eco.mk
