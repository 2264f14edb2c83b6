set work $::env(ESTIMATE_WORK)
set mode $::env(IR_MODE)
set supply 0.7

# LIBRARIES
# Power is estimated at the typical corner, as sign-off measures it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] kind stamp
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_$stamp
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# DESIGN
read_db $::env(IR_DB)
global_connect
read_sdc $::env(FLOW_REPO)/constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# ACTIVITY
# Vectorless: every data pin toggles at the mode's rate in each cycle of the fastest clock, and clock pins at the
# clock's own rate, with no credit for gating.
set rate [dict get {func 0.2 shift 0.5} $mode]
set_power_activity -global -activity $rate
set_power_activity -input -activity $rate

# The global rate would toggle the scan enables too, which case analysis holds in every mode.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"] \
  -activity 0 -duty [dict get {func 0 shift 1} $mode]

# SRAMS
# The macros count at fixed figures per mode. psm adds a set power to the Liberty power it already has, so the
# instance is set to the difference.
set sram_mw [dict get {func {fakeram_256x64 2.0 fakeram7_64x28 0.5} shift {fakeram_256x64 0.05 fakeram7_64x28 0.05}} $mode]
set sram_total 0.0
set liberty_sram 0.0
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set figure [expr {[dict get $sram_mw [get_property $cell ref_name]] * 1e-3}]
  set liberty [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$figure - $liberty}]
  set sram_total [expr {$sram_total + $figure}]
  set liberty_sram [expr {$liberty_sram + $liberty}]
}

# POWER
report_power
set design [sta::design_power [sta::cmd_scene]]
set total [expr {[lindex $design 3] - $liberty_sram + $sram_total}]
puts [format "%s power: %.2f mW cells, %.2f mW SRAMs, %.2f mW total, %.2f mW at 1.25 times" $mode \
  [expr {([lindex $design 3] - $liberty_sram) * 1e3}] [expr {$sram_total * 1e3}] [expr {$total * 1e3}] \
  [expr {1.25 * $total * 1e3}]]

# SOURCES
# The bump feed points that sign-off uses, each a small square on the M9 strap under the pad.
set sources [dict create VDD [list] VSS [list]]
set rail ""
set bumps [open $::env(BUMPS_FILE)]
while {[gets $bumps line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set rail $name
  } elseif {[regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
    dict lappend sources $rail [list $x $y]
  }
}
close $bumps

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set source_file $work/${mode}_$net.vsrc
  set out [open $source_file w]
  foreach point [dict get $sources $net] {
    puts $out [format "%s, %s, 0.2, %s" {*}$point $voltage]
  }
  close $out
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $work/${mode}_$net.voltage.csv
}
