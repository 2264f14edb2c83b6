# Threshold swaps for setup and hold on the database after the ECO's route, in a session of its own.
# The kit's threshold flavours of a cell differ only in the implant layer, so a swapped cell keeps its footprint,
# place and pins, and the routed wires and their extraction (ECO_SPEF, written by flow/eco_extract.tcl on ECO_ODB)
# stay valid. The step needs no route, and it times with the routed parasitics that sign-off's extraction also sees.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_timing.tcl]

set block [ord::get_db_block]
proc masters {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

read_extraction $::env(ECO_SPEF)
report_corners "before the swaps"
set start [masters $block]

# THE SWAPS
# The probes named below ran on ORFS's gcd through scripts/probes/run.sh.
# repair_timing is not used here: in a probe on a small routed block, its threshold swaps removed the detailed wires
# of 120 of 460 nets (the global router's incremental update), and without an incremental global route started it
# crashed (signal 11 in addDirtyNet). replace_cell kept every wire.
# A round takes the worst path of each endpoint under its target, worst first, and gives each cell on its data path,
# the launching register included and the capturing one left out, the next flavour in the given direction, unless
# that flavour is barred or one of the cell's outputs would be left short on the other check: under guard_floor ps
# of slack for the opposite delay in any corner. Rounds go on while an endpoint is under the target and the round
# before swapped a cell.
# Paths and slacks are the worst over the corners.
#   setup: faster flavours (R to L, L to SL), guarded by hold slack;
#   hold:  slower flavours (SL to L, L to R), guarded by setup slack.
proc swap_rounds {check target guard_floor rounds} {
  if {$check eq "setup"} {
    set next {R L L SL}
    set path_delay max
    set guard_property slack_min
  } else {
    set next {SL L L R}
    set path_delay min
    set guard_property slack_max
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    if {[llength $paths] == 0} break
    # The path objects do not outlive a change to the netlist (a swap among them crashed the session with signal
    # 11), so the cells are listed first and swapped after.
    set cells [list]
    set seen [dict create]
    foreach path_end $paths {
      foreach point [lrange [get_property $path_end points] 0 end-1] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq "" || [dict exists $seen [get_full_name $inst]]} continue
        dict set seen [get_full_name $inst] 1
        lappend cells $inst
      }
    }
    # The guards are read before any swap, since a swapped cell's nets lose their extraction in the session until it
    # is read again (in a probe on a small block, hold at the slow corner read 38.8 ps after the swaps and 15.3 ps
    # with the extraction read again).
    set moves [list]
    foreach inst $cells {
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $inst ref_name] -> stem flavour]} continue
      if {![dict exists $next $flavour]} continue
      set master ${stem}[dict get $next $flavour]
      set lib_cell [get_lib_cells -quiet */$master]
      if {$lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use]} continue
      set guarded 0
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $out $guard_property]
        if {[string is double -strict $slack] && $slack < $guard_floor} {
          set guarded 1
        }
      }
      if {!$guarded} {
        lappend moves [list $inst $master]
      }
    }
    foreach move $moves {
      replace_cell {*}$move
    }
    set swaps [llength $moves]
    if {$swaps == 0} break
    read_extraction $::env(ECO_SPEF)
    incr total $swaps
    report_corners "$check swap round $round ([llength $paths] endpoints under $target ps, $swaps swaps)"
  }
  return $total
}

# PORT REGISTER CLOCKS
# Sign-off holds each clk register on a port path within 5% of the period of the mean clock arrival of those
# registers. The clock tree stage centres them with the wire estimates of the tree, and the routed clock spreads
# further (run 85: 50.1 ps at SS against 47.15 ps). Here a cell that clocks port registers more than
# ECO_SWAP_PORT_TARGET ps from the mean takes the next flavour, faster for late registers and slower for early ones.
# Clock, reset and test ports are left out. Sign-off judges every corner and takes a register's arrival midway between
# its early and late arrival, so each loaded corner is read that way, with its own mean; a cell's offsets are those of
# its registers in every loaded corner.
# A dict from each loaded corner to the register's rising clock arrival there, midway between early and late, in ps.
# The corner is read from the path's tag, whose second word names it; a tag that names no loaded corner stops the
# session.
proc clock_arrivals {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set bounds [dict create]
  foreach min_max {max min} {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      set corner [lindex $tag 1]
      if {$corner ni $::env(CORNERS)} {
        utl::error FLW 1011 "The clock path tag '$tag' at [get_full_name $pin] names no loaded corner."
      }
      if {[lindex $tag 3] ne $clock_name} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $bounds $corner $min_max]} {
        dict set bounds $corner $min_max $arrival
      } elseif {$min_max eq "max"} {
        dict set bounds $corner max [expr {max([dict get $bounds $corner max], $arrival)}]
      } else {
        dict set bounds $corner min [expr {min([dict get $bounds $corner min], $arrival)}]
      }
    }
    $iterator finish
  }
  set result [dict create]
  dict for {corner bound} $bounds {
    if {[dict exists $bound max] && [dict exists $bound min]} {
      dict set result $corner [expr {([dict get $bound max] + [dict get $bound min]) / 2.0}]
    }
  }
  return $result
}

# Registers reached from a data port through logic, forward from inputs and back from outputs; the walk stops at
# registers, clock gates, macros and clock pins.
proc port_register_clock_pins {block clock_name} {
  set registers [dict create]
  set forward [list]
  set backward [list]
  foreach bterm [$block getBTerms] {
    if {[regexp {clk|rst_n|^test_|^scan_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  foreach direction {forward backward} {
    set nets [set $direction]
    set visited [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$direction eq "forward"} {
        set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set iterms [lmap iterm [list [$net getFirstOutput]] {expr {$iterm ne "NULL" ? $iterm : [continue]}}]
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] $inst
          continue
        }
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        foreach next [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$onward && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  set clock_pins [list]
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set name [[[sta::sta_to_db_pin $clock_pin] getInst] getName]
    if {![dict exists $registers $name]} continue
    if {$clock_name in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}

# Returns the list of {pin corner offset} for every register and loaded corner, offset from that corner's mean, and
# the largest distance from the mean over the corners.
proc port_spread {clock_pins clock_name} {
  # Arrivals are read from the timing graph, which a swap leaves stale until timing is updated.
  sta::find_timing_cmd 0
  set arrivals [dict create]
  foreach pin $clock_pins {
    dict for {corner arrival} [clock_arrivals $pin $clock_name] {
      dict lappend arrivals $corner [list $pin $arrival]
    }
  }
  if {[dict size $arrivals] == 0} {
    utl::error FLW 1005 "No clock arrival at any of [llength $clock_pins] port registers."
  }
  set offsets [list]
  set worst 0.0
  dict for {corner entries} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set corner_worst 0.0
    foreach entry $entries {
      lassign $entry pin arrival
      lappend offsets [list $pin $corner [expr {$arrival - $mean}]]
      set corner_worst [expr {max($corner_worst, abs($arrival - $mean))}]
    }
    set worst [expr {max($worst, $corner_worst)}]
    utl::info FLW 1006 [format "%s: %d %s port registers, mean clock arrival %.1f ps, worst %.1f ps from it." \
      $corner [llength $entries] $clock_name $mean $corner_worst]
  }
  return [list $offsets $worst]
}

set port_pins [port_register_clock_pins $block clk]
set port_target $::env(ECO_SWAP_PORT_TARGET)
set port_swaps 0
lassign [port_spread $port_pins clk] arrivals worst
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS) && $worst > $port_target} {incr round} {
  set cells [dict create]
  set offsets [dict create]
  foreach entry $arrivals {
    lassign $entry pin corner offset
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects [lindex $driver 0]]
    dict set cells [get_full_name $cell] $cell
    dict lappend offsets [get_full_name $cell] $offset
  }
  # Late cells that are already of the fastest flavour cannot move, so every early cell is then slowed instead,
  # which brings the mean towards them.
  set faster [dict create R L L SL]
  set slower [dict create SL L L R]
  set late_stuck 0
  set moves [list]
  dict for {name values} $offsets {
    set cell [dict get $cells $name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> stem flavour]} continue
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set furthest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    if {$furthest > $port_target && $offset > 0} {
      if {[dict exists $faster $flavour]} {
        lappend moves [list $cell $stem$flavour $stem[dict get $faster $flavour]]
      } else {
        set late_stuck 1
      }
    }
  }
  dict for {name values} $offsets {
    set cell [dict get $cells $name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> stem flavour]} continue
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set furthest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    if {$offset < 0 && ($late_stuck || $furthest > $port_target) && [dict exists $slower $flavour]} {
      lappend moves [list $cell $stem$flavour $stem[dict get $slower $flavour]]
    }
  }
  if {[llength $moves] == 0} break
  foreach move $moves {
    replace_cell [lindex $move 0] [lindex $move 2]
  }
  read_extraction $::env(ECO_SPEF)
  set previous $worst
  lassign [port_spread $port_pins clk] arrivals worst
  # A round that widens the spread is taken back, and the step ends.
  if {$worst >= $previous} {
    foreach move $moves {
      replace_cell [lindex $move 0] [lindex $move 1]
    }
    read_extraction $::env(ECO_SPEF)
    lassign [port_spread $port_pins clk] arrivals worst
    break
  }
  incr port_swaps [llength $moves]
  report_corners "port register swap round $round ([llength $moves] clock cells)"
}

set setup_swaps [swap_rounds setup $::env(ECO_SWAP_MARGIN) $::env(ECO_SWAP_HOLD_FLOOR) $::env(ECO_SWAP_ROUNDS)]
set hold_swaps [swap_rounds hold $::env(ECO_SWAP_HOLD_MARGIN) $::env(ECO_SWAP_SETUP_FLOOR) $::env(ECO_SWAP_ROUNDS)]

# SLEW
# A slower flavour drives its net with longer transitions, and the ECO's route can make a net longer than the ECO
# session saw it. Sign-off bars any pin over 320 ps in every mode and corner. Each net with a pin over the limit less
# ECO_SWAP_SLEW_MARGIN percent, worst over the loaded corners, has its driver put back to the flavour that it had
# before this stage if the stage slowed it; else the driver takes the next faster flavour, unless that would leave
# one of its outputs under ECO_SWAP_HOLD_FLOOR ps of hold slack. Rounds go on while a round swapped a cell. The scan
# enable's case analysis is lifted here, as in the ECO's slew step, so that the shift mode's nets are read too.
proc flavour_rank {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  return [dict get {R 0 L 1 SL 2} $flavour]
}

proc slew_swaps {start margin hold_floor rounds report_file} {
  set faster [dict create R L L SL]
  set total 0
  set limit [expr {$::eco_slew_limit * (100 - $margin) / 100.0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [slew_violations $limit $report_file]
    set moves [dict create]
    set stuck [list]
    dict for {name entry} $over {
      set driver [get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == output"]
      if {$driver eq ""} {
        lappend stuck "$name (no driving cell)"
        continue
      }
      set cell [get_cells -of_objects [lindex $driver 0]]
      set inst_name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $moves $inst_name]} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        lappend stuck "$name ($master)"
        continue
      }
      set original [dict get $start $inst_name]
      if {[flavour_rank $master] < [flavour_rank $original]} {
        dict set moves $inst_name [list $cell $original]
        utl::info FLW 1009 [format "Slew %.1f ps on %s: %s back from %s to %s." [lindex $entry 1] $name $inst_name \
          $master $original]
        continue
      }
      set guarded 0
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $out slack_min]
        if {[string is double -strict $slack] && $slack < $hold_floor} {
          set guarded 1
        }
      }
      set lib_cell [expr {[dict exists $faster $flavour] ? [get_lib_cells -quiet */$stem[dict get $faster $flavour]] : ""}]
      if {$guarded || $lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use]} {
        lappend stuck "$name ($master[expr {$guarded ? ", hold under $hold_floor ps" : ""}])"
        continue
      }
      dict set moves $inst_name [list $cell $stem[dict get $faster $flavour]]
      utl::info FLW 1009 [format "Slew %.1f ps on %s: %s from %s to %s." [lindex $entry 1] $name $inst_name $master \
        $stem[dict get $faster $flavour]]
    }
    dict for {inst_name move} $moves {
      replace_cell {*}$move
    }
    foreach entry $stuck {
      utl::info FLW 1010 "Slew on $entry: no swap."
    }
    set_max_transition $::eco_slew_limit [current_design]
    utl::info FLW 1007 [format "Slew round %d: %d nets over %.0f ps, %d drivers swapped, %d left as they are." \
      $round [dict size $over] $limit [dict size $moves] [llength $stuck]]
    if {[dict size $moves] == 0} break
    incr total [dict size $moves]
    read_extraction $::env(ECO_SPEF)
  }
  set_max_transition $::eco_slew_limit [current_design]
  return $total
}

unset_case_analysis [get_ports test_se]
set slew_swaps [slew_swaps $start $::env(ECO_SWAP_SLEW_MARGIN) $::env(ECO_SWAP_HOLD_FLOOR) $::env(ECO_SWAP_ROUNDS) \
                  $::env(REPORTS_DIR)/eco_swap_slew.rpt]
report_corners "after the slew swaps ($slew_swaps)"
# What is left over sign-off's bar itself is listed; the stage goes on, and sign-off judges it.
set left [slew_violations $::eco_slew_limit $::env(REPORTS_DIR)/eco_swap_slew_left.rpt]
set_max_transition $::eco_slew_limit [current_design]
set_case_analysis 0 [get_ports test_se]
dict for {name entry} $left {
  utl::warn FLW 1008 [format "Net %s keeps %.1f ps of slew after the swaps." $name [lindex $entry 1]]
}
utl::info FLW 1004 "Threshold swaps after the ECO's route: $port_swaps clock cells of port registers, $setup_swaps for\
  setup, $hold_swaps for hold, $slew_swaps for slew; [dict size $left] nets over $::eco_slew_limit ps of slew."

# A swap that changed anything but the threshold flavour would invalidate the routed wires, so it stops the stage.
# ECO_SWAP_TEST_REPLACE ("instance master") replaces one cell before this check, only to see the check fail.
if {[info exists ::env(ECO_SWAP_TEST_REPLACE)] && $::env(ECO_SWAP_TEST_REPLACE) ne ""} {
  lassign $::env(ECO_SWAP_TEST_REPLACE) test_inst test_master
  replace_cell [get_cells $test_inst] $test_master
}
set swapped 0
set after [masters $block]
dict for {name master} $after {
  if {![dict exists $start $name]} {
    utl::error FLW 1000 "The swap session added the cell $name ($master)."
  }
  set old [dict get $start $name]
  if {$old eq $master} continue
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
    utl::error FLW 1001 "The swap session changed $name from $old to $master, not a threshold swap."
  }
  incr swapped
}
if {[dict size $start] != [dict size $after]} {
  utl::error FLW 1002 "The swap session removed [expr {[dict size $start] - [dict size $after]}] cells."
}
utl::info FLW 1003 "$swapped cells swapped to another threshold flavour after the ECO's route."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
