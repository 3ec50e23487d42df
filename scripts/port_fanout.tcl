# Register pins behind each input port, and logic depth in front of each output port

source flow/lib/setup.tcl

set netlist [flow_require_file [flow_env NETLIST $build_dir/synth/synth.v]]
set max_pins [flow_env MAX_PINS]
set free_ports {clk axi_clk scan_en}

read_views
read_slow_liberty
read_verilog $netlist
link_design [flow_env RTL_TOP oise_mxu]
set block [ord::get_db_block]

# Flops, latches, clock gates and macros end a cone
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

# Input cones, breadth first, one level of gates per step
proc input_cone {net} {
  set pins [dict create]
  set gates [dict create]
  set depth 0
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $depth
          continue
        }
        if {[dict exists $gates [$inst getName]]} {
          continue
        }
        dict set gates [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  set deepest 0
  foreach gate_count [dict values $pins] {
    set deepest [expr {max($deepest, $gate_count)}]
  }
  return [list [dict size $pins] [dict size $gates] $deepest]
}

set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $free_ports || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [input_cone [$bterm getNet]] pins gates deepest
  if {$pins > $max_pins} {
    puts "FAIL input $name reaches $pins register pins through $gates gates, depth $deepest (limit $max_pins)"
    incr failures
  } elseif {$pins > 1} {
    puts "input $name: $pins register pins through $gates gates, depth $deepest"
  }
}

# Output depth, counted in gates back to the nearest registers and capped at 3. Tie cells
# count as no gate.
proc output_depth {net level} {
  if {$level >= 3} {
    return 3
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set depth [expr {max($depth, 1 + [output_depth [$input getNet] [expr {$level + 1}]])}]
      }
    }
  }
  return [expr {min($depth, 3)}]
}

set deep_outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set depth [output_depth [$bterm getNet] 0]
  if {$depth > 1} {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    dict lappend deep_outputs $port $depth
  }
}
dict for {port depths} $deep_outputs {
  set deepest [tcl::mathfunc::max {*}$depths]
  puts "output $port: [llength $depths] bits behind [expr {$deepest < 3 ? $deepest : "3 or more"}] gates"
}

if {$failures > 0} {
  puts "PORT FANOUT FAIL: $failures input ports over $max_pins register pins"
  exit 1
}
puts "PORT FANOUT PASS"
