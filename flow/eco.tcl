source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# PARASITICS FROM THE ROUTED WIRES
# Both corners read the same extraction, once each. Read once with several corners loaded, the fast corner kept the
# slow corner's parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc slack_summary {label} {
  foreach name $::env(CORNERS) {
    utl::info FLW 960 [format "%s, %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ns" $label $name \
      [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name] \
      [expr {[sta::total_negative_slack -max -corner $name] / 1000.0}]]
  }
}
slack_summary "routed"

# CELLS BEFORE THE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold repair is bounded as at global route (run 35 worked two hours there); what it leaves stays in the reports.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 1500

# LEGALIZE ONLY WHAT CHANGED
# Cells that kept their master and place are locked, so that the legalizer moves only new and resized cells and the
# routed wires of the rest stay valid.
set changed [list]
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a changed or moved cell is routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne
    [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[llength $changed] cells new or resized, [dict size $nets] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE THE CHANGED NETS
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. The wires of every
# net on that pin's cell are then removed too, and the router runs again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[dict size $nets] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} break
    if {$attempt == 3 || ![regexp {DRT-1231} $message] ||
        ![regexp {[Pp]in ([^ ]+)/[^/ ]+ (\([^)]*\) )?does not have} $message -> cell_name]} {
      error $message
    }
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
      error $message
    }
    utl::warn FLW 962 "Routing again without the wires of the nets on $cell_name."
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
} else {
  utl::info FLW 963 "Nothing to route again."
}
global_connect

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
slack_summary "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
