# Picture of a placed layout, read from its DEF by OpenROAD with QT_QPA_PLATFORM=offscreen

foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_PNG} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$::env(SRAM_MACRO).lef
if {[info exists ::env(LAYOUT_LEFS)]} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

set width 1000
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
file delete $::env(LAYOUT_PNG)

# Cells, macros and pins, without the supply grid. A routed layout shows its
# signal and clock wires instead of the fill cells.
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option [list "Instances/Physical/Fill cell" [expr {!$wires}]] \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Misc/Scale bar" true] \
  $::env(LAYOUT_PNG)

if {![file exists $::env(LAYOUT_PNG)]} {
  puts "ERROR: no picture written"
  exit 1
}
