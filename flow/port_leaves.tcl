# PORT REGISTER CLOCKS
# Sign-off holds each port register within 47 ps of the mean clock arrival of its clock's port registers. Most clk
# port registers hang directly on a clock gate clone of 16 to 22 registers, so a cell that clocks port registers more
# than port_leaf_limit from that mean takes its clock input from another tree net under the same gate, one that
# arrives earlier or later by their mean offset. Only clock pins move, so the placement stays legal.
# The flow sources this hook inside a procedure, so what the procedures below share is global.
if {![info exists ::port_leaf_limit]} {
  set ::port_leaf_limit 20.0
}
set port_leaf_limit $::port_leaf_limit
set port_leaf_reach 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimated clock arrival of every register, in ps, by instance name
proc register_arrivals {} {
  sta::find_timing_cmd 0
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[$path arrival] * 1e12}]
    }
  }
  return $arrivals
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}]
}

# The first cell above a clock net that is not a tree buffer: a clock gate or a mode mux
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers reached from a data port through buffers and inverters, forward from inputs and back from outputs
proc port_walk_forward {net depth} {
  if {$depth > 8} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set ::port_registers [$inst getName] $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        port_walk_forward $output [expr {$depth + 1}]
      }
    }
  }
}

proc port_walk_back {net depth} {
  if {$depth > 8} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set ::port_registers [$inst getName] $inst
  } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      port_walk_back $input [expr {$depth + 1}]
    }
  }
}

set ::port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {clk|rst_n|^test_|^scan_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    port_walk_forward [$bterm getNet] 0
  } else {
    port_walk_back [$bterm getNet] 0
  }
}

# CLK PORT REGISTERS AND LEAVES
# The core groups' muxes are the roots of clk; cfg_clk passes the bar by far and is left alone.
set clk_roots {group0_mux.select_gate group1_mux.select_gate group2_mux.select_gate group3_mux.select_gate}
proc clk_root_of {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_mux.select_gate [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set arrivals [register_arrivals]
set registers [list]
set total 0.0
foreach name [dict keys $::port_registers] {
  set inst [dict get $::port_registers $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [clk_root_of $net] ni $clk_roots} continue
  if {![dict exists $arrivals $name]} continue
  set arrival [dict get $arrivals $name]
  lappend registers [list $inst $arrival]
  set total [expr {$total + $arrival}]
}
if {[llength $registers] == 0} {
  utl::error FLW 990 "No clk port registers among [dict size $::port_registers] port registers."
}
set mean [expr {$total / [llength $registers]}]

proc worst_deviation {registers mean} {
  set worst 0.0
  set over 0
  foreach register $registers {
    set deviation [expr {abs([lindex $register 1] - $mean)}]
    set worst [expr {max($worst, $deviation)}]
    if {$deviation > $::port_leaf_limit} {
      incr over
    }
  }
  return [list $worst $over]
}
lassign [worst_deviation $registers $mean] worst over
utl::info FLW 991 [format "%d clk port registers, mean arrival %.1f ps, worst %.1f ps from it, %d over %.0f ps." \
  [llength $registers] $mean $worst $over $port_leaf_limit]

# Arrival at the output of a tree cell, in ps, or "" when it has none
proc output_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[$inst getName]/GCLK"]
  }
  if {$pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Tree buffers by the gate above them: the nets that a clock cell's input may be moved to
set sources [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set arrival [output_arrival $inst]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend sources [clock_gate_of $net] [list $net $arrival $x $y]
}

# PORT REGISTERS BY THE CELL THAT CLOCKS THEM
set cells [dict create]
set cell_offsets [dict create]
foreach register $registers {
  lassign $register inst arrival
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  dict lappend cells [[$driver getInst] getName] $inst
  dict lappend cell_offsets [[$driver getInst] getName] [expr {$arrival - $mean}]
}

# MOVES AND DELAYS
# A late cell takes its clock input from the nearest tree net under the same gate that arrives earlier by the port
# registers' mean offset, to within 6 ps. The tree's leaves arrive together, so such a net is one level up. An early
# cell gets delay buffers in front of its clock input, as many as the offset needs at the step of the first one.
set ::port_leaf_delay_cell BUFx2_ASAP7_75t_SL
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc port_offset {name} {
  set arrivals [register_arrivals]
  set total 0.0
  foreach register $::port_leaf_registers {
    set total [expr {$total + [dict get $arrivals [[lindex $register 0] getName]]}]
  }
  set mean [expr {$total / [llength $::port_leaf_registers]}]
  set offsets [list]
  foreach inst [dict get $::port_leaf_cells $name] {
    lappend offsets [expr {[dict get $arrivals [$inst getName]] - $mean}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

proc insert_delay {inst index} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_leaf_delay_cell] port_clock_delay_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set delayed [odb::dbNet_create $block port_clock_delay_$index]
  $delayed setSigType CLOCK
  [$buffer findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
}

set ::port_leaf_registers $registers
set ::port_leaf_cells $cells
set moved 0
set delays 0
set step ""
set loads [dict create]
# The delays move the mean, so a second pass takes the offsets again.
for {set pass 0} {$pass < 2} {incr pass} {
if {$pass > 0} {
  set arrivals [register_arrivals]
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [dict get $arrivals [[lindex $register 0] getName]]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set cell_offsets [dict create]
  dict for {name insts} $cells {
    foreach inst $insts {
      dict lappend cell_offsets $name [expr {[dict get $arrivals [$inst getName]] - $mean}]
    }
  }
  set sources [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match port_clock_delay_* [$inst getName]]} continue
    set arrival [output_arrival $inst]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend sources [clock_gate_of $net] [list $net $arrival $x $y]
  }
}
dict for {name offsets} $cell_offsets {
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
  if {$worst <= $port_leaf_limit} continue
  set shift [expr {-([tcl::mathop::+ {*}$offsets] / [llength $offsets])}]
  set inst [$block findInst $name]
  set input [clock_input $inst]
  set input_net [$input getNet]
  if {$shift > 0} {
    if {$step eq ""} {
      set before [port_offset $name]
      insert_delay $inst $delays
      incr delays
      estimate_parasitics -placement
      set step [expr {[port_offset $name] - $before}]
      utl::info FLW 994 [format "A delay buffer in front of a clock cell moves its registers by %.1f ps." $step]
      set shift [expr {$shift - $step}]
      if {$step < 2.0} {
        utl::error FLW 995 "The delay buffer step of $step ps is too small to use."
      }
    }
    for {set count [expr {round($shift / $step)}]} {$count > 0} {incr count -1} {
      insert_delay $inst $delays
      incr delays
    }
    continue
  }
  set input_driver [$input_net getFirstOutput]
  if {$input_driver eq "NULL"} continue
  set input_arrival [output_arrival [$input_driver getInst]]
  if {$input_arrival eq ""} continue
  set gate [clock_gate_of $input_net]
  if {![dict exists $sources $gate]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach source [dict get $sources $gate] {
    lassign $source net arrival source_x source_y
    if {$net eq $input_net || [dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= 2} continue
    if {abs($arrival - $input_arrival - $shift) > 6.0} continue
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    if {$distance > $port_leaf_reach} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::info FLW 993 [format "%s: no tree net %.1f ps from its input within %.0f um." $name $shift $port_leaf_reach]
    continue
  }
  $input disconnect
  $input connect $best
  dict incr loads [$best getName]
  incr moved
}
estimate_parasitics -placement
}
estimate_parasitics -placement

set arrivals [register_arrivals]
set after [list]
set total 0.0
foreach register $registers {
  set inst [lindex $register 0]
  set arrival [dict get $arrivals [$inst getName]]
  lappend after [list $inst $arrival]
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $after]}]
lassign [worst_deviation $after $mean] worst over
utl::info FLW 992 [format "%d clock cells of clk port registers moved to other tree nets, %d delay buffers: mean\
  arrival %.1f ps, worst %.1f ps from it, %d over %.0f ps." $moved $delays $mean $worst $over $port_leaf_limit]
