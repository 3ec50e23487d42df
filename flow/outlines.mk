# Outlines of the block. OUTLINE=base is release 1.3's outline, signed off at both speed grades,
# OUTLINE=compact the release 1.4 derivative for the 1,200 MHz grade (Oise-MXU specification,
# section Release 1.4), and OUTLINE=long the release 1.5 derivative with 256 x 256 SRAMs, a cell
# of its own signed off at 938 ps (section Release 1.5). The first two run the same scripts on the
# same netlist, and the third on its own netlist.
OUTLINE ?= base
CELL := oise_mxu
PAIR_CELL := mxu_pair
PAIR_RTL := rtl/oise_mxu.sv rtl/mxu_pair.sv
CORE_PREFIX :=
SRAM_MACRO := fakeram7_64x256
RESET_X_TB := reset_x_tb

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
PAIR_BUMP_MIDWAY := u_south u_south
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
PAIR_BUMP_MIDWAY := u_north u_north
else ifeq ($(OUTLINE),long)
OUTLINE_SUFFIX := _long
CELL := oise_mxu_long
PAIR_CELL := mxu_pair_long
PAIR_RTL := rtl/oise_mxu_long.sv rtl/mxu_pair_long.sv
CORE_PREFIX := u_core.
SRAM_MACRO := fakeram7_256x256
RESET_X_TB := reset_x_long_tb
CORE_PERIOD_PS := 938
DIE_WIDTH := 286.848
DIE_HEIGHT := 179.28
PIN_ORDER := flow/oise_mxu/pin_order_long.txt
STRAP_PITCH_UM := 5.4
BAND_DEPTH_UM := 40.0
PLACE_DENSITY := 0.45
START_UTILIZATION_PCT := 52.5
VIEW_SDCS := func shift
PAIR_BUMP_MIDWAY := u_south u_north
else
$(error OUTLINE is $(OUTLINE), expected base, compact or long)
endif

# VIEW_SDCS names the hand-off constraints: both speed grades' on release 1.3's outline, and the
# 1,200 MHz grade's alone on the compact one, which is signed off at that grade only.
# PAIR_BUMP_MIDWAY names, for VDD and then VSS, the block whose centre the pair's feed points
# leave midway between two rows of that rail (scripts/pair_bump_sources.py).
OUTLINE_SETTINGS := OUTLINE DIE_WIDTH DIE_HEIGHT PIN_ORDER STRAP_PITCH_UM BAND_DEPTH_UM PLACE_DENSITY
export OUTLINE DIE_WIDTH DIE_HEIGHT PIN_ORDER STRAP_PITCH_UM BAND_DEPTH_UM PLACE_DENSITY CELL PAIR_CELL PAIR_RTL SRAM_MACRO
