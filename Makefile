# Oise-MXU block

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BLOCK := oise_mxu
FLOW_HOME ?= /opt/orfs/flow
include flow/outlines.mk

DESIGN_JSON := designs/$(CELL).json
BUILD_DIR := build/$(BLOCK)$(OUTLINE_SUFFIX)

# Sign-off configurations of each outline: release 1.3's at both speed grades, the compact
# derivative at the 1,200 MHz grade alone, and the long-token derivative at the base grade alone
BLOCK_CONFIGS_base := signoff/$(BLOCK).toml signoff/$(BLOCK)_1200.toml
BLOCK_CONFIGS_compact := signoff/$(BLOCK)_compact_1200.toml
BLOCK_CONFIGS_long := signoff/$(BLOCK)_long.toml
BLOCK_CONFIGS := $(BLOCK_CONFIGS_$(OUTLINE))
PAIR_CONFIGS_base := signoff/mxu_pair.toml signoff/mxu_pair_1200.toml
PAIR_CONFIGS_compact := signoff/mxu_pair_compact_1200.toml
PAIR_CONFIGS_long := signoff/mxu_pair_long.toml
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

.PHONY: synth floorplan place equiv equiv-place model-test bench bench-1200 bench-pair bench-long bench-pair-long early ci signoff signoff-block signoff-block-1200 signoff-pair signoff-pair-1200 regress-c6 clean FORCE

# Synthesis
synth: $(NETLIST)

# The stamp names the design description's top, files and include folders, and not the whole
# file, so that a change of the bench's runs leaves the layout standing.
$(eval $(call stamp,$(STAMPS)/synth,$(RTL_FILES) $(SDC) tools/synth.tcl, \
  SYNTH SYNTH_VERSION PLATFORM_DIR THREADS COLUMNS CORE_PERIOD_PS SRAM_MACRO RTL_TOP RTL_FILES RTL_INCLUDES))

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

# The long-token derivative's own benches, with mutants and coverage on the block's
bench-long:
	signoff run signoff/$(BLOCK)_long.toml --only $(BENCH_CHECKS) --out build/signoff-bench-long -j $(THREADS)

bench-pair-long:
	signoff run signoff/mxu_pair_long.toml --only lock,design,bench --out build/signoff-bench-pair-long -j $(THREADS)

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

# Continuous integration: the simulations, release 1.3's flow through placement, the compact
# outline's and the long-token outline's runs side by side, each step with its own log, and the
# last line counts the steps. The three flows take 4 threads each and the simulations 3, the
# machine's 15. The flows' stages then hold THREADS=4, so make ci belongs in a clean clone. The
# long-token block's bench with mutants and coverage is the longest step, so it opens the
# long-token group. Release 1.3's pair early run follows the compact flow, the long-token pair
# bench and RTL checks follow release 1.3's flow, and release 1.3's floorplan and cell checks
# follow the simulations.
CI_SIM_STEPS := model-test bench bench-1200 bench-pair regress-c6 check-reset-x check-assertions prove-close-buf \
  check-lockstep selftest-lockstep
CI_FLOW_STEPS := place check-port-fanout selftest-port-fanout equiv-place early
CI_COMPACT_STEPS := place equiv-place early early-pair floorplan-check check-cells
CI_LONG_STEPS := bench-long place equiv-place early early-pair floorplan-check check-cells
CI_AFTER_SIM_STEPS := floorplan-check check-cells
CI_AFTER_FLOW_LONG_STEPS := bench-pair-long check-reset-x check-lockstep-long selftest-lockstep-long
CI_AFTER_COMPACT_STEPS := early-pair
CI_SIM_THREADS ?= 3
CI_FLOW_THREADS ?= 4
CI_FLOW_SETTINGS := THREADS=$(CI_FLOW_THREADS) PNR_THREADS=$(CI_FLOW_THREADS)
CI_LOGS := build/ci-steps

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	{ $(call run_steps,$(CI_SIM_STEPS),$(CI_LOGS),THREADS=$(CI_SIM_THREADS)); \
	  $(call run_steps,$(CI_AFTER_SIM_STEPS),$(CI_LOGS),$(CI_FLOW_SETTINGS)); } > $(CI_LOGS)/sim_steps.txt & sim=$$!; \
	{ $(call run_steps,$(CI_FLOW_STEPS),$(CI_LOGS),$(CI_FLOW_SETTINGS)); \
	  $(call run_steps,$(CI_AFTER_FLOW_LONG_STEPS),$(CI_LOGS),OUTLINE=long $(CI_FLOW_SETTINGS),long_); } \
	  > $(CI_LOGS)/flow_steps.txt & flow=$$!; \
	{ $(call run_steps,$(CI_COMPACT_STEPS),$(CI_LOGS),OUTLINE=compact $(CI_FLOW_SETTINGS),compact_); \
	  $(call run_steps,$(CI_AFTER_COMPACT_STEPS),$(CI_LOGS),$(CI_FLOW_SETTINGS)); } > $(CI_LOGS)/compact_steps.txt & compact=$$!; \
	{ $(call run_steps,$(CI_LONG_STEPS),$(CI_LOGS),OUTLINE=long $(CI_FLOW_SETTINGS),long_); } \
	  > $(CI_LOGS)/long_steps.txt & long=$$!; \
	wait $$sim $$flow $$compact $$long; \
	cat $(addprefix $(CI_LOGS)/,sim_steps.txt flow_steps.txt compact_steps.txt long_steps.txt) | tee $(CI_LOGS)/summary.txt; \
	passed=$$(grep -c ' passed$$' $(CI_LOGS)/summary.txt || true); \
	failed=$$(grep -c ' FAILED$$' $(CI_LOGS)/summary.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release run from a clean checkout: the three outlines' blocks and pairs to GDS, the sign-off
# command on the block's four configurations (oise_mxu and oise_mxu_1200 on release 1.3's
# outline, oise_mxu_compact_1200 on the compact, oise_mxu_long on the long-token outline) with a
# power breakdown each, our checks and the pair steps of the three outlines, and the four pair
# configurations. The steps run in lanes that start as soon as the lanes that they read from have
# ended, and the long-token block's sign-off waits for release 1.3's base grade, so that at most
# three sign-off runs share the cores at a time: with 4 cores each, three of the machine's 15 stay
# for the layouts, our checks and the pair steps. Each step's output goes to its own log, and the
# last line counts the steps. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 4
SIGNOFF_LOGS := build/signoff-steps
CHECK_STEPS := check-views check-scan check-reset-x-netlist check-cells-final check-clocks check-port-fanout \
  check-models selftest-checks selftest-port-fanout check-lockstep
PAIR_STEPS := pair-final pair-floorplan-fails pair-flat-timing-grades

# The compact block has the same RTL, so its lane leaves out the checks that read the RTL alone
# (lockstep and the RTL's own self-tests) and keeps every check of its layout and views.
COMPACT_CHECK_STEPS := check-views check-scan check-reset-x-netlist check-cells-final check-clocks check-port-fanout \
  check-models selftest-cells selftest-scan selftest-views selftest-port-fanout
COMPACT := OUTLINE=compact

# The long-token block has RTL of its own, so its lane runs its own lockstep and RTL checks beside
# every check of its layout and views
LONG_CHECK_STEPS := check-views check-scan check-reset-x-netlist check-cells-final check-clocks check-port-fanout \
  check-models selftest-cells selftest-scan selftest-views selftest-port-fanout selftest-reset-x check-lockstep-long \
  selftest-lockstep-long
LONG := OUTLINE=long

# Each configuration of the outline by its grade
signoff-block: final
	signoff run signoff/$(BLOCK)$(OUTLINE_SUFFIX).toml --out build/signoff/$(BLOCK)$(OUTLINE_SUFFIX) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-block-1200: final
	signoff run signoff/$(BLOCK)$(OUTLINE_SUFFIX)_1200.toml --out build/signoff/$(BLOCK)$(OUTLINE_SUFFIX)_1200 \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-pair: pair-final
	signoff run signoff/mxu_pair$(OUTLINE_SUFFIX).toml --out build/signoff/mxu_pair$(OUTLINE_SUFFIX) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-pair-1200: pair-final
	signoff run signoff/mxu_pair$(OUTLINE_SUFFIX)_1200.toml --out build/signoff/mxu_pair$(OUTLINE_SUFFIX)_1200 \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# $(call run_steps,STEPS,LOGS[,MAKE SETTINGS,LABEL]): each step in turn, a line per step, and a
# failed step's log tail. A step runs its own stages one at a time (-j1), also inside the
# release run's parallel lanes, as the stages were never written for parallel make.
run_steps = for step in $(1); do \
    if $(MAKE) --no-print-directory -j1 $(3) $$step > $(2)/$(4)$$step.log 2>&1; then echo "== $(4)$$step passed"; \
    else echo "== $(4)$$step FAILED"; tail -n 15 $(2)/$(4)$$step.log; fi; \
  done

# $(call signoff_lane,LANE,STEPS,MAKE SETTINGS,LABEL,STEPS BEFORE): the lane's steps, written to
# LANE.txt and shown when they end. A lane whose layout step did not pass runs none of its steps
# and counts each as failed, since two lanes would otherwise build that layout at once.
signoff_lane = { missing=""; \
  for needed in $(5); do grep -qx "== $$needed passed" $(SIGNOFF_LOGS)/*.txt || missing="$$missing $$needed"; done; \
  if [ -n "$$missing" ]; then for step in $(2); do echo "== $(4)$$step FAILED"; echo "   not run:$$missing did not pass"; done; \
  else $(call run_steps,$(2),$(SIGNOFF_LOGS),$(3),$(4)); fi; } > $(SIGNOFF_LOGS)/$(1).tmp; \
  mv $(SIGNOFF_LOGS)/$(1).tmp $(SIGNOFF_LOGS)/$(1).txt; cat $(SIGNOFF_LOGS)/$(1).txt

# Lanes in the order of the summary
SIGNOFF_LANES := final compact_final long_final block block_1200 compact_block_1200 long_block checks compact_checks \
  long_checks pair compact_pair long_pair pair_signoff pair_1200_signoff compact_pair_1200_signoff long_pair_signoff

.PHONY: $(addprefix signoff-lane-,$(SIGNOFF_LANES))

signoff-lane-final:
	@$(call signoff_lane,final,final)

signoff-lane-compact_final:
	@$(call signoff_lane,compact_final,final,$(COMPACT),compact_)

signoff-lane-long_final:
	@$(call signoff_lane,long_final,final,$(LONG),long_)

signoff-lane-block: signoff-lane-final
	@$(call signoff_lane,block,signoff-block power-breakdown,,,final)

signoff-lane-block_1200: signoff-lane-final
	@$(call signoff_lane,block_1200,signoff-block-1200 power-breakdown,POWER_SIGNOFF_DIR=build/signoff/$(BLOCK)_1200,grade_1200_,final)

signoff-lane-compact_block_1200: signoff-lane-compact_final
	@$(call signoff_lane,compact_block_1200,signoff-block-1200 power-breakdown, \
	  $(COMPACT) POWER_SIGNOFF_DIR=build/signoff/$(BLOCK)_compact_1200,compact_grade_1200_,compact_final)

# The long-token block's sign-off waits for one of release 1.3's, so that at most three sign-off
# runs share the cores and the memory at a time
signoff-lane-long_block: signoff-lane-long_final signoff-lane-block
	@$(call signoff_lane,long_block,signoff-block power-breakdown, \
	  $(LONG) POWER_SIGNOFF_DIR=build/signoff/$(BLOCK)_long,long_,long_final)

signoff-lane-checks: signoff-lane-final
	@$(call signoff_lane,checks,$(CHECK_STEPS),,,final)

signoff-lane-compact_checks: signoff-lane-compact_final
	@$(call signoff_lane,compact_checks,$(COMPACT_CHECK_STEPS),$(COMPACT),compact_,compact_final)

signoff-lane-long_checks: signoff-lane-long_final
	@$(call signoff_lane,long_checks,$(LONG_CHECK_STEPS),$(LONG),long_,long_final)

signoff-lane-pair: signoff-lane-final
	@$(call signoff_lane,pair,$(PAIR_STEPS),,,final)

signoff-lane-compact_pair: signoff-lane-compact_final
	@$(call signoff_lane,compact_pair,$(PAIR_STEPS),$(COMPACT),compact_,compact_final)

signoff-lane-long_pair: signoff-lane-long_final
	@$(call signoff_lane,long_pair,$(PAIR_STEPS),$(LONG),long_,long_final)

# Each pair configuration reads its block configuration's report
signoff-lane-pair_signoff: signoff-lane-block signoff-lane-pair
	@$(call signoff_lane,pair_signoff,signoff-pair,,,pair-final)

signoff-lane-pair_1200_signoff: signoff-lane-block_1200 signoff-lane-pair
	@$(call signoff_lane,pair_1200_signoff,signoff-pair-1200,,,pair-final)

signoff-lane-compact_pair_1200_signoff: signoff-lane-compact_block_1200 signoff-lane-compact_pair
	@$(call signoff_lane,compact_pair_1200_signoff,signoff-pair-1200,$(COMPACT),compact_,compact_pair-final)

signoff-lane-long_pair_signoff: signoff-lane-long_block signoff-lane-long_pair
	@$(call signoff_lane,long_pair_signoff,signoff-pair,$(LONG),long_,long_pair-final)

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LANES)) $(addprefix signoff-lane-,$(SIGNOFF_LANES)); \
	for lane in $(SIGNOFF_LANES); do \
	  if [ -f $(SIGNOFF_LOGS)/$$lane.txt ]; then cat $(SIGNOFF_LOGS)/$$lane.txt; else echo "== lane $$lane FAILED"; fi; \
	done > $(SIGNOFF_LOGS)/summary.txt; \
	echo "Release run, lane by lane:"; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	passed=$$(grep -c ' passed$$' $(SIGNOFF_LOGS)/summary.txt || true); \
	failed=$$(grep -c ' FAILED$$' $(SIGNOFF_LOGS)/summary.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR) build/signoff-bench build/regress-c6

FORCE:
