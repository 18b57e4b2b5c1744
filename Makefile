# Khunjerab-FXDM build

DESIGN       := fxdm
THREADS      ?= 8
BUILD_DIR    ?= build/$(DESIGN)
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC     := constraints/fxdm_func.sdc
SDC_SHIFT    := constraints/fxdm_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

include tools/tools.mk

# Pictures by the open tools
VIEWER_RUN  = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# Parasitics as sign-off extracts them, for the timing of the release 1.2 repair
export EXTRACT_RUN = openroad -exit -no_splash -no_init -threads $(THREADS)

# Kit views, slow corner, all three thresholds
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
VTS        := L R SL
SLOW_LIBS  := $(foreach vt,$(VTS), \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x34.lib
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
DONT_USE   := $(shell sed -n 's/^set dont_use {\(.*\)}$$/\1/p' flow/settings.tcl)

SYNTH_DIR     := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR     := $(BUILD_DIR)/place
EQUIV_DIR     := $(BUILD_DIR)/equiv
KEY_DIR       := $(BUILD_DIR)/keys

export DESIGN THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_LIBS SYNTH_DIR RTL_FILES
export SYNTH_LIBS := $(SLOW_LIBS)
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export DONT_USE_CELLS := $(DONT_USE)
export SDC_HELPER_DIR := /opt/signoff

FLOW_COMMON    := flow/settings.tcl flow/setup.tcl tools/hooks/pnr_plain.tcl
FLOORPLAN_TCL  := flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
                  flow/pins.tcl flow/pdn.tcl
PLACE_TCL      := flow/place.tcl flow/scan_stitch.tcl flow/report.tcl

.PHONY: all synth floorplan place checks equiv check-floorplan ci-flow ci image test clean domain-slack gate-checks \
        handoff-reports signoff FORCE
all: place

# A stage is keyed on the content of its inputs. The key file is rewritten only
# when that content changes, so an unchanged rebuild upstream leaves it alone.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Synthesis
$(KEY_DIR)/synth.key: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/settings.tcl FORCE
	$(call content_key,$(SYNTH_VERSION) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(SYNTH_DIR)/$(DESIGN).v: $(KEY_DIR)/synth.key
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(PYTHON) tools/unit_counts.py $@ $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_DIR)/$(DESIGN).v

# Floorplan, scan swap, pins and power grid
$(KEY_DIR)/floorplan.key: $(SYNTH_DIR)/$(DESIGN).v $(SDC_FUNC) $(FLOW_COMMON) $(FLOORPLAN_TCL) FORCE
	$(call content_key,$(PNR_VERSION))

$(FLOORPLAN_DIR)/2_floorplan.odb: $(KEY_DIR)/floorplan.key
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan"
	@NETLIST=$(SYNTH_DIR)/$(DESIGN).v STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

# Placement, scan stitching and repair
$(KEY_DIR)/place.key: $(FLOORPLAN_DIR)/2_floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) $(PLACE_TCL) FORCE
	$(call content_key,$(PNR_VERSION))

$(PLACE_DIR)/3_place.odb: $(KEY_DIR)/place.key
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	@echo "placement"
	@INPUT_DB=$(FLOORPLAN_DIR)/2_floorplan.odb STAGE_DIR=$(PLACE_DIR) \
	  $(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null \
	  || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/summary.rpt

place: $(PLACE_DIR)/3_place.odb

# Flow checks on the placed design
checks: $(PLACE_DIR)/3_place.odb
	@echo "flow checks"
	@$(LOG_CHECK) $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/place.log
	@INPUT_DB=$(PLACE_DIR)/3_place.odb STAGE_DIR=$(PLACE_DIR) \
	  $(PNR_RUN) -log $(PLACE_DIR)/checks.log flow/checks.tcl > /dev/null \
	  || { tail -30 $(PLACE_DIR)/checks.log; exit 1; }
	@$(LOG_CHECK) $(PLACE_DIR)/checks.log
	@cat $(PLACE_DIR)/checks.rpt

# Equivalence of the placed netlist with the RTL
equiv: $(PLACE_DIR)/3_place.odb
	@echo "equivalence"
	@$(EQUIV_RUN) $(EQUIV_DIR) $(PLACE_DIR)/3_place.v

# Floorplan and scan targets
check-floorplan: $(PLACE_DIR)/3_place.odb
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/3_place.def \
	  --start-def $(FLOORPLAN_DIR)/2_floorplan.def --settings flow/settings.tcl \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

ci-flow: checks equiv check-floorplan

# Picture of the placed layout
image: $(PLACE_DIR)/3_place.odb
	@IMAGE_DEF=$(PLACE_DIR)/3_place.def IMAGE_PNG=$(abspath $(PLACE_DIR))/3_place.png \
	  $(VIEWER_RUN) flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 || { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	@convert $(PLACE_DIR)/3_place.png -resize 900x -colors 16 -strip $(PLACE_DIR)/3_place_small.png
	@echo "picture: $(PLACE_DIR)/3_place.png, small copy $(PLACE_DIR)/3_place_small.png"

test:
	@$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# Continuous integration
ci:
	@scripts/ci.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Clock trees, routing and hand-off
include flow/route.mk

# Top-level bench: the locked testbench with the bench patch, in a copy of the
# source whose design description points at the copy
BENCH_SOURCE := $(BUILD_DIR)/bench/source
BENCH_PATCH  := tests/bench/fxdm_tb.patch
BENCH_COPIED := rtl tb sim model tests/unit tests/test_model.py tests/run_bench.sh tests/cases/stream_golden.hex design.json
BENCH_FILES  := $(shell find $(BENCH_COPIED) -type f | LC_ALL=C sort)

.PHONY: bench-source bench units

$(KEY_DIR)/bench.key: $(BENCH_PATCH) $(BENCH_FILES) scripts/eco_source.py FORCE
	$(call content_key,$(BENCH_SOURCE))

$(BENCH_SOURCE)/design.json: $(KEY_DIR)/bench.key
	@rm -rf $(BENCH_SOURCE) && mkdir -p $(BENCH_SOURCE)
	@tar cf - $(BENCH_COPIED) | tar xf - -C $(BENCH_SOURCE)
	@patch -p1 -s --no-backup-if-mismatch -d $(BENCH_SOURCE) < $(BENCH_PATCH)
	@$(PYTHON) scripts/eco_source.py --copy $(BENCH_SOURCE)

bench-source: $(BENCH_SOURCE)/design.json

# The bench's runs, as the sign-off's bench check lists them
bench: $(BENCH_SOURCE)/design.json
	@cd $(BENCH_SOURCE) && BUILD_DIR=$(abspath $(BUILD_DIR))/bench/run bash tests/run_bench.sh

# Unit testbenches and model tests
units:
	@for script in tests/unit/run_*.sh; do \
	  name=$$(basename $$script .sh); \
	  BUILD_DIR=$(abspath $(BUILD_DIR))/unit/$${name#run_} bash $$script || exit 1; \
	done
	@$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Slack of the path groups between clock domains
domain-slack: $(FINAL_DIR)/$(DESIGN).gds
	@TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/domain_slack.py \
	  --def $(FINAL_DIR)/$(DESIGN)_final.def --spef $(FINAL_DIR)/$(DESIGN).spef \
	  --out $(FINAL_DIR)/domains

# The project's own checks on the final layout
.PHONY: own-checks
own-checks: clock-report macro-paths domain-slack gate-checks

# Four-state reset check, divider edge check and scan shift on the final netlist
gate-checks: $(FINAL_DIR)/$(DESIGN).gds
	@$(PYTHON) tests/gates/reset_check.py --netlist $(FINAL_DIR)/$(DESIGN).v --build $(FINAL_DIR)/reset_check
	@$(PYTHON) tests/gates/edge_check.py --rtl --netlist $(FINAL_DIR)/$(DESIGN).v --build $(FINAL_DIR)/edge_check
	@$(PYTHON) tests/scan/shift_check.py --netlist $(FINAL_DIR)/$(DESIGN).v \
	  --chains $(PLACE_DIR)/scan_chains.txt --spares 'spare_*_flop_*' --build $(FINAL_DIR)/shift_check

# Divider edge, domain slack and macro path tables of the final layout for runs/.
# Every check runs and every table is copied before a failure stops make, since
# each table states its own result.
EDGE_TABLE  = $(FINAL_DIR)/edge_check/divider_edges.rst
SLACK_TABLE = $(FINAL_DIR)/domains/domain_slack.rst
MACRO_TABLE = $(FINAL_DIR)/macros/macro_paths.rst

handoff-reports: $(FINAL_DIR)/$(DESIGN).gds
	@rm -f $(EDGE_TABLE) $(SLACK_TABLE) $(MACRO_TABLE)
	@status=0; \
	  $(PYTHON) tests/gates/edge_check.py --rtl --netlist $(FINAL_DIR)/$(DESIGN).v --build $(FINAL_DIR)/edge_check \
	    --table $(EDGE_TABLE) || status=1; \
	  TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/domain_slack.py \
	    --def $(FINAL_DIR)/$(DESIGN)_final.def --spef $(FINAL_DIR)/$(DESIGN).spef \
	    --out $(FINAL_DIR)/domains --table $(SLACK_TABLE) || status=1; \
	  TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/macro_paths.py \
	    --def $(FINAL_DIR)/$(DESIGN)_final.def --spef $(FINAL_DIR)/$(DESIGN).spef \
	    --out $(FINAL_DIR)/macros || status=1; \
	  [ ! -f $(EDGE_TABLE) ] || cp $(EDGE_TABLE) runs/handoff_divider_edges.rst; \
	  [ ! -f $(SLACK_TABLE) ] || cp $(SLACK_TABLE) runs/handoff_domain_slack.rst; \
	  [ ! -f $(MACRO_TABLE) ] || cp $(MACRO_TABLE) runs/handoff_macro_paths.rst; \
	  ls -l runs/handoff_divider_edges.rst runs/handoff_domain_slack.rst runs/handoff_macro_paths.rst; \
	  exit $$status

# Whole sign-off from a clean build, followed by the project's own checks on
# the layout. The cell target stays open, which exits 0, so the checks follow.
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=
# Eight jobs left at least 14 GB of 47 GB free, with a CI run beside them.
SIGNOFF_JOBS  ?= 8
signoff: $(FINAL_DIR)/$(DESIGN).gds $(BENCH_SOURCE)/design.json
	signoff run signoff/fxdm.toml -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS) -D flow=$(BUILD_DIR)
	$(MAKE) own-checks

