# Clock tree targets on a layout, in one mode at one corner
source scripts/own_session.tcl
open_layout $::env(CLOCK_TREE_ODB) $::env(CLOCK_TREE_SPEF)

set mode $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set out $::env(CLOCK_TREE_DIR)
file mkdir $out

set ::clock_tree_built 1
source $::env(CLOCK_TREE_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

source flow/clock_report.tcl
set report $out/clock_tree_${mode}_$corner.txt
set spread_window $::env(CLOCK_TREE_SPREAD_PS)
set port_window $::env(CLOCK_TREE_PORT_PS)
set figures [report_clock_trees $report $spread_window $port_window [list [lindex [sta::scenes] 0] $corner]]

# Every section must be in the report
set stream [open $report]
set text [read $stream]
close $stream
foreach heading [list "$corner clock pins of clk_core:" "$corner port registers of clk_core:" \
    "$corner port registers of clk_reg:" "$corner tree slew of clk_core:" "$corner tree slew of clk_reg:" \
    "tree cells of clk_core:" "tree cells of clk_reg:" "hold cells:"] {
  if {[string first "\n$heading" "\n$text"] < 0} {
    error "clock tree check: $report has no line '$heading'"
  }
}
if {![dict exists $figures $corner]} {
  error "clock tree check: no figures for corner $corner"
}

# The spread is judged at the corners named for it and only reported at the others
set missed {}
set figure [dict get $figures $corner]
if {$corner in $::env(CLOCK_TREE_SPREAD_CORNERS) && [dict get $figure spread_over]} {
  lappend missed spread
}
if {[dict get $figure port_over]} {
  lappend missed ports
}
if {[dict get $figure slew_over]} {
  lappend missed slew
}
set line [format "%-5s %s  clk_core spread %.1f ps, %d pins over %s ps early%s, %d macros unclocked  port registers worst %.1f ps, %d over %s ps  tree slew worst %.1f ps, %d pins over the limit  %s" \
  $mode $corner [dict get $figure spread] [dict get $figure spread_over] $spread_window \
  [expr {$corner in $::env(CLOCK_TREE_SPREAD_CORNERS) ? "" : " (reported)"}] [dict get $figure unclocked] \
  [dict get $figure port] [dict get $figure port_over] $port_window \
  [dict get $figure slew] [dict get $figure slew_over] \
  [expr {[llength $missed] ? "MISSED [join $missed {, }]" : "MET"}]]
puts [exec cat $report]
puts $line
set stream [open $out/${mode}_$corner.line w]
puts $stream $line
close $stream
