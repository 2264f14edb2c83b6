# SUPPLIES
# The scan enable tree and the resizer add buffers without supply connections.
global_connect

# SETUP REPAIR
# Once the RTL took the late selects off the wide loads, the paths left were mostly the resizer's chains of buffers
# on high-fanout selects, and repair_timing rebuilds those as trees in a few minutes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement
global_connect

# PLACED TIMING
# Hold waits for the clock tree.
estimate_parasitics -placement
source [file join [file dirname [info script]] unit_report.tcl]
