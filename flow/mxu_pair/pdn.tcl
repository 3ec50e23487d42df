# Oise-MXU pair power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_pair_stage_db floorplan floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pair grid. M9 straps cross both blocks and carry the current of the
# whole pair from the feed points. The rows of the ring have M1 and M2
# rails, tied together by M5 straps, which run the full height of the west
# and east strips. M8 straps across the ring join the M5 straps to the M9
# straps, every 4.32 um, so that a strip of 6.48 um always holds a pair of
# them. The M8 straps are 0.6 um wide, so that the M6 pads of their vias
# down to M5 stay under the deck's 640 nm limit on vertical M6, and stand
# 1 um apart, the spacing that the deck asks of edges over 1 um long. The
# M9 straps are the pair's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 straps stand at the x of the blocks' own M5 straps, which the
# blocks' north and south pins keep clear of. They take the outline's
# pitch, and the offset follows from the blocks' first strap, 2.43 um east
# of the block's west edge (core inset 1.08 um, offset 1.35 um).
set strap_pitch [flow_env STRAP_PITCH_UM]
set block_x [microns [lindex [[block_instance u_south] getOrigin] 0]]
set core_x [microns [[$block getCoreArea] xMin]]
set strap_offset [format %.3f [expr {fmod($block_x + 2.43 - $core_x, $strap_pitch)}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 4.32 -offset 1.08

# M9 straps of 1.6 um, VDD and VSS 2.7 um apart
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias above M6 get a wider cut pitch, because the default arrays break
# the deck's cut spacing there: 78 nm on V6 and V7, 114 nm on V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Blocks: their M8 supply straps, joined by the M9 straps that cross them
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_master
add_pdn_connect -grid blocks -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Checks
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage floorplan pdn
