# Outlines of the block. OUTLINE=base is release 1.3's outline, signed off at both speed grades,
# and OUTLINE=compact the release 1.4 derivative for the 1,200 MHz grade (Oise-MXU specification,
# section Release 1.4). Both run the same scripts on the same netlist.
OUTLINE ?= base

ifeq ($(OUTLINE),base)
OUTLINE_SUFFIX :=
DIE_WIDTH := 231.552
DIE_HEIGHT := 144.72
PIN_ORDER := flow/oise_mxu/pin_order.txt
STRAP_PITCH_UM := 5.4
BAND_DEPTH_UM := 40.0
PLACE_DENSITY := 0.6
START_UTILIZATION_PCT := 54.5
VIEW_SDCS := func shift 1200_func 1200_shift
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := _compact
DIE_WIDTH := 203.904
DIE_HEIGHT := 127.44
PIN_ORDER := flow/oise_mxu/pin_order_compact.txt
STRAP_PITCH_UM := 4.32
BAND_DEPTH_UM := 28.0
PLACE_DENSITY := 0.68
START_UTILIZATION_PCT := 70.5
VIEW_SDCS := 1200_func 1200_shift
else
$(error OUTLINE is $(OUTLINE), expected base or compact)
endif

# VIEW_SDCS names the hand-off constraints: both speed grades' on release 1.3's outline, and the
# 1,200 MHz grade's alone on the compact one, which is signed off at that grade only.
OUTLINE_SETTINGS := OUTLINE DIE_WIDTH DIE_HEIGHT PIN_ORDER STRAP_PITCH_UM BAND_DEPTH_UM PLACE_DENSITY
export OUTLINE DIE_WIDTH DIE_HEIGHT PIN_ORDER STRAP_PITCH_UM BAND_DEPTH_UM PLACE_DENSITY
