# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SOURCES = $(foreach results,$(LANE_RESULTS) $(TOP_RESULTS),$(addprefix $(results)/6_final.,odb gds v sdc spef))

# Sessions read a copy of each final database and write only under the hand-off folder. The
# top's Liberty is written on the lane views of the same hand-off, as the top flow loads them.
handoff_orfs = WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)) RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/final) \
               VIEWS_DIR=$(abspath $(HANDOFF_DIR)/$(1)) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_LANE_ORFS = $(LANE_ORFS) $(call handoff_orfs,scpa_lane)
HANDOFF_TOP_ORFS = $(TOP_ORFS) $(call handoff_orfs,scpa_top) LANE_VIEWS=$(abspath $(HANDOFF_DIR)/scpa_lane)

# Copy the final results of one level, then write its abstract and Liberty, one corner a
# session, and the constraints of each mode; arguments are level, results and ORFS command
define handoff_level
	@echo "handoff: $(1) from $(2)"
	rm -rf $(HANDOFF_WORK)/$(1) $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_WORK)/$(1)/final $(HANDOFF_DIR)/$(1)
	cp $(addprefix $(2)/6_final.,odb sdc spef) $(HANDOFF_WORK)/$(1)/final/
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
	@echo "handoff: $(1) abstract and Liberty, log in $(HANDOFF_WORK)/$(1)/views.log"
	@flow/scripts/each_corner.sh $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  ABSTRACT_STAGE=6_final RUN_LOG_NAME_STEM=views >$(HANDOFF_WORK)/$(1)/views.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/$(1)/views.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $(1) $$mode constraints, log in $(HANDOFF_WORK)/$(1)/sdc_$$mode.log"; \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=sdc_$$mode >$(HANDOFF_WORK)/$(1)/sdc_$$mode.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; exit 1; }; \
	done
endef

.PHONY: handoff handoff-sources pin-orders

# Check the final results instead of depending on the stage targets, so that a hand-off after
# make signoff never starts the flow again
handoff-sources:
	@for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty; build both levels first (make signoff)"; exit 1; }; \
	done

handoff: handoff-sources
	rm -f $(HANDOFF_DIR)/manifest.json
	$(call handoff_level,scpa_lane,$(LANE_RESULTS),$(HANDOFF_LANE_ORFS))
	$(call handoff_level,scpa_top,$(TOP_RESULTS),$(HANDOFF_TOP_ORFS))
	$(PYTHON) scripts/pin_orders.py --lane-db $(HANDOFF_WORK)/scpa_lane/final/6_final.odb \
	  --top-db $(HANDOFF_WORK)/scpa_top/final/6_final.odb --check doc/pin_orders.rst \
	  --csv $(HANDOFF_DIR)/scpa_top/scpa_top_pins.csv
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --lane-run "$(LANE_RUN)" --top-run "$(TOP_RUN)" \
	  --source scpa_lane=$(LANE_RESULTS) --source scpa_top=$(TOP_RESULTS)
	$(PYTHON) scripts/flat_timing.py --handoff $(HANDOFF_DIR) --logs $(HANDOFF_WORK)/flat_timing

# Pin-order document from the routed layouts; name their runs with LANE_RUN and TOP_RUN
pin-orders:
	$(PYTHON) scripts/pin_orders.py --out doc/pin_orders.rst --lane-run "$(LANE_RUN)" --top-run "$(TOP_RUN)"
