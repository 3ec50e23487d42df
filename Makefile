# Oise-MXU block

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BLOCK := oise_mxu
FLOW_HOME ?= /opt/orfs/flow
include flow/outlines.mk

DESIGN_JSON := designs/$(BLOCK).json
BUILD_DIR := build/$(BLOCK)$(OUTLINE_SUFFIX)

# Sign-off configurations of each outline: release 1.3's at both speed grades, the compact
# derivative at the 1,200 MHz grade alone
BLOCK_CONFIGS_base := signoff/$(BLOCK).toml signoff/$(BLOCK)_1200.toml
BLOCK_CONFIGS_compact := signoff/$(BLOCK)_compact_1200.toml
BLOCK_CONFIGS := $(BLOCK_CONFIGS_$(OUTLINE))
PAIR_CONFIGS_base := signoff/mxu_pair.toml signoff/mxu_pair_1200.toml
PAIR_CONFIGS_compact := signoff/mxu_pair_compact_1200.toml
PAIR_CONFIGS := $(PAIR_CONFIGS_$(OUTLINE))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Speed grades. The layout closes at the 1,200 MHz grade's 833 ps, and each grade signs off on it
# with its own period (the constraints read CORE_PERIOD_PS).
CORE_PERIOD_PS ?= 833
BASE_PERIOD_PS := 938
GRADE_1200_PERIOD_PS := 833
export CORE_PERIOD_PS
SDC := constraints/$(BLOCK)_func.sdc
NETLIST := $(BUILD_DIR)/synth/synth.v
PLACED_NETLIST ?= $(BUILD_DIR)/place/place.v
PLACED_DEF ?= $(BUILD_DIR)/place/place.def
STAMPS := $(BUILD_DIR)/stamps
export DESIGN_JSON BUILD_DIR PLATFORM_DIR THREADS SDC NETLIST

# $(call design_field,KEY): one field of the design description, a list joined by blanks
design_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))[sys.argv[2]] or []; print(v if isinstance(v, str) else " ".join(v))' $(DESIGN_JSON) $(1))
RTL_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
export RTL_TOP RTL_FILES RTL_INCLUDES
TB_MODELS := $(wildcard tb/models/*.sv)

# Content stamps
# A stage's rule depends on its stamp alone. The stamp holds a digest of the committed files the
# stage reads, the settings it runs with (make variables, named in the call) and the stamps and
# build records of the stages before it. A stage that succeeds writes STAMP.done, the digest it was
# built from and the time. scripts/stamp.py dates the stamp to 2000 when the record matches and to
# now when it does not, so make redoes a stage when its inputs changed in content or a stage before
# it was built again, and never for the dates that a checkout or a copy of build/ left. The stamp
# runs under make -n too, so that a dry run shows the same decision.
# $(call stamp,STAMP,FILES,SETTINGS,STAMPS BEFORE)
define stamp
$(1): $(2) $(4) $(addsuffix .done,$(4)) FORCE
	+@python3 scripts/stamp.py --stage $$@ $$(filter-out FORCE,$$^) $(foreach name,$(3),--text '$(name)=$($(name))')
endef

# Last line of every stamped recipe, whose one prerequisite is its stamp
stamp_done = python3 scripts/stamp.py --done $<

include tools/tools.mk
include flow/$(BLOCK).mk
include flow/mxu_pair.mk
include flow/early_views.mk
include scripts/checks.mk

.PHONY: synth floorplan place equiv equiv-place model-test bench bench-1200 bench-pair early ci signoff signoff-block signoff-block-1200 signoff-pair signoff-pair-1200 regress-c6 clean FORCE

# Synthesis
synth: $(NETLIST)

$(eval $(call stamp,$(STAMPS)/synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl, \
  SYNTH SYNTH_VERSION PLATFORM_DIR THREADS COLUMNS CORE_PERIOD_PS))

$(NETLIST) $(STAMPS)/synth.done &: $(STAMPS)/synth
	mkdir -p $(BUILD_DIR)/synth
	$(SYNTH) 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	$(stamp_done)

# Equivalence with the RTL
equiv: $(BUILD_DIR)/equiv/synth/passed

$(eval $(call stamp,$(STAMPS)/equiv,tools/equiv.py,EQUIV EQUIV_VERSION,$(STAMPS)/synth))

$(BUILD_DIR)/equiv/synth/passed $(STAMPS)/equiv.done &: $(STAMPS)/equiv
	$(EQUIV) synth $(NETLIST) --stages $(BUILD_DIR)/synth/stages
	touch $(BUILD_DIR)/equiv/synth/passed
	$(stamp_done)

# The placed netlist carries the stitched scan chains.
equiv-place: place
	$(EQUIV) place $(PLACED_NETLIST) --stages $(BUILD_DIR)/synth/stages

# Reference model and testbench
model-test:
	python3 -m pytest model/tests

# Mutants run since the bench first passed, coverage since RTL freeze
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/$(BLOCK).toml --only $(BENCH_CHECKS) --out build/signoff-bench -j $(THREADS)

# The 1,200 MHz grade's bench runs the same tests at 833 ps
bench-1200:
	signoff run signoff/$(BLOCK)_1200.toml --only lock,design,bench --out build/signoff-bench-1200 -j $(THREADS)

bench-pair:
	signoff run signoff/mxu_pair.toml --only lock,design,bench --out build/signoff-bench-pair -j $(THREADS)

regress-c6:
	mkdir -p build/regress-c6
	$(call sim_run,oise_mxu_c6_tb,$(RTL_FILES) $(TB_MODELS) tb/oise_mxu_c6_tb.sv) 2>&1 | tee build/regress-c6/sim.log
	tail -n 1 build/regress-c6/sim.log | grep -qx 'BENCH PASS'

# Constraints and taps on the placed block, in each configuration of the outline
# (build/signoff-early, build/signoff-early-1200, build/signoff-early-compact-1200)
define early_run
	signoff run $(1) --early $(PLACED_DEF) --out build/signoff-early$(subst _,-,$(patsubst signoff/$(BLOCK)%.toml,%,$(1))) \
	  -j $(THREADS)

endef

early: place
	$(foreach config,$(BLOCK_CONFIGS),$(call early_run,$(config)))

# Continuous integration: the simulations, release 1.3's flow through placement and the compact
# outline's run side by side, each step with its own log, and the last line counts the steps. The
# three groups share 8 threads, 4 for the simulations and 2 for each flow. The flows' stages then
# hold THREADS=2, so make ci belongs in a clean clone. On a runner with more cores, a larger
# CI_FLOW_THREADS shortens the early sign-off runs, which take most of each flow's time.
CI_SIM_STEPS := model-test bench bench-1200 bench-pair regress-c6 check-reset-x check-assertions prove-close-buf \
  check-lockstep selftest-lockstep
CI_FLOW_STEPS := place check-port-fanout selftest-port-fanout equiv-place early early-pair floorplan-check check-cells
CI_COMPACT_STEPS := place equiv-place early early-pair floorplan-check check-cells
CI_SIM_THREADS ?= 4
CI_FLOW_THREADS ?= 2
CI_FLOW_SETTINGS := THREADS=$(CI_FLOW_THREADS) PNR_THREADS=$(CI_FLOW_THREADS)
CI_LOGS := build/ci-steps

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	{ $(call run_steps,$(CI_SIM_STEPS),$(CI_LOGS),THREADS=$(CI_SIM_THREADS)); } > $(CI_LOGS)/sim_steps.txt & sim=$$!; \
	{ $(call run_steps,$(CI_FLOW_STEPS),$(CI_LOGS),$(CI_FLOW_SETTINGS)); } > $(CI_LOGS)/flow_steps.txt & flow=$$!; \
	{ $(call run_steps,$(CI_COMPACT_STEPS),$(CI_LOGS),OUTLINE=compact $(CI_FLOW_SETTINGS),compact_); } \
	  > $(CI_LOGS)/compact_steps.txt & compact=$$!; \
	wait $$sim $$flow $$compact; \
	cat $(addprefix $(CI_LOGS)/,sim_steps.txt flow_steps.txt compact_steps.txt) | tee $(CI_LOGS)/summary.txt; \
	passed=$$(grep -c ' passed$$' $(CI_LOGS)/summary.txt || true); \
	failed=$$(grep -c ' FAILED$$' $(CI_LOGS)/summary.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off from a clean checkout: the block and the pair on its views, each to GDS, the
# sign-off command on both at both speed grades, and our own checks. The block's two sign-off
# runs go beside our checks and the pair's layout; the pair's read the block's, so they come
# last. Each step's output goes to its own log, and the last line counts the steps. SIGNOFF_ARGS
# takes --record or --release, and SIGNOFF_CORES is for each of the two runs side by side.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS := build/signoff-steps
CHECK_STEPS := check-views check-scan check-reset-x-netlist check-cells-final check-clocks check-port-fanout \
  check-models selftest-checks selftest-port-fanout check-lockstep
PAIR_STEPS := pair-final pair-floorplan-fails pair-flat-timing-grades

signoff-block: final
	signoff run signoff/$(BLOCK).toml --out build/signoff/$(BLOCK) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-block-1200: final
	signoff run signoff/$(BLOCK)_1200.toml --out build/signoff/$(BLOCK)_1200 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-pair: pair-final
	signoff run signoff/mxu_pair.toml --out build/signoff/mxu_pair -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-pair-1200: pair-final
	signoff run signoff/mxu_pair_1200.toml --out build/signoff/mxu_pair_1200 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# $(call run_steps,STEPS,LOGS[,MAKE SETTINGS,LABEL]): each step in turn, a line per step, and a
# failed step's log tail
run_steps = for step in $(1); do \
    if $(MAKE) --no-print-directory $(3) $$step > $(2)/$(4)$$step.log 2>&1; then echo "== $(4)$$step passed"; \
    else echo "== $(4)$$step FAILED"; tail -n 15 $(2)/$(4)$$step.log; fi; \
  done

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	{ $(call run_steps,final,$(SIGNOFF_LOGS)); } | tee $(SIGNOFF_LOGS)/summary.txt; \
	{ $(call run_steps,signoff-block power-breakdown,$(SIGNOFF_LOGS)); } > $(SIGNOFF_LOGS)/block_steps.txt & block=$$!; \
	{ $(call run_steps,signoff-block-1200 power-breakdown,$(SIGNOFF_LOGS),POWER_SIGNOFF_DIR=build/signoff/$(BLOCK)_1200,grade_1200_); } \
	  > $(SIGNOFF_LOGS)/block_1200_steps.txt & grade=$$!; \
	{ $(call run_steps,$(CHECK_STEPS),$(SIGNOFF_LOGS)); } > $(SIGNOFF_LOGS)/check_steps.txt & checks=$$!; \
	{ $(call run_steps,$(PAIR_STEPS),$(SIGNOFF_LOGS)); } > $(SIGNOFF_LOGS)/pair_steps.txt & pair=$$!; \
	wait $$block $$grade $$checks $$pair; \
	cat $(addprefix $(SIGNOFF_LOGS)/,block_steps.txt block_1200_steps.txt check_steps.txt pair_steps.txt) | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	{ $(call run_steps,signoff-pair,$(SIGNOFF_LOGS)); } > $(SIGNOFF_LOGS)/pair_signoff.txt & pair=$$!; \
	{ $(call run_steps,signoff-pair-1200,$(SIGNOFF_LOGS)); } > $(SIGNOFF_LOGS)/pair_1200_signoff.txt & grade=$$!; \
	wait $$pair $$grade; \
	cat $(SIGNOFF_LOGS)/pair_signoff.txt $(SIGNOFF_LOGS)/pair_1200_signoff.txt | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	passed=$$(grep -c ' passed$$' $(SIGNOFF_LOGS)/summary.txt || true); \
	failed=$$(grep -c ' FAILED$$' $(SIGNOFF_LOGS)/summary.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR) build/signoff-bench build/regress-c6

FORCE:
