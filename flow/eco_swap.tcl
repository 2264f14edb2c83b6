# Threshold swaps for setup on the database after the ECO's route, in a session of its own.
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
# repair_timing is not used here: in a probe on a small routed block, its threshold swaps removed the detailed wires
# of 120 of 460 nets (the global router's incremental update), and without an incremental global route started it
# crashed (signal 11 in addDirtyNet). replace_cell kept every wire and the extraction of the nets around the cell.
# Each round takes the worst path of each endpoint under the margin at the slow corner, worst first, and gives each
# cell on its data path, the launching register included and the capturing one left out, the next faster flavour
# (R to L, L to SL), unless that flavour is barred or one of the cell's outputs has less than ECO_SWAP_HOLD_FLOOR ps
# of hold slack in a corner. Rounds go on while an endpoint is under the margin and the round before swapped a cell.
set faster {R L L SL}
set margin $::env(ECO_SWAP_MARGIN)
set hold_floor $::env(ECO_SWAP_HOLD_FLOOR)
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} break
  # The path objects do not outlive a change to the netlist (a swap among them crashed the session with signal 11),
  # so the cells are listed first and swapped after.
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
  set swaps 0
  foreach inst $cells {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
    if {![dict exists $faster $flavour]} continue
    set target ${stem}[dict get $faster $flavour]
    set lib_cell [get_lib_cells -quiet */$target]
    if {$lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use]} continue
    set guarded 0
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set hold [get_property $out slack_min]
      if {[string is double -strict $hold] && $hold < $hold_floor} {
        set guarded 1
      }
    }
    if {$guarded} continue
    replace_cell $inst $target
    incr swaps
  }
  report_corners "after swap round $round ([llength $paths] endpoints under $margin ps, $swaps swaps)"
  if {$swaps == 0} break
}
read_extraction $::env(ECO_SPEF)
report_corners "after the swaps, extraction read again"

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
    utl::error FLW 978 "The swap session added the cell $name ($master)."
  }
  set old [dict get $start $name]
  if {$old eq $master} continue
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
    utl::error FLW 979 "The swap session changed $name from $old to $master, not a threshold swap."
  }
  incr swapped
}
if {[dict size $start] != [dict size $after]} {
  utl::error FLW 980 "The swap session removed [expr {[dict size $start] - [dict size $after]}] cells."
}
utl::info FLW 981 "$swapped cells swapped to another threshold flavour after the ECO's route."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
