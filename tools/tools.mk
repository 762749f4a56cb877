# Commands behind the Makefile's stages: gatesyn synthesizes, laypnr places and routes

export THREADS ?= 8
CPUS ?= 0-7
PINNED = taskset -c $(CPUS)

SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl
LAYOUT = $(PINNED) laypnr -no_init -no_splash -threads $(THREADS) -exit

# Steps that only laypnr's own commands can do
export FLOW_HOOKS = tools/hooks

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Equivalence of a netlist with the RTL
EQUIVALENCE = $(PINNED) tools/equiv.sh

# Four-state simulation of a testbench, for the project's own checks
SIMULATE = $(PINNED) tools/simulate.sh
