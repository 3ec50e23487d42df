# Release 1.1: the STATUS.DONE change on a patched copy of the frozen sources, and its
# metal-only layout on the base's final database

ECO_SRC := build/eco
ECO_STAMPS := build/eco_stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs design.json
ECO_SOURCES := $(shell find rtl tb model designs -type f -not -name '*.pyc' -not -path '*/__pycache__/*') design.json
ECO_DESIGN_JSON := $(ECO_SRC)/designs/oise_mxu.json
ECO_PAIR_JSON := $(ECO_SRC)/design.json

.PHONY: eco-source eco-final eco-views signoff-eco bench-eco

eco-source: $(ECO_STAMPS)/eco_source

# The copy is made again whenever a patch or a frozen source changes in content
$(ECO_STAMPS)/eco_source_inputs: FORCE
	python3 scripts/stamp.py $@ $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py

$(ECO_STAMPS)/eco_source: $(ECO_STAMPS)/eco_source_inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_DESIGN_JSON) $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_PAIR_JSON) $(ECO_SRC)
	touch $@

# The changed block: its function checks, its layout and views, and its sign-off
bench-eco: eco-source
	signoff run signoff/$(BLOCK)_eco.toml --only $(BENCH_CHECKS) --out build/signoff-bench-eco -j $(THREADS)

eco-final:
	$(MAKE) --no-print-directory LAYOUT=eco final

eco-views:
	$(MAKE) --no-print-directory LAYOUT=eco views

signoff-eco: eco-final
	signoff run signoff/$(BLOCK)_eco.toml --out build/signoff/$(BLOCK)_eco -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

ifeq ($(LAYOUT),eco)

# Synthesis of the patched RTL, the netlist that the change is proved equal to
$(RTL_FILES): $(ECO_STAMPS)/eco_source ;

# The change on the base's final database: spare cells rewired, touched nets routed again.
# The scan chains are the base's, since no flop was added or moved.
PLACED_NETLIST := $(BUILD_DIR)/final/final.v
CHECK_DIR := build/checks_eco
METAL_ECO_SCRIPTS := flow/$(BLOCK)/metal_eco.tcl flow/lib/metal_eco.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/scan.tcl

$(eval $(call stamp,$(STAMPS)/finish,$(METAL_ECO_SCRIPTS) $(BACKEND_SCRIPTS),$(LAYOUT_SETTINGS), \
  $(BASE_BUILD_DIR)/stamps/finish $(STAMPS)/synth))

$(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/final.v $(BUILD_DIR)/final/clock_latency.tsv \
  $(STAMPS)/finish.done &: $(STAMPS)/finish
	mkdir -p $(BUILD_DIR)/change $(BUILD_DIR)/final
	BASE_DB=$(BASE_BUILD_DIR)/final/final.odb $(LAYOUT_ENV) $(PNR) flow/$(BLOCK)/metal_eco.tcl \
	  > $(BUILD_DIR)/change/change.log 2>&1 || { tail -n 40 $(BUILD_DIR)/change/change.log; exit 1; }
	$(stamp_done)

endif

# Shapes of the change against the base, layer by layer, for the run record
.PHONY: eco-layer-report

eco-layer-report: $(BASE_BUILD_DIR)/final/final.gds build/$(BLOCK)_eco/final/final.gds scripts/layer_diff.py
	mkdir -p build/$(BLOCK)_eco/change
	$(or $(PYTHON_EXE),python3) scripts/layer_diff.py $(BASE_BUILD_DIR)/final/final.gds build/$(BLOCK)_eco/final/final.gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out build/$(BLOCK)_eco/change/layer_diff.tsv \
	  | tee build/$(BLOCK)_eco/change/layer_diff.txt
