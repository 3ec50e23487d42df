# Oise-MXU pair floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Netlist and constraints
read_pair_views
read_pair_slow_liberty
read_verilog [flow_require_file [flow_env NETLIST]]
link_design [flow_env PAIR_CELL]

read_flow_sdc

# Outline
# The ring of rows around the two blocks is 8.64 um wide. That is the
# least common multiple of the row height, the site width and the track
# pitches of M1 to M9, so each block's origin, and with it every pin of
# the south block, stands on the pair's grids. The north block sits one
# block height higher. 144.72 um is a whole number of rows and of M2, M4
# and M8 pitches, but leaves a quarter of the M6 pitch.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $block_master]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set ring 8.64
set margin 1.08
set die_width [expr {$block_width + 2.0 * $ring}]
set die_height [expr {2.0 * $block_height + 2.0 * $ring}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [flow_require_file $platform_dir/openRoad/make_tracks.tcl]

# Blocks, abutted north to south in the same orientation, so that the
# south pins of u_north touch the north pins of u_south
set south_y $ring
set north_y [expr {$ring + $block_height}]
foreach {name y} [list u_south $south_y u_north $north_y] {
  place_macro -macro_name $name -location [list $ring $y] -orientation R0 -exact
  [block_instance $name] setPlacementStatus FIRM
}

# Abutment. Every net between the blocks must join a south pin of u_north
# and a north pin of u_south of the same layer, x and width.
set north_box [[block_instance u_north] getBBox]
set south_box [[block_instance u_south] getBBox]
if {[$north_box yMin] != [$south_box yMax] || [$north_box xMin] != [$south_box xMin]} {
  flow_fail "the blocks do not abut"
}
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set boxes [dict create]
  foreach iterm $iterms {
    dict set boxes [[$iterm getInst] getName] [iterm_pin_box $iterm]
  }
  if {![dict exists $boxes u_north] || ![dict exists $boxes u_south]} {
    continue
  }
  lassign [dict get $boxes u_north] upper_layer upper_x0 upper_y0 upper_x1 upper_y1
  lassign [dict get $boxes u_south] lower_layer lower_x0 lower_y0 lower_x1 lower_y1
  if {$upper_layer ne $lower_layer || $upper_x0 != $lower_x0 || $upper_x1 != $lower_x1 ||
      $upper_y0 != [$north_box yMin] || $lower_y1 != [$south_box yMax]} {
    flow_fail "[$net getName] is not joined by abutment"
  }
  incr joined
}
if {$joined != [crossing_count]} {
  flow_fail "$joined nets joined by abutment, expected [crossing_count]"
}
puts "floorplan: $joined nets joined by abutment"

# Block pins on the pair's tracks. The west and east pins are on M4, so the
# north block's quarter-pitch offset on M6 touches no pin. A block pin on
# M6 would stand off the tracks in one of the two blocks and stops here.
set tech [ord::get_db_tech]
set track_sets [dict create]
set pin_count 0
set off_track {}
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [iterm_pin_box $iterm] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {![dict exists $track_sets $layer_name]} {
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      dict set track_sets $layer_name [dict create {*}[concat {*}[lmap track $tracks {list $track 1}]]]
    }
    set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {![dict exists [dict get $track_sets $layer_name] $centre]} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] on $layer_name"
    }
    incr pin_count
  }
}
if {[llength $off_track] > 0} {
  flow_fail "[llength $off_track] block pins off the pair's tracks, such as [join [lrange $off_track 0 4] {, }]"
}
puts "floorplan: $pin_count block pins on the pair's tracks"

# Rows around the blocks, cut with a halo that keeps cells four rows off
# the block edges. The rows beside the blocks are 6.48 um long, too short
# for the block's 14 um minimum, but each gets a tap at both ends.
set halo 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo -halo_width_y $halo -row_min_width 2

# Outline record
file mkdir $build_dir/floorplan
set record [open $build_dir/floorplan/outline.txt w]
puts $record [format "die_width_um %.3f" $die_width]
puts $record [format "die_height_um %.3f" $die_height]
puts $record [format "ring_um %.3f" $ring]
foreach inst [block_instances] {
  set box [$inst getBBox]
  puts $record [format "block %s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $record

write_stage floorplan floorplan
