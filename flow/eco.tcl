set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Slow and fast corners, as in the earlier stages
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

read_db $build/6_4_finish.odb
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Sign-off's parasitics where they are newer than this database and annotate every net, else the
# finish stage's own extraction. Sign-off writes a flat layout's SPEF with its own divider.
proc read_parasitics {files} {
  foreach {corner file} $files {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
  }
  tee -variable annotation -quiet {report_parasitic_annotation}
  set found [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation]
  if {![llength $found]} {
    return -1
  }
  tcl::mathop::+ {*}[lmap {line count} $found {set count}]
}
set signoff_files [list slow $::env(ECO_SPEF_DIR)/SS.spef fast $::env(ECO_SPEF_DIR)/FF.spef]
set source "the finish stage's extraction"
if {[file exists [lindex $signoff_files 1]] && [file exists [lindex $signoff_files 3]]
    && [file mtime [lindex $signoff_files 1]] > [file mtime $build/6_4_finish.odb]
    && [read_parasitics $signoff_files] == 0} {
  set source "sign-off's extraction"
} else {
  read_parasitics [list slow $build/6_4_finish.spef fast $build/6_4_finish.spef]
}

set timing [open $reports/eco_timing.txt w]
puts $timing "parasitics from $source"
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
record_slack $timing "before"

set setup_missed [expr {[sta::worst_slack -scene slow -max] < 0}]
set hold_missed [expr {[sta::worst_slack -scene fast -min] < 0}]
if {$setup_missed || $hold_missed} {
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

  remove_fillers
  global_route -start_incremental

  if {$setup_missed} {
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
  puts $timing "[dict size $touched] nets rerouted, $added hold buffers inserted by pin"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set_thread_count $::env(DRT_THREADS)
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
  filler_placement $::env(FINISH_FILL_CELLS)
  check_placement
  global_connect
} else {
  puts $timing "no edits: setup and hold are met"
}

# Database, DEF and netlist before extraction
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells [concat $::env(FINISH_FILL_CELLS) $::env(FLOOR_TAPCELL)] $build/7_eco.v
save_image -resolution 0.2 $build/7_eco.png

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
record_slack $timing "after"
close $timing
set_case_analysis 0 [get_ports scan_en]
write_sdc -no_timestamp $build/7_eco.sdc

set paths $reports/eco_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
puts [exec cat $reports/eco_timing.txt]
