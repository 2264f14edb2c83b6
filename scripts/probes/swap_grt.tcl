# Probe: flow/eco_swap.tcl on the design's global-routed database (5_1_grt.odb), with the global route's parasitic
# estimates in place of the ECO stage's extraction, which does not exist yet at that stage. Every read_spef of the
# stage estimates the parasitics again instead. Run from the project's root through the flow's `make run`:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=pass3
#     NUM_CORES=8 DONT_USE_CELLS='...' (as flow/flow.mk) run RUN_SCRIPT=$PWD/scripts/probes/swap_grt.tcl
#     RUN_LOG_NAME_STEM=probe_swap_grt ECO_ODB=5_1_grt.odb ECO_SPEF=none ECO_OUT_ODB=probe_swap_grt.odb ECO_SWAP_*=...
rename read_spef _read_spef
# flow/eco_timing.tcl reads once for each corner (read_spef -corner NAME FILE); the estimate covers every corner,
# so it is made once, at the first corner's read.
proc read_spef {args} {
  if {[lindex $args 0] ne "-corner"} {
    error "probe: read_spef called as '$args', not with -corner first"
  }
  if {[lindex $args 1] eq [lindex $::env(CORNERS) 0]} {
    estimate_parasitics -global_routing
  }
}
source [file join [file dirname [info script]] .. .. flow eco_swap.tcl]
