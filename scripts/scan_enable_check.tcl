# scan_en in shift mode at one corner: every SE pin of the layout (scan flops and clock gates) must
# be reached by a timed path from the scan_en port, with setup and hold slack of at least zero under
# the shift constraints. An SE pin held by case analysis, cut by an exception or not reached at all
# has no such path and fails the check.
source scripts/own_session.tcl
open_layout $::env(SCAN_ENABLE_ODB) $::env(SCAN_ENABLE_SPEF)

set corner $::env(SCAN_ENABLE_CORNER)
set out $::env(SCAN_ENABLE_DIR)
file mkdir $out

set ::clock_tree_built 1
source $::env(SCAN_ENABLE_CONSTRAINTS)/shift.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

set port [get_ports scan_en]
if {[llength $port] != 1} {
  error "scan enable check: no port scan_en"
}
set se_pins [get_pins -of_objects [get_cells *] -filter "lib_pin_name == SE"]
set total [llength $se_pins]
if {$total == 0} {
  error "scan enable check: the layout has no SE pin"
}
set names {}
foreach pin $se_pins {
  dict set names [get_full_name $pin] 1
}

set report $out/scan_enable_$corner.txt
set stream [open $report w]
puts $stream "scan_en in shift mode at $corner: $total SE pins"

# The worst path from scan_en to each SE pin, for setup and for hold
set figures {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from $port -to $se_pins -path_delay $delay \
    -group_path_count [expr {$total + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  set worst ""
  set negative 0
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $names $name]} continue
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "scan enable check: $check slack '$slack' at $name is no number"
    }
    dict set timed $name $slack
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  set untimed [expr {$total - [dict size $timed]}]
  puts $stream [format "%s: %d SE pins timed from scan_en, %d not timed, %d with negative slack, worst %s" \
    $check [dict size $timed] $untimed $negative \
    [expr {$worst eq "" ? "none" : [format "%.1f ps at %s" $worst $worst_pin]}]]
  # A few of the pins without a path, by name
  set shown 0
  foreach name [dict keys $names] {
    if {[dict exists $timed $name]} continue
    puts $stream "  not timed ($check): $name"
    if {[incr shown] == 5} break
  }
  dict set figures $check [list $untimed $negative $worst]
}
close $stream

# The worst path of each check in full, with the input delay that the budget sets
report_checks -from $port -to $se_pins -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -from $port -to $se_pins -path_delay min -format full_clock_expanded -digits 1 >> $report

set missed {}
foreach check {setup hold} {
  lassign [dict get $figures $check] untimed negative worst
  if {$untimed > 0} {
    lappend missed "$untimed SE pins not timed for $check"
  }
  if {$negative > 0} {
    lappend missed "$negative SE pins with negative $check slack"
  }
}
lassign [dict get $figures setup] - - setup_worst
lassign [dict get $figures hold] - - hold_worst
set line [format "shift %s  %d SE pins  setup worst %s ps  hold worst %s ps  %s" $corner $total \
  [expr {$setup_worst eq "" ? "none" : [format %.1f $setup_worst]}] \
  [expr {$hold_worst eq "" ? "none" : [format %.1f $hold_worst]}] \
  [expr {[llength $missed] ? "MISSED [join $missed {, }]" : "MET"}]]
puts [exec cat $report]
puts $line
set stream [open $out/shift_$corner.line w]
puts $stream $line
close $stream
