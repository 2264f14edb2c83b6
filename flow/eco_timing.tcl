# Reading an extraction, printing the slack of each corner and listing slew misses, for the ECO stage's sessions.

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

# Sign-off's slew bar, which is also the kit's Liberty default_max_transition, in ps.
set ::eco_slew_limit 320.0

# Nets with a pin whose slew breaks limit_ps, worst over the corners, as a dict from net name to a list of the net
# and its worst slew in ps. The limit is set on the design and left there for the caller to put back. The report is
# kept in report_file, and a line of it that is not read stops the session.
proc slew_violations {limit_ps report_file} {
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators > $report_file
  set result [dict create]
  set handle [open $report_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} {
      set escaped [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $escaped]
      set net [expr {$pin eq "" ? [get_nets $escaped] : [get_nets -of_objects $pin]}]
      if {$net eq ""} {
        utl::error FLW 966 "No net found for the slew report's pin $name."
      }
      set net_name [get_full_name $net]
      if {![dict exists $result $net_name] || [lindex [dict get $result $net_name] 1] < $slew} {
        dict set result $net_name [list $net $slew]
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      utl::error FLW 967 "Unread line in $report_file: $line"
    }
  }
  close $handle
  return $result
}
