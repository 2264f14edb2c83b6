# Extraction for the ECO stage, in a session of its own that writes no database.
# extract_parasitics re-encodes the routed wires of the database it measures, and the re-encoding is not
# geometry-preserving (OpenROAD issue 11471: a DRC-clean route read 599 violations once written back). So the ECO
# stage never writes a database in which it extracted: this script reads ECO_ODB, writes its SPEF to ECO_SPEF and
# prints the slack of each corner; flow/eco.tcl reads that SPEF into a fresh load of the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
# Both corners read the same extraction, once each. Read once with several corners loaded, the fast corner kept the
# slow corner's parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach name $::env(CORNERS) {
  utl::info FLW 960 [format "%s, %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ns, hold TNS %.1f ns" \
    $::env(ECO_LABEL) $name [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name] \
    [expr {[sta::total_negative_slack -max -corner $name] / 1000.0}] \
    [expr {[sta::total_negative_slack -min -corner $name] / 1000.0}]]
}
