set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Slow and fast corners, as in the earlier stages, and the typical one, where the specification
# bounds the slew at clock pins
define_corners slow fast typical
foreach {corner libs} [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)] {
  foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

# Two steps around the ECO's detailed route, which runs in a session of its own
# (flow/eco_route.tcl) without the timing views and parasitics. The edit step repairs the
# finished layout and writes it placed and globally routed, and the check step times the routed
# result.
set step $::env(ECO_STEP)
set layout [expr {$step eq "edit" ? "6_4_finish" : "7_eco"}]
read_db $build/$layout.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The layout's own extraction, for each corner. Read once without a corner, it gave a fast
# corner hold 2.6 ps below sign-off's on the same layout. It is read before the constraints,
# since the port budgets count from the register nearest the mean clock arrival, which the
# constraints pick from the timing at hand: picked before the extraction was read, on layout-6
# the reference for in_data[49] had an early latency of 285.4 ps at FF where sign-off's had
# 278.8 ps, and the ECO read that input's hold 6.5 ps better than sign-off did.
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/$layout.spef
}

set ::clock_tree_built 1
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
# The scan inputs' hold is timed here as in shift mode: their budget's minimum counts from the
# core clock, whose period does not enter a hold check. Their setup budget belongs to the 100 MHz
# shift clock and stays cut. On layout-3's finished layout this reads -0.6 ps at scan_in[0], where
# sign-off's shift mode read -6.2 ps: that mode's budgets count from another mean clock arrival,
# so a scan input needs more than the margin here.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
# scan_en's hold is timed here as in shift mode, from its budget's minimum against the core clock,
# so that the hold swaps see its paths to the SE pins of the scan flops and clock gates. Its setup
# belongs to the shift clock and has no maximum here.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

tee -variable annotation -quiet {report_parasitic_annotation}
set origin [expr {$step eq "edit" ? "the finish stage's" : "the ECO's"}]
set source "$origin extraction ([join [regexp -all -inline {Found \d+ [a-z ]+} $annotation] {, }])"

set timing [open $reports/eco_timing.txt [expr {$step eq "edit" ? "w" : "a"}]]
puts $timing "parasitics from $source"

# Clock pins whose typical slew is over a bound: the slew at every corner is the larger of rise
# and fall, and the slow corner's, always the largest, picks the pins worth asking about
proc clock_pins_over {bound} {
  set over {}
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */$::env(CTS_MACRO_CLOCK_PIN)]] {
    if {[get_property $pin slew_max] <= $bound} continue
    tee -variable line -quiet [list report_slews -corner typical $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $line] \n] end]]
    if {[llength $values] != 4} {
      error "unparsed slew report for [get_full_name $pin]: $line"
    }
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

proc record_slack {channel label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  set clock_over [clock_pins_over $::env(ECO_CLOCK_SLEW_PS)]
  puts $channel [format "%-20s setup slow %7.1f ps  tns %10.1f ps  hold fast %6.1f ps  tns %8.1f ps  max slew pins %d  clock pins over %s ps at typical %d  cells %d" $label \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] \
    [sta::max_slew_violation_count] $::env(ECO_CLOCK_SLEW_PS) [llength $clock_over] $cells]
  foreach item $clock_over {
    puts $channel [format "  clock pin %s %.1f ps" {*}$item]
  }
  flush $channel
}

# Check step: the routed ECO against the figures before it
if {$step eq "check"} {
  record_slack $timing "after"
  close $timing
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_in*]
  write_sdc -no_timestamp $build/7_eco.sdc

  set paths $reports/eco_paths.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
  puts [exec cat $reports/eco_timing.txt]
  exit
}

record_slack $timing "before"

set setup_missed [expr {[sta::worst_slack -scene slow -max] < 0}]
set hold_missed [expr {[sta::worst_slack -scene fast -min] < 0}]
set slew_missed [expr {[sta::max_slew_violation_count] > 0}]
set clock_over [clock_pins_over $::env(ECO_CLOCK_SLEW_PS)]

# A cell that drives a clock net: a buffer or gate of the tree
proc clock_driving {inst} {
  set output [$inst getFirstOutput]
  expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}
}

# Another threshold flavour of the same cell, or "" if the kit has none or it is not to be used.
# The kit's flavours share their size and pin shapes and differ only in the implant layers, so a
# swap leaves every wire as it is.
proc flavour {master suffix} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base]} {
    return ""
  }
  set other $base$suffix
  if {$other eq $master || [[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  foreach pattern $::env(PLACE_DONT_USE) {
    if {[string match $pattern $other]} {
      return ""
    }
  }
  return $other
}

# The cells of a set of timing paths, by name. They are gathered before any swap, since a swap
# leaves paths found before it stale.
proc path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  dict keys $names
}

if {!$::env(ECO_METAL) && ($setup_missed || $hold_missed || $slew_missed)} {
  # Edits without metal: the cells of each path short of the setup margin, and the drivers of
  # nets over the slew limit, take the kit's next lower threshold flavour (RVT to LVT, LVT to
  # SLVT). Hold is checked after, and the cells of each path short of the hold margin then take
  # the next higher flavour where setup allows. Clock tree cells keep their one flavour, so that
  # the tree's skew tracks across the corners.
  set swapped 0
  proc swap_to_low {cell} {
    upvar swapped swapped timing timing
    upvar original original
    set master [get_property $cell ref_name]
    set low [flavour $master [expr {[string match *_ASAP7_75t_L $master] ? "SL" : "L"}]]
    if {$low ne ""} {
      replace_cell $cell $low
      if {![dict exists $original [get_full_name $cell]]} {
        dict set original [get_full_name $cell] $master
      }
      incr swapped
      return 1
    }
    return 0
  }
  set original {}
  for {set round 0} {$round < 10 && [sta::worst_slack -scene slow -max] < $::env(ECO_SETUP_MARGIN)} {incr round} {
    set changed 0
    foreach name [path_cells [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
                                -group_path_count 1000 -endpoint_path_count 1]] {
      incr changed [swap_to_low [get_cells $name]]
    }
    if {!$changed} break
  }
  record_slack $timing "after setup swaps"
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  foreach {line name} [regexp -all -line -inline {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      error "no pin $name from the slew report"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[clock_driving [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]]} continue
      swap_to_low $cell
    }
  }
  puts $timing "$swapped cells swapped to a lower threshold flavour; no wire changes"
  record_slack $timing "after slew swaps"

  # A swapped cell on a path short of hold goes back to its own flavour
  set reverted 0
  foreach name [path_cells [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]] {
    set cell [get_cells $name]
    if {[dict exists $original $name] && [get_property $cell ref_name] ne [dict get $original $name]} {
      replace_cell $cell [dict get $original $name]
      incr reverted
    }
  }
  puts $timing "$reverted swapped cells on paths short of hold reverted"
  record_slack $timing "after hold check"

  # Hold without metal: each data cell of a path short of the hold margin at the fast corner takes
  # the next higher threshold flavour (SLVT to LVT, LVT to RVT), which is slower at every corner.
  # A swap stays only if the slow corner's setup slack stays at its margin, or where it was if
  # that was lower, and no pin newly breaks its slew limit. Clock tree cells are left alone.
  set raised 0
  set kept_back 0
  for {set round 0} {$round < 10 && [sta::worst_slack -scene fast -min] < $::env(ECO_HOLD_MARGIN)} {incr round} {
    set changed 0
    foreach name [path_cells [find_timing_paths -path_delay min -scenes fast -slack_max $::env(ECO_HOLD_MARGIN) \
                                -group_path_count 1000 -endpoint_path_count 1]] {
      # The database escapes the brackets of flat names, which the timer's names leave bare
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        error "no instance $name in the database"
      }
      if {[clock_driving $inst]} continue
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set high [flavour $master [expr {[string match *_ASAP7_75t_SL $master] ? "L" : "R"}]]
      if {$high eq ""} continue
      set floor [expr {min($::env(ECO_SETUP_MARGIN), [sta::worst_slack -scene slow -max])}]
      set slews [sta::max_slew_violation_count]
      replace_cell $cell $high
      if {[sta::worst_slack -scene slow -max] < $floor || [sta::max_slew_violation_count] > $slews} {
        replace_cell $cell $master
        incr kept_back
      } else {
        incr raised
        incr changed
      }
    }
    if {!$changed} break
  }
  puts $timing "$raised cells swapped to a higher threshold flavour for hold, $kept_back kept back by setup or slew; no wire changes"
  record_slack $timing "after hold swaps"

} elseif {$::env(ECO_METAL) && ($setup_missed || $hold_missed || $slew_missed || [llength $clock_over])} {
  # What each cell and net was, to find what the edits touch
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  proc terminals {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [terminals $net]
  }

  # Fill goes back in after the detailed route
  remove_fillers
  set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) -clock $::env(GRT_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # A clock pin over the slew bound gets the next larger driver of its family, the tree's own
  # buffers and gates, until it is under the bound or the driver is the largest
  proc next_size {master} {
    foreach family [list [lsearch -all -inline $::env(CTS_UPSIZE) BUF*] [lsearch -all -inline $::env(CTS_UPSIZE) ICG*]] {
      set index [lsearch -exact $family $master]
      if {$index >= 0 && $index + 1 < [llength $family]} {
        return [lindex $family [expr {$index + 1}]]
      }
    }
    return ""
  }
  for {set round 0} {$round < 3 && [llength $clock_over]} {incr round} {
    set drivers {}
    foreach item $clock_over {
      set net [get_nets -of_objects [get_pins [lindex $item 0]]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      set master [[$inst getMaster] getName]
      set larger [next_size $master]
      if {$larger ne ""} {
        replace_cell [get_cells $name] $larger
        puts $timing "clock driver $name $master -> $larger"
        incr resized
      } else {
        puts $timing "clock driver $name is $master, with no larger size in its family"
      }
    }
    if {!$resized} break
    set clock_over [clock_pins_over $::env(ECO_CLOCK_SLEW_PS)]
  }

  # Slew and capacitance at every corner, with a margin for the extraction after the reroute
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  record_slack $timing "after design repair"

  if {[sta::worst_slack -scene slow -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # repair_timing can leave a few hold endpoints in every round: each gets a buffer at its pin
  set added 0
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
  record_slack $timing "after repair"

  # Only new and resized cells move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
  }
  check_placement

  # Wires go from every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [terminals $net]} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $timing "[dict size $touched] nets left for the router, $added hold buffers inserted by pin"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
} else {
  puts $timing "no edits: ECO_METAL $::env(ECO_METAL), setup ${setup_missed}, hold ${hold_missed}, slew ${slew_missed} missed, [llength $clock_over] clock pins over"
}
close $timing

# The database keeps the global route's guides, and the router takes every net without a wire as
# one to route
write_db $build/7_1_eco.odb
