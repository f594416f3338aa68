# Clock tree figures of a timed session at every loaded corner. A stage sources this after its
# libraries, database, constraints (with ::clock_tree_built), propagated clocks and parasitics.

# Pins and cells of one clock tree, from its port through the buffers, inverters and clock gates,
# and how many of the cells are the tree builder's dummy loads (output left open)
proc clock_tree_walk {port} {
  set pins {}
  set cells {}
  set loads {}
  set nets [list [[sta::sta_to_db_port [get_ports $port]] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          dict set loads [$inst getName] 1
        }
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  list $pins $cells [dict size $loads]
}

# Slew at a pin in one scene, in ps, the worse of rise and fall
proc clock_tree_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list $scene] max 0 3]
    if {![string is double -strict $value]} {
      error "clock_tree_slew: no slew at [get_full_name $pin]: $value"
    }
    set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $value])}]
  }
  return $worst
}

# Report to a channel or a file name. Arrivals are the sign-off budgets' own (::clock_arrival,
# midway between early and late at the active edge), and the clock-path slew limit is the one
# the timer holds. Returns {corner {spread_over N port_over N slew_over N ...}}, with corners
# named by the scene or by the names dict {scene label}.
proc report_clock_trees {destination spread_window port_window {names {}}} {
  set macro_pin $::env(CTS_MACRO_CLOCK_PIN)
  set scenes [sta::scenes]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]

  # Clock-path slew limits, as the timer writes its constraints back
  set written [file tempfile sdc_file]
  close $written
  write_sdc -no_timestamp $sdc_file
  set reader [open $sdc_file]
  set lines [split [read $reader] \n]
  close $reader
  file delete $sdc_file
  set limits {}
  foreach line $lines {
    if {![regexp {^set_max_transition\s+(.*?)\s*(\S+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> options value clocks]} continue
    if {"-data_path" in $options && "-clock_path" ni $options} continue
    set value [expr {1e12 * [sta::time_ui_sta $value]}]
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }

  # Trees by port, each under the clock its port defines
  set trees {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set port [get_full_name $source]
      if {$port ni {clk_core clk_reg}} continue
      if {![dict exists $limits [get_name $clock]]} {
        error "report_clock_trees: the constraints set no clock-path transition limit on [get_name $clock]"
      }
      lassign [clock_tree_walk $port] pins cells loads
      dict set trees [get_name $clock] [list $pins $cells [dict get $limits [get_name $clock]] $loads]
    }
  }
  foreach clock {clk_core clk_reg} {
    if {![dict exists $trees $clock]} {
      error "report_clock_trees: no clock $clock at its port"
    }
  }

  # Macro clock pins of clk_core. A mode may stop a macro's clock with case analysis, and such a
  # pin is counted apart.
  set macros {}
  set unclocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/$macro_pin]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      error "report_clock_trees: no active clock edge at [get_full_name $pin]"
    }
    set arrival [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $arrival clk_core]} {
      dict set macros $pin [dict get $arrival clk_core]
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }

  # Port registers, found from the stream and register ports
  set port_registers {}
  set inputs [get_ports -filter "direction == input" {in_* out_* reg_*}]
  foreach inst [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $inst] 1
  }
  set outputs [get_ports -filter "direction == output" {in_* out_* reg_*}]
  foreach inst [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $inst] 1
  }

  set report {}
  set figures {}
  foreach scene_name $scenes {
    set scene [sta::find_scene $scene_name]
    set corner [expr {[dict exists $names $scene_name] ? [dict get $names $scene_name] : $scene_name}]

    # Clock pins of clk_core against the latest
    set arrivals {}
    dict for {pin corners} [dict get $registers clk_core] {
      if {![dict exists $corners $scene_name]} {
        error "report_clock_trees: no clk_core arrival at [get_full_name $pin] at $scene_name"
      }
      lappend arrivals [list [expr {1e12 * [dict get $corners $scene_name]}] [get_full_name $pin]]
    }
    set register_count [llength $arrivals]
    dict for {pin corners} $macros {
      lappend arrivals [list [expr {1e12 * [dict get $corners $scene_name]}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set early [lmap entry $arrivals { if {[lindex $entry 0] >= $latest - $spread_window} break; set entry }]
    lappend report [format "%s clock pins of clk_core: %d registers, %d macros, from %.1f to %.1f ps (%.1f ps), %d more than %s ps before the latest" \
      $corner $register_count [dict size $macros] $earliest $latest [expr {$latest - $earliest}] [llength $early] $spread_window]
    if {[llength $unclocked]} {
      lappend report [format "%s   %d macro clock pins not clocked in this mode, such as %s" $corner [llength $unclocked] [lindex $unclocked 0]]
    }
    foreach entry [lrange $arrivals 0 4] {
      lappend report [format "%s   %.1f ps at %s" $corner {*}$entry]
    }
    lappend report [format "%s   %.1f ps at %s (latest)" $corner {*}[lindex $arrivals end]]
    dict set figures $corner spread [expr {$latest - $earliest}]
    dict set figures $corner spread_over [llength $early]
    dict set figures $corner unclocked [llength $unclocked]

    # Port registers against their clock's register mean
    set port_worst 0.0
    set port_over 0
    dict for {clock pins} $registers {
      set values {}
      set at_ports {}
      dict for {pin corners} $pins {
        set value [expr {1e12 * [dict get $corners $scene_name]}]
        lappend values $value
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend at_ports [list $value [get_full_name $pin]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offsets [lsort -real -decreasing -index 0 [lmap entry $at_ports {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 0]
      }]]
      if {![llength $offsets]} {
        lappend report [format "%s port registers of %s: none, mean %.1f ps" $corner $clock $mean]
        continue
      }
      set over [llength [lmap entry $offsets { if {[lindex $entry 0] <= $port_window} break; set entry }]]
      lappend report [format "%s port registers of %s: %d, mean %.1f ps, worst %.1f ps off at %s (%.1f ps), %d over %s ps" \
        $corner $clock [llength $offsets] $mean {*}[lindex $offsets 0] $over $port_window]
      set port_worst [expr {max($port_worst, [lindex $offsets 0 0])}]
      incr port_over $over
    }
    dict set figures $corner port $port_worst
    dict set figures $corner port_over $port_over

    # Slew at every pin of both trees
    set slew_worst 0.0
    set slew_over 0
    dict for {clock tree} $trees {
      lassign $tree pins cells limit
      set slews [lsort -real -decreasing -index 0 [lmap pin $pins {
        list [clock_tree_slew $pin $scene] [get_full_name $pin]
      }]]
      set over [llength [lmap entry $slews { if {[lindex $entry 0] <= $limit} break; set entry }]]
      lappend report [format "%s tree slew of %s: %d pins, worst %.1f ps at %s, %d over the clock-path limit of %.1f ps" \
        $corner $clock [llength $slews] {*}[lindex $slews 0] $over $limit]
      set slew_worst [expr {max($slew_worst, [lindex $slews 0 0])}]
      incr slew_over $over
    }
    dict set figures $corner slew $slew_worst
    dict set figures $corner slew_over $slew_over
  }

  # Tree cells by master and flavour
  dict for {clock tree} $trees {
    set masters {}
    set flavours {}
    foreach master [dict values [lindex $tree 1]] {
      dict incr masters $master
      switch -regexp -- $master {
        {_SL$} { dict incr flavours SLVT }
        {_L$} { dict incr flavours LVT }
        {_R$} { dict incr flavours RVT }
        default { dict incr flavours other }
      }
    }
    lappend report [format "tree cells of %s: %d (%d of them dummy loads), %s" $clock [dict size [lindex $tree 1]] \
      [lindex $tree 3] [join [lmap {flavour count} [lsort -stride 2 $flavours] { format "%s %d" $flavour $count }] ", "]]
    foreach {master count} [lsort -stride 2 $masters] {
      lappend report [format "  %-24s %5d" $master $count]
    }
  }

  # Hold cells anywhere in the design
  set holds {}
  foreach master $::env(CTS_HOLD_CELLS) {
    dict set holds $master 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $holds $master]} {
      dict incr holds $master
    }
  }
  lappend report [format "hold cells: %d, %s" [tcl::mathop::+ {*}[dict values $holds]] \
    [join [lmap {master count} $holds { format "%s %d" $master $count }] ", "]]

  # OpenROAD takes over the standard channels, so stdout is written through its own puts
  if {$destination in [chan names]} {
    puts $destination [join $report \n]
    flush $destination
  } elseif {$destination eq "stdout"} {
    puts [join $report \n]
  } else {
    set stream [open $destination w]
    puts $stream [join $report \n]
    close $stream
  }
  return $figures
}
