# Tools of the flow

# Synthesis
SYNTH_TOOL   := gatesyn
SYNTH_EFFORT ?= 2
SYNTH_RUN     = SIGNOFF_HOME=/opt/signoff $(SYNTH_TOOL) tools/synth.tcl

# Place and route
# -no_init keeps a user's start-up file out of the run.
PNR_TOOL := laypnr
PNR_RUN   = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence
EQUIV_TOOL   := eqcheck
EQUIV_BUDGET ?= 600
EQUIV_RUN     = $(EQUIV_TOOL) --config

# Reference netlist for the equivalence check
EQUIV_REF_RUN = $(SYNTH_TOOL) ref
