# One corner a session: with several loaded, the fast model would take the slow clock-to-output
source [file join [file dirname [info script]] load.tcl]
read_timing_views
read_db $build/6_final.odb

set corner $::env(VIEWS_CORNER)
set views $build/views
set reports $build/reports
file mkdir $views

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/hje_$corner.spef
read_spef $views/hje_$corner.spef

# The timing model would count the port driver into every arc, so the SDC's driving cells are
# held back until the model is written
rename set_driving_cell sdc_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

write_timing_model -library_name hje_$corner -cell_name hje $views/hje_$corner.lib
if {$corner eq [lindex $::env(VIEWS_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/hje.lef

  # Pin order: each port with its edge and place, counter-clockwise from the south-west corner
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      set distances [list [list south [expr {$y - [$die yMin]}] 0 $x] [list east [expr {[$die xMax] - $x}] 1 $y] \
        [list north [expr {[$die yMax] - $y}] 2 [expr {-$x}]] [list west [expr {$x - [$die xMin]}] 3 [expr {-$y}]]]
      lassign [lindex [lsort -integer -index 1 $distances] 0] edge - rank along
      lappend pins [list $rank $along [$bterm getName] $edge $x $y $layer]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $views/hje_pins.csv w]
  puts $stream "port,edge,x_um,y_um,layer"
  foreach pin [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
  }}} $pins] {
    lassign $pin - - name edge x y layer
    puts $stream [format "%s,%s,%.3f,%.3f,%s" $name $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer]
  }
  close $stream
}

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
foreach call $held_drivers {
  set_driving_cell {*}$call
}

# Slack at this corner
set stream [open $reports/views_timing_$corner.txt w]
puts $stream [format "%s setup %8.1f ps  tns %10.1f ps   hold %7.1f ps  tns %8.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Slew at every pin of the clock trees: the clock pins of registers and macros, and the inputs
# and outputs of the tree's buffers and gates
set nets [lmap port [get_ports {clk_core clk_reg}] { [sta::sta_to_db_port $port] getNet }]
set slews {sinks {} tree {}}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set vertex [lindex [[get_pins $name] vertices] 0]
      set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        dict lappend slews tree [list $slew $name]
        set output [$inst getFirstOutput]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      } else {
        dict lappend slews sinks [list $slew $name]
      }
    }
  }
  set nets $next
}
dict for {kind entries} $slews {
  set entries [lsort -real -decreasing -index 0 $entries]
  set over [lmap entry $entries { if {[lindex $entry 0] <= $::env(VIEWS_CLOCK_SLEW_PS)} continue; set entry }]
  puts $stream [format "%s clock slew at %s: %d pins, worst %.1f ps at %s, %d over %s ps" $corner $kind \
    [llength $entries] {*}[lindex $entries 0] [llength $over] $::env(VIEWS_CLOCK_SLEW_PS)]
}

# Register clock arrivals, and the port registers against their clock's mean
set port_registers {}
set inputs [get_ports -filter "direction == input" {in_* out_* reg_*}]
foreach inst [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
set outputs [get_ports -filter "direction == output" {in_* out_* reg_*}]
foreach inst [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set values {}
  set at_ports {}
  dict for {pin corners} $pins {
    set value [expr {1e12 * [lindex $corners 1]}]
    lappend values $value
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend at_ports [list $value [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [format "%s %s: %d register clock pins, mean %.1f ps, from %.1f to %.1f ps" $corner $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  if {[llength $at_ports]} {
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $at_ports {
      list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 0]
    }]] 0]
    puts $stream [format "  %d port registers, worst %.1f ps off the mean (%s at %.1f ps)" [llength $at_ports] {*}$worst]
  }
}
close $stream

set paths $reports/views_paths_$corner.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
puts [exec cat $reports/views_timing_$corner.txt]
