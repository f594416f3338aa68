# Clock tree balance and slew, shared by the tree and global route stages. Each proc takes the
# script that brings placement and parasitics up to date after an edit, since the tree stage
# estimates from placement and global route from its own routes.

# Groups of pins by recursive halving of their spread, each of at most limit pins within span
# of half-perimeter (database units)
proc split_by_place {iterms limit span} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Register and macro clock pins of a clock with the arrival of their active edge at the slow
# corner, in ps, as the port budgets take it
proc sink_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/$::env(CTS_MACRO_CLOCK_PIN)]
    }
  }
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrival [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrival $clock]} continue
    set corners [dict get $arrival $clock]
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex $corners 0]}]
    dict set found [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners $corner]}]
  }
  return $found
}

# Earliest and latest sink arrival below a tree net, by net name
proc subtree_span {net arrivals spans_name} {
  upvar $spans_name spans
  set low inf
  set high -inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $arrivals $iterm]} {
      set time [dict get $arrivals $iterm]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [subtree_span [$output getNet] $arrivals spans] below_low below_high
    dict set spans [$iterm getInst] [list $below_low $below_high]
    set low [expr {min($low, $below_low)}]
    set high [expr {max($high, $below_high)}]
  }
  return [list $low $high]
}

proc pad_subtrees {net spans latest arrivals pads_name} {
  upvar $pads_name pads
  set early_sinks {}
  set sink_room inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $arrivals $iterm]} {
      set time [dict get $arrivals $iterm]
      if {$time < $latest - $::env(CTS_SKEW_WINDOW_PS) - $::env(CTS_PAD_MIN_PS)} {
        lappend early_sinks $iterm
        set sink_room [expr {min($sink_room, $latest - $::env(CTS_SKEW_WINDOW_PS) - $time)}]
      }
      continue
    }
    if {![dict exists $spans $inst]} continue
    lassign [dict get $spans $inst] low high
    set room [expr {min($latest - $::env(CTS_SKEW_WINDOW_PS) - $low, $latest - $high)}]
    if {$low < $latest - $::env(CTS_SKEW_WINDOW_PS) && $room >= $::env(CTS_PAD_MIN_PS)} {
      lappend pads [list [list $iterm] [expr {max(1, int($room / $::env(CTS_PAD_DELAY_PS)))}]]
    } elseif {$low < $latest - $::env(CTS_SKEW_WINDOW_PS)} {
      pad_subtrees [[$inst getFirstOutput] getNet] $spans $latest $arrivals pads
    }
  }

  # Early registers hung straight on a net that also feeds later branches share one pad
  if {[llength $early_sinks] && $sink_room >= $::env(CTS_PAD_MIN_PS)} {
    lappend pads [list $early_sinks [expr {max(1, int($sink_room / $::env(CTS_PAD_DELAY_PS)))}]]
  }
}

# A buffer in front of some loads of a tree net, placed at x y (database units). The database is
# edited directly, as for the clones, since the resizer's insert_buffer refuses an open
# incremental global route (EST-0104).
proc insert_pad {iterms x y name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $pad_net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $pad_net
  }
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Skew padding. Each round measures every sink's arrival and pads, from the top of the tree
# down, the highest node whose whole subtree can move later by at least CTS_PAD_MIN_PS without
# passing the latest sink, with buffers in front of its input. Returns the buffers added.
proc pad_clock_tree {prefix update} {
  set clock_net [[sta::sta_to_db_port [get_ports clk_core]] getNet]
  set padded 0
  for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
    set arrivals [sink_arrivals clk_core]
    set times [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "skew padding round %d: %d sinks from %.1f to %.1f ps" $round [llength $times] \
      [tcl::mathfunc::min {*}$times] $latest]
    set spans {}
    subtree_span $clock_net $arrivals spans
    set pads {}
    pad_subtrees $clock_net $spans $latest $arrivals pads
    if {![llength $pads]} break
    foreach pad $pads {
      lassign $pad iterms count
      set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      for {set step 0} {$step < min($count, $::env(CTS_PAD_MAX_BUFFERS))} {incr step} {
        insert_pad $iterms $x $y ${prefix}_$padded
        incr padded
      }
    }
    uplevel #0 $update
  }
  return $padded
}

# Every pin of both trees, from the clock ports down through buffers and gates
proc tree_pins {} {
  set found {}
  set nets [lmap port [get_ports {clk_core clk_reg}] { [sta::sta_to_db_port $port] getNet }]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        lappend found $iterm
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
            && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Tree inputs over CTS_SLOW_SLEW_PS at the slow corner, as {slew iterm}
proc over_limit {} {
  sta::worst_slack_cmd max
  lmap iterm [tree_pins] {
    if {![$iterm isInputSignal]} continue
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= $::env(CTS_SLOW_SLEW_PS)} continue
    list $slew $iterm
  }
}

# A copy of a tree cell beside it, on the same inputs, driving the far half of its loads, which
# are halved by place as the gate clones are. A copy among its loads left a long wire at its own
# input, over 290 ps at SS on trial tree-1.
proc clone_driver {driver} {
  set block [ord::get_db_block]
  set net [[$driver getFirstOutput] getNet]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] < 2} {
    return 0
  }
  lassign [split_by_place $loads [expr {([llength $loads] + 1) / 2}] inf] - group
  set index 1
  while {[$block findInst "[$driver getName]_part_$index"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part_$index"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_part_$index"]
  $copy_net setSigType CLOCK
  [$copy getFirstOutput] connect $copy_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return 1
}

# Clock slew. The driver of every tree input over the limit at the slow corner moves one step up
# its ladder of sizes, and a driver at the top of its ladder is cloned over its loads. A larger
# or doubled driver loads the level above, so this runs a few rounds. Returns the upsized and
# cloned counts.
proc sharpen_clock_tree {rounds update} {
  set db [ord::get_db]
  set ladder $::env(CTS_UPSIZE)
  set upsized 0
  set cloned 0
  for {set round 0} {$round < $rounds} {incr round} {
    set touched {}
    set over [over_limit]
    if {[llength $over]} {
      lassign [lindex [lsort -real -decreasing -index 0 $over] 0] worst pin
      puts [format "slew round %d: %d tree inputs over %s ps, worst %.1f ps at %s/%s" $round [llength $over] \
        $::env(CTS_SLOW_SLEW_PS) $worst [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
    # Each driver once a round, taken before any edit: a clone's loads would otherwise be seen
    # over the limit again in the same round and cloned in turn
    set drivers {}
    foreach entry $over {
      set driver [[[lindex $entry 1] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      set place [lsearch -exact $ladder $master]
      if {$place < 0} continue
      set next [lindex $ladder [expr {$place + 1}]]
      if {$next ne "" && [string range $next 0 2] eq [string range $master 0 2]} {
        $driver swapMaster [$db findMaster $next]
        incr upsized
      } elseif {[clone_driver $driver]} {
        incr cloned
      } else {
        continue
      }
      dict set touched $name 1
    }
    if {![dict size $touched]} break
    uplevel #0 $update
  }
  return [list $upsized $cloned]
}
