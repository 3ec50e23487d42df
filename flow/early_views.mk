# Early views of the placed block, and the pair laid out and judged against them

EARLY_VIEWS_DIR := $(BUILD_DIR)/early_views
EARLY_PAIR_BUILD_DIR := build/mxu_pair$(OUTLINE_SUFFIX)_early
EARLY_VIEWS := $(EARLY_VIEWS_DIR)/$(CELL).lef $(foreach corner,$(VIEW_CORNERS),$(EARLY_VIEWS_DIR)/$(CELL)_$(corner).lib)

.PHONY: early-views early-pair

early-views: $(EARLY_VIEWS)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,$(STAMPS)/early_model_$(corner), \
  flow/$(BLOCK)/early_views.tcl $(BACKEND_SCRIPTS) tools/hooks/views.tcl constraints/$(BLOCK)_func.sdc, \
  $(LAYOUT_SETTINGS),$(STAMPS)/place)))

$(EARLY_VIEWS_DIR)/$(CELL)_%.lib $(STAMPS)/early_model_%.done: $(STAMPS)/early_model_%
	mkdir -p $(EARLY_VIEWS_DIR)
	VIEW_CORNER=$* $(LAYOUT_ENV) $(PNR) flow/$(BLOCK)/early_views.tcl > $(EARLY_VIEWS_DIR)/model_$*.log 2>&1 \
	  || { tail -n 40 $(EARLY_VIEWS_DIR)/model_$*.log; exit 1; }
	$(stamp_done)

$(EARLY_VIEWS_DIR)/$(CELL).lef: | $(EARLY_VIEWS_DIR)/$(CELL)_ss.lib ;

# The pair's synthesis and placement run in a folder of their own, so that
# the views of the routed block never meet these. Each pair configuration
# of the outline judges them (build/signoff-early-pair, -pair-1200 and
# -pair-compact-1200).
define early_pair_run
	signoff run $(1) --early $(EARLY_PAIR_BUILD_DIR)/place/place.def -D block_views=$(EARLY_VIEWS_DIR) \
	  --out build/signoff-early-$(subst _,-,$(patsubst signoff/mxu_%.toml,%,$(1))) -j $(THREADS)

endef

early-pair: $(EARLY_VIEWS)
	$(MAKE) --no-print-directory PAIR_BUILD_DIR=$(EARLY_PAIR_BUILD_DIR) BLOCK_VIEWS=$(EARLY_VIEWS_DIR) \
	  BLOCK_VIEW_STAMPS="$(addprefix $(STAMPS)/early_model_,$(VIEW_CORNERS))" pair-place
	$(foreach config,$(PAIR_CONFIGS),$(call early_pair_run,$(config)))
