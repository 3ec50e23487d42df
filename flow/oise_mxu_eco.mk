# Release 1.1: the STATUS.DONE change on a patched copy of the frozen sources

ECO_SRC := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs design.json
ECO_SOURCES := $(shell find rtl tb model designs -type f -not -name '*.pyc' -not -path '*/__pycache__/*') design.json
ECO_DESIGN_JSON := $(ECO_SRC)/designs/oise_mxu.json
ECO_PAIR_JSON := $(ECO_SRC)/design.json

.PHONY: eco-source

eco-source: $(STAMPS)/eco_source

# The copy is made again whenever a patch or a frozen source changes in content
$(STAMPS)/eco_source_inputs: FORCE
	python3 scripts/stamp.py $@ $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py

$(STAMPS)/eco_source: $(STAMPS)/eco_source_inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/tests/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_DESIGN_JSON) $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_PAIR_JSON) $(ECO_SRC)
	touch $@
