set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Slow and fast corners, as for the clock tree
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# Three steps, each in a session of its own, as in the tree stage. The balance step routes the
# design, balances the clock tree on the global routes and writes its database. The slew step
# reads that database, routes the whole design again, mends the tree's slew on that route and
# writes its database. The repair step reads that one, routes the whole design again, repairs on
# its parasitics and then mends the tree's slew once more. The resizer stops with EST-0104
# (inconsistent parasitics state) in a session that has edited the tree under global-route
# parasitics, so in each session the resizer runs before any tree edit.
set step $::env(GRT_STEP)
read_db $build/[dict get {balance 6_1_cts slew 6_2_balance repair 6_2_slew} $step].odb
set ::clock_tree_built 1
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
# Scan inputs' hold as in shift mode, whose hold check does not depend on the period; their setup
# belongs to the shift clock. The tree's shift pass alone repaired them before, and layout-3's
# scan-in path lost 18 ps between it and sign-off.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
# scan_en's hold as in shift mode, from its budget's minimum against the core clock, so that the
# repair sees its paths to the SE pins of the scan flops and clock gates. Its setup belongs to the
# shift clock and has no maximum here.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(CTS_HOLD_CELLS)

# Signals on M2 to M7, M8 and M9 for the supply mesh only
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/reports
proc record_slack {channel label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  puts $channel [format "%-20s setup slow %7.1f ps  tns %10.1f ps  hold fast %6.1f ps  tns %8.1f ps  cells %d" $label \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] $cells]
  flush $channel
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

if {$step eq "balance"} {
  set timing [open $reports/route_global_timing.txt w]
  record_slack $timing "global route"

  # The tree balanced again on the global routes, whose clock wires lie nearer the detailed ones
  # than the tree stage's estimates: on layout-6 the core clock's sinks spread over 58 ps at the
  # tree and over 100 ps routed. New cells and their nets are routed incrementally.
  set update {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
  set_dont_use *
  unset_dont_use [concat $::env(CTS_UPSIZE) $::env(CTS_PAD_BUFFER)]
  global_route -start_incremental
  lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized cloned
  # A narrower window here, since the detailed route moves each sink by a few picoseconds more
  set ::env(CTS_SKEW_WINDOW_PS) $::env(GRT_SKEW_WINDOW_PS)
  set padded [pad_clock_tree grtpad $update]
  lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized_after cloned_after
  global_route -end_incremental
  puts $timing [format "clock tree: %d drivers sized up and %d cloned, %d padding buffers, then %d and %d" \
    $upsized $cloned $padded $upsized_after $cloned_after]
  close $timing
  write_db $build/6_2_balance.odb
  exit
}

# The slew step. The balance step's slew rounds read incremental routes, and a whole route reads
# some tree nets longer: the balance step leaves every tree input at most CTS_SLOW_SLEW_PS at SS
# on its routes, and a whole route of the same tree read up to 82.5 ps on layout-7, over the
# constraints' 60 ps clock-path limit. Here the rounds read a whole route: drivers of tree inputs
# over the bound are sized up or cloned, and their nets routed incrementally.
set timing [open $reports/route_global_timing.txt a]
if {$step eq "slew"} {
  set times [dict values [sink_arrivals clk_core]]
  puts $timing [format "clk_core sinks from %.1f to %.1f ps at the slow corner on a whole global route" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  record_slack $timing "after tree balance"
  set update {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
  global_route -start_incremental
  lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized cloned
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts $timing [format "clock tree slew on the whole route: %d drivers sized up and %d cloned" $upsized $cloned]
  record_slack $timing "after tree slew"
  close $timing
  write_db $build/6_2_slew.odb
  exit
}

# The repair step, on a whole global route of the tree as the slew step left it
set times [dict values [sink_arrivals clk_core]]
puts $timing [format "clk_core sinks from %.1f to %.1f ps at the slow corner on a whole global route" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
record_slack $timing "after tree slew, whole"

# Repair on the routed estimates. Moved and new cells are routed again incrementally.
# The reroute and legalization after a round move the estimates, so a later round repairs what
# they took back.
if {$::env(GRT_REPAIR)} {
  for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(PLACE_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    record_slack $timing [expr {$round == 1 ? "after repair" : "after repair $round"}]
  }
}
# The tree's slew on the route that the detailed router receives. The repair step's whole route
# and its legalization read some tree nets longer than the slew step's incremental routes did:
# on layout-9 they left 5 tree pins over the constraints' 60 ps clock-path limit at SS (worst
# 64.3 ps), and nothing after this step edits the tree. The rounds run after the resizer's last
# use in this session; their cost in hold is left to the ECO.
set update {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -start_incremental
lassign [sharpen_clock_tree $::env(CTS_SLEW_ROUNDS) $update] upsized cloned
global_route -end_incremental -congestion_report_file $reports/congestion_tree.rpt
estimate_parasitics -global_routing
puts $timing [format "clock tree slew after the repair: %d drivers sized up and %d cloned" $upsized $cloned]
record_slack $timing "after tree slew 2"
# Clock-pin slew on the global route's parasitics at the slow corner, where the tree was built:
# leaf nets take the signal layers, so this is the first look at their wires
set over 0
set worst 0.0
foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */$::env(CTS_MACRO_CLOCK_PIN)]] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::env(CTS_SLOW_SLEW_PS)} {
    incr over
  }
}
puts $timing [format "clock pins over %s ps at the slow corner: %d, worst %.1f ps" $::env(CTS_SLOW_SLEW_PS) $over $worst]
close $timing
report_clock_trees $reports/clock_tree_route_global.txt 60 30 {slow SS fast FF}

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/route_global_antennas.txt

set paths $reports/route_global_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths

write_guides $build/6_2_route.guide
write_db $build/6_2_route_global.odb
puts [exec cat $reports/route_global_timing.txt]
