# USEFUL SKEW ON EARLY CAPTURE REGISTERS
# A register that ends a failing setup path gets its clock later through a delay buffer on its leaf net, where the
# paths that it launches and its own hold at both corners leave room. No register is clocked later than the latest
# register already is, so neither the insertion delay nor the skew grows. In run 73 the worst setup path ended at a
# register clocked 37 ps before the one that launched it. One buffer is added per leaf net and round, for the failing
# registers on it that still have room, and the timing is read again after each round. New nets have no parasitics
# in this session, so each budget keeps a margin.
set skew_buffer BUFx2_ASAP7_75t_R
set skew_setup_margin 10.0
set skew_hold_margin 10.0
set skew_rounds 6

# Port registers keep their clock, since sign-off holds them near the mean arrival.
set skew_inputs [list]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_se test_mode}} {
    lappend skew_inputs $port
  }
}
set skew_outputs [all_outputs]

# LATEST ARRIVALS
# Late arrivals are the slow corner's and early ones the fast corner's.
proc skew_latest {} {
  set latest_slow 0.0
  set latest_fast 0.0
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {[string is double -strict $late] && abs($late) < 1e12} {
      set latest_slow [expr {max($latest_slow, $late)}]
    }
    if {[string is double -strict $early] && abs($early) < 1e12} {
      set latest_fast [expr {max($latest_fast, $early)}]
    }
  }
  utl::info FLW 972 [format "Useful skew: latest register clock %.1f ps at slow, %.1f ps at fast." $latest_slow \
    $latest_fast]
  return [list $latest_slow $latest_fast]
}
lassign [skew_latest] skew_latest_slow skew_latest_fast

proc skew_path_slack {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc skew_arrival {pin property} {
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
    return 1e9
  }
  return $arrival
}

# Delay of one step, guessed high for the first round (run 77 measured 51 and 21 ps)
set step_slow 60.0
set step_fast 26.0
set skew_added 0
set skew_cells [dict create]
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set ends [list]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    lappend ends [get_property $path endpoint]
  }

  # ELIGIBLE REGISTERS BY LEAF NET
  set leaves [dict create]
  set leaf_nets [dict create]
  set skipped [dict create insertion 0 launch 0 hold 0 port 0]
  set checked 0
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDFH* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet $cell_name/CLK]
    if {$clock_pin eq ""} continue
    incr checked
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[skew_arrival $clock_pin arrival_max_rise] + $step_slow > $skew_latest_slow ||
        [skew_arrival $clock_pin arrival_min_rise] + $step_fast > $skew_latest_fast} {
      dict incr skipped insertion
      continue
    }
    if {$outputs ne "" && [skew_path_slack -path_delay max -corner slow -through $outputs] < $step_slow + $skew_setup_margin} {
      dict incr skipped launch
      continue
    }
    if {[skew_path_slack -path_delay min -corner fast -to $cell] < $step_fast + $skew_hold_margin ||
        [skew_path_slack -path_delay min -corner slow -to $cell] < $step_slow + $skew_hold_margin} {
      dict incr skipped hold
      continue
    }
    if {[skew_path_slack -path_delay max -corner slow -from $skew_inputs -to $cell] < 1e9 ||
        ($outputs ne "" && [skew_path_slack -path_delay max -corner slow -from $cell -to $skew_outputs] < 1e9)} {
      dict incr skipped port
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    dict set leaf_nets [get_full_name $net] $net
    dict lappend leaves [get_full_name $net] $clock_pin
  }

  # ONE BUFFER PER LEAF NET
  set inserted 0
  set skew_before [list]
  dict for {net_name pins} $leaves {
    foreach pin $pins {
      lappend skew_before [list $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      dict incr skew_cells [get_full_name [get_cells -of_objects $pin]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    incr skew_added
    insert_buffer -net [dict get $leaf_nets $net_name] -load_pins $pins -buffer_cell $skew_buffer -location [list $x $y] \
      -buffer_name skew_delay_$skew_added -net_name skew_clock_$skew_added
    incr inserted
  }

  # STEP AS TIMED
  # Late arrivals are the slow corner's and early ones the fast corner's. The first round's guess is larger than a
  # step, and later rounds use the largest step that the first round measured.
  if {$round == 1 && $inserted > 0} {
    set step_slow 0.0
    set step_fast 0.0
    foreach entry $skew_before {
      lassign $entry pin late early
      set step_slow [expr {max($step_slow, [get_property $pin arrival_max_rise] - $late)}]
      set step_fast [expr {max($step_fast, [get_property $pin arrival_min_rise] - $early)}]
    }
    utl::info FLW 971 [format "Useful skew: one step of %s is %.1f ps at slow and %.1f ps at fast (new nets without\
      wires)." $skew_buffer $step_slow $step_fast]
  }
  utl::info FLW 969 [format "Useful skew round %d: %d registers checked, skipped for %s, %d buffers added on %d leaf nets;\
    setup %.1f ps (TNS %.2f ns) at slow, hold %.1f ps at fast, %.1f ps at slow." $round $checked $skipped $inserted \
    [dict size $leaves] \
    [sta::worst_slack -max -corner slow] [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  if {$inserted == 0} break
}
utl::info FLW 970 "Useful skew: $skew_added delay buffers on the clocks of [dict size $skew_cells] registers."
skew_latest
