# Tool commands

# Synthesis
SYNTH         := gatesyn
SYNTH_RUN     := $(SYNTH) tools/synth.tcl
SYNTH_REF      = $(SYNTH) ref --top $(DESIGN) --threads $(THREADS)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# Place and route, which takes OpenROAD scripts
PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_splash -no_init -threads $(THREADS)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -1)
export PNR_HOOK_PLAIN := $(CURDIR)/tools/hooks/pnr_plain.tcl
export PNR_HOOK_INPUTS := $(CURDIR)/tools/hooks/pnr_inputs.tcl

# Equivalence
EQUIV         := eqcheck
EQUIV_RUN      = tools/equiv.sh
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# Simulation
SIM           := poppy

# Log checks
LOG_CHECK      = tools/check_log.sh
