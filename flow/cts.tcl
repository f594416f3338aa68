set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Two steps. The tree and setup repair run with the slow corner alone, since setup repair with
# both corners loaded ran about ten times slower. Hold is then repaired with the fast corner
# loaded too, so that no hold buffer breaks setup. The macros have a typical view only, which
# serves both corners.
source [file join [file dirname [info script]] clock_tree.tcl]
set step $::env(CTS_STEP)
set corners [expr {$step eq "tree" ? {slow} : {slow fast}}]
define_corners {*}$corners
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
if {$step eq "hold"} {
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
}

proc record_slack {channel label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  set hold [lindex $::corners end]
  puts $channel [format "%-20s setup slow %7.1f ps  tns %10.1f ps  hold %s %6.1f ps  tns %8.1f ps  cells %d" $label \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] $hold \
    [sta::worst_slack -scene $hold -min] [sta::total_negative_slack -scene $hold -min] $cells]
  flush $channel
}

# Port budgets follow the tree once it is built. The flow leaves the scan enable free, so that
# shift paths are timed and repaired too, and cuts the scan outputs, whose shift budget is longer
# than the core period.
proc constrain {} {
  uplevel #0 {
    source constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -to [get_ports scan_out*]
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
      sta::set_gated_clk_checks_enabled 1
    }
  }
}

if {$step eq "hold"} {
  read_db $build/6_1_cts_tree.odb
  set ::clock_tree_built 1
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(PLACE_DONT_USE)
  unset_dont_use $::env(CTS_HOLD_CELLS)

  # The port budgets' reference register is picked when the constraints are read, so they are
  # read once the parasitics are in place
  estimate_parasitics -placement
  constrain

  set timing [open $build/reports/cts_timing.txt a]
  record_slack $timing "before hold repair"
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement
  estimate_parasitics -placement
  record_slack $timing "after hold repair"
  close $timing

  # Shift-mode hold at the scan ports, the lockup latches and across the clocks, which the func
  # constraints leave out
  source [file join [file dirname [info script]] shift_hold.tcl]
  write_db $build/6_1_cts.odb

  # Spread, port registers, slew and cells of both trees at each corner
  source [file join [file dirname [info script]] clock_report.tcl]
  report_clock_trees $build/reports/clock_tree_cts.txt 60 30 {slow SS fast FF}
  puts [exec cat $build/reports/cts_timing.txt $build/reports/cts_clocks.txt $build/reports/clock_tree_cts.txt]
  exit
}

read_db $build/5_place.odb
constrain
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis ties constant outputs and inputs to one net named after the first scan output.
# Stitching moves the port to its chain, and the tie net keeps the port's name, so a written
# netlist would drive the port from both. Such nets take a name of their own.
set renamed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  if {[$block findBTerm [$net getName]] eq "NULL"} continue
  $net rename "tie_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]"
  incr renamed
}
puts "nets renamed off a port's name: $renamed"

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, and M5 is
# nearer the truth.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins off the tree builder's nets. It would put every SRAM on one macro tree,
# clocked well ahead of its bank's registers, so each macro is hung on a clock gate of its own
# once the tree is built.
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  dict set macro_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Clock gate clones among their registers. A gate at the top of its branch leaves the enable
# path short by the whole branch delay, since the enable is launched at the leaves, so each
# gate is split by recursive halving of its registers' spread into groups of at most
# CTS_GATE_SINKS and CTS_GATE_SPAN um of half-perimeter, with a clone placed at each group's
# centre. Without the span limit the partition buffer's gates, whose registers serve macros in
# both rows, kept one branch across the die and up to 99 ps of slew at their registers. Gates take the tree buffers'
# threshold voltage: a gate of another flavour scales differently from slow to fast, and its
# branch then runs about 70 ps early at the fast corner.
set gate_clones {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster [$db findMaster $::env(CTS_GATE_MASTER)]
  set output [$gate findITerm GCLK]
  set loads [lmap iterm [[$output getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set groups [split_by_place $loads $::env(CTS_GATE_SINKS) [expr {round($::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron])}]]
  set clones [list $gate]
  set index 0
  foreach group $groups {
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[$output getNet] getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend clones $clone
    }
    incr index
  }
  dict set gate_clones [$gate getName] $clones
}
detailed_placement

# One threshold flavour in the tree, so that its skew tracks across the corners. The builder and
# the wire repair of clock nets pick their buffers from whatever is not excluded, the repair the
# weakest (on layout-6 SLVT buffers down to BUFx2, with delay cells in their place once those
# were excluded).
set_dont_use *
unset_dont_use [concat $::env(CTS_UPSIZE) $::env(CTS_PAD_BUFFER)]

repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# A buffer beside each clock port. The port's driver would otherwise see the whole wire to the
# root in the middle of the die, with over 150 ps of slew at its end. It goes in after the tree,
# since the tree builder skips a clock net that already has a buffer.
foreach port [get_ports {clk_core clk_reg}] {
  set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[[sta::sta_to_db_port $port] getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name [get_name $port]_port
}
# Leaf buffers beside their registers. The builder leaves a leaf buffer at its tree's branch
# point, up to 50 um from registers that lie close together, and the global router gives leaf
# nets the signal layers: their long M2 and M3 wires then took the clock pins' slew to 86 ps at
# TT on layout-3. A leaf buffer that lies more than CTS_LEAF_OFFSET from the median of its
# registers moves there, so that the long wire lies on the net above it, which keeps the clock
# layers. A leaf whose registers spread over more than CTS_LEAF_SPAN of half-perimeter is split
# first, by the gate clones' halving, with a copy of its buffer at each further group's median:
# moving the buffer cannot shorten such a leaf, and bank 5's return skid kept leaves of 55 um on
# trial leaf-1, 96.8 ps at its clock pins at SS.
proc clock_driving {inst} {
  set output [$inst getFirstOutput]
  expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}
}
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(CTS_LEAF_OFFSET) * $dbu)}]
set leaf_span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
set moved 0
set split 0
set added 0
set worst_before 0
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_driving [$iterm getInst]]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || ![llength $sinks]} continue
  set buffer [$driver getInst]
  set input [[lindex [lmap iterm [$buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  set groups [split_by_place $sinks [llength $sinks] $leaf_span]
  if {[llength $groups] > 1} {
    incr split
    set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  set index 0
  foreach group $groups {
    set x [median [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]]
    set y [median [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]]
    if {$index == 0} {
      lassign [$buffer getLocation] bx by
      set offset [expr {abs($x - $bx) + abs($y - $by)}]
      set worst_before [expr {max($worst_before, $offset)}]
      if {$offset > $limit} {
        $buffer setLocation $x $y
        incr moved
      }
    } else {
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
    incr index
  }
}
detailed_placement
puts [format "leaf buffers moved to their registers: %d (farthest was %.1f um off)" $moved \
  [expr {double($worst_before) / $dbu}]]
set ::leaf_line [format "leaf buffers moved beside their registers: %d, the farthest %.1f um off" $moved \
  [expr {double($worst_before) / $dbu}]]
append ::leaf_line [format "\nleaves split over %s um of half-perimeter: %d, the widest %.1f um, with %d more buffers" \
  $::env(CTS_LEAF_SPAN) $split [expr {double($widest) / $dbu}] $added]
puts [lindex [split $::leaf_line \n] end]

# Lockup latches open on the falling edge, which comes through the tree's buffers later than the
# rising one (590.6 ps against a latest rising edge of 548.0 ps at SS on layout-7's first tree),
# so each hangs on the net above its leaf buffer
set lifted 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set above [[[$driver getInst] findITerm A] getNet]
  $clock disconnect
  $clock connect $above
  incr lifted
}
append ::leaf_line "\nlockup latches hung one level up: $lifted"

repair_clock_nets -max_wire_length $::env(CTS_WIRE_LENGTH)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins below a net, through the tree's buffers. A clock gate's input counts as one.
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [string match BUFx* [[$inst getMaster] getName]]} {
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# Mean arrival of a set of clock pins at the slow corner, in ps
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $arrival {
      if {[dict exists $corners slow]} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
      }
    }
  }
  expr {$count ? 1e12 * $total / $count : 0.0}
}

# Leaf drivers for the macros: each macro gets a clone of its bank's gate of its own, beside its
# clock pin, with the clock from the net that feeds the nearest of the gate's other clones. The
# macro then sits at the registers' depth behind the same enable, and is placed clear of the
# halo on the pin's side.
set halo [expr {round(($::env(FLOOR_HALO) + 1.0) * [$block getDbUnitsPerMicron])}]
set leaf_drivers {}
dict for {name net_name} $macro_nets {
  set macro [$block findInst $name]
  set macro_pin [$macro findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  lassign [$macro_pin getAvgXY] - pin_x pin_y

  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  if {![dict exists $gate_clones [$gate getName]]} {
    error "macro $name is not clocked through a clock gate"
  }
  set clones [dict get $gate_clones [$gate getName]]
  set nearest [lindex [lsort -integer -index 0 [lmap clone $clones {
    lassign [$clone getLocation] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $clone
  }]] 0 1]

  set box [$macro getBBox]
  set side [lindex [lsort -real -index 0 [list \
    [list [expr {$pin_x - [$box xMin]}] -1 0] \
    [list [expr {[$box xMax] - $pin_x}] 1 0] \
    [list [expr {$pin_y - [$box yMin]}] 0 -1] \
    [list [expr {[$box yMax] - $pin_y}] 0 1]]] 0]
  lassign $side - step_x step_y
  set x [expr {$step_x < 0 ? [$box xMin] - $halo : $step_x > 0 ? [$box xMax] + $halo : $pin_x}]
  set y [expr {$step_y < 0 ? [$box yMin] - $halo : $step_y > 0 ? [$box yMax] + $halo : $pin_y}]

  set driver_name "clock_gate_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set driver [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_MACRO_GATES) 0]] $driver_name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  foreach pin {CLK ENA SE} {
    [$driver findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }
  # A buffer after the gate drives the macro's 25 fF pin: the largest gate alone left 74 ps at
  # its output at SS on layout-7's first tree
  set gate_net [odb::dbNet_create $block ${driver_name}_gclk]
  $gate_net setSigType CLOCK
  [$driver findITerm GCLK] connect $gate_net
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_BUFFERS) 0]] ${driver_name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${driver_name}_clk]
  $leaf_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $gate_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
  $macro_pin connect $leaf_net
  set registers [concat {*}[lmap clone $clones { clock_sinks [[$clone findITerm GCLK] getNet] }]]
  dict set leaf_drivers $name [list $driver $registers]
}
# A leaf driver's clock comes from a net of the tree that may lie far off: buffer long wires
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_WIRE_LENGTH)

# Slew at a pin at the slow corner, in ps
proc slew_at {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
  expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}
}

# Each leaf driver takes the gate size whose arrival lies nearest its bank's register mean, of
# those that keep the macro's clock slew within the limit
estimate_parasitics -placement
set bank_arrival {}
dict for {name entry} $leaf_drivers {
  dict set bank_arrival $name [mean_arrival [lindex $entry 1]]
}
set choice {}
foreach master_name $::env(CTS_MACRO_GATES) {
  set master [$db findMaster $master_name]
  dict for {name entry} $leaf_drivers {
    [lindex $entry 0] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {name entry} $leaf_drivers {
    set macro_pin [[$block findInst $name] findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    set offset [expr {[mean_arrival [list $macro_pin]] - [dict get $bank_arrival $name]}]
    set sharp [expr {[slew_at $macro_pin] <= $::env(CTS_SLOW_SLEW_PS)}]
    lassign [expr {[dict exists $choice $name] ? [lrange [dict get $choice $name] 1 2] : {0 -1}}] best best_sharp
    if {$sharp > $best_sharp || ($sharp == $best_sharp && abs($offset) < abs($best))} {
      dict set choice $name [list $master $offset $sharp]
    }
  }
}
dict for {name entry} $leaf_drivers {
  [lindex $entry 0] swapMaster [lindex [dict get $choice $name] 0]
}
detailed_placement
estimate_parasitics -placement

# Balance. Drivers over the slew limit are sized up or cloned first, so that no branch runs late
# behind an overloaded net (on layout-6 the split leaves' copies took the net above them to
# 173 ps at SS), then the early branches are padded, and the slew is repaired once more.
set update {detailed_placement; estimate_parasitics -placement}
lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized cloned
set padded [pad_clock_tree clkpad $update]
lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized_after cloned_after
set times [dict values [sink_arrivals clk_core]]
set skew_line [format "clk_core sinks after %d padding buffers: %.1f to %.1f ps" $padded \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
append skew_line [format "\ntree drivers sized up %d and cloned %d before the padding, %d and %d after" \
  $upsized $cloned $upsized_after $cloned_after]
puts $skew_line
set over [lmap entry [over_limit] {
  set iterm [lindex $entry 1]
  list [lindex $entry 0] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]

set ::clock_tree_built 1
constrain

set timing [open $build/reports/cts_timing.txt w]
record_slack $timing "after tree"
unset_dont_use *
set_dont_use $::env(PLACE_DONT_USE)
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
record_slack $timing "after setup repair"
close $timing
write_db $build/6_1_cts_tree.odb

# Clock reports: each macro against its bank, and every clock gate with the registers behind it
set clocks [open $build/reports/cts_clocks.txt w]
puts $clocks $skew_line
puts $clocks $::leaf_line
puts $clocks [format "clock tree inputs over %s ps at the slow corner: %d" $::env(CTS_SLOW_SLEW_PS) [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts $clocks [format "  %.1f ps at %s" {*}$entry]
}

puts $clocks "\nmacro leaf drivers, slow corner"
dict for {name entry} $leaf_drivers {
  lassign $entry driver registers
  set macro_arrival [mean_arrival [list [[$block findInst $name] findITerm $::env(CTS_MACRO_CLOCK_PIN)]]]
  set bank_arrival [mean_arrival $registers]
  puts $clocks [format "  %-48s %-20s macro %.1f ps, %d registers %.1f ps, off %+.1f ps" $name \
    [[$driver getMaster] getName] $macro_arrival [llength $registers] $bank_arrival [expr {$macro_arrival - $bank_arrival}]]
}

puts $clocks "\nclock gates"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set buffered [llength [lsort -unique [lmap sink $sinks { [[$sink getNet] getFirstOutput] getInst }]]]
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocked [llength [get_property $clock_pin clocks]]
  puts $clocks [format "  %-40s %5d sinks on %3d drivers, %s" [$inst getName] [llength $sinks] $buffered \
    [expr {$clocked ? "clocked, [format %.1f [mean_arrival $sinks]] ps mean" : "NOT CLOCKED"}]]
}
close $clocks
report_cts -out_file $build/reports/cts_tree.txt
