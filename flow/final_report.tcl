# M8 AND M9 RESISTANCE
# The platform gives the two power-only layers no resistance, and the final report's drop analysis stops on them
# (PSM-0021). These are the extraction rules' values, as in the floorplan estimate.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# INSTANCE NAMES
# Verilog rejects an instance that has the name of a net, as the SRAM clock buffers of the tree stage had.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
  }
}
