# Oise-MXU floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl

# Netlist and constraints
read_views
read_slow_liberty
read_verilog [flow_require_file [flow_env NETLIST]]
link_design [flow_env RTL_TOP]

read_flow_sdc

# Scan flops go in first, so that the outline is sized for them
scan_replace_flops scan_en

# Outline
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die height h, with the core inset by the margin on every side, solves
# (1.6 h - 2 m)(h - 2 m) = core area. The die height is then rounded to
# 2.16 um, the common pitch of rows and M4 tracks, so that abutted
# instances stay on both grids.
set utilization 0.53
set aspect 1.6
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set die_height [expr {round($die_height / 2.16) * 2.16}]
set die_width [expr {2.0 * $margin + round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [flow_require_file $platform_dir/openRoad/make_tracks.tcl]

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100.0 * $start_utilization}]]

# SRAM placement
set sram_width [microns [[[sram_by_role a0] getMaster] getWidth]]
set sram_height [microns [[[sram_by_role a0] getMaster] getHeight]]

# The SRAM pins are M4 stripes at 48 nm steps from the macro origin, so an
# origin on a multiple of 48 nm puts every pin on an M4 track (offset 12 nm).
set pin_grid 0.048

# Stacked SRAMs stand 0.48 um apart. Abutted, the lowest pin of the upper
# macro lies 48 nm above the lower macro's M4 obstruction, where the wide
# metal rule asks for 72 nm.
set stack_gap 0.48

proc place_sram {role x y orientation} {
  set inst [sram_by_role $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

if {[flow_env OUTLINE] eq "long"} {
  # The 84 um SRAMs of the long-token cell can't stack three high. A0 and
  # A1 stand in a column from the top of the core, pins east, 3 um in from
  # the west edge: their obstruction covers M1 to M4, so the activation pins
  # on M4 climb to M5 and M6 in that strip and cross over A1. A2 and the
  # four weight SRAMs form one row along the south edge. A2 faces west
  # across a pocket of at least 28.4 um of rows, release 1.3's area of
  # activation logic beside A1's and A2's pins, and each half's two banks
  # face each other across a channel wide enough for 14.5 um rows.
  set pin_escape 3.0
  set pocket_rows 28.4
  set channel_rows 14.5
  set halo 3.0
  set face_halo 5.0
  set a_x [snap_up [expr {$core_x0 + $pin_escape}] $site_width]
  set a0_y [snap_down [expr {$core_y1 - $sram_height}] $pin_grid]
  set a1_y [expr {$a0_y - $sram_height - $stack_gap}]
  place_sram a0 $a_x $a0_y MY
  place_sram a1 $a_x $a1_y MY
  set row_y [snap_up $core_y0 $pin_grid]
  set a2_x [snap_up [expr {$a_x + $sram_width + $face_halo + $pocket_rows + $halo}] $site_width]
  set channel [snap_up [expr {2 * $halo + $channel_rows}] $site_width]
  place_sram a2 $a2_x $row_y R0
  set b0h0_x [expr {$a2_x + $sram_width}]
  set b1h0_x [expr {$b0h0_x + $sram_width + $channel}]
  set b0h1_x [expr {$b1h0_x + $sram_width}]
  set b1h1_x [expr {$b0h1_x + $sram_width + $channel}]
  place_sram b0h0 $b0h0_x $row_y MY
  place_sram b1h0 $b1h0_x $row_y R0
  place_sram b0h1 $b0h1_x $row_y MY
  place_sram b1h1 $b1h1_x $row_y R0
} else {
  # Activation buffers: a column flush against the west edge, mirrored so
  # their pins face east. Three need 140.4 um and a row halo at each end, so
  # in a core under 144 um A2 stands at the south edge east of the act logic
  # instead, facing west.
  set act_logic_width 20.0
  set a0_y [snap_down [expr {$core_y1 - $sram_height}] $pin_grid]
  set a1_y [expr {$a0_y - $sram_height - $stack_gap}]
  set a2_y [expr {$a1_y - $sram_height - $stack_gap}]
  place_sram a0 $core_x0 $a0_y MY
  place_sram a1 $core_x0 $a1_y MY
  if {$core_height >= 144.0} {
    place_sram a2 $core_x0 $a2_y MY
    set act_column_east [expr {$core_x0 + $sram_width}]
  } else {
    set a2_x [snap_up [expr {$core_x0 + $sram_width + $act_logic_width}] $site_width]
    place_sram a2 $a2_x [snap_up $core_y0 $pin_grid] R0
    set act_column_east [expr {$a2_x + $sram_width}]
  }

  # Weight buffers: two back-to-back pairs against the south edge, bank 0 on
  # top, centred between the activation SRAMs and the east edge. Half 0 faces
  # west into columns 0 to 3 and half 1 east into columns 4 to 7.
  set spine_x [snap_down [expr {($act_column_east + $core_x1) / 2.0}] $site_width]
  set b1_y [snap_up $core_y0 $pin_grid]
  set b0_y [expr {$b1_y + $sram_height + $stack_gap}]
  place_sram b0h0 [expr {$spine_x - $sram_width}] $b0_y R0
  place_sram b0h1 $spine_x $b0_y MY
  place_sram b1h0 [expr {$spine_x - $sram_width}] $b1_y R0
  place_sram b1h1 $spine_x $b1_y MY
}

# Macro legality: inside the core, on the manufacturing grid, no overlap,
# pins on M4 tracks
set srams [sram_instances]
if {[llength $srams] != 7} {
  flow_fail "expected 7 SRAMs, found [llength $srams]"
}
set core_box [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    flow_fail "[$inst getName] lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [[ord::get_db_tech] getManufacturingGrid] != 0} {
      flow_fail "[$inst getName] is off the manufacturing grid"
    }
  }
  set pin_box [[lindex [[[$inst findITerm {addr_in[0]}] getMTerm] getMPins] 0] getBBox]
  set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - [dbu 0.012]) % [dbu 0.048] != 0} {
    flow_fail "[$inst getName] pins are off the M4 tracks"
  }
}
foreach first $srams {
  foreach second $srams {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
        [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      flow_fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Keep-outs. Every SRAM gets a halo of 3 um at its east and west sides,
# where the pins escape on M4, and one row pair above and below. A channel
# under 10 um between two SRAMs is closed, because its cells would sit where
# the routes need the room.
set halo_x 3.0
set halo_y 1.08
set min_channel 10.0

proc clip_blockage {x0 y0 x1 y1} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

set boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  clip_blockage [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}

# In the long-token cell, the wires of A0's and A1's pins turn north and
# south at their pin face, beside the activation wires that come down from
# over A1, and the first placed run overflowed the vertical tracks there.
# Their keep-out on that face is 5 um. The rows still start 3 um out, so the
# extra 2 um leave out the end caps that tapcell puts at the rows' ends.
set end_cap_width [microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
proc face_blockages {face_halo} {
  foreach role {a0 a1} {
    set box [[sram_by_role $role] getBBox]
    set row_start [snap_up [expr {[microns [$box xMax]] + $::halo_x}] $::site_width]
    clip_blockage [expr {$row_start + $::end_cap_width}] [expr {[microns [$box yMin]] - $::halo_y}] \
      [expr {[microns [$box xMax]] + $face_halo}] [expr {[microns [$box yMax]] + $::halo_y}]
  }
}
foreach one $boxes {
  foreach two $boxes {
    lassign $one ax0 ay0 ax1 ay1
    lassign $two bx0 by0 bx1 by1
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    if {$overlap_x1 > $overlap_x0 && $by0 >= $ay1 && $by0 - $ay1 < $min_channel} {
      clip_blockage $overlap_x0 $ay1 $overlap_x1 $by0
    }
    if {$overlap_y1 > $overlap_y0 && $bx0 >= $ax1 && $bx0 - $ax1 < $min_channel} {
      clip_blockage $ax1 $overlap_y0 $bx0 $overlap_y1
    }
  }
}

# Taps and end caps, with rows cut by the same halo as the keep-outs. A
# distance of 25 puts a tap every 50 um in a row and shifts alternate rows
# by 25 um, so every cell is within about 13 um of a tap along both wells,
# against the 30 um rule. Row pieces under 14 um would get no tap and are
# dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
if {[flow_env OUTLINE] eq "long"} {
  face_blockages $face_halo
}

# Outline record, for freezing at RTL freeze
file mkdir $build_dir/floorplan
set record [open $build_dir/floorplan/outline.txt w]
puts $record [format "die_width_um %.3f" $die_width]
puts $record [format "die_height_um %.3f" $die_height]
puts $record [format "core_width_um %.3f" $core_width]
puts $record [format "core_height_um %.3f" $core_height]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "utilization_pct %.2f" [expr {100.0 * $start_utilization}]]
puts $record [format "aspect %.4f" [expr {$die_width / $die_height}]]
foreach inst $srams {
  set box [$inst getBBox]
  puts $record [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $record

write_stage floorplan floorplan
