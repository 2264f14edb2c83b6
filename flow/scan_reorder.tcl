# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on different
# leaves, and the skew between leaves becomes hold on SI. Each chain keeps its flops and ends, and is stitched again
# leaf by leaf: the leaves in a nearest-neighbour tour from the scan input, the flops of a leaf in a nearest-neighbour
# walk. A synchronizer's two stages stay together, first stage first, so the first stage feeds only its second.
# The last flop of a chain drives test_so, so sign-off holds it to the port register bar (47 ps from the mean clock
# arrival). The tour therefore ends on a leaf that arrives just before the mean of all registers (run 51: two tails
# at 47.2 and 52.9 ps). On run 51's tree, every register estimated 0 to 15 ps before the mean routed within -27 to
# +10 ps of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_common.tcl]

set ::scan_follower [dict create]
foreach port {rst_n cfg_rst_n} {
  foreach first [single_input_loads [[$block findBTerm $port] getNet]] {
    dict set ::scan_follower [$first getName] [lindex [single_input_loads [[$first findITerm QN] getNet]] 0]
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The SI load of a net, seen through any buffers that repair put on the way.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst]
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return [list [lindex $found 0] $inst {*}[lrange $found 1 end]]
      }
    }
  }
  return [list]
}

# Estimated clock arrival of every register, in ps, by instance name.
proc scan_clock_arrivals {} {
  sta::find_timing_cmd 0
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[$path arrival] * 1e12}]
    }
  }
  return $arrivals
}

# The flow sources its hooks inside a procedure, so the block is looked up again here rather than shared.
proc scan_reorder {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains 0
  set same_before 0
  set same_after 0
  set links 0
  set removed 0
  set pairs 0
  set wire_before 0
  set wire_after 0
  set arrivals [scan_clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set tails [list]
  while {[set scan_in [$block findBTerm "test_si\[$chains\]"]] ne "NULL"} {
    set chain $chains
    incr chains

    # Walk the chain as stitched
    set input_buffer [$block findInst scan_input_buffer_$chain]
    set output_buffer [$block findInst scan_output_buffer_$chain]
    set start [[$input_buffer findITerm Y] getNet]
    set flops [list]
    set path_buffers [list]
    set net $start
    while {1} {
      set found [scan_successor $net]
      if {![llength $found]} break
      set flop [lindex $found 0]
      lappend path_buffers {*}[lrange $found 1 end]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set last_net $net

    # Synchronizer pairs
    set units [list]
    set index 0
    while {$index < [llength $flops]} {
      set flop [lindex $flops $index]
      if {[dict exists $::scan_follower [$flop getName]]} {
        set next [lindex $flops [expr {$index + 1}]]
        if {$next ne [dict get $::scan_follower [$flop getName]]} {
          utl::error FLW 972 "Synchronizer stage [$flop getName] is not followed by its second stage in chain $chain."
        }
        lappend units [list $flop $next]
        incr pairs
        incr index 2
      } else {
        lappend units [list $flop]
        incr index
      }
    }

    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} { incr same_before }
      set wire_before [expr {$wire_before + [scan_distance [scan_centre $a] [scan_centre $b]]}]
    }

    # Leaves and their centres
    set leaves [dict create]
    foreach unit $units {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set centres [dict create]
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach unit $members {
        lassign [scan_centre [lindex $unit 0]] ux uy
        incr x $ux
        incr y $uy
      }
      dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    # Tail leaf
    # Of the leaves that arrive 0 to 15 ps before the mean, the one nearest the scan output; without one, the leaf
    # nearest 7 ps before the mean.
    set leaf_arrival [dict create]
    dict for {leaf members} $leaves {
      set name [[lindex $members 0 end] getName]
      if {![dict exists $arrivals $name]} {
        utl::error FLW 973 "Chain $chain: no clock arrival at $name."
      }
      dict set leaf_arrival $leaf [dict get $arrivals $name]
    }
    set output_position [scan_centre $output_buffer]
    set tail ""
    dict for {leaf arrival} $leaf_arrival {
      set offset [expr {$arrival - $mean}]
      if {$offset > 0 || $offset < -15} continue
      set distance [scan_distance $output_position [dict get $centres $leaf]]
      if {$tail eq "" || $distance < $tail_distance} {
        set tail $leaf
        set tail_distance $distance
      }
    }
    if {$tail eq ""} {
      dict for {leaf arrival} $leaf_arrival {
        set miss [expr {abs($arrival - $mean + 7)}]
        if {$tail eq "" || $miss < $tail_miss} {
          set tail $leaf
          set tail_miss $miss
        }
      }
    }

    # Leaf tour, then a walk inside each leaf
    set position [scan_centre $input_buffer]
    set order [list]
    set remaining [lsearch -all -inline -not -exact [dict keys $leaves] $tail]
    while {[llength $remaining] || $tail ne ""} {
      set best ""
      foreach leaf $remaining {
        set distance [scan_distance $position [dict get $centres $leaf]]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        set best $tail
        set tail ""
      }
      set remaining [lsearch -all -inline -not -exact $remaining $best]
      set members [dict get $leaves $best]
      while {[llength $members]} {
        set pick 0
        set pick_distance ""
        set member_index 0
        foreach unit $members {
          set distance [scan_distance $position [scan_centre [lindex $unit 0]]]
          if {$pick_distance eq "" || $distance < $pick_distance} {
            set pick $member_index
            set pick_distance $distance
          }
          incr member_index
        }
        set unit [lindex $members $pick]
        set members [lreplace $members $pick $pick]
        lappend order {*}$unit
        set position [scan_centre [lindex $unit end]]
      }
    }

    # Stitch again
    [$output_buffer findITerm A] disconnect
    set previous $start
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }
    [$output_buffer findITerm A] connect $previous

    # Buffers that served only the old scan paths
    foreach buffer [lreverse $path_buffers] {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }

    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} { incr same_after }
      set wire_after [expr {$wire_after + [scan_distance [scan_centre $a] [scan_centre $b]]}]
    }
    lappend tails [expr {[dict get $arrivals [[lindex $order end] getName]] - $mean}]
    incr links [expr {[llength $order] - 1}]
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 970 "Chain $chain: [llength $flops] flops before the new order and [llength $order] after."
    }
  }
  utl::info FLW 971 [format "Scan chains in leaf order: %d of %d links within one leaf, %d before; %.0f um between\
flops, %.0f um before; %d synchronizer pairs kept; %d buffers removed from the old scan paths." $same_after $links \
    $same_before [expr {$wire_after / double($dbu)}] [expr {$wire_before / double($dbu)}] $pairs $removed]
  utl::info FLW 974 [format "Chain tails from %.1f to %.1f ps against the mean clock arrival of %.1f ps." \
    [tcl::mathfunc::min {*}$tails] [tcl::mathfunc::max {*}$tails] $mean]
}

scan_reorder
