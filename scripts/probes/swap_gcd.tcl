# Probe only: gcd has no test_se port, so the case-analysis calls on it are dropped here; the rest is flow/eco_swap.tcl.
rename get_ports _get_ports
proc get_ports {args} { if {[lindex $args end] eq "test_se"} { return "" } ; return [_get_ports {*}$args] }
rename unset_case_analysis _uca
proc unset_case_analysis {args} { if {[lindex $args end] eq ""} return ; _uca {*}$args }
rename set_case_analysis _sca
proc set_case_analysis {args} { if {[lindex $args end] eq ""} return ; _sca {*}$args }
# gcd's clock is core_clock; the port step reads the clock named clk, so the clock is made again under that name.
rename set_propagated_clock _spc
proc set_propagated_clock {args} {
  set period [get_property [lindex [all_clocks] 0] period]
  create_clock -name clk -period $period [_get_ports clk]
  _spc [all_clocks]
}
source [file dirname [info script]]/../../flow/eco_swap.tcl
