# Reading an extraction and printing the slack of each corner, for the ECO stage's sessions.

# Each corner reads the extraction once. Read once with several corners loaded, the fast corner kept the slow
# corner's parasitics.
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach name $::env(CORNERS) {
    utl::info FLW 960 [format "%s, %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ns, hold TNS %.1f ns" \
      $label $name [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name] \
      [expr {[sta::total_negative_slack -max -corner $name] / 1000.0}] \
      [expr {[sta::total_negative_slack -min -corner $name] / 1000.0}]]
  }
}
