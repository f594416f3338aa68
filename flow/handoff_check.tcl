# Read-back of the hand-off at the slow corner in functional mode: the block's own netlist with
# its parasitics in sta, then the block's abstract and Liberty model as an instance in a top in
# OpenROAD, both under the same constraints. Run once for each view; the model's run compares the
# two.
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_CHECK_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $work

# Every corner's model is read here, in a session without a design, since a timing session with
# several models of the block would time it with the last one read
if {$view eq "liberty"} {
  foreach corner $::env(VIEWS_CORNERS) {
    read_liberty $handoff/hje_$corner.lib
    set pins [get_lib_pins hje_$corner/hje/*]
    puts "hje_$corner.lib: [llength $pins] pins"
  }
  exit
}

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Ports of the block, from the netlist's header
set stream [open $handoff/hje.v]
set header [read $stream 20000]
close $stream
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]

# Port groups, each with its side of the path
set groups {
  west_in {-from {in_valid in_data* in_mask*}}
  west_out {-to {in_ready}}
  east_in {-from {out_ready}}
  east_out {-to {out_valid out_data* out_count* out_spill out_partition*}}
  register_in {-from {reg_req reg_write reg_addr* reg_wdata*}}
  register_out {-to {reg_ack reg_rdata*}}
}

proc worst {direction ports side} {
  set worst ""
  foreach path [find_timing_paths $direction [get_ports $ports] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$view eq "netlist"} {
  read_verilog $handoff/hje.v
  link_design hje
  read_spef $handoff/hje_SS.spef
  set ::clock_tree_built 1
  source constraints/func.sdc
  set_propagated_clock [all_clocks]

  # Mean register clock arrival, which the port budgets count from, and the arrival at the
  # clock net's loads, where the model's arcs start
  set stream [open $work/netlist.txt w]
  foreach clock {clk_core clk_reg} {
    set mean [mean_clock_arrival $clock]
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set at_loads 0.0
    foreach pin $loads {
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set at_loads [expr {max($at_loads, [[$paths next] arrival])}]
      }
      $paths finish
    }
    puts $stream [format "clock %s %.3f %.3f" $clock $mean [sta::time_sta_ui $at_loads]]
  }
} else {
  read_liberty $handoff/hje_SS.lib

  # The abstract makes the block a macro, which the port budgets' mean clock arrival leaves out
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $handoff/hje.lef] {
    read_lef $lef
  }

  # A top with the block and one register of its own on each clock, which the port budgets count
  # from. Each register's clock passes a buffer whose delay is the block's mean insertion delay
  # after its clock pin, as the top's registers next to the block would be balanced.
  set stream [open $work/netlist.txt]
  set measured [read $stream]
  close $stream
  set clocks [regexp -all -inline -line {^clock (\S+) (\S+) (\S+)$} $measured]
  set top $work/hje_top.v
  set stream [open $top w]
  set names [lmap {- direction range name} $declarations { set name }]
  puts $stream "module hje_top ([join $names {, }]);"
  foreach {- direction range name} $declarations {
    puts $stream "  $direction $range$name;"
  }
  puts $stream "  hje u_hje ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
  foreach {- clock mean at_loads} $clocks {
    puts $stream "  wire ${clock}_reference;"
    puts $stream "  $::env(HANDOFF_REFERENCE_BUFFER) u_${clock}_buffer (.A($clock), .Y(${clock}_reference));"
    puts $stream "  $::env(HANDOFF_REFERENCE_REGISTER) u_${clock}_reference (.CLK(${clock}_reference));"
  }
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design hje_top
  set linked [get_full_name [get_lib_cells -of_objects [get_cells u_hje]]]
  if {$linked ne "hje_SS/hje"} {
    error "the block is linked to $linked, not the slow model"
  }
  foreach {- clock mean at_loads} $clocks {
    set delay [expr {$mean - $at_loads}]
    set_assigned_delay -cell -from [get_pins u_${clock}_buffer/A] -to [get_pins u_${clock}_buffer/Y] $delay
    dict set insertion $clock $delay
  }

  set ::clock_tree_built 1
  source constraints/func.sdc
  set_propagated_clock [all_clocks]

  # The model's delay arcs are nominal, from the block's longest paths (write_timing_model sets
  # the derates aside), and its input checks carry the block's derates (flow/handoff_margins.tcl).
  # The instance takes no late derate, since the netlist's output paths get back the pessimism of
  # the clock path that they share with the reference register, and an early one of 0.95/1.05,
  # since the longest path's arc also stands for the shortest.
  set_timing_derate -late -cell_delay 1.0 [get_cells u_hje]
  set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_cells u_hje]
  set stream [open $work/model.txt w]
  foreach {- clock mean at_loads} $clocks {
    puts $stream [format "clock %s %.3f %.3f" $clock [mean_clock_arrival $clock] $at_loads]
  }
}

foreach {group selection} $groups {
  lassign $selection direction ports
  puts $stream [format "group %s %s %s" $group [worst $direction $ports max] [worst $direction $ports min]]
}
close $stream
if {$view eq "netlist"} {
  exit
}

# Both views side by side
proc figures {file kind} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  foreach {- name one other} [regexp -all -inline -line "^$kind (\\S+) (\\S*) (\\S*)\$" $text] {
    dict set found $name [list $one $other]
  }
  return $found
}
set netlist [figures $work/netlist.txt group]
set model [figures $work/model.txt group]
set netlist_clocks [figures $work/netlist.txt clock]
set model_clocks [figures $work/model.txt clock]
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set failures {}
set lines [list "Read-back at SS, func mode: worst slack (ps) by port group" \
  [format "%-13s %9s %9s %7s   %9s %9s %7s" group "setup" "model" "diff" "hold" "model" "diff"]]
foreach group [dict keys $groups] {
  set row [format "%-13s" $group]
  foreach index {0 1} check {setup hold} {
    set one [lindex [dict get $netlist $group] $index]
    set other [lindex [dict get $model $group] $index]
    if {$one eq "" || $other eq ""} {
      append row [format " %9s %9s %7s  " [expr {$one eq "" ? "none" : $one}] [expr {$other eq "" ? "none" : $other}] -]
      if {$one ne $other} {
        lappend failures "$group $check: a path in only one view"
      }
      continue
    }
    set difference [expr {$other - $one}]
    append row [format " %9.1f %9.1f %+7.1f  " $one $other $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: the model differs by %+.1f ps" $group $check $difference]
    }
  }
  lappend lines $row
}
dict for {clock value} $insertion {
  lappend lines [format "%s: mean register clock arrival %.1f ps in the netlist, %.1f ps at the top's reference register" \
    $clock [lindex [dict get $netlist_clocks $clock] 0] [lindex [dict get $model_clocks $clock] 0]]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "read-back: [expr {[llength $failures] ? "FAIL" : "PASS"}] (tolerance $tolerance ps)"
set stream [open $handoff/readback_SS.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
