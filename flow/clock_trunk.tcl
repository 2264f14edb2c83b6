# CLOCK TRUNKS AND TREES
# The mode muxes sit at the clock ports in the south-west corner. From each mux a trunk of buffers runs north and
# then east to the centre of the group's register load, where its last net drives the root of the group's tree.
# Every trunk net gets a rule of double width and spacing on M6 and M7.
set trunk_step 120.0
set trunk_cell BUFx16f_ASAP7_75t_SL
set tree_cell BUFx16f_ASAP7_75t_SL

# Levels below the root. Every leaf driver of a core group sits exactly three buffers below its root, and one more
# below the arm buffers that the roots drive (see ARMS OF THE ROOTS). The configuration group has 20 leaf drivers.
set core_levels 3
set config_levels 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set tree_master [[ord::get_db] findMaster $tree_cell]
source [file join [file dirname [info script]] clusters.tcl]

create_ndr -name clock_trunk -width {M6:M7 2*} -spacing {M6:M7 2*}

proc clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Flops behind a leaf driver
proc leaf_weight {load} {
  set output [[[lindex $load 0] getInst] getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  return [expr {max(1, [llength [[$output getNet] getITerms]] - 1)}]
}

# The tree is planned from the leaf drivers up. Each level splits its leaf drivers into four parts of equal count.
# A last-level buffer sits at the centre of its leaf drivers, and every buffer above it at the centre of the box
# around its four children, which keeps the longest branch below it as short as it can be.
proc tree_plan {loads levels} {
  if {$levels == 1} {
    return [list {*}[cluster_centre $loads] $loads]
  }
  set children [list]
  foreach half [split_halves $loads] {
    foreach part [split_halves $half] {
      if {[llength $part]} {
        lappend children [tree_plan $part [expr {$levels - 1}]]
      }
    }
  }
  set xs [lmap child $children {lindex $child 0}]
  set ys [lmap child $children {lindex $child 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list $x $y $children]
}

# Buffers of a planned level and everything below it. A plan whose children are leaf drivers drives them directly.
proc tree_build {block master name input plan} {
  lassign $plan x y children
  set net [clock_buffer $block $master $name $input $x $y]
  set buffers 1
  set index 0
  foreach child $children {
    if {[string is double -strict [lindex $child 0]]} {
      incr buffers [tree_build $block $master ${name}_$index $net $child]
      incr index
    } else {
      set iterm [lindex $child 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $buffers
}

# PLANS
# The trunks of the four core groups get the same number of buffers, so that no group gains a stage.
set plans [dict create]
set core_length 0
foreach mux {group0_mux group1_mux group2_mux group3_mux config_mux} {
  set select_gate [$block findInst $mux.select_gate]
  set loads [net_loads [[$select_gate findITerm Y] getNet]]
  set levels [expr {$mux eq "config_mux" ? $config_levels : $core_levels}]
  set plan [tree_plan $loads [expr {$levels + 1}]]
  lassign [$select_gate getLocation] start_x start_y
  lassign $plan end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  if {$mux ne "config_mux"} {
    set core_length [expr {max($core_length, $length)}]
  }
  dict set plans $mux [list $plan $loads $length]
}

# TRUNKS AND TREES
foreach mux {group0_mux group1_mux group2_mux group3_mux config_mux} {
  lassign [dict get $plans $mux] plan loads length
  set select_gate [$block findInst $mux.select_gate]
  set mux_net [[$select_gate findITerm Y] getNet]
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # North on M7 from the mux, then east on M6, a buffer at the mux and then one every step
  set trunk_length [expr {$mux eq "config_mux" ? $length : $core_length}]
  set count [expr {max(1, int(ceil($trunk_length / ($trunk_step * $dbu))))}]
  lassign [$select_gate getLocation] start_x start_y
  lassign $plan end_x end_y
  set rise [expr {abs($end_y - $start_y)}]
  set net $mux_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $rise)}]
      set y $end_y
    }
    set net [clock_buffer $block $trunk_master ${mux}_trunk_$index $net $x $y]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # The trunk's last net ends on the tree's root.
  set buffers [tree_build $block $tree_master ${mux}_tree $net $plan]
  set flops 0
  foreach load $loads {
    incr flops [leaf_weight $load]
  }
  set summary "%s: trunk of %.1f um with %d buffers to (%.1f, %.1f), %d tree buffers over %d leaf drivers of %d flops."
  utl::info FLW 980 [format $summary $mux [expr {$length / double($dbu)}] $count [expr {$end_x / double($dbu)}] \
    [expr {$end_y / double($dbu)}] $buffers [llength $loads] $flops]
}

# ARMS OF THE ROOTS
# A core group's root drives its four children over about 330 um of wire. The far children then charge the near
# ones' wire through the star's shared trunk: on run 43's routed database group1_mux_tree's far arms reached 220 ps
# of slew and arrived 65 ps after its near arm. Each child of a core root therefore gets a buffer of its own beside
# the root, so that each arm's wire has its own driver; every register of a core group gains the same one stage.
# Added to run 43's tree at global route without repair (run 50): register arrivals 289.8 to 392.2 ps against 294.3
# to 400.7 ps, the far arms' slew 110 ps at most, hold TNS at FF -1.4 ns against -9.2 ns, setup TNS at SS -31.1 ns
# against -62.2 ns. Built here, with the balance steps after it (run 53): arrivals 284.9 to 397.8 ps, hold TNS
# -10.6 ns, setup TNS -38.3 ns. Run 50's hold gain came from the core clock's shift against the other clocks and
# port references, which those steps undo; the setup gain stays.
foreach mux {group0_mux group1_mux group2_mux group3_mux} {
  set root [$block findInst ${mux}_tree]
  set root_net [[$root findITerm Y] getNet]
  lassign [$root getLocation] x y
  set children [list]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend children $iterm
    }
  }
  set index 0
  foreach iterm $children {
    $iterm disconnect
    $iterm connect [clock_buffer $block $tree_master ${mux}_arm_$index $root_net $x $y]
    incr index
  }
}
detailed_placement

# TREE BUILDER
# The tree is complete here. The builder is given the mode muxes' output nets, each of which now has one load, so it
# skips them (CTS-0041) and adds nothing. Without -clk_nets it would start from the clock ports instead.
set mux_nets [lmap mux {group0_mux group1_mux group2_mux group3_mux config_mux} {
  [[[$block findInst $mux.select_gate] findITerm Y] getNet] getName
}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$mux_nets}"
