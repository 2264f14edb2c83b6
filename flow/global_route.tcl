# LAYER CAPACITY
# Pin access takes much of M2 and M3 inside each gcell, which the global router does not count. At the stock 0.25 on
# every layer it reported no overflow, while the detailed router's first pass left 40,000 violations on M2 and
# 17,000 on M3, and M5 and M7 carried 16% and 1% of their capacity (run 16). The lower layers are derated towards what
# the detailed router completes, which moves longer routes up. Derating M2 to 0.55 and M3 to 0.45 cost 9% of
# wirelength and 390 ps of setup at global route; these values cost 3% and 125 ps (runs 31 and 32).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# CLOCK WIRES
# The tree is balanced on clock wires estimated on M5. Routed as signals, the long nets of its two upper levels
# detoured on the lower layers, and the register arrivals of clk spread over 152 ps at global route against 77 ps
# at the tree, which left hold misses on 3,438 endpoints. The clock nets keep to M5 to M7, and the upper levels take
# the trunk's rule, which brought the spread to 106 ps (runs 36 to 38). The roots' arm buffers drive upper-level nets
# too.
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach inst [$block getInsts] {
  if {[regexp {^(group[0-3]|config)_mux_(tree(_[0-9]+)?|arm_[0-9]+)$} [$inst getName]]} {
    [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
  }
}

# HOLD REPAIR IN THE ECO
# The stock stage repairs setup and hold in one call. At global route each hold move re-routes its nets
# incrementally: in run 35 the hold repair worked 3,438 endpoints for two hours (TNS -54 ns to -1.6 ns), and in run
# 41, with the clock wire rule, 2,087 endpoints for 44 minutes, past the 600 iterations given to -max_iterations,
# with its worst endpoint at -39.9 ps throughout. On the routed database, with extracted parasitics, the ECO stage
# repaired 2,514 hold endpoints (TNS -8.4 ns to -0.2 ns) in minutes (run 42), but its detailed route then routed the
# whole design again. The ECO stage repairs hold on the routed database (flow/backend.mk); this stage repairs setup only. The flow sources this hook inside a procedure; the procedure
# below replaces the flow's own in the global namespace.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    stock_repair_timing_helper {*}$args
    return
  }
  stock_repair_timing_helper -setup
}
