name,figure,value
gordes_itu,bench_all_miss_cycles_per_line,12.573
gordes_itu,bench_cycles_per_line,4
gordes_itu,bench_fill_order_fill_cycles_dc100,21
gordes_itu,bench_fill_order_fill_cycles_stalled,45
gordes_itu,bench_fill_order_late_reads_dc100,0
gordes_itu,bench_fill_order_late_reads_stalled,0
gordes_itu,bench_fill_order_write_cycles_dc100,147
gordes_itu,bench_fill_order_write_cycles_stalled,144
gordes_itu,bench_read_latency,12
gordes_itu,bench_write_only_cycles_per_line,5.331
gordes_itu,cell_area_um2,24865.5
gordes_itu,core_area_um2,48532
gordes_itu,die_area_um2,49704.6
gordes_itu,excepted_endpoints,1539
gordes_itu,exceptions,15
gordes_itu,hold_slack_ns,-0.007452
gordes_itu,max_delays_ns,9.829
gordes_itu,period_ns,0.943
gordes_itu,power_mw,87.8149
gordes_itu,setup_slack_ns,-0.129635
gordes_itu,synth_cells,126018
gordes_itu,timed_endpoints,184919
gordes_itu,wire_length_um,1.60805e+06
