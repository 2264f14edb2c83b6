source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# PARASITICS FROM THE ROUTED WIRES
# flow/eco_extract.tcl extracted them in a session of its own (see there why this session does not extract).
source [file join [file dirname [info script]] eco_timing.tcl]
read_extraction $::env(RESULTS_DIR)/5_2_eco_before.spef

# CELLS BEFORE THE REPAIR
# A cell's footprint is its master's name without the threshold flavour.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
}

# LEGALIZING WHAT CHANGED
# Cells that kept their footprint and place are locked, so that the legalizer moves only new and resized cells and
# the routed wires of the rest stay valid.
proc legalize_changed {block before} {
  set locked [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR
# Moves here are timed with the extracted parasitics; a net that a move changes has no parasitics until the
# extraction after the ECO, so the repair sees its wire as free. On run 39's route (no repair at global route, 878
# setup endpoints at -239 ps) the setup repair took about 15 minutes at four threads to reach -115 ps, and the hold
# repair took minutes for 2,514 endpoints, TNS -8.4 ns to -0.2 ns (run 42). -max_iterations did not bound either
# repair there, so none is given.
# ECO_REPAIRS names the repairs to make, of design (slew, capacitance and fanout), vt (setup repair by threshold
# swaps only), skew (useful skew, flow/eco_skew.tcl), sizing (setup repair by resizing and threshold swaps), setup
# and hold; design, setup and hold unless it is given.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold"}]
foreach repair $repairs {
  if {[lsearch -exact {design vt skew sizing setup hold} $repair] < 0} {
    utl::error FLW 964 "ECO_REPAIRS names $repair; it takes design, vt, skew, sizing, setup and hold."
  }
}
global_route -start_incremental
# The repair keeps the flow's slew and capacitance margins, since the nets that it buffers are routed again with
# wires longer than their estimate (run 54: without them, 50 slew misses fell to 8, not to none).
if {"design" in $repairs} {
  # NETS THAT THE ROUTE MADE LONGER
  # repair_design buffers a net from its Steiner estimate, so a net whose route detours keeps its slew. In run 65,
  # net11776 (seven loads about 95 um from their driver, the first net of the worst setup path) was routed over
  # 181 um, and scan_enable_branch_82005 (36 scan enable leaves) over 183 um; both kept 0.35 to 0.36 ns of slew at
  # SS through this repair (limit 0.32 ns), and 115 of the 353 failing setup endpoints started behind the first.
  # Each net whose extracted slew breaks the limit less the margin is repaired alone first, with the wire length
  # cut to routed_wire_length, so that it gets repeaters along its length; repair_design then takes the rest. The
  # list is read before repair_design, since a net that it changes has no parasitics after it and could not be
  # listed: run 89's net4092 (473.1 ps before the ECO, to the D pin of verify.ee_rsp_data[185]) was buffered by
  # repair_design alone. The scan enable's case analysis is lifted for this step, as at placement, since the
  # resizer skips a constant net; it and the Liberty limit are put back after it.
  set routed_wire_length 40.0
  unset_case_analysis [get_ports test_se]
  set long_nets [slew_violations [expr {$::eco_slew_limit * (100 - $::env(SLEW_MARGIN)) / 100.0}] \
                   $::env(REPORTS_DIR)/eco_routed_slew.rpt]
  set length [sta::distance_ui_sta $routed_wire_length]
  dict for {name entry} $long_nets {
    rsz::repair_net_cmd [lindex $entry 0] $length $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
  set_max_transition $::eco_slew_limit [current_design]
  set_case_analysis 0 [get_ports test_se]
  utl::info FLW 968 "[dict size $long_nets] nets over the slew limit less its margin in the extraction, repaired\
    one at a time with wires of at most $routed_wire_length um."

  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
# SETUP BY THRESHOLD SWAPS
# The kit's threshold flavours of a cell differ only in the implant layer, so a swapped cell keeps its place and is
# not legalized. On run 73's route with its extraction this took setup at SS from -90.7 to -79.1 ps and TNS from
# -8.15 to -1.87 ns with 282 swaps (run 77).
# The resizer's last pass sizes cells up whatever the sequence (run 78: 14 of 254 moves), so it is skipped.
if {"vt" in $repairs} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_last_gasp -verbose
}
if {"skew" in $repairs} {
  source [file join [file dirname [info script]] eco_skew.tcl]
}

# SETUP BY SIZING
# Run 65's setup misses are hops across the compress unit, whose registers spread over most of the die's width
# (run 71). Setup repair with buffering and cloning crowded the routed database (runs 63 and 64); resizing and
# threshold swaps alone add no net. On run 71's routed database with its extraction this took setup at SS from
# -90.7 to -48.4 ps (TNS -8.15 to -0.34 ns) by resizing 304 cells, with hold at FF -35.0 to -35.4 ps (run 74,
# before legalizing). Through the flow (run 75: 398 cells resized) the route of the changed nets stopped twice on
# DRT-1231, the route of every net then ended with 1,294 violations, and setup read -101.3 ps, so it is off by
# default.
if {"sizing" in $repairs} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,vt_swap -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -verbose
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
# HOLD
# At run 87's global route, 1,228 verify.buffer registers missed hold at FF, launched by group 1's tree and captured
# by group 2's, whose far arms arrive late once routed. The same repair on that database stuck at -10.6 ps on one
# endpoint whose net also feeds setup-critical loads, so such endpoints get a buffer of their own first.
if {"hold" in $repairs} {
  source [file join [file dirname [info script]] hold_isolate.tcl]
  set ::hold_isolate_prefix eco_hold_isolate
  set hold_margin $::env(ECO_HOLD_MARGIN)
  # insert_buffer legalizes its buffer, which crashed (SIGFPE in the detailed placer) in a session that had not yet
  # run detailed_placement.
  legalize_changed $block $before
  isolate_hold_pins "ECO, before hold repair" 0 $hold_margin 1
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[isolate_hold_pins "ECO, after hold repair" 0 0] > 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  # The hold buffers come after the design repair above, and nothing else bounds the slew on the nets that they
  # drive, so the design repair runs again with the same margins once they are in.
  if {"design" in $repairs} {
    repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
}

legalize_changed $block $before

# The wires of every net on a changed or moved cell are removed, for ECO_ROUTE=changed.
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [footprint [[$inst getMaster] getName]]} {
    incr changed
  }
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne
    [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "$changed cells new or resized, [dict size $nets] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The route runs in a session of its own (flow/eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
