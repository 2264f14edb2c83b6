# VIAS ON SLIVER OVERLAPS
# Where a tag macro's M7 strap ends 8 nm inside an M8 strap, pdngen still drops a via there: its M8 enclosure is
# 8 nm tall and its 32 nm cuts stand outside M8 (V7.AUX.1, 14 markers over the tag macro stack in run 40). Every
# supply via whose cuts are not inside its own metal is removed. The strap keeps its other vias.
proc supply_vias_outside_metal {block} {
  set found [list]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        set cuts [list]
        set metals [dict create]
        foreach box [[$sbox getBlockVia] getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            lappend cuts $box
          } else {
            dict lappend metals [$layer getName] $box
          }
        }
        set outside 0
        foreach cut $cuts {
          dict for {name boxes} $metals {
            set inside 0
            foreach metal $boxes {
              if {[$cut xMin] >= [$metal xMin] && [$cut xMax] <= [$metal xMax] &&
                  [$cut yMin] >= [$metal yMin] && [$cut yMax] <= [$metal yMax]} {
                set inside 1
              }
            }
            if {!$inside} {
              set outside 1
            }
          }
        }
        if {$outside} {
          lappend found $sbox
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set removed [supply_vias_outside_metal $block]
foreach sbox $removed {
  utl::info FLW 940 "Removed [[$sbox getBlockVia] getName] at ([expr {[$sbox xMin] / 1000.0}], [expr {[$sbox yMin] / 1000.0}]) on [[[$sbox getSWire] getNet] getName]."
  odb::dbSBox_destroy $sbox
}
set left [llength [supply_vias_outside_metal $block]]
if {$left > 0} {
  utl::error FLW 941 "$left supply vias still have cuts outside their metal."
}
utl::info FLW 942 "[llength $removed] supply vias with cuts outside their metal removed."
