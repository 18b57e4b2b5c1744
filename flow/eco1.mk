# Release 1.2 layout: the functional change on the routed release 1.1 database

ECO_DIR_1         := $(BUILD_DIR)/eco1
ECO1_NETLIST      := $(ECO_DIR_1)/synth/$(DESIGN).v
ECO1_STAGE_KEYS   := $(ECO_DIR_1)/keys
ECO1_PATCH_DIR    := $(ECO_DIR_1)/patch
ECO1_INSERT_DIR   := $(ECO_DIR_1)/insert
ECO1_ROUTE_DIR    := $(ECO_DIR_1)/route
ECO1_REPAIR_DIR   := $(ECO_DIR_1)/repair
ECO1_FINAL_DIR    := $(ECO_DIR_1)/final
ECO1_SPARES       := $(wildcard flow/eco1_spares.tcl)
ECO1_TIMING       := $(wildcard flow/eco1_timing.tcl)
ECO1_STAGE_TCL    := flow/eco1_scenes.tcl $(ECO1_TIMING)

# Registers and clock gates whose next-state logic or enable the change may alter:
# the HIGH_WATER registers and read data, and the register port's handshake, which
# takes the core reset through a synchronizer of its own. The patch stops on any
# other difference between the two netlists.
ECO1_CHANGED      := 'u_cbuf\.high_water_count\[\d\]\[\d\]' 'u_regs\.rdata_qtr\[\d+\]' \
                     'u_regs\.(armed|pending|reg_ack|reg_irq|req_level)' 'u_regs\.u_core_reset_sync\.g_plain\.u_(first|second)' \
                     'u_regs\.u_(hold|reg_rdata|rdata_qtr)_gate\.u_gate'

.PHONY: eco1-patch eco1-insert eco1-route eco1-repair eco1-final eco1

# The router repeats a layout exactly only at one thread count, and build eco1 was
# made at 6. Its layout stages keep that count whatever THREADS is; 'private' keeps
# it from the release 1.1 stages that they depend on, which keep THREADS.
ECO1_THREADS ?= 6
$(ECO1_INSERT_DIR)/1_insert.odb $(ECO1_ROUTE_DIR)/2_route.odb $(ECO1_REPAIR_DIR)/3_repair.odb \
  $(ECO1_FINAL_DIR)/$(DESIGN).gds: private THREADS = $(ECO1_THREADS)

# The chain file of 1.1 comes with its placement
$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/3_place.odb
	@test -f $@

# Patch from the two synthesized netlists and the netlist of the 1.1 layout
$(ECO1_STAGE_KEYS)/patch.key: $(ECO1_NETLIST) $(SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds \
                              scripts/eco_patch.py FORCE
	$(call content_key,$(subst ',,$(ECO1_CHANGED)) $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS))

$(ECO1_PATCH_DIR)/patch.tcl: $(ECO1_STAGE_KEYS)/patch.key
	@rm -rf $(ECO1_PATCH_DIR) && mkdir -p $(ECO1_PATCH_DIR)
	@echo "functional patch"
	@$(PYTHON) scripts/eco_patch.py --old $(SYNTH_DIR)/$(DESIGN).v --new $(ECO1_NETLIST) \
	  --database $(FINAL_DIR)/$(DESIGN).v $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) $(foreach pattern,$(ECO1_CHANGED),--expect $(pattern)) \
	  --tcl $(ECO1_PATCH_DIR)/patch.part --report $(ECO1_PATCH_DIR)/patch.rpt > $(ECO1_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -30 $(ECO1_PATCH_DIR)/patch.log; exit 1; }
	@mv $(ECO1_PATCH_DIR)/patch.part $@
	@grep -E '^(changed registers|cells added|gates reused|nets taken|cells removed|nets added)' $(ECO1_PATCH_DIR)/patch.rpt

eco1-patch: $(ECO1_PATCH_DIR)/patch.tcl

# New cells, scan, clock leaves, spares and the global routes of the touched nets
$(ECO1_STAGE_KEYS)/insert.key: $(ECO1_PATCH_DIR)/patch.tcl $(FINAL_DIR)/$(DESIGN).gds $(PLACE_DIR)/scan_chains.txt \
                               $(SDC_FUNC) $(FLOW_COMMON) flow/eco1_insert.tcl flow/scan_swap.tcl $(ECO1_SPARES) FORCE
	$(call content_key,$(PNR_VERSION))

$(ECO1_INSERT_DIR)/1_insert.odb: $(ECO1_STAGE_KEYS)/insert.key
	@rm -rf $(ECO1_INSERT_DIR) && mkdir -p $(ECO1_INSERT_DIR)
	@echo "change placed"
	@INPUT_DB=$(FINAL_DIR)/6_final.odb STAGE_DIR=$(ECO1_INSERT_DIR) ECO_PATCH=$(ECO1_PATCH_DIR)/patch.tcl \
	  SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	  $(PNR_RUN) -log $(ECO1_INSERT_DIR)/insert.log flow/eco1_insert.tcl > /dev/null \
	  || { tail -30 $(ECO1_INSERT_DIR)/insert.log; exit 1; }
	@cat $(ECO1_INSERT_DIR)/summary.rpt

eco1-insert: $(ECO1_INSERT_DIR)/1_insert.odb

# Detailed route of the opened nets
$(ECO1_STAGE_KEYS)/route.key: $(ECO1_INSERT_DIR)/1_insert.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) \
                              flow/eco1_route.tcl $(ECO1_STAGE_TCL) FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS))

$(ECO1_ROUTE_DIR)/2_route.odb: $(ECO1_STAGE_KEYS)/route.key
	@rm -rf $(ECO1_ROUTE_DIR) && mkdir -p $(ECO1_ROUTE_DIR)
	@echo "change routed"
	@INPUT_DB=$(ECO1_INSERT_DIR)/1_insert.odb STAGE_DIR=$(ECO1_ROUTE_DIR) \
	  $(PNR_RUN) -log $(ECO1_ROUTE_DIR)/route.log flow/eco1_route.tcl > /dev/null \
	  || { tail -30 $(ECO1_ROUTE_DIR)/route.log; exit 1; }
	@$(PYTHON) scripts/eco_wires.py --start $(FINAL_DIR)/$(DESIGN)_final.def --final $(ECO1_ROUTE_DIR)/2_route.def \
	  --list $(ECO1_ROUTE_DIR)/rerouted.txt | tail -2 >> $(ECO1_ROUTE_DIR)/summary.rpt
	@cat $(ECO1_ROUTE_DIR)/summary.rpt

eco1-route: $(ECO1_ROUTE_DIR)/2_route.odb

# Setup and hold repair on the touched paths, routed again
$(ECO1_STAGE_KEYS)/repair.key: $(ECO1_ROUTE_DIR)/2_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) \
                               flow/eco1_repair.tcl $(ECO1_STAGE_TCL) FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS))

$(ECO1_REPAIR_DIR)/3_repair.odb: $(ECO1_STAGE_KEYS)/repair.key
	@rm -rf $(ECO1_REPAIR_DIR) && mkdir -p $(ECO1_REPAIR_DIR)
	@echo "change repaired"
	@INPUT_DB=$(ECO1_ROUTE_DIR)/2_route.odb STAGE_DIR=$(ECO1_REPAIR_DIR) ECO_NEW_CELLS=$(ECO1_INSERT_DIR)/new_cells.rpt \
	  $(PNR_RUN) -log $(ECO1_REPAIR_DIR)/repair.log flow/eco1_repair.tcl > /dev/null \
	  || { tail -30 $(ECO1_REPAIR_DIR)/repair.log; exit 1; }
	@$(PYTHON) scripts/eco_wires.py --start $(FINAL_DIR)/$(DESIGN)_final.def --final $(ECO1_REPAIR_DIR)/3_repair.def \
	  --list $(ECO1_REPAIR_DIR)/rerouted.txt | tail -2 >> $(ECO1_REPAIR_DIR)/summary.rpt
	@cat $(ECO1_REPAIR_DIR)/summary.rpt

eco1-repair: $(ECO1_REPAIR_DIR)/3_repair.odb

# Fill and hand-off views by the 1.1 script, a timing view a corner, the GDS, and
# the chain file with the new flops. The count of rerouted nets is only reported
# here, since sign-off judges it as a goal.
$(ECO1_STAGE_KEYS)/final.key: $(ECO1_REPAIR_DIR)/3_repair.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) \
                              flow/finish.tcl flow/eco1_extract.tcl FORCE
	$(call content_key,$(PNR_VERSION) $(FAST_LIBS) $(CELL_GDS))

$(ECO1_FINAL_DIR)/$(DESIGN).gds: $(ECO1_STAGE_KEYS)/final.key
	@rm -rf $(ECO1_FINAL_DIR) && mkdir -p $(ECO1_FINAL_DIR)
	@echo "fill and hand-off views of the change"
	@INPUT_DB=$(ECO1_REPAIR_DIR)/3_repair.odb STAGE_DIR=$(ECO1_FINAL_DIR) \
	  $(PNR_RUN) -log $(ECO1_FINAL_DIR)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -30 $(ECO1_FINAL_DIR)/finish.log; exit 1; }
	@# Extract the hand-off parasitics as sign-off does, before the timing views
	@EXTRACT_DEF=$(ECO1_FINAL_DIR)/$(DESIGN)_final.def EXTRACT_SPEF=$(ECO1_FINAL_DIR)/$(DESIGN).spef \
	  $(EXTRACT_RUN) flow/eco1_extract.tcl > $(ECO1_FINAL_DIR)/extract.log 2>&1 \
	  || { tail -30 $(ECO1_FINAL_DIR)/extract.log; exit 1; }
	@for corner in ss ff; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = ff ] && libs="$(FAST_LIBS)"; \
	  INPUT_DB=$(ECO1_FINAL_DIR)/6_final.odb STAGE_DIR=$(ECO1_FINAL_DIR) VIEW_CORNER=$$corner SLOW_LIBS="$$libs" \
	    $(PNR_RUN) -log $(ECO1_FINAL_DIR)/view_$$corner.log flow/finish.tcl > /dev/null \
	    || { tail -30 $(ECO1_FINAL_DIR)/view_$$corner.log; exit 1; }; \
	done
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO1_FINAL_DIR)/$(DESIGN).lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1_FINAL_DIR)/$(DESIGN)_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd tech_file=$(ECO1_FINAL_DIR)/$(DESIGN).lyt -rd layer_map= -rd config_file= \
	  -rd out_file=$(ECO1_FINAL_DIR)/$(DESIGN).part.gds -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -30 $(ECO1_FINAL_DIR)/gds.log; exit 1; }
	@cp $(ECO1_INSERT_DIR)/scan_chains.txt $(ECO1_FINAL_DIR)/scan_chains.txt
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(ECO1_FINAL_DIR)/
	@mv $(ECO1_FINAL_DIR)/$(DESIGN).part.gds $@
	@$(PYTHON) scripts/eco_wires.py --start $(FINAL_DIR)/$(DESIGN)_final.def --final $(ECO1_FINAL_DIR)/$(DESIGN)_final.def \
	  --list $(ECO1_FINAL_DIR)/rerouted.txt > $(ECO1_FINAL_DIR)/rerouted.rpt 2>&1 || true
	@tail -2 $(ECO1_FINAL_DIR)/rerouted.rpt
	@ls $(ECO1_FINAL_DIR) | grep -E '\.(def|gds|v|spef|lef|lib|sdc|txt)$$'

eco1-final: $(ECO1_FINAL_DIR)/$(DESIGN).gds
eco1: eco1-final
