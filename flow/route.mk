# Clock tree, routing and hand-off stages

CTS_DIR     := $(BUILD_DIR)/cts
ROUTE_DIR   := $(BUILD_DIR)/route
ECO_DIR     := $(BUILD_DIR)/eco
FINAL_DIR   := $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff_check
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
CELL_GDS  := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export FAST_LIBS

.PHONY: cts route eco final clock-report layout-image floorplan-image handoff

# Clock trees, then setup and hold repair at both corners
$(KEY_DIR)/cts.key: $(PLACE_DIR)/3_place.odb $(SDC_FUNC) $(FLOW_COMMON) flow/cts.tcl flow/spares.tcl FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS))

$(CTS_DIR)/4_cts.odb: $(KEY_DIR)/cts.key
	@rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	@echo "clock trees"
	@INPUT_DB=$(PLACE_DIR)/3_place.odb STAGE_DIR=$(CTS_DIR) \
	  $(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null \
	  || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/summary.rpt

cts: $(CTS_DIR)/4_cts.odb

# Global and detailed routing
$(KEY_DIR)/route.key: $(CTS_DIR)/4_cts.odb $(SDC_FUNC) $(FLOW_COMMON) flow/route.tcl \
                      tools/hooks/pnr_plain.tcl FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS))

$(ROUTE_DIR)/5_route.odb: $(KEY_DIR)/route.key
	@rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	@echo "routing"
	@INPUT_DB=$(CTS_DIR)/4_cts.odb STAGE_DIR=$(ROUTE_DIR) \
	  $(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null \
	  || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/summary.rpt

route: $(ROUTE_DIR)/5_route.odb

# Scripted repair of the last violations on the routed database
$(KEY_DIR)/eco.key: $(ROUTE_DIR)/5_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/eco.tcl \
                    flow/timing_scenes.tcl flow/extract.tcl tools/hooks/pnr_plain.tcl tools/hooks/pnr_inputs.tcl FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS))

$(ECO_DIR)/6_eco.odb: $(KEY_DIR)/eco.key
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@echo "routed repair"
	@INPUT_DB=$(ROUTE_DIR)/5_route.odb STAGE_DIR=$(ECO_DIR) \
	  $(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/summary.rpt

eco: $(ECO_DIR)/6_eco.odb

# Fill, final DEF, netlist and abstract, the parasitics by sign-off's extractor,
# then a timing view a corner in a session of its own, and the GDS from the DEF
# and the cell layouts
$(KEY_DIR)/final.key: $(ECO_DIR)/6_eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/finish.tcl \
                      flow/extract.tcl tools/hooks/pnr_plain.tcl FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS) $(CELL_GDS))

$(FINAL_DIR)/$(DESIGN).gds: $(KEY_DIR)/final.key
	@rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	@echo "fill and hand-off views"
	@INPUT_DB=$(ECO_DIR)/6_eco.odb STAGE_DIR=$(FINAL_DIR) \
	  $(PNR_RUN) -log $(FINAL_DIR)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	@# Extract the hand-off parasitics as sign-off does, before the timing views
	@EXTRACT_DEF=$(FINAL_DIR)/$(DESIGN)_final.def EXTRACT_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	  $(EXTRACT_RUN) flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 \
	  || { tail -30 $(FINAL_DIR)/extract.log; exit 1; }
	@for corner in ss ff; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = ff ] && libs="$(FAST_LIBS)"; \
	  INPUT_DB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(FINAL_DIR) VIEW_CORNER=$$corner SLOW_LIBS="$$libs" \
	    $(PNR_RUN) -log $(FINAL_DIR)/view_$$corner.log flow/finish.tcl > /dev/null \
	    || { tail -30 $(FINAL_DIR)/view_$$corner.log; exit 1; }; \
	done
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FINAL_DIR)/$(DESIGN).lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN)_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd tech_file=$(FINAL_DIR)/$(DESIGN).lyt -rd layer_map= -rd config_file= \
	  -rd out_file=$(FINAL_DIR)/$(DESIGN).part.gds -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -30 $(FINAL_DIR)/gds.log; exit 1; }
	@mv $(FINAL_DIR)/$(DESIGN).part.gds $@
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_DIR)/
	@ls $(FINAL_DIR) | grep -E '\.(def|gds|v|spef|lef|lib|sdc)$$'

final: $(FINAL_DIR)/$(DESIGN).gds

# Clock figures on the final layout, at both corners in both modes
clock-report: $(FINAL_DIR)/$(DESIGN).gds
	@TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/clock_report.py \
	  --def $(FINAL_DIR)/$(DESIGN)_final.def --spef $(FINAL_DIR)/$(DESIGN).spef \
	  --out $(FINAL_DIR)/clocks

# Setup and hold of the macro read and input paths on the final layout, at both
# corners in both modes, with a what-if pass on the kit's cell ratios
.PHONY: macro-paths
macro-paths: $(FINAL_DIR)/$(DESIGN).gds
	@TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/macro_paths.py \
	  --def $(FINAL_DIR)/$(DESIGN)_final.def --spef $(FINAL_DIR)/$(DESIGN).spef \
	  --out $(FINAL_DIR)/macros

# Picture of the routed layout for the run records
layout-image: $(FINAL_DIR)/$(DESIGN).gds
	@INPUT_DEF=$(FINAL_DIR)/$(DESIGN)_final.def IMAGE=runs/$(DESIGN)_routed.png \
	  $(VIEWER_RUN) flow/finish.tcl > $(FINAL_DIR)/image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/image.log; exit 1; }

# Floorplan picture for the documents: macros, regions and pin groups
# The regions come from the floorplan log of the same build, because the DEF does
# not hold them and the log records the edges that the macro script placed by.
floorplan-image: $(FINAL_DIR)/$(DESIGN).gds
	@$(PYTHON) scripts/floorplan_image.py --def $(FINAL_DIR)/$(DESIGN)_final.def \
	  --floorplan-log $(FLOORPLAN_DIR)/floorplan.log \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --out doc/floorplan.png

# Hand-off constraints, one file a mode and corner, with the port delays as numbers
# from the final clock trees, since the chip team has no sign-off helper
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(FINAL_DIR)/$(DESIGN).gds $(SDC_FUNC) $(SDC_SHIFT) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_CHECK_DIR)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; [ $$corner = ff ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	  INPUT_DB=$(FINAL_DIR)/6_final.odb HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN).spef CORNER_LIBS="$$libs" \
	  HANDOFF_SDC=constraints/$(DESIGN)_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_CHECK_DIR)/$*.log scripts/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/$*.log; exit 1; }
	@echo "hand-off constraints: $(@F)"

# Collect the views for chip integration, then check them against the layout and
# the logs of their timing runs for constraints that match nothing
handoff: $(HANDOFF_SDCS)
	@cp $(foreach view,$(DESIGN).gds $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v \
	  $(DESIGN)_power.v $(DESIGN).spef,$(FINAL_DIR)/$(view)) $(HANDOFF_DIR)/
	@cp $(PLACE_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	@ls $(HANDOFF_DIR)
	@status=0; \
	  TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/check_views.py --handoff $(HANDOFF_DIR) \
	    --def $(FINAL_DIR)/$(DESIGN)_final.def --design $(DESIGN) --out $(HANDOFF_CHECK_DIR) || status=1; \
	  $(LOG_CHECK) $(patsubst $(HANDOFF_DIR)/$(DESIGN)_%.sdc,$(HANDOFF_CHECK_DIR)/%.log,$(HANDOFF_SDCS)) \
	    $(HANDOFF_CHECK_DIR)/flat_ss.log $(HANDOFF_CHECK_DIR)/flat_ff.log || status=1; \
	  exit $$status
