# Layout of the block through placement

LAYOUT_SCRIPTS := flow/lib/setup.tcl flow/lib/scan.tcl

# The outline's settings (flow/outlines.mk) reach the scripts through the environment
LAYOUT_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef

LAYOUT_SETTINGS := PLATFORM_DIR THREADS PNR PNR_VERSION CORE_PERIOD_PS

# $(call layout_stage,FOLDER,STAGE): run one stage script, its log beside its database
define layout_stage
	mkdir -p $(BUILD_DIR)/$(1)
	$(LAYOUT_ENV) $(PNR) flow/$(BLOCK)/$(2).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1 || { tail -n 40 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
	$(stamp_done)
endef

.PHONY: floorplan place floorplan-check floorplan-check-fails layout-picture

floorplan: $(BUILD_DIR)/floorplan/pins.odb

$(eval $(call stamp,$(STAMPS)/floorplan,flow/$(BLOCK)/floorplan.tcl $(LAYOUT_SCRIPTS) $(SDC), \
  $(LAYOUT_SETTINGS) DIE_WIDTH DIE_HEIGHT,$(STAMPS)/synth))

$(BUILD_DIR)/floorplan/floorplan.odb $(BUILD_DIR)/floorplan/floorplan.def $(STAMPS)/floorplan.done &: $(STAMPS)/floorplan
	$(call layout_stage,floorplan,floorplan)

$(eval $(call stamp,$(STAMPS)/pdn,flow/$(BLOCK)/pdn.tcl flow/lib/setup.tcl,$(LAYOUT_SETTINGS) STRAP_PITCH_UM,$(STAMPS)/floorplan))

$(BUILD_DIR)/floorplan/pdn.odb $(STAMPS)/pdn.done &: $(STAMPS)/pdn
	$(call layout_stage,floorplan,pdn)

$(eval $(call stamp,$(STAMPS)/pins,flow/$(BLOCK)/pins.tcl $(PIN_ORDER) flow/lib/setup.tcl, \
  $(LAYOUT_SETTINGS),$(STAMPS)/pdn))

$(BUILD_DIR)/floorplan/pins.odb $(BUILD_DIR)/floorplan/pin_positions.txt $(STAMPS)/pins.done &: $(STAMPS)/pins
	$(call layout_stage,floorplan,pins)

place: $(BUILD_DIR)/place/place.odb layout-picture

$(eval $(call stamp,$(STAMPS)/place,flow/$(BLOCK)/place.tcl flow/lib/spares.tcl flow/lib/clock.tcl $(LAYOUT_SCRIPTS), \
  $(LAYOUT_SETTINGS) BAND_DEPTH_UM PLACE_DENSITY,$(STAMPS)/pins))

$(BUILD_DIR)/place/place.odb $(BUILD_DIR)/place/place.def $(BUILD_DIR)/place/place.v $(BUILD_DIR)/place/chains.txt \
  $(STAMPS)/place.done &: $(STAMPS)/place
	$(call layout_stage,place,place)

# Picture of the placed block
layout-picture: $(BUILD_DIR)/place/place.png

$(eval $(call stamp,$(STAMPS)/place_picture,scripts/layout_picture.tcl,PLATFORM_DIR,$(STAMPS)/place))

$(BUILD_DIR)/place/place.png $(STAMPS)/place_picture.done &: $(STAMPS)/place_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD_DIR)/place/place.def LAYOUT_PNG=$(BUILD_DIR)/place/place.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/place/picture.log; exit 1; }
	$(stamp_done)

# Floorplan and scan targets on the placed block, each outline against its own die, pin order,
# starting utilization and band depth (flow/outlines.mk)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --outline $(OUTLINE) --lef $(PLATFORM_LEFS) --die $(DIE_WIDTH) $(DIE_HEIGHT) \
  --utilization-pct $(START_UTILIZATION_PCT) --utilization-tolerance $(UTILIZATION_TOLERANCE) --band-depth $(BAND_DEPTH_UM)
FLOORPLAN_INPUTS = --floorplan-def $(BUILD_DIR)/floorplan/floorplan.def --placed-def $(BUILD_DIR)/place/place.def \
  --chains $(BUILD_DIR)/place/chains.txt --flow-dir flow --pin-order $(PIN_ORDER)

floorplan-check: $(BUILD_DIR)/place/place.odb floorplan-check-fails
	$(FLOORPLAN_CHECK) $(FLOORPLAN_INPUTS) | tee $(BUILD_DIR)/place/floorplan_check.txt

# Each check of the script must fail on its own damaged copy of the inputs
floorplan-check-fails: $(BUILD_DIR)/place/place.odb
	python3 scripts/check_floorplan_fails.py $(FLOORPLAN_INPUTS) --out-dir $(BUILD_DIR)/place/fails --jobs $(THREADS) \
	  -- $(FLOORPLAN_CHECK) | tee $(BUILD_DIR)/place/floorplan_check_fails.txt

# Clock tree, routing, ECO, fill and hand-off views

BACKEND_SCRIPTS := $(LAYOUT_SCRIPTS) flow/lib/corners.tcl flow/lib/report.tcl
GDS_DIR := $(PLATFORM_DIR)/gds
VIEW_CORNERS := ss tt ff

.PHONY: cts route route-pictures eco finish final views

cts: $(BUILD_DIR)/cts/cts.odb

$(eval $(call stamp,$(STAMPS)/cts,flow/$(BLOCK)/cts.tcl flow/lib/clock.tcl $(BACKEND_SCRIPTS) tools/hooks/cts.tcl, \
  $(LAYOUT_SETTINGS),$(STAMPS)/place))

$(BUILD_DIR)/cts/cts.odb $(STAMPS)/cts.done &: $(STAMPS)/cts
	$(call layout_stage,cts,cts)

route: $(BUILD_DIR)/route/route.odb route-pictures

$(eval $(call stamp,$(STAMPS)/groute,flow/$(BLOCK)/groute.tcl $(BACKEND_SCRIPTS),$(LAYOUT_SETTINGS),$(STAMPS)/cts))

$(BUILD_DIR)/route/groute.odb $(BUILD_DIR)/route/groute.def $(BUILD_DIR)/route/groute.segments \
  $(STAMPS)/groute.done &: $(STAMPS)/groute
	$(call layout_stage,route,groute)

$(eval $(call stamp,$(STAMPS)/route,flow/$(BLOCK)/route.tcl $(BACKEND_SCRIPTS),$(LAYOUT_SETTINGS),$(STAMPS)/groute))

$(BUILD_DIR)/route/route.odb $(STAMPS)/route.done &: $(STAMPS)/route
	$(call layout_stage,route,route)

# Congestion map and picture of the globally routed block
route-pictures: $(BUILD_DIR)/route/congestion.png $(BUILD_DIR)/route/groute.png

$(eval $(call stamp,$(STAMPS)/congestion_map,scripts/congestion_map.py,PLATFORM_DIR,$(STAMPS)/groute))

$(BUILD_DIR)/route/congestion.png $(STAMPS)/congestion_map.done &: $(STAMPS)/congestion_map
	python3 scripts/congestion_map.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef \
	  --def $(BUILD_DIR)/route/groute.def --segments $(BUILD_DIR)/route/groute.segments --gcell 0.57 \
	  --png $(BUILD_DIR)/route/congestion.png --report $(BUILD_DIR)/route/congestion.txt
	$(stamp_done)

$(eval $(call stamp,$(STAMPS)/groute_picture,scripts/layout_picture.tcl,PLATFORM_DIR,$(STAMPS)/groute))

$(BUILD_DIR)/route/groute.png $(STAMPS)/groute_picture.done &: $(STAMPS)/groute_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD_DIR)/route/groute.def LAYOUT_PNG=$(BUILD_DIR)/route/groute.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/route/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/route/picture.log; exit 1; }
	$(stamp_done)

# Static drop of the grid after the tree, every cell at one activity, to compare grids and
# densities before routing (Oise-MXU specification, section Release 1.4)
.PHONY: placed-ir

placed-ir: $(BUILD_DIR)/cts/placed_ir.rpt

$(eval $(call stamp,$(STAMPS)/placed_ir,scripts/placed_ir.tcl flow/lib/setup.tcl flow/lib/corners.tcl,$(LAYOUT_SETTINGS),$(STAMPS)/cts))

$(BUILD_DIR)/cts/placed_ir.rpt $(STAMPS)/placed_ir.done &: $(STAMPS)/placed_ir
	LAYOUT_DB=$(BUILD_DIR)/cts/cts.odb IR_REPORT=$(BUILD_DIR)/cts/placed_ir.rpt $(LAYOUT_ENV) $(PNR) scripts/placed_ir.tcl \
	  > $(BUILD_DIR)/cts/placed_ir.log 2>&1 || { tail -n 20 $(BUILD_DIR)/cts/placed_ir.log; exit 1; }
	grep 'Percentage drop' $(BUILD_DIR)/cts/placed_ir.rpt
	$(stamp_done)

eco: $(BUILD_DIR)/eco/eco.odb

$(eval $(call stamp,$(STAMPS)/eco,flow/$(BLOCK)/eco.tcl flow/lib/eco.tcl $(BACKEND_SCRIPTS) tools/hooks/hold.tcl, \
  $(LAYOUT_SETTINGS),$(STAMPS)/route))

$(BUILD_DIR)/eco/eco.odb $(STAMPS)/eco.done &: $(STAMPS)/eco
	$(call layout_stage,eco,eco)

# Fill, the final database and DEF, and the GDS with the kit's cell layouts.
# The SRAM has no layout and stays an empty cell.
finish: $(BUILD_DIR)/final/final.gds

$(eval $(call stamp,$(STAMPS)/finish,flow/$(BLOCK)/finish.tcl flow/lib/clock.tcl $(BACKEND_SCRIPTS),$(LAYOUT_SETTINGS),$(STAMPS)/eco))

$(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/final.v $(BUILD_DIR)/final/clock_latency.tsv \
  $(STAMPS)/finish.done &: $(STAMPS)/finish
	$(call layout_stage,final,finish)

$(eval $(call stamp,$(STAMPS)/final_gds,scripts/merge_gds.py,PLATFORM_DIR,$(STAMPS)/finish))

$(BUILD_DIR)/final/final.gds $(STAMPS)/final_gds.done &: $(STAMPS)/final_gds
	python3 scripts/merge_gds.py --def $(BUILD_DIR)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) \
	  --gds $(foreach vt,R L SL,$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) --empty $(SRAM_MACRO) --out $(BUILD_DIR)/final/final.gds \
	  > $(BUILD_DIR)/final/merge_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/final/merge_gds.log; exit 1; }
	$(stamp_done)

$(eval $(call stamp,$(STAMPS)/final_picture,scripts/layout_picture.tcl,PLATFORM_DIR,$(STAMPS)/finish))

$(BUILD_DIR)/final/final.png $(STAMPS)/final_picture.done &: $(STAMPS)/final_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD_DIR)/final/final.def LAYOUT_PNG=$(BUILD_DIR)/final/final.png \
	  LAYOUT_WIRES=1 openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/final/picture.log; exit 1; }
	$(stamp_done)

# Routed picture for the documents, at 640 pixels for release 1.3's 231.552 um width, so that
# both outlines share one scale (doc/images/oise_mxu_routed.png, oise_mxu_compact_routed.png)
.PHONY: doc-picture

doc-picture: $(STAMPS)/finish.done
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD_DIR)/final/final.def \
	  LAYOUT_PNG=doc/images/$(BLOCK)$(OUTLINE_SUFFIX)_routed.png LAYOUT_WIRES=1 \
	  LAYOUT_WIDTH=$$(python3 -c 'print(round(640 * $(DIE_WIDTH) / 231.552))') \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/final/doc_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/final/doc_picture.log; exit 1; }
	convert doc/images/$(BLOCK)$(OUTLINE_SUFFIX)_routed.png -colors 64 PNG8:doc/images/$(BLOCK)$(OUTLINE_SUFFIX)_routed.png

# Floorplan picture for the README: SRAMs by name and the units' regions, no wires
$(eval $(call stamp,$(STAMPS)/floorplan_picture,scripts/block_picture.py,PLATFORM_DIR,$(STAMPS)/finish))

$(BUILD_DIR)/final/floorplan.png $(STAMPS)/floorplan_picture.done &: $(STAMPS)/floorplan_picture
	python3 scripts/block_picture.py $(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/floorplan.png \
	  --macro-lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef > $(BUILD_DIR)/final/floorplan_picture.log
	$(stamp_done)

# The same picture for the documents, at 900 pixels for release 1.3's 231.552 um width, so that
# every outline shares one scale (doc/images/oise_mxu_floorplan.png, oise_mxu_compact_floorplan.png,
# oise_mxu_long_floorplan.png)
.PHONY: doc-floorplan-picture

doc-floorplan-picture: $(STAMPS)/finish.done
	python3 scripts/block_picture.py $(BUILD_DIR)/final/final.def doc/images/$(BLOCK)$(OUTLINE_SUFFIX)_floorplan.png \
	  --macro-lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef --width $$(python3 -c 'print(round(900 * $(DIE_WIDTH) / 231.552))') \
	  > $(BUILD_DIR)/final/doc_floorplan_picture.log

final: finish views $(BUILD_DIR)/final/final.png $(BUILD_DIR)/final/floorplan.png

# Hand-off views: Liberty and SPEF at each corner, LEF, netlist, the
# constraints of both modes at each speed grade of the outline (VIEW_SDCS)
# as resolved on the layout (the base grade's as BLOCK_MODE.sdc, the
# 1,200 MHz grade's as BLOCK_1200_MODE.sdc), and the pin order
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(CELL)_$(corner).lib) \
  $(foreach sdc,$(VIEW_SDCS),$(BUILD_DIR)/views/$(CELL)_$(sdc).sdc) $(BUILD_DIR)/views/pin_order.txt

views: $(VIEWS)

# Each corner's model and each mode's constraints have a stamp of their own
VIEW_SCRIPTS := flow/$(BLOCK)/views.tcl $(BACKEND_SCRIPTS) tools/hooks/views.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,$(STAMPS)/model_$(corner), \
  $(VIEW_SCRIPTS) constraints/$(BLOCK)_func.sdc,$(LAYOUT_SETTINGS),$(STAMPS)/finish)))
$(foreach sdc,$(VIEW_SDCS),$(eval $(call stamp,$(STAMPS)/sdc_$(sdc), \
  $(VIEW_SCRIPTS) constraints/$(BLOCK)_$(lastword $(subst _, ,$(sdc))).sdc,$(LAYOUT_SETTINGS) BASE_PERIOD_PS GRADE_1200_PERIOD_PS,$(STAMPS)/finish)))

$(BUILD_DIR)/views/$(CELL)_%.lib $(BUILD_DIR)/views/$(CELL)_%.spef $(STAMPS)/model_%.done: $(STAMPS)/model_%
	mkdir -p $(BUILD_DIR)/views
	VIEW_CORNER=$* VIEW_MODE=func VIEW_KIND=model $(LAYOUT_ENV) $(PNR) flow/$(BLOCK)/views.tcl > $(BUILD_DIR)/views/model_$*.log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/views/model_$*.log; exit 1; }
	$(stamp_done)

$(BUILD_DIR)/views/$(CELL)_%.sdc $(STAMPS)/sdc_%.done: $(STAMPS)/sdc_%
	mkdir -p $(BUILD_DIR)/views
	VIEW_CORNER=ss VIEW_MODE=$(lastword $(subst _, ,$*)) VIEW_KIND=sdc VIEW_SDC_NAME=$(CELL)_$* \
	  $(LAYOUT_ENV) CORE_PERIOD_PS=$(if $(filter 1200_%,$*),$(GRADE_1200_PERIOD_PS),$(BASE_PERIOD_PS)) \
	  $(PNR) flow/$(BLOCK)/views.tcl > $(BUILD_DIR)/views/sdc_$*.log 2>&1 || { tail -n 40 $(BUILD_DIR)/views/sdc_$*.log; exit 1; }
	$(stamp_done)

$(eval $(call stamp,$(STAMPS)/views_pin_order,$(PIN_ORDER),,))

$(BUILD_DIR)/views/pin_order.txt $(STAMPS)/views_pin_order.done &: $(STAMPS)/views_pin_order
	mkdir -p $(BUILD_DIR)/views
	cp $(PIN_ORDER) $(BUILD_DIR)/views/pin_order.txt
	$(stamp_done)

# Scan chains traced from the views' netlist, as ScanDEF
SCAN_DEF := $(BUILD_DIR)/views/$(CELL).scandef
SCAN_TRACE = python3 scripts/write_scandef.py --lef $(PLATFORM_LEFS) --top $(CELL)

$(eval $(call stamp,$(STAMPS)/views_scandef,scripts/write_scandef.py,PLATFORM_DIR,$(STAMPS)/model_ss))

$(SCAN_DEF) $(STAMPS)/views_scandef.done &: $(STAMPS)/views_scandef
	$(SCAN_TRACE) --netlist $(BUILD_DIR)/views/$(CELL).v --out $(SCAN_DEF) | tee $(BUILD_DIR)/views/scandef.log
	$(stamp_done)

# Hand-off folder: the views above with the merged GDS, the pin positions as placed, the scan
# chains, and a manifest that names the run (RUN=r2) and the commit that made them
RUN ?= unnamed
HANDOFF_FILES := $(VIEWS) $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(CELL)_$(corner).spef) \
  $(BUILD_DIR)/views/$(CELL).lef $(BUILD_DIR)/views/$(CELL).v $(BUILD_DIR)/views/$(CELL).gds \
  $(BUILD_DIR)/views/pin_positions.txt $(SCAN_DEF)

views: $(BUILD_DIR)/views/manifest.csv

# The SS session writes the LEF and the netlist too
$(BUILD_DIR)/views/$(CELL).lef $(BUILD_DIR)/views/$(CELL).v: | $(BUILD_DIR)/views/$(CELL)_ss.lib ;

$(eval $(call stamp,$(STAMPS)/views_gds,,,$(STAMPS)/final_gds))

$(BUILD_DIR)/views/$(CELL).gds $(STAMPS)/views_gds.done &: $(STAMPS)/views_gds
	mkdir -p $(BUILD_DIR)/views
	cp $(BUILD_DIR)/final/final.gds $(BUILD_DIR)/views/$(CELL).gds
	$(stamp_done)

$(eval $(call stamp,$(STAMPS)/views_pin_positions,,,$(BUILD_DIR)/stamps/pins))

$(BUILD_DIR)/views/pin_positions.txt $(STAMPS)/views_pin_positions.done &: $(STAMPS)/views_pin_positions
	mkdir -p $(BUILD_DIR)/views
	cp $(BUILD_DIR)/floorplan/pin_positions.txt $(BUILD_DIR)/views/pin_positions.txt
	$(stamp_done)

# The manifest names the commit at which it was written, which is not part of its stamp
$(eval $(call stamp,$(STAMPS)/views_manifest,scripts/views_manifest.py,RUN, \
  $(addprefix $(STAMPS)/,$(addprefix model_,$(VIEW_CORNERS)) $(addprefix sdc_,$(VIEW_SDCS)) views_pin_order views_gds views_pin_positions \
  views_scandef)))

$(BUILD_DIR)/views/manifest.csv $(STAMPS)/views_manifest.done &: $(STAMPS)/views_manifest
	python3 scripts/views_manifest.py --run $(RUN) --commit "$$(git describe --always --dirty)" \
	  --out $(BUILD_DIR)/views/manifest.csv $(HANDOFF_FILES)
	$(stamp_done)

# Clock insertion window, skew and port-register spread on the final layout
CLOCK_LATENCIES := $(BUILD_DIR)/final/clock_latency.tsv

.PHONY: check-clocks selftest-clocks

check-clocks: $(CLOCK_LATENCIES) selftest-clocks
	python3 scripts/check_clock_window.py $< | tee $(BUILD_DIR)/final/clock_check.txt

# The check must fail when one port register at FF stands 60 ps later
selftest-clocks: $(CLOCK_LATENCIES)
	awk -F '\t' 'BEGIN { OFS = "\t" } !done && $$2 == "ff" && $$4 == "1" { $$3 += 60; done = 1 } { print }' $< \
	  > $(BUILD_DIR)/final/clock_latency_late.tsv
	! python3 scripts/check_clock_window.py $(BUILD_DIR)/final/clock_latency_late.tsv > $(BUILD_DIR)/final/clock_check_late.txt
	grep -q '^FAIL .* at ff: .* port registers within 25 ps of the mean' $(BUILD_DIR)/final/clock_check_late.txt

# Hold delay cells of the routed block, by the endpoints they serve
.PHONY: report-delay-cells

report-delay-cells: $(BUILD_DIR)/final/delay_cells.txt

$(eval $(call stamp,$(STAMPS)/delay_cells,scripts/delay_cells.tcl $(BACKEND_SCRIPTS),$(LAYOUT_SETTINGS),$(STAMPS)/finish))

$(BUILD_DIR)/final/delay_cells.txt $(STAMPS)/delay_cells.done &: $(STAMPS)/delay_cells
	$(LAYOUT_ENV) $(PNR) scripts/delay_cells.tcl > $(BUILD_DIR)/final/delay_cells.log 2>&1 || { tail -n 20 $(BUILD_DIR)/final/delay_cells.log; exit 1; }
	cat $(BUILD_DIR)/final/delay_cells.txt
	$(stamp_done)

# Power of a sign-off run by cell class and unit (POWER_SIGNOFF_DIR=build/signoff-power for
# another run). A later run of the sign-off command empties its folder, this table included.
.PHONY: power-breakdown

POWER_SIGNOFF_DIR ?= build/signoff/$(notdir $(BUILD_DIR))
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(PLATFORM_LEFS) --def $(BUILD_DIR)/final/final.def \
  --delay-cells $(BUILD_DIR)/final/delay_cells.tsv

power-breakdown: $(BUILD_DIR)/final/delay_cells.txt selftest-power-breakdown
	$(POWER_BREAKDOWN) --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv --report $(POWER_SIGNOFF_DIR)/report.json \
	  --out $(POWER_SIGNOFF_DIR)/power_breakdown

# Port slacks of each timing model against its extracted netlist, in both modes. Both sides
# read the kit's libraries of the corner as the views do, since the driving cells come from them.
kit_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
corner_process = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
MODEL_CHECK_JOBS ?= 1
MODEL_CHECK = python3 scripts/check_timing_model.py --top $(CELL) --netlist $(BUILD_DIR)/views/$(CELL).v --jobs $(MODEL_CHECK_JOBS) \
  --libs $(call kit_libs,$(call corner_process,$(1))) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib \
  --spef $(BUILD_DIR)/views/$(CELL)_$(1).spef
MODEL_MODES := --mode func constraints/$(BLOCK)_func.sdc --mode shift constraints/$(BLOCK)_shift.sdc flow_scan_free=1 \
  --mode scan_free constraints/$(BLOCK)_func.sdc flow_scan_free=1

# The views are written with scan_en free, as the layout flow leaves it, and shift is compared
# with scan_en free on both sides too. With scan_en held at 1 the timer passes no edge through a
# clock gate, so the netlist side would lose every register behind a gate (the result port's
# output registers, the last flops of scan_out[10] to [14]), while the model keeps them. The
# sign-off command times shift with the gates open. The third setting is func with scan_en free.
.PHONY: check-models selftest-models $(foreach corner,$(VIEW_CORNERS),check-models-$(corner))

check-models: $(foreach corner,$(VIEW_CORNERS),check-models-$(corner)) selftest-models

$(foreach corner,$(VIEW_CORNERS),check-models-$(corner)): check-models-%: $(VIEWS)
	$(call MODEL_CHECK,$*) $(MODEL_MODES) --model $(BUILD_DIR)/views/$(CELL)_$*.lib --corner $* \
	  --out-dir $(BUILD_DIR)/views/check_$* | tee $(BUILD_DIR)/views/check_$*.txt

# The check must fail on the SS model against the FF netlist, and on a table cut short
selftest-models: $(VIEWS)
	! $(call MODEL_CHECK,ff) --mode func constraints/$(BLOCK)_func.sdc --model $(BUILD_DIR)/views/$(CELL)_ss.lib \
	  --corner ss-on-ff --out-dir $(BUILD_DIR)/views/check_ss_on_ff > $(BUILD_DIR)/views/check_ss_on_ff.txt
	grep -q '^FAIL ss-on-ff func: worst difference' $(BUILD_DIR)/views/check_ss_on_ff.txt
	head -n 100 $(BUILD_DIR)/views/check_ss_on_ff/func/model.tsv > $(BUILD_DIR)/views/check_ss_on_ff/func/model_cut.tsv
	mv $(BUILD_DIR)/views/check_ss_on_ff/func/model_cut.tsv $(BUILD_DIR)/views/check_ss_on_ff/func/model.tsv
	! $(call MODEL_CHECK,ff) --mode func constraints/$(BLOCK)_func.sdc --model $(BUILD_DIR)/views/$(CELL)_ss.lib \
	  --corner cut --reuse --out-dir $(BUILD_DIR)/views/check_ss_on_ff > $(BUILD_DIR)/views/check_cut.txt
	grep -q 'model.tsv stops before its end line' $(BUILD_DIR)/views/check_cut.txt
	grep -q '^FAIL port slacks of the model .* at cut: the comparison did not run' $(BUILD_DIR)/views/check_cut.txt
