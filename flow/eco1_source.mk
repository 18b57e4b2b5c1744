# Release 1.2 source: the HIGH_WATER patch on a copy of the release 1.1 source

ECO1_DIR       := $(BUILD_DIR)/eco1
ECO1_KEY_DIR   := $(ECO1_DIR)/keys
ECO1_SOURCE    := $(ECO1_DIR)/source
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_PATCH     := eco/high_water.patch
ECO1_COPIED    := rtl tb sim model tests/unit tests/test_model.py tests/run_bench.sh tests/cases/stream_golden.hex design.json
ECO1_ORIGINALS := $(shell find $(ECO1_COPIED) -type f | LC_ALL=C sort)

.PHONY: eco1-source eco1-synth eco1-units

# Copy the source, apply the patch and point the design description at the copy
$(ECO1_KEY_DIR)/source.key: $(ECO1_PATCH) $(ECO1_ORIGINALS) scripts/eco_source.py FORCE
	$(call content_key,$(ECO1_SOURCE))

$(ECO1_SOURCE)/design.json: $(ECO1_KEY_DIR)/source.key
	@rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SOURCE)
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	@$(PYTHON) scripts/eco_source.py --copy $(ECO1_SOURCE)

eco1-source: $(ECO1_SOURCE)/design.json

# Synthesize the patched copy with the release 1.1 script and settings
$(ECO1_KEY_DIR)/synth.key: $(ECO1_KEY_DIR)/source.key $(SDC_FUNC) tools/synth.tcl flow/settings.tcl FORCE
	$(call content_key,$(SYNTH_VERSION) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(ECO1_SYNTH_DIR)/$(DESIGN).v: $(ECO1_KEY_DIR)/synth.key $(ECO1_SOURCE)/design.json
	@rm -rf $(ECO1_SYNTH_DIR) && mkdir -p $(ECO1_SYNTH_DIR)
	@echo "synthesis of the patched copy"
	@RTL_FILES="$$(ls $(ECO1_SOURCE)/rtl/*.sv | LC_ALL=C sort)" SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	  $(SYNTH_RUN) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@$(PYTHON) tools/unit_counts.py $@ $(ECO1_SYNTH_DIR)/cells.rpt > $(ECO1_SYNTH_DIR)/units.rpt
	@cat $(ECO1_SYNTH_DIR)/units.rpt

eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN).v

# Unit testbenches and model tests of the patched copy
eco1-units: $(ECO1_SOURCE)/design.json
	@for script in $(ECO1_SOURCE)/tests/unit/run_*.sh; do \
	  name=$$(basename $$script .sh); \
	  BUILD_DIR=$(abspath $(ECO1_DIR))/unit/$${name#run_} bash $$script || exit 1; \
	done
	@$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SOURCE)/tests/test_model.py

# Listed misses of release 1.2
# A bench case that the design is known to fail stays in as a patch on top of the
# release 1.2 patch, in a copy of its own (design review, finding R5-5). The target
# passes while each case fails as listed, and fails once one passes.
ECO1_MISS_DIR     := $(ECO1_DIR)/misses
ECO1_MISS_PATCHES := eco/miss_swap_short.patch

.PHONY: eco1-misses

eco1-misses: $(ECO1_PATCH) $(ECO1_MISS_PATCHES) tests/run_misses.sh
	@rm -rf $(ECO1_MISS_DIR) && mkdir -p $(ECO1_MISS_DIR)/source
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_MISS_DIR)/source
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO1_MISS_DIR)/source < $(ECO1_PATCH)
	@for patch in $(ECO1_MISS_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_MISS_DIR)/source < $$patch || exit 1; \
	done
	@bash tests/run_misses.sh $(ECO1_MISS_DIR)/source $(abspath $(ECO1_MISS_DIR))/bench

# Own checks on the release 1.2 layout: clock figures, slack between domains, the
# four-state reset, the divider edges and a shift through every chain
ECO1_FINAL  := $(ECO1_DIR)/final
ECO1_CHAINS ?= $(ECO1_FINAL)/scan_chains.txt

.PHONY: eco1-clock-report eco1-domain-slack eco1-gate-checks eco1-cone-proof eco1-checks

eco1-clock-report: $(ECO1_FINAL)/$(DESIGN).gds
	@TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/clock_report.py \
	  --def $(ECO1_FINAL)/$(DESIGN)_final.def --spef $(ECO1_FINAL)/$(DESIGN).spef \
	  --out $(ECO1_FINAL)/clocks

eco1-domain-slack: $(ECO1_FINAL)/$(DESIGN).gds
	@TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/domain_slack.py \
	  --def $(ECO1_FINAL)/$(DESIGN)_final.def --spef $(ECO1_FINAL)/$(DESIGN).spef \
	  --out $(ECO1_FINAL)/domains

eco1-gate-checks: $(ECO1_FINAL)/$(DESIGN).gds
	@$(PYTHON) tests/gates/reset_check.py --netlist $(ECO1_FINAL)/$(DESIGN).v --build $(ECO1_FINAL)/reset_check
	@$(PYTHON) tests/gates/edge_check.py --rtl --rtl-dir $(ECO1_SOURCE)/rtl --netlist $(ECO1_FINAL)/$(DESIGN).v \
	  --build $(ECO1_FINAL)/edge_check
	@$(PYTHON) tests/scan/shift_check.py --netlist $(ECO1_FINAL)/$(DESIGN).v \
	  --chains $(ECO1_CHAINS) --spares 'spare_*_flop_*' --build $(ECO1_FINAL)/shift_check

# Proof of the free-count comparison of every client buffer bank between the final
# netlist and the new synthesis. The sign-off's equivalence check leaves one of
# these registers undecided at its conflict budget (listed as pending); this proof
# stands in for it, each register's cone alone, with no budget but a time limit.
ECO1_CONE_REGISTERS := $(foreach bank,0 1 2 3 4 5 6 7,u_cbuf.g_bank[$(bank)].u_bank.more_free)

eco1-cone-proof: $(ECO1_FINAL)/$(DESIGN).gds $(ECO1_SYNTH_DIR)/$(DESIGN).v
	@$(PYTHON) scripts/cone_proof.py --left $(ECO1_FINAL)/$(DESIGN).v --right $(ECO1_SYNTH_DIR)/$(DESIGN).v \
	  $(foreach register,$(ECO1_CONE_REGISTERS),--register '$(register)') \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
	  --work $(ECO1_FINAL)/cone_proof --report $(ECO1_FINAL)/cone_proof.rpt --jobs 4

eco1-checks: eco1-clock-report eco1-domain-slack eco1-gate-checks eco1-cone-proof

# Hand-off views of the release 1.2 layout, written and checked as for release 1.1
ECO1_HANDOFF_DIR       := $(ECO1_DIR)/handoff
ECO1_HANDOFF_CHECK_DIR := $(ECO1_DIR)/handoff_check
ECO1_HANDOFF_SDCS      := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO1_HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

.PHONY: eco1-handoff eco1-handoff-reports

$(ECO1_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO1_FINAL)/$(DESIGN).gds $(SDC_FUNC) $(SDC_SHIFT) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(ECO1_HANDOFF_CHECK_DIR)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; [ $$corner = ff ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	  INPUT_DB=$(ECO1_FINAL)/6_final.odb HANDOFF_SPEF=$(ECO1_FINAL)/$(DESIGN).spef CORNER_LIBS="$$libs" \
	  HANDOFF_SDC=constraints/$(DESIGN)_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(ECO1_HANDOFF_CHECK_DIR)/$*.log scripts/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(ECO1_HANDOFF_CHECK_DIR)/$*.log; exit 1; }
	@echo "hand-off constraints: $(@F)"

eco1-handoff: $(ECO1_HANDOFF_SDCS)
	@cp $(foreach view,$(DESIGN).gds $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v \
	  $(DESIGN)_power.v $(DESIGN).spef,$(ECO1_FINAL)/$(view)) $(ECO1_HANDOFF_DIR)/
	@cp $(ECO1_CHAINS) $(ECO1_HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	@ls $(ECO1_HANDOFF_DIR)
	@status=0; \
	  TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/check_views.py --handoff $(ECO1_HANDOFF_DIR) \
	    --def $(ECO1_FINAL)/$(DESIGN)_final.def --design $(DESIGN) --out $(ECO1_HANDOFF_CHECK_DIR) || status=1; \
	  $(LOG_CHECK) $(patsubst $(ECO1_HANDOFF_DIR)/$(DESIGN)_%.sdc,$(ECO1_HANDOFF_CHECK_DIR)/%.log,$(ECO1_HANDOFF_SDCS)) \
	    $(ECO1_HANDOFF_CHECK_DIR)/flat_ss.log $(ECO1_HANDOFF_CHECK_DIR)/flat_ff.log || status=1; \
	  exit $$status

# Divider edge and domain slack tables of the release 1.2 layout for runs/
ECO1_EDGE_TABLE  = $(ECO1_FINAL)/edge_check/divider_edges.rst
ECO1_SLACK_TABLE = $(ECO1_FINAL)/domains/domain_slack.rst

eco1-handoff-reports: $(ECO1_FINAL)/$(DESIGN).gds
	@rm -f $(ECO1_EDGE_TABLE) $(ECO1_SLACK_TABLE)
	@status=0; \
	  $(PYTHON) tests/gates/edge_check.py --rtl --rtl-dir $(ECO1_SOURCE)/rtl --netlist $(ECO1_FINAL)/$(DESIGN).v \
	    --build $(ECO1_FINAL)/edge_check --table $(ECO1_EDGE_TABLE) || status=1; \
	  TIMER="$(PNR)" THREADS=$(THREADS) $(PYTHON) scripts/domain_slack.py \
	    --def $(ECO1_FINAL)/$(DESIGN)_final.def --spef $(ECO1_FINAL)/$(DESIGN).spef \
	    --out $(ECO1_FINAL)/domains --table $(ECO1_SLACK_TABLE) || status=1; \
	  [ ! -f $(ECO1_EDGE_TABLE) ] || cp $(ECO1_EDGE_TABLE) runs/handoff_divider_edges.rst; \
	  [ ! -f $(ECO1_SLACK_TABLE) ] || cp $(ECO1_SLACK_TABLE) runs/handoff_domain_slack.rst; \
	  ls -l runs/handoff_divider_edges.rst runs/handoff_domain_slack.rst; \
	  exit $$status

