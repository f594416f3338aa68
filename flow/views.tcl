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

# Spread, port registers, slew and cells of both trees
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_trees $stream 60 30 [list [lindex [sta::scenes] 0] $corner]
close $stream

set paths $reports/views_paths_$corner.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
puts [exec cat $reports/views_timing_$corner.txt]
