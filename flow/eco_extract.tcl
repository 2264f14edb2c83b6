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
source [file join [file dirname [info script]] eco_timing.tcl]
read_extraction $::env(ECO_SPEF)
report_corners $::env(ECO_LABEL)
