# Layout of the block through placement

LAYOUT_SCRIPTS := flow/lib/setup.tcl flow/lib/scan.tcl
LAYOUT_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT)
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# $(call layout_stage,FOLDER,STAGE): run one stage script, its log beside its database
define layout_stage
	mkdir -p $(BUILD_DIR)/$(1)
	$(LAYOUT_ENV) $(PNR) flow/$(BLOCK)/$(2).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1 || { tail -n 40 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
endef

.PHONY: floorplan place floorplan-check floorplan-check-fails layout-picture

floorplan: $(BUILD_DIR)/floorplan/pins.odb

$(BUILD_DIR)/floorplan/floorplan.odb: flow/$(BLOCK)/floorplan.tcl $(LAYOUT_SCRIPTS) $(NETLIST) $(SDC)
	$(call layout_stage,floorplan,floorplan)

$(BUILD_DIR)/floorplan/pdn.odb: flow/$(BLOCK)/pdn.tcl $(LAYOUT_SCRIPTS) $(BUILD_DIR)/floorplan/floorplan.odb
	$(call layout_stage,floorplan,pdn)

$(BUILD_DIR)/floorplan/pins.odb: flow/$(BLOCK)/pins.tcl $(LAYOUT_SCRIPTS) $(BUILD_DIR)/floorplan/pdn.odb
	$(call layout_stage,floorplan,pins)

place: $(BUILD_DIR)/place/place.odb layout-picture

$(BUILD_DIR)/place/place.odb: flow/$(BLOCK)/place.tcl $(LAYOUT_SCRIPTS) $(BUILD_DIR)/floorplan/pins.odb
	$(call layout_stage,place,place)

$(BUILD_DIR)/place/place.def $(BUILD_DIR)/place/place.v $(BUILD_DIR)/place/chains.txt: $(BUILD_DIR)/place/place.odb ;

# Picture of the placed block
layout-picture: $(BUILD_DIR)/place/place.png

$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

# Floorplan and scan targets on the placed block
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(PLATFORM_LEFS) --flow-dir flow \
  --floorplan-def $(BUILD_DIR)/floorplan/floorplan.def --chains $(BUILD_DIR)/place/chains.txt

floorplan-check: $(BUILD_DIR)/place/place.odb floorplan-check-fails
	$(FLOORPLAN_CHECK) --placed-def $(BUILD_DIR)/place/place.def | tee $(BUILD_DIR)/place/floorplan_check.txt

# The check must fail on a copy of the layout with one south pin moved by ten tracks
floorplan-check-fails: $(BUILD_DIR)/place/place.odb
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("- pt_out[0] + NET"); end = text.index(";", start); \
	  pin = re.sub(r"FIXED \( (\d+) ", lambda m: "FIXED ( %d " % (int(m.group(1)) + 480), text[start:end]); \
	  open(sys.argv[2], "w").write(text[:start] + pin + text[end:])' \
	  $(BUILD_DIR)/place/place.def $(BUILD_DIR)/place/moved_pin.def
	! $(FLOORPLAN_CHECK) --placed-def $(BUILD_DIR)/place/moved_pin.def > $(BUILD_DIR)/place/moved_pin_check.txt
	grep -q '^FAIL south pins at the x and layer of their north pins' $(BUILD_DIR)/place/moved_pin_check.txt
