# Run through the flow's make run with RESULTS_DIR holding TEST_SE_ODB, TEST_SE_SPEF and a copy of
# constraints/capture.sdc named capture_check.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TEST_SE_ODB) capture_check.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TEST_SE_SPEF)
}

# The budgets count from the mean register clock arrival, so the SDC is read again with the tree propagated
read_sdc $::env(RESULTS_DIR)/capture_check.sdc
set_propagated_clock [all_clocks]

# WORST PATHS FROM TEST_SE
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports test_se] -path_delay $delay -corner $corner -group_path_count 1]
    foreach path $paths {
      puts [format "TEST_SE %s %s slack %.1f ps to %s" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    report_checks -from [get_ports test_se] -path_delay $delay -corner $corner -group_path_count 1
  }
}
