# CLOCK GATES AS LEAF DRIVERS
# Synthesis gives each enable one clock gate, and 92% of the flops sit behind 296 of them, some with nearly two
# thousand flops across the core. The tree builder then builds a tree of the core's size in front of each gate and a
# second one behind it, and pads the other branches with delay chains to match: 521 ps of insertion at SS in run 15.
# Here each gate is split into copies, one per cluster of its flops, placed at the cluster's centre. The tree in front
# of the gates then spans the core once, and each copy drives a local cluster.
set clone_max_loads 24
set clone_max_spread 24.0
set clone_cell ICGx4_ASAP7_75t_SL

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clone_master [[ord::get_db] findMaster $clone_cell]
if {$clone_master eq "NULL"} {
  utl::error FLW 950 "$clone_cell not found."
}

source [file join [file dirname [info script]] clusters.tcl]

set gates [list]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# SCAN ENABLE OF THE LEAF GATES
# A gate's SE pin hangs on the scan enable tree's leaf next to where synthesis left the gate, and its copies took
# that one net across the core: in run 51, 23 copies of one gate shared one scan enable net of 49 fF behind one
# buffer, whose far pins read 335 ps of slew at SS after routing. The resizer's estimate of that net stayed under the
# limit, so no repair split it, after the tree or in the ECO. Every scan flop's SE and every gate's SE is test_se
# through buffers, so each leaf gate takes instead the scan enable leaf net that most of its cluster's flops share.
# The walk up a net's buffers to its port tells that the two nets carry the same signal.
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc cluster_scan_enable {cluster fallback} {
  if {$fallback eq "NULL" || [net_source $fallback] ne "test_se"} {
    return $fallback
  }
  set counts [dict create]
  foreach load $cluster {
    set se [[[lindex $load 0] getInst] findITerm SE]
    if {$se eq "NULL"} continue
    set net [$se getNet]
    if {$net eq "NULL"} continue
    dict incr counts [$net getName]
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    return $fallback
  }
  set net [[ord::get_db_block] findNet $best]
  if {[net_source $net] ne "test_se"} {
    return $fallback
  }
  return $net
}

set clones 0
set moved_se 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads [net_loads $output]
  if {![llength $loads]} continue
  set clusters [split_loads $loads $clone_max_loads [expr {$clone_max_spread * $dbu}]]
  $gate swapMaster $clone_master
  lassign [cluster_centre [lindex $clusters 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gate_se [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set inputs [dict create]
    foreach pin {CLK ENA} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set inputs $pin $net
      }
    }
    set se [cluster_scan_enable $cluster $gate_se]
    if {$se ne "NULL"} {
      dict set inputs SE $se
      if {$se ne $gate_se} {
        incr moved_se
      }
    }
    leaf_driver $block $clone_master $name $inputs GCLK "${name}_gclk" $cluster
    incr clones
  }
  set se [cluster_scan_enable [lindex $clusters 0] $gate_se]
  if {$se ne $gate_se} {
    set se_pin [$gate findITerm SE]
    $se_pin disconnect
    $se_pin connect $se
    incr moved_se
  }
}
utl::info FLW 951 "[llength $gates] clock gates split into [expr {[llength $gates] + $clones}] leaf gates of $clone_cell."
utl::info FLW 975 "$moved_se leaf gates moved to the scan enable leaf of their cluster's flops."

# UNGATED LOADS
# The flops and SRAMs that the mode muxes clock directly get leaf buffers over the same clusters, so that every
# sink of the tree is a leaf driver of about the same delay.
set leaf_cell BUFx4_ASAP7_75t_SL
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set leaves 0
foreach mux {group0_mux group1_mux group2_mux group3_mux config_mux} {
  set select_gate [$block findInst $mux.select_gate]
  set fast_master [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} [[$select_gate getMaster] getName]]]
  if {$fast_master ne "NULL"} {
    $select_gate swapMaster $fast_master
  }
  set net [[$select_gate findITerm Y] getNet]
  set loads [list]
  foreach load [net_loads $net] {
    if {![string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]]} {
      lappend loads $load
    }
  }
  if {![llength $loads]} continue
  set index 0
  foreach cluster [split_loads $loads $clone_max_loads [expr {$clone_max_spread * $dbu}]] {
    set name "${mux}_leaf_$index"
    leaf_driver $block $leaf_master $name [dict create A $net] Y "${name}_clk" $cluster
    incr index
    incr leaves
  }
}
utl::info FLW 952 "$leaves leaf buffers of $leaf_cell for the ungated loads."

# The copies share their gate's enable and scan enable nets, which now reach across the core: the resizer buffers
# them. test_se is constant under the functional case analysis, which the resizer skips, so it is freed meanwhile.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_se]
repair_design
set_case_analysis 0 [get_ports test_se]
detailed_placement
global_connect
