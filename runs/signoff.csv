name,figure,value
gordes_itu,bench_all_miss_cycles_per_line,12.81
gordes_itu,bench_cycles_per_line,4
gordes_itu,bench_read_latency,12
gordes_itu,bench_write_only_cycles_per_line,5.331
gordes_itu,cell_area_um2,23141.2
gordes_itu,core_area_um2,48532
gordes_itu,die_area_um2,49704.6
gordes_itu,excepted_endpoints,1531
gordes_itu,exceptions,15
gordes_itu,hold_slack_ns,-0.025908
gordes_itu,max_delays_ns,9.829
gordes_itu,period_ns,0.943
gordes_itu,power_mw,85.9556
gordes_itu,setup_slack_ns,-0.055348
gordes_itu,synth_cells,120699
gordes_itu,timed_endpoints,174057
gordes_itu,wire_length_um,1.43595e+06
