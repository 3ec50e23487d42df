# Layout of the abutted pair and its flat timing

# Each outline has its own pair, latency table and sign-off configurations. The compact pair is
# signed off at the 1,200 MHz grade only.
PAIR_BUILD_DIR ?= build/mxu_pair$(OUTLINE_SUFFIX)
PAIR_SDC := constraints/mxu_pair_func.sdc
PAIR_SHIFT_SDC := constraints/mxu_pair_shift.sdc
PAIR_LATENCY := constraints/mxu_pair$(OUTLINE_SUFFIX)_latency.sdc
PAIR_CONFIGS_base := signoff/mxu_pair.toml signoff/mxu_pair_1200.toml
PAIR_CONFIGS_compact := signoff/mxu_pair_compact_1200.toml
PAIR_CONFIGS_long := signoff/mxu_pair_long.toml
PAIR_CONFIGS := $(PAIR_CONFIGS_$(OUTLINE))
PAIR_NETLIST := $(PAIR_BUILD_DIR)/synth/synth.v
PAIR_STAGE_SCRIPTS := flow/lib/setup.tcl flow/lib/corners.tcl flow/mxu_pair/setup.tcl

# Views of the hardened block of the same outline
BLOCK_VIEWS ?= $(BUILD_DIR)/views
BLOCK_LEF ?= $(BLOCK_VIEWS)/$(CELL).lef
BLOCK_LIB_SS ?= $(BLOCK_VIEWS)/$(CELL)_ss.lib
BLOCK_LIB_TT ?= $(BLOCK_VIEWS)/$(CELL)_tt.lib
BLOCK_LIB_FF ?= $(BLOCK_VIEWS)/$(CELL)_ff.lib
BLOCK_GDS ?= $(BUILD_DIR)/final/final.gds
BLOCK_NETLIST ?= $(BLOCK_VIEWS)/$(CELL).v
BLOCK_SPEF_SS ?= $(BLOCK_VIEWS)/$(CELL)_ss.spef
BLOCK_SPEF_TT ?= $(BLOCK_VIEWS)/$(CELL)_tt.spef
BLOCK_SPEF_FF ?= $(BLOCK_VIEWS)/$(CELL)_ff.spef
# $(call block_spef,CORNER): the block's parasitics at ss, tt or ff
block_spef = $(BLOCK_SPEF_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))
BLOCK_VIEW_FILES := $(BLOCK_LEF) $(BLOCK_LIB_SS) $(BLOCK_LIB_TT) $(BLOCK_LIB_FF)
# Stamps of the stages that write those views and the block's GDS
BLOCK_VIEW_STAMPS ?= $(addprefix $(STAMPS)/model_,$(VIEW_CORNERS))
BLOCK_GDS_STAMP ?= $(STAMPS)/final_gds

PAIR_ENV := BUILD_DIR=$(PAIR_BUILD_DIR) NETLIST=$(PAIR_NETLIST) SDC=$(PAIR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(THREADS) BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB_SS=$(BLOCK_LIB_SS) BLOCK_LIB_TT=$(BLOCK_LIB_TT) \
  BLOCK_LIB_FF=$(BLOCK_LIB_FF) PAIR_LATENCY_TABLE=$(PAIR_LATENCY)

PAIR_STAMPS := $(PAIR_BUILD_DIR)/stamps
PAIR_SETTINGS := PLATFORM_DIR THREADS PNR PNR_VERSION BLOCK_VIEWS CORE_PERIOD_PS

# $(call pair_stage,FOLDER,STAGE): run one stage script of the pair, its log beside its database
define pair_stage
	mkdir -p $(PAIR_BUILD_DIR)/$(1)
	$(PAIR_ENV) $(PNR) flow/mxu_pair/$(2).tcl > $(PAIR_BUILD_DIR)/$(1)/$(2).log 2>&1 || { tail -n 40 $(PAIR_BUILD_DIR)/$(1)/$(2).log; exit 1; }
	$(stamp_done)
endef

.PHONY: pair-synth pair-floorplan pair-floorplan-fails pair-place pair-route pair-final pair-flat-timing pair-flat-timing-grades pair-flat-timing-fails pair-latency \
  pair-bumps

# Synthesis, with the block as a black box
pair-synth: $(PAIR_NETLIST)

$(eval $(call stamp,$(PAIR_STAMPS)/synth,$(PAIR_RTL) $(PAIR_SDC) tools/synth_pair.tcl, \
  PAIR_SYNTH SYNTH_VERSION PLATFORM_DIR THREADS CORE_PERIOD_PS PAIR_CELL CELL,))

$(PAIR_NETLIST) $(PAIR_STAMPS)/synth.done &: $(PAIR_STAMPS)/synth
	mkdir -p $(PAIR_BUILD_DIR)/synth
	PAIR_BUILD_DIR=$(PAIR_BUILD_DIR) PAIR_SDC=$(PAIR_SDC) $(PAIR_SYNTH) 2>&1 | tee $(PAIR_BUILD_DIR)/synth/synth.log
	$(stamp_done)

# Floorplan, power grid and pins
pair-floorplan: $(PAIR_BUILD_DIR)/floorplan/pins.odb

$(eval $(call stamp,$(PAIR_STAMPS)/floorplan,flow/mxu_pair/floorplan.tcl $(PAIR_STAGE_SCRIPTS) $(PAIR_SDC) $(PAIR_LATENCY), \
  $(PAIR_SETTINGS),$(PAIR_STAMPS)/synth $(BLOCK_VIEW_STAMPS)))

$(PAIR_BUILD_DIR)/floorplan/floorplan.odb $(PAIR_STAMPS)/floorplan.done &: $(PAIR_STAMPS)/floorplan
	$(call pair_stage,floorplan,floorplan)

$(eval $(call stamp,$(PAIR_STAMPS)/pdn,flow/mxu_pair/pdn.tcl $(PAIR_STAGE_SCRIPTS),$(PAIR_SETTINGS) STRAP_PITCH_UM, \
  $(PAIR_STAMPS)/floorplan))

$(PAIR_BUILD_DIR)/floorplan/pdn.odb $(PAIR_STAMPS)/pdn.done &: $(PAIR_STAMPS)/pdn
	$(call pair_stage,floorplan,pdn)

$(eval $(call stamp,$(PAIR_STAMPS)/pins,flow/mxu_pair/pins.tcl $(PAIR_STAGE_SCRIPTS),$(PAIR_SETTINGS),$(PAIR_STAMPS)/pdn))

$(PAIR_BUILD_DIR)/floorplan/pins.odb $(PAIR_STAMPS)/pins.done &: $(PAIR_STAMPS)/pins
	$(call pair_stage,floorplan,pins)

# The floorplan must stop on a block view with one east pin moved to M6,
# which the north block would hold a quarter pitch off the M6 tracks
pair-floorplan-fails: $(PAIR_NETLIST) $(BLOCK_VIEW_FILES)
	mkdir -p $(PAIR_BUILD_DIR)/fails/floorplan
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("  PIN res_valid\n"); end = text.index("    END\n", start); \
	  x0, y0, x1, y1 = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[start:end]).groups(); \
	  centre = 0.016 + 0.064 * round(((float(y0) + float(y1)) / 2 - 0.016) / 0.064); \
	  pin = "  PIN res_valid\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M6 ;\n" \
	    "        RECT %s %.3f %s %.3f ;\n" % (x0, centre - 0.016, x1, centre + 0.016); \
	  open(sys.argv[2], "w").write(text[:start] + pin + text[end:])' \
	  $(BLOCK_LEF) $(PAIR_BUILD_DIR)/fails/m6_pin.lef
	! $(PAIR_ENV) BUILD_DIR=$(PAIR_BUILD_DIR)/fails BLOCK_LEF=$(PAIR_BUILD_DIR)/fails/m6_pin.lef \
	  $(PNR) flow/mxu_pair/floorplan.tcl > $(PAIR_BUILD_DIR)/fails/floorplan/floorplan.log 2>&1
	grep -q "^ERROR: 1 block pins off the pair's tracks, such as u_north/res_valid on M6" \
	  $(PAIR_BUILD_DIR)/fails/floorplan/floorplan.log

# Port buffers, clock buffers and repair
pair-place: $(PAIR_BUILD_DIR)/place/place.odb

$(eval $(call stamp,$(PAIR_STAMPS)/place,flow/mxu_pair/place.tcl $(PAIR_STAGE_SCRIPTS),$(PAIR_SETTINGS),$(PAIR_STAMPS)/pins))

$(PAIR_BUILD_DIR)/place/place.odb $(PAIR_BUILD_DIR)/place/place.def $(PAIR_STAMPS)/place.done &: $(PAIR_STAMPS)/place
	$(call pair_stage,place,place)

# Routing
pair-route: $(PAIR_BUILD_DIR)/route/route.odb

$(eval $(call stamp,$(PAIR_STAMPS)/route,flow/mxu_pair/route.tcl $(PAIR_STAGE_SCRIPTS) flow/lib/report.tcl, \
  $(PAIR_SETTINGS),$(PAIR_STAMPS)/place))

$(PAIR_BUILD_DIR)/route/route.odb $(PAIR_STAMPS)/route.done &: $(PAIR_STAMPS)/route
	$(call pair_stage,route,route)

# Fill, final database, netlist, parasitics, GDS and timing reports. The
# GDS merge reads relative paths from the DEF's folder, so the block's
# views are given in full.
PAIR_FINAL := $(PAIR_BUILD_DIR)/final
PAIR_TIMING_CASES := func-ss func-tt func-ff shift-ss shift-ff
PAIR_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(BLOCK_LEF))
PAIR_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

pair-final: $(PAIR_FINAL)/final.gds $(foreach case,$(PAIR_TIMING_CASES),$(PAIR_FINAL)/$(subst -,_,$(case))_summary.rpt) \
  $(PAIR_FINAL)/final.png

# Picture of the routed pair, with the blocks as their abstracts
$(eval $(call stamp,$(PAIR_STAMPS)/final_picture,scripts/layout_picture.tcl,PLATFORM_DIR,$(PAIR_STAMPS)/final))

$(PAIR_FINAL)/final.png $(PAIR_STAMPS)/final_picture.done &: $(PAIR_STAMPS)/final_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEFS=$(BLOCK_LEF) LAYOUT_DEF=$(PAIR_FINAL)/final.def \
	  LAYOUT_PNG=$(PAIR_FINAL)/final.png LAYOUT_WIRES=1 openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	  > $(PAIR_FINAL)/picture.log 2>&1 || { tail -n 20 $(PAIR_FINAL)/picture.log; exit 1; }
	$(stamp_done)

$(eval $(call stamp,$(PAIR_STAMPS)/final,flow/mxu_pair/final.tcl $(PAIR_STAGE_SCRIPTS) flow/lib/report.tcl, \
  $(PAIR_SETTINGS),$(PAIR_STAMPS)/route))

$(PAIR_FINAL)/final.odb $(PAIR_FINAL)/final.def $(PAIR_FINAL)/final.v $(PAIR_FINAL)/final.spef $(PAIR_STAMPS)/final.done &: $(PAIR_STAMPS)/final
	$(call pair_stage,final,final)

$(eval $(call stamp,$(PAIR_STAMPS)/final_gds,scripts/merge_gds.py,PLATFORM_DIR,$(PAIR_STAMPS)/final $(BLOCK_GDS_STAMP)))

$(PAIR_FINAL)/final.gds $(PAIR_STAMPS)/final_gds.done &: $(PAIR_STAMPS)/final_gds
	python3 scripts/merge_gds.py --def $(PAIR_FINAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PAIR_GDS_LEFS) \
	  --gds $(PAIR_GDS_CELLS) $(abspath $(BLOCK_GDS)) --empty $(SRAM_MACRO) --out $(PAIR_FINAL)/final.gds \
	  > $(PAIR_FINAL)/merge.log 2>&1 || { tail -n 20 $(PAIR_FINAL)/merge.log; exit 1; }
	$(stamp_done)

# $(call pair_report,MODE,CORNER): timing of the final database in one mode and corner
define pair_report
	$(PAIR_ENV) SDC=constraints/mxu_pair_$(1).sdc MODE=$(1) CORNER=$(2) $(PNR) flow/mxu_pair/report.tcl \
	  > $(PAIR_FINAL)/report_$(1)_$(2).log 2>&1 || { tail -n 40 $(PAIR_FINAL)/report_$(1)_$(2).log; exit 1; }
endef

PAIR_REPORT_SCRIPTS := flow/mxu_pair/report.tcl $(PAIR_STAGE_SCRIPTS) flow/lib/report.tcl $(PAIR_LATENCY)
$(foreach corner,ss tt ff,$(eval $(call stamp,$(PAIR_STAMPS)/report_func_$(corner),$(PAIR_REPORT_SCRIPTS) $(PAIR_SDC), \
  $(PAIR_SETTINGS),$(PAIR_STAMPS)/final)))
$(foreach corner,ss ff,$(eval $(call stamp,$(PAIR_STAMPS)/report_shift_$(corner),$(PAIR_REPORT_SCRIPTS) $(PAIR_SHIFT_SDC), \
  $(PAIR_SETTINGS),$(PAIR_STAMPS)/final)))

$(PAIR_FINAL)/func_%_summary.rpt $(PAIR_STAMPS)/report_func_%.done: $(PAIR_STAMPS)/report_func_%
	$(call pair_report,func,$*)
	$(stamp_done)

$(PAIR_FINAL)/shift_%_summary.rpt $(PAIR_STAMPS)/report_shift_%.done: $(PAIR_STAMPS)/report_shift_%
	$(call pair_report,shift,$*)
	$(stamp_done)

# Flat timing of the pair, every endpoint and once more the chain and
# pass-through paths between the two blocks, one session for each mode and
# corner, and of the block alone for comparison
PAIR_FLAT_DIR ?= $(PAIR_BUILD_DIR)/flat
# The flat timing runs at either grade's period on the one layout (make pair-flat-timing-grades)
FLAT_PERIOD_PS ?= $(CORE_PERIOD_PS)
FLAT_TIMING_HOOK ?= tools/hooks/timing.tcl
PAIR_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PAIR_NETLIST=$(PAIR_FINAL)/final.v \
  BLOCK_NETLIST=$(BLOCK_NETLIST) PAIR_SPEF=$(PAIR_FINAL)/final.spef PAIR_LATENCY_TABLE=$(PAIR_LATENCY)

# $(call flat_timing,MODE,CORNER,SDC,REPORT,BLOCK_PATHS,LATENCY_TABLE,PERIOD,TIMING_HOOK): one flat timing session
flat_timing = $(PAIR_FLAT_ENV) MODE=$(1) CORNER=$(2) SDC=$(3) BLOCK_SPEF=$(call block_spef,$(2)) REPORT=$(4) \
  CORE_PERIOD_PS=$(or $(7),$(FLAT_PERIOD_PS)) TIMING_HOOK=$(or $(8),$(FLAT_TIMING_HOOK)) \
  BLOCK_SPEF_PATHS="$(or $(5),u_north u_south)" LATENCY_TABLE=$(or $(6),$(PAIR_LATENCY)) \
  $(PNR) scripts/flat_timing.tcl > $(4:.rpt=.log) 2>&1

# The long-token pair is signed off at the base grade alone
pair-flat-timing-grades:
ifeq ($(OUTLINE),long)
	$(MAKE) --no-print-directory FLAT_PERIOD_PS=$(BASE_PERIOD_PS) PAIR_FLAT_DIR=$(PAIR_BUILD_DIR)/flat pair-flat-timing
else
	$(MAKE) --no-print-directory FLAT_PERIOD_PS=$(GRADE_1200_PERIOD_PS) PAIR_FLAT_DIR=$(PAIR_BUILD_DIR)/flat pair-flat-timing
endif
ifeq ($(OUTLINE),base)
	$(MAKE) --no-print-directory FLAT_PERIOD_PS=$(BASE_PERIOD_PS) PAIR_FLAT_DIR=$(PAIR_BUILD_DIR)/flat_base pair-flat-timing
endif

pair-flat-timing: $(foreach case,$(PAIR_TIMING_CASES),$(PAIR_FLAT_DIR)/$(case).rpt) \
  $(foreach corner,ss tt ff,$(PAIR_FLAT_DIR)/block-func-$(corner).rpt) pair-flat-timing-fails

$(PAIR_FLAT_DIR)/func-%.rpt: $(PAIR_FINAL)/final.v $(BLOCK_NETLIST) $(PAIR_SDC) $(PAIR_LATENCY) scripts/flat_timing.tcl $(FLAT_TIMING_HOOK) FORCE
	mkdir -p $(@D)
	$(call flat_timing,func,$*,$(PAIR_SDC),$@) || { tail -n 30 $(@:.rpt=.log); exit 1; }

$(PAIR_FLAT_DIR)/shift-%.rpt: $(PAIR_FINAL)/final.v $(BLOCK_NETLIST) $(PAIR_SHIFT_SDC) $(PAIR_LATENCY) scripts/flat_timing.tcl $(FLAT_TIMING_HOOK) FORCE
	mkdir -p $(@D)
	$(call flat_timing,shift,$*,$(PAIR_SHIFT_SDC),$@) || { tail -n 30 $(@:.rpt=.log); exit 1; }

$(PAIR_FLAT_DIR)/block-func-%.rpt: $(BLOCK_NETLIST) constraints/oise_mxu_func.sdc scripts/flat_timing.tcl $(FLAT_TIMING_HOOK) FORCE
	mkdir -p $(@D)
	LEVEL=block $(call flat_timing,func,$*,constraints/oise_mxu_func.sdc,$@) || { tail -n 30 $(@:.rpt=.log); exit 1; }

# The flat timing must fail when the south block's parasitics are read
# under a wrong instance path or left out, when the clock is tightened to
# 400 ps, when the latency table no longer fits the blocks, when one
# register's clock is stopped, and when the timer runs without its hook.
# Without the hook the reset copies that meet in the OR gates ahead of
# core_reset_seen are timed as switching together.
pair-flat-timing-fails: $(PAIR_FINAL)/final.v $(BLOCK_NETLIST) $(FLAT_TIMING_HOOK)
	mkdir -p $(PAIR_FLAT_DIR)/fails
	! $(call flat_timing,func,ss,$(PAIR_SDC),$(PAIR_FLAT_DIR)/fails/wrong_path.rpt,u_north u_middle)
	grep -q '^FAIL parasitics of u_middle' $(PAIR_FLAT_DIR)/fails/wrong_path.log
	! $(call flat_timing,func,ss,$(PAIR_SDC),$(PAIR_FLAT_DIR)/fails/north_only.rpt,u_north)
	grep -q '^FAIL .* drivers with loads' $(PAIR_FLAT_DIR)/fails/north_only.log
	! $(call flat_timing,func,ss,$(PAIR_SDC),$(PAIR_FLAT_DIR)/fails/tight_clock.rpt,,,400)
	grep -q '^FAIL setup' $(PAIR_FLAT_DIR)/fails/tight_clock.log
	sed 's/ss {clk {[0-9.]*/ss {clk {250.0/' $(PAIR_LATENCY) > $(PAIR_FLAT_DIR)/fails/stale_latency.sdc
	! $(call flat_timing,func,ss,$(PAIR_SDC),$(PAIR_FLAT_DIR)/fails/stale_latency.rpt,,$(PAIR_FLAT_DIR)/fails/stale_latency.sdc)
	grep -q '^FAIL register latency of clk at ss' $(PAIR_FLAT_DIR)/fails/stale_latency.log
	{ cat $(PAIR_SDC); echo 'set_case_analysis 0 [get_pins {u_south/$(CORE_PREFIX)u_axi_regs.core_reset_seen$$_DFF_P_/CLK}]'; } \
	  > $(PAIR_FLAT_DIR)/fails/stopped_clock.sdc
	! $(call flat_timing,func,ff,$(PAIR_FLAT_DIR)/fails/stopped_clock.sdc,$(PAIR_FLAT_DIR)/fails/stopped_clock.rpt)
	grep -q '^FAIL the constraints leave paths untimed: There is 1 unclocked register' $(PAIR_FLAT_DIR)/fails/stopped_clock.log
	: > $(PAIR_FLAT_DIR)/fails/no_hook.tcl
	! $(call flat_timing,func,ff,$(PAIR_SDC),$(PAIR_FLAT_DIR)/fails/joint_inputs.rpt,,,,$(PAIR_FLAT_DIR)/fails/no_hook.tcl)
	grep -q "^FAIL the timing hook leaves the timer taking a gate's inputs together" $(PAIR_FLAT_DIR)/fails/joint_inputs.log

# The blocks' register latency behind the pair's clock tree, which the
# pair's port budgets count from. Run it after a change of the block or of
# the pair's clock tree, and commit the outline's table with the port
# bounds of its sign-off configurations, which it writes from the table.
pair-latency: $(PAIR_FINAL)/final.v $(BLOCK_NETLIST)
	mkdir -p $(PAIR_FLAT_DIR)
	$(foreach corner,ss tt ff,LATENCY_OUT=$(PAIR_FLAT_DIR)/latency-$(corner).txt \
	  $(call flat_timing,func,$(corner),$(PAIR_SDC),$(PAIR_FLAT_DIR)/latency-$(corner).rpt) || \
	  { tail -n 30 $(PAIR_FLAT_DIR)/latency-$(corner).log; exit 1; };)
	python3 scripts/pair_latency_table.py --out $(PAIR_LATENCY) --outline $(OUTLINE) \
	  $(foreach corner,ss tt ff,$(PAIR_FLAT_DIR)/latency-$(corner).txt)
	$(foreach config,$(PAIR_CONFIGS),python3 scripts/pair_port_bounds.py $(PAIR_LATENCY) $(config);)

# Feed points of the pair's grid in its sign-off configurations, from the
# M9 straps of the routed pair and the block's outline
pair-bumps: $(PAIR_FINAL)/final.def
	python3 scripts/pair_bump_sources.py --def $(PAIR_FINAL)/final.def --lef $(BLOCK_LEF) --cell $(CELL) \
	  --midway $(PAIR_BUMP_MIDWAY) $(PAIR_CONFIGS)
