# Commands and options of the synthesis, layout, simulation and equivalence tools.
# The Makefile and the flow name only the variables below.

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json tools/synth.tcl

# Layout: the router takes OpenROAD's command line and Tcl
LAYOUT := laypnr
LAYOUT_FLAGS := -exit -no_splash -threads $(THREADS)
LAYOUT_RUN = $(LAYOUT) $(LAYOUT_FLAGS) $(1)
# The router's own commands, as procs that the flow calls
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# OpenROAD itself, for pictures and for checks that read a layout as DEF
OPENROAD := openroad
OPENROAD_PYTHON = $(OPENROAD) -python -exit -no_splash -threads $(THREADS) $(1)
OPENROAD_TCL = $(OPENROAD) -exit -no_splash -threads $(THREADS) $(1)

# Simulator
SIM := poppy
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed 1
# A parameter of the top module: $(1) is NAME=VALUE
SIM_PARAMETER = -G$(1)
# A macro defined for the sources: $(1) is NAME
SIM_DEFINE = -D $(1)

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config $(1)

# Command templates for scripts/run_unit_tests.sh ({files}, {top}, {args} are filled in per run)
UNIT_SIM_CMD := $(SIM) sim -f {files} --top {top} --seed 1 {args}

# KLayout, for the GDS merge and pictures
KLAYOUT := klayout
KLAYOUT_RUN = $(KLAYOUT) -zz -r $(1)
