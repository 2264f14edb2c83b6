# Probe: clock_arrivals from flow/eco_swap.tcl, with CORNERS naming one of the two loaded corners, must stop (FLW-1011).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
create_clock -name clk -period 310 [get_ports clk]
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../../flow/eco_timing.tcl
read_extraction $::env(ECO_SPEF)
set text [read [open [file dirname [info script]]/../../flow/eco_swap.tcl]]
regexp {proc clock_arrivals .*?\n\}\n} $text body
eval $body
sta::find_timing_cmd 0
set pin [lindex [all_registers -edge_triggered -clock_pins] 0]
puts "good: [clock_arrivals $pin clk]"
set ::env(CORNERS) slow
puts "bad: [clock_arrivals $pin clk]"
