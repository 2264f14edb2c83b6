source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]

# WIRES TO ROUTE AGAIN
# ECO_ROUTE=changed routes only the nets of new, resized and moved cells, whose wires flow/eco.tcl removed. Whenever
# the ECO changed many masters, that route stopped on DRT-1231 at the pin of a cell that the ECO had not touched
# (runs 63, 75, 78 and 79, and run 80 in a session of its own after threshold swaps alone). ECO_ROUTE=all removes
# every signal wire, so that the repaired database is routed from its global routes as the first detailed route was.
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$mode eq "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 976 "Routing all $removed signal nets again from the global routes."
} elseif {$mode ne "changed"} {
  utl::error FLW 977 "ECO_ROUTE is $mode; it takes all or changed."
}

# ROUTE
# After DRT-1231 the router of the same session went on from a broken state: run 79's third attempt held at 1,374
# violations through 61 iterations, none of which took any time. So a stop fails the stage.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
global_connect

# The timing after the ECO is read by flow/eco_extract.tcl on the written database.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
