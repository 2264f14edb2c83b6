name,figure,value
gordes_itu,bench_all_miss_cycles_per_line,13.322
gordes_itu,bench_cycles_per_line,4
gordes_itu,bench_read_latency,12
gordes_itu,cell_area_um2,23124
gordes_itu,core_area_um2,48532
gordes_itu,die_area_um2,49704.6
gordes_itu,excepted_endpoints,1524
gordes_itu,exceptions,16
gordes_itu,hold_slack_ns,-0.034989
gordes_itu,max_delays_ns,9.829
gordes_itu,period_ns,0.943
gordes_itu,power_mw,84.5897
gordes_itu,setup_slack_ns,-0.090747
gordes_itu,synth_cells,120309
gordes_itu,timed_endpoints,148144
gordes_itu,wire_length_um,1.44571e+06
