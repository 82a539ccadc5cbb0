# Functional ECO on the routed top that make signoff builds

ECO_WORK = build/eco
ECO_SOURCE = $(ECO_WORK)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TOP_WORK = $(ECO_WORK)/flow/scpa_top
ECO_RESULTS = $(ECO_TOP_WORK)/results/asap7/scpa_top/base
ECO_THREADS ?= 8

# The start is what make signoff builds: the routed top, its synthesized netlist and the lane
ECO_START ?= $(TOP_RESULTS)
ECO_LANE ?= $(LANE_RESULTS)
ECO_LANE_PLACED ?= $(LANE_PLACED_VIEWS)

ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ECO_SOURCE)/flow/top/config.mk \
           WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) PROJECT_DIR=$(CURDIR)/$(ECO_SOURCE) \
           SDC_FILE=$(CURDIR)/$(ECO_SOURCE)/constraints/scpa_top.sdc \
           FLOW_SDC=$(CURDIR)/$(ECO_SOURCE)/constraints/scpa_top.sdc NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-source eco-synth eco-netlist eco-layout eco-final eco-signoff

# Copy the committed tree and apply the patches to the copy. Releases 1.1 and 1.4 are folded into
# the source, so eco/ holds a patch only while a late change waits for its ECO. Their own patches
# stay in eco/release_1_1 and eco/release_1_4, which this file does not read.
eco-source:
ifeq ($(ECO_PATCHES),)
	@echo "eco: no patch waits in eco/. Write the change as eco/NAME.patch, with eco/NAME_spares.tcl" \
	  "for a metal-only change, and its sign-off configuration as signoff/scpa_top_eco.toml, as" \
	  "release 1.4 did (eco/release_1_4, at commit e0754d4)." >&2
	@exit 1
endif
	$(STAGE) $(ECO_WORK) source --result $(ECO_SOURCE)/design.json \
	  --inputs $(shell git ls-files) $(ECO_PATCHES) -- \
	  sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	    git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE) && \
	    cd $(ECO_SOURCE) && git init -q && \
	    for patch in $(abspath $(ECO_PATCHES)); do echo "apply $$patch"; git apply -v $$patch || exit 1; done'

# Synthesize the patched top as the flow does, on the placed lane's views. The stage is keyed on
# the copy's synthesis inputs alone, so that a change elsewhere in the tree lays out nothing again.
ECO_SYNTH_INPUTS = $(wildcard $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/top/*.sv \
                   $(ECO_SOURCE)/constraints/scpa_common.sdc $(ECO_SOURCE)/constraints/scpa_top*.sdc) \
                   $(ECO_SOURCE)/flow/common.mk $(ECO_SOURCE)/flow/top/config.mk
eco-synth: eco-source
	$(STAGE) $(ECO_TOP_WORK) synth --result $(ECO_RESULTS)/1_2_yosys.v \
	  --inputs $(ECO_SYNTH_INPUTS) $(addprefix $(ECO_LANE_PLACED)/,$(VIEW_FILES)) -- \
	  $(ECO_ORFS) LANE_VIEWS=$(abspath $(ECO_LANE_PLACED)) do-yosys-canonicalize do-yosys do-1_synth

# Patch the start's netlist with the patched cones
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DF*.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(ECO_LANE)/scpa_lane.lef
eco-netlist: eco-synth
	$(STAGE) $(ECO_TOP_WORK) netlist --after synth --result $(ECO_TOP_WORK)/eco_edits.tcl \
	  --inputs flow/eco/eco_netlist.py $(ECO_START)/6_final.v $(ECO_RESULTS)/1_2_yosys.v -- \
	  $(PYTHON) flow/eco/eco_netlist.py --start $(ECO_START)/6_final.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --lef $(ECO_LEFS) --tcl $(ECO_TOP_WORK)/eco_edits.tcl --report $(ECO_TOP_WORK)/eco_netlist.rpt

# A patch comes with eco/NAME_spares.tcl when it is laid into spare cells in the metal layers
# alone; without one, new cells are placed beside the start's (release 1.1)
ECO_SPARE_RECIPES = $(sort $(wildcard eco/*_spares.tcl))
ECO_TOP_ROUTING_LAYER ?= M5
ECO_START_COPY = mkdir -p $(ECO_RESULTS) && cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_start.odb && \
                 cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc

ifneq ($(ECO_SPARE_RECIPES),)
# Rewire the spares and route the changed nets up to ECO_TOP_ROUTING_LAYER on a copy of the start.
# Every cell keeps its master, so the final stage takes no threshold-voltage swap.
ECO_LAYOUT_INPUTS = flow/eco/spare_layout.tcl flow/eco/eco_common.tcl $(ECO_SPARE_RECIPES)
HASH := \#
ECO_SWAP_STEP = echo "$(HASH) Metal-only ECO: no threshold-voltage swap" > $(ECO_RESULTS)/6_eco_swaps.tcl
eco-layout: eco-synth
	$(STAGE) $(ECO_TOP_WORK) layout --after synth --result $(ECO_RESULTS)/6_1_fill.odb \
	  --inputs $(ECO_LAYOUT_INPUTS) flow/scripts/eco_route.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc \
	  $(wildcard $(ECO_SOURCE)/flow/top/*.mk $(ECO_SOURCE)/flow/top/*.tcl) -- \
	  sh -c '$(ECO_START_COPY) && cat $(abspath $(ECO_SPARE_RECIPES)) > $(ECO_TOP_WORK)/eco_spares.tcl && \
	    $(ECO_ORFS) LANE_VIEWS=$(abspath $(ECO_LANE)) run RUN_SCRIPT=$(CURDIR)/flow/eco/spare_layout.tcl \
	    RUN_LOG_NAME_STEM=eco_layout ECO_EDITS=$(CURDIR)/$(ECO_TOP_WORK)/eco_spares.tcl \
	    ECO_TOP_ROUTING_LAYER=$(ECO_TOP_ROUTING_LAYER)'
else
# Place and route the patch on a copy of the routed start
ECO_LAYOUT_INPUTS = flow/eco/eco_layout.tcl flow/eco/eco_common.tcl
ECO_SWAP_STEP = $(ECO_ORFS) LANE_VIEWS=$(abspath $(ECO_LANE)) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl \
                RUN_LOG_NAME_STEM=6_eco
eco-layout: eco-netlist
	$(STAGE) $(ECO_TOP_WORK) layout --after netlist --result $(ECO_RESULTS)/6_1_fill.odb \
	  --inputs $(ECO_LAYOUT_INPUTS) flow/scripts/eco_route.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc \
	  $(wildcard $(ECO_SOURCE)/flow/top/*.mk $(ECO_SOURCE)/flow/top/*.tcl) -- \
	  sh -c '$(ECO_START_COPY) && \
	    $(ECO_ORFS) LANE_VIEWS=$(abspath $(ECO_LANE)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_layout.tcl \
	    RUN_LOG_NAME_STEM=eco_layout ECO_EDITS=$(CURDIR)/$(ECO_TOP_WORK)/eco_edits.tcl'
endif

# Final report, parasitics, netlist and GDS of the patched top, with the lane's layout merged
eco-final: eco-layout
	$(STAGE) $(ECO_TOP_WORK) final --after layout --result $(ECO_RESULTS)/6_final.odb \
	  --result $(ECO_RESULTS)/6_final.gds --result $(ECO_RESULTS)/6_final.sdc --inputs flow/top/final.mk flow/top/final_report.tcl \
	  flow/top/eco_swap.tcl flow/top/routed_checks.tcl flow/top/gds_lane_cells.py -- \
	  sh -c '$(ECO_SWAP_STEP) && \
	    $(ECO_ORFS) LANE_VIEWS=$(abspath $(ECO_LANE)) do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(KLAYOUT_PYTHON) flow/top/gds_lane_cells.py $(ECO_RESULTS)/6_final.gds $(ECO_LANE)/6_final.gds'

# Lay out the sign-off's view of the patched copy: its build folder holds the ECO's top, the
# release lane and the start database
ECO_SIGNOFF_OUT = $(CURDIR)/build/signoff/scpa_top_eco
eco-links: eco-source
	mkdir -p $(ECO_SOURCE)/build/flow
	ln -sfn $(abspath $(ECO_TOP_WORK)) $(ECO_SOURCE)/build/flow/scpa_top
	ln -sfn $(abspath $(ECO_LANE)/../../../..) $(ECO_SOURCE)/build/flow/scpa_lane
	ln -sfn $(abspath $(ECO_START)) $(ECO_SOURCE)/build/start
	mkdir -p $(ECO_SOURCE)/build/signoff $(ECO_WORK)/signoff
	ln -sfn $(ECO_LANE_OUT) $(ECO_SOURCE)/build/signoff/scpa_lane

# Sign-off of the patched top and the project's own checks on the ECO layout, run in the patched
# copy. The lock is compared from this checkout, because the copy has no locked files beside it,
# and the patches leave the limits untouched. The design check runs with it, because a run that
# judges nothing fails, as the lock check alone does in a checkout with no locked files. Sign-off's levels check takes a block's pass only
# on the RTL tree that it ran on, so the unchanged release lane is signed off again in the copy.
# The registers that a patch adds are plain flops off the scan chains: pass their count as
# ECO_OFF_CHAIN. Every step runs, and the target fails if any of them failed.
ECO_OFF_CHAIN ?= 0
ECO_LANE_OUT = $(abspath $(ECO_WORK))/signoff/scpa_lane
# Sign-off records every RTL and bench file of the tree with the lane's run, the top's too
ECO_LANE_INPUTS = $(wildcard $(ECO_SOURCE)/rtl/*/*.sv $(ECO_SOURCE)/tb/*.sv $(ECO_SOURCE)/tb/models/*.sv \
                  $(ECO_SOURCE)/constraints/scpa_lane*.sdc $(ECO_SOURCE)/signoff/scpa_lane*.toml \
                  $(ECO_SOURCE)/designs/scpa_lane.json $(ECO_SOURCE)/design.json) \
                  $(addprefix $(ECO_LANE)/,6_final.odb 6_final.gds 1_2_yosys.v)

# Sign the release lane off in the copy; the stage keeps the result while the lane's inputs stay
eco-lane-signoff: eco-links
	$(STAGE) $(ECO_WORK) lane-signoff --result $(ECO_LANE_OUT)/report.json --inputs $(ECO_LANE_INPUTS) -- \
	  sh -c 'cd $(ECO_SOURCE) && signoff run signoff/scpa_lane.toml --out $(ECO_LANE_OUT) -j $(SIGNOFF_THREADS)'

ECO_CHECKS = \
  "signoff run signoff/scpa_top_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS)" \
  "$(PYTHON) scripts/check_clock_schedule.py scpa_top --out scpa_top=$(ECO_SIGNOFF_OUT) --out scpa_lane=$(ECO_LANE_OUT)" \
  "$(PYTHON) scripts/flat_timing.py --out scpa_top=$(ECO_SIGNOFF_OUT) --out scpa_lane=$(ECO_LANE_OUT)" \
  "$(PYTHON) scripts/check_layout.py" \
  "$(PYTHON) scripts/check_port_buffers.py" \
  "$(PYTHON) scripts/check_fifo_window.py" \
  "$(PYTHON) scripts/scan_shift.py --off-chain $(ECO_OFF_CHAIN) build/flow/scpa_top/results/asap7/scpa_top/base/6_final.v build/flow/scpa_lane/results/asap7/scpa_lane/base/6_final.v" \
  "$(PYTHON) scripts/reset_x_check.py"
.PHONY: eco-checks eco-lane-signoff
eco-checks: eco-links
	@failed=0; \
	echo "=== lane sign-off in $(ECO_SOURCE)"; \
	$(MAKE) --no-print-directory eco-lane-signoff || { echo "FAILED: lane sign-off"; failed=1; }; \
	echo "=== signoff run signoff/scpa_top_eco.toml --only lock,design"; \
	signoff run signoff/scpa_top_eco.toml --only lock,design --out $(CURDIR)/build/signoff/scpa_top_eco_lock || \
	  { echo "FAILED: lock"; failed=1; }; \
	for check in $(ECO_CHECKS); do \
	  echo "=== $$check (in $(ECO_SOURCE))"; \
	  (cd $(ECO_SOURCE) && sh -c "$$check") || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	exit $$failed

# The ECO from the routed top that make signoff builds, its sign-off and the checks
eco: eco-final
	$(MAKE) --no-print-directory eco-checks

# Hand-off views of release 1.1: the patched top and the release lane
ECO_HANDOFF_DIR ?= $(ECO_WORK)/handoff
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff TOP_WORK=$(ECO_TOP_WORK) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  LANE_RUN="$(LANE_RUN)" TOP_RUN="$(TOP_RUN)"
