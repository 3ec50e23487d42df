# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

PNR_THREADS ?= 4
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

SIM = poppy sim
# $(call sim_run,TOP,FILES): one seeded four-state run, with tb/ as include folder
sim_run = $(SIM) --seed 1 --threads $(THREADS) -I tb --top $(1) $(2)

EQUIV = python3 tools/equiv.py
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

PAIR_SYNTH = gatesyn tools/synth_pair.tcl
