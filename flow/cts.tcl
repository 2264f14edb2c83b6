set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCKS ON THE REGISTER TREE
# A leaf is a net of the tree that drives registers. Each SRAM gets a buffer of its own, a copy of the leaf buffer
# nearest its clock pin fed from the same net, so that it is clocked at the leaf level of its register tree without
# loading that leaf.
proc tree_leaves {net} {
  set leaves [list]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } else {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

set index 0
foreach sram_clock $::sram_clocks {
  lassign $sram_clock iterm driver
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves [$driver getNet]] {
    set leaf_driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_driver getMaster] getName]] || [string match sram_clock_* [$leaf_driver getName]]} {
      continue
    }
    lassign [$leaf_driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf_driver
      set nearest_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  if {$nearest eq ""} {
    # A clock with no buffered leaf, such as a gate that clocks this SRAM alone, takes the pin back directly.
    $iterm connect [$driver getNet]
    utl::info FLW 931 "$sram clocked directly from [[$driver getInst] getName]."
    continue
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 932 [format "%s clocked from a copy of %s, %.1f um away." $sram [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

# CONSTRAINTS WITH THE TREE
# The port delays refer to the mean clock arrival at the registers, which the constraints measure only once the
# tree is marked built. The flow has dropped SDC_FILE by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_group_balance.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_leaves.tcl]
estimate_parasitics -placement

# SCAN ORDER
# The chain tails are chosen by their estimated clock arrival, so the order follows the balance of the groups,
# which moved group 1's tails 20 ps later when it came first (run 56).
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# SCAN PATHS
# Functional mode holds test_se at 0, which hides every scan path from hold repair. Shift mode clocks each chain
# through the same group tree, so with test_se free the repair below also covers the shift paths.
unset_case_analysis [get_ports test_se]

# SETUP REPAIR
# With the tree built, the clock gates' enables lose the insertion below the gates, and the core reset's enable
# paths fail (-257 ps in run 15).
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# An input buffer that drives a port register's D and also compare gates with less setup slack is never padded by the
# repair, so such an endpoint first gets a buffer of its own (flow/hold_isolate.tcl). Here the step takes only paths
# that start at an input port; slack_max is in ps.
source [file join [file dirname [info script]] hold_isolate.tcl]

isolate_hold_pins "before hold repair" 1 $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
# Any endpoint still under zero, whatever starts its path, gets the same and a second repair.
if {[isolate_hold_pins "after hold repair" 0 0] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
}
check_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
