# CONFIGURATION CLOCK BALANCE
# cfg_clk has a few hundred sinks and the core clock about twenty thousand, so the tree builder leaves cfg_clk
# arriving hundreds of picoseconds early, and every path between the two domains then needs hold buffers. Delay
# buffers at the root of the cfg_clk tree bring its mean arrival to that of clk. They sit behind the mode mux, so
# the same offset holds for scan_clk0 in test mode.
proc mean_clock_arrival {clock} {
  sta::find_timing_cmd 0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 940 "No registers with a clock arrival on $clock."
  }
  return [expr {$total / $count * 1e12}]
}

set config_root [get_nets -of_objects [get_pins config_mux.select_gate/Y]]
set core_arrival [mean_clock_arrival clk]
set config_arrival [mean_clock_arrival cfg_clk]
utl::info FLW 941 [format "Mean register clock arrival: clk %.1f ps, cfg_clk %.1f ps." $core_arrival $config_arrival]

proc insert_balance_buffer {net index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [[[ord::get_db_block] findInst config_mux.select_gate] getLocation]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_full_name $net] \
    -location [lmap value $location {expr {$value / double($dbu)}}] -buffer_name cfg_clk_balance_$index
}

# The first buffer takes the mux's load and can even speed the tree up, so the step is measured on the second,
# and the rest follow at once.
insert_balance_buffer $config_root 0
estimate_parasitics -placement
set first_arrival [mean_clock_arrival cfg_clk]
insert_balance_buffer $config_root 1
estimate_parasitics -placement
set config_arrival [mean_clock_arrival cfg_clk]
set step [expr {$config_arrival - $first_arrival}]
set count [expr {2 + max(0, round(($core_arrival - $config_arrival) / $step))}]
for {set index 2} {$index < $count} {incr index} {
  insert_balance_buffer $config_root $index
}
estimate_parasitics -placement
set config_arrival [mean_clock_arrival cfg_clk]
utl::info FLW 942 [format "%d balance buffers of %.1f ps on cfg_clk: mean arrival %.1f ps against clk %.1f ps." \
  $count $step $config_arrival $core_arrival]
