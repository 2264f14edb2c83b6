# CLOCKS
# The capture pulse reaches every group at once.
create_clock -name scan_clk0 -period 10000 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 [get_ports scan_clk3]

# clk and cfg_clk reach no register while test_mode is 1, so they get no clock here.

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Every group mux selects its scan clock and the configuration domain takes scan_clk0. test_se is left free, so that
# its fall from shift to capture is timed to every SE pin and clock gate test enable, and each flop is timed from
# both D and SI.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# Each data port is driven by the neighbouring block's port buffer and loads a register there across a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ee_* dc_* s_axi_* test_* rst_n cfg_rst_n}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk scan_clk*}]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# SCAN PORTS
# Chain c belongs to group c / 4 and is loaded and unloaded on that group's clock.
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
    set scan [at_mean_arrival scan_clk$group]
    set scan_in [list]
    set scan_out [list]
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lappend scan_in [get_ports "test_si\[$chain\]"]
        lappend scan_out [get_ports "test_so\[$chain\]"]
    }
    set_input_delay {*}$scan -max 2000 $scan_in
    set_input_delay {*}$scan -min 0 $scan_in
    set_output_delay {*}$scan -max 2000 $scan_out
    set_output_delay {*}$scan -min 0 $scan_out
}

# test_se reaches every group, which the capture pulse reaches at once, so scan_clk0 is its reference.
set scan [at_mean_arrival scan_clk0]
set_input_delay {*}$scan -max 2000 [get_ports test_se]
set_input_delay {*}$scan -min 0 [get_ports test_se]

# FUNCTIONAL PORTS
# The functional ports face registers of the neighbouring blocks, which capture on the same pulse, not the tester.
# Each side keeps its functional budget, now against the capture pulse: the 10 ns period leaves them far inside it,
# and hold is timed against a neighbour that launches at the pulse. The groups are clocked together, so scan_clk0
# serves as the reference for all of them. No maximum delay is set on the inputs: an input with one counts as
# asynchronous in the crossing search (run 15 found 1,327 such crossings in capture).
set scan [at_mean_arrival scan_clk0]
foreach {ports budget} {ee_* 380 dc_* 470 s_axi_* 1040} {
    set_input_delay {*}$scan -max $budget [get_ports $ports -filter "direction == input"]
    set_input_delay {*}$scan -min 0 [get_ports $ports -filter "direction == input"]
    set_output_delay {*}$scan -max $budget [get_ports $ports -filter "direction == output"]
    set_output_delay {*}$scan -min 0 [get_ports $ports -filter "direction == output"]
}

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of their reset_sync. Each is referred to the
# clock of its synchronizer so that the stage has a clocked check, and the maximum delay then replaces the cycle as
# the bound on the wire. A hold check is meaningless for an asynchronous edge.
set_input_delay -clock scan_clk0 0 [get_ports {rst_n cfg_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
