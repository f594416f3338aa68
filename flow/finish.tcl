set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Slow and fast corners on the extracted layout
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

read_db $build/6_3_route.odb
set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Every row filled, taps kept
filler_placement $::env(FINISH_FILL_CELLS)
check_placement
global_connect

set spans {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach span [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}] {
    lassign $span left right
    set covered [expr {$covered + max(0, min($right, [$box xMax]) - max($left, [$box xMin]))}]
  }
  if {$covered < [$box dx]} {
    incr gaps
    puts "row [$row getName] is [microns [expr {[$box dx] - $covered}]] um short of full"
  }
}
if {$gaps} {
  error "$gaps rows are not filled"
}

# Database, DEF and netlist before any extraction, which would drop the router's patches
write_db $build/6_4_finish.odb
write_def $build/6_4_finish.def
write_verilog -remove_cells [concat $::env(FINISH_FILL_CELLS) $::env(FLOOR_TAPCELL)] $build/6_4_finish.v
source [file join [file dirname [info script]] layout_image.tcl]
layout_image $build/6_4_finish.png

# Timing on extracted parasitics, read back for each corner before the constraints, since the
# port budgets count from the register nearest the mean clock arrival, which the constraints
# pick from the timing at hand
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_4_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_4_finish.spef
}

set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
write_sdc -no_timestamp $build/6_4_finish.sdc

set stream [open $reports/finish_timing.txt w]
puts $stream [format "setup slow %8.1f ps  tns %10.1f ps   hold fast %7.1f ps  tns %8.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
puts $stream [format "hold slow %7.1f ps   setup fast %8.1f ps" \
  [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -max]]
close $stream

set paths $reports/finish_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/finish_checks.txt
tee -file $reports/finish_area.txt -quiet {report_design_area}
tee -file $reports/finish_area.txt -append -quiet {report_cell_usage}
puts [exec cat $reports/finish_timing.txt]
