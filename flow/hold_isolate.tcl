# HOLD ENDPOINTS ON SHARED NETS
# The hold repair pads a net only where its driver keeps enough setup slack for every load, so an endpoint whose net
# also feeds a load with little setup slack is never padded (run 86: write_in.port_addr[9] at -37.2 ps after 6,000
# iterations). Such an endpoint gets a buffer of its own in front of its pin, which the repair can then pad alone.
# An endpoint qualifies when its hold slack is under slack_max, its net has other loads, its path starts at an input
# port if only_ports is set, and its driver's setup slack is short of the padding when setup_limited is set.
set ::hold_isolate_index 0
set ::hold_isolate_prefix hold_isolate
proc isolate_hold_pins {label only_ports slack_max {setup_limited 0}} {
  set pins [list]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {$only_ports && [string first / $start] >= 0} continue
    lappend pins [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set count 0
  foreach entry $pins {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 3} continue
    if {$setup_limited} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      set driver_slack [get_property [lindex $driver 0] slack_max]
      if {![string is double -strict $driver_slack] || $driver_slack >= $slack_max - $slack} continue
    }
    # Without -buffer_name and -net_name, insert_buffer crashed in a probe (signal 11 in makeNewInstName).
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name ${::hold_isolate_prefix}_${::hold_isolate_index} \
      -net_name ${::hold_isolate_prefix}_net_${::hold_isolate_index}
    incr ::hold_isolate_index
    incr count
  }
  utl::info FLW 996 "$label: [llength $pins] hold endpoints under $slack_max ps, $count given a buffer of their own."
  return $count
}
