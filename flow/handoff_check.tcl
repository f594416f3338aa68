# Read-back of the hand-off at one corner in one mode. The block's own netlist with its
# parasitics in sta under the block's constraints gives the clock figures that a top is
# balanced to. Then a top with one register of its own on each clock, balanced to the block's
# mean, holds the block twice: as its netlist with parasitics (flat, in sta) and as its abstract
# and Liberty models of that mode (in OpenROAD), both under the hand-off's constraints of the mode
# with the port budgets counted from the top's registers. The model's slack must match the flat
# top's. Run once for each view at each corner and mode, one a session; the model's run compares
# them.
source [file join [file dirname [info script]] liberty_checks.tcl]
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_CHECK_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $work

# Every corner's model is read here, in a session without a design, since a timing session with
# several models of the block would time it with the last one read
if {$view eq "liberty"} {
  foreach mode $::env(HANDOFF_MODES) {
    foreach corner $::env(VIEWS_CORNERS) {
      set base [model_name $mode $corner]
      foreach name [list $base ${base}_min] {
        read_liberty $handoff/$name.lib
        set pins [get_lib_pins $name/hje/*]
        puts "$name.lib: [llength $pins] pins"
      }
    }
  }
  exit
}

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set base [model_name $mode $corner]
set suffix [string range $base 4 end]
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Ports of the block, from the netlist's header
set stream [open $handoff/hje.v]
set header [read $stream 20000]
close $stream
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]

# Port groups, each with its side of the path and the checks compared. In shift mode only the
# scan ports are timed, each port a group of its own, so that a chain without its arc in the model
# shows. scan_en is compared for setup and hold, as the other scan ports are.
if {$mode eq "func"} {
  set groups {
    west_in {-from {in_valid in_data* in_mask*}}
    west_out {-to {in_ready}}
    east_in {-from {out_ready}}
    east_out {-to {out_valid out_data* out_count* out_spill out_partition*}}
    register_in {-from {reg_req reg_write reg_addr* reg_wdata*}}
    register_out {-to {reg_ack reg_rdata*}}
  }
} else {
  set groups {scan_en {-from {scan_en}}}
  foreach {- direction range name} $declarations {
    if {$name ni {scan_in scan_out} || ![regexp {\[(\d+):(\d+)\]} $range -> high low]} continue
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set groups $name\[$bit\] [list [expr {$direction eq "input" ? "-from" : "-to"}] [list $name\[$bit\]]]
    }
  }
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

# The top: the block, and on each clock a register whose clock passes a buffer with the block's
# mean insertion delay after its clock pin, as the top's registers next to the block would be
# balanced
proc write_top {path declarations clocks} {
  set names [lmap {- direction range name} $declarations { set name }]
  set stream [open $path w]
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
}

# The hand-off's constraints of the mode for the top: each port budget counts from the top's
# register on its clock in place of the block's register at the mean. Commands on pins inside
# the block (in shift mode the constants on the scan flops' SE pins and the hold cuts to their D
# pins) take the instance's name in the flat top. They are left out of the model top, where the
# block is one Liberty cell and those pins do not exist.
proc top_constraints {handoff work mode view} {
  set stream [open $handoff/hje_$mode.sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set moved 0
  set inside {}
  set left_out 0
  set kept {}
  set command ""
  foreach line $lines {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command "\n"
      continue
    }
    if {[regexp {^current_design } $command]} {
      set command ""
      continue
    }
    if {[string first "-reference_pin" $command] >= 0} {
      if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $command -> clock] || \
        ![regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $command "-reference_pin \[get_pins u_${clock}_reference/CLK\]" command]} {
        error "hje_$mode.sdc: a port budget whose reference can't be moved: $command"
      }
      incr moved
    } elseif {[string first "\[get_pins " $command] >= 0} {
      if {$view eq "model"} {
        incr left_out
        set command ""
        continue
      }
      if {![regsub -all {\[get_pins \{([^\}]+)\}\]} $command {[get_pins {u_hje/\1}]} command] || \
        [regexp {\[get_pins [^\{]} $command]} {
        error "hje_$mode.sdc: pins that can't be named in the top: $command"
      }
      lappend inside {*}[lmap {- name} [regexp -all -inline {\[get_pins \{([^\}]+)\}\]} $command] { set name }]
    }
    lappend kept $command
    set command ""
  }
  if {!$moved} {
    error "hje_$mode.sdc: no port budget with a reference register"
  }
  puts "hje_$mode.sdc: $moved port budgets moved to the top's registers"

  # Every pin inside the block must be found under the instance, since the timer only warns
  set inside [lsort -unique $inside]
  if {[llength $inside]} {
    set missing [expr {[llength $inside] - [llength [get_pins -quiet $inside]]}]
    if {$missing} {
      error "hje_$mode.sdc: $missing of [llength $inside] pins inside the block are not in the flat top"
    }
    puts "hje_$mode.sdc: [llength $inside] pins inside the block named under u_hje"
  }
  if {$left_out} {
    puts "hje_$mode.sdc: $left_out commands on pins inside the block left out of the model top"
  }

  set path $work/hje_top_$mode.sdc
  set stream [open $path w]
  puts $stream [join $kept "\n"]
  close $stream
  return $path
}

if {$view eq "netlist"} {
  read_verilog $handoff/hje.v
  link_design hje
  read_spef $handoff/hje_$corner.spef
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Mean register clock arrival, which the port budgets count from, and the arrival at the
  # clock net's loads, where the model's arcs start
  set stream [open $work/netlist_$suffix.txt w]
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
  set stream [open $work/netlist_$suffix.txt]
  set measured [read $stream]
  close $stream
  set clocks [regexp -all -inline -line {^clock (\S+) (\S+) (\S+)$} $measured]
  if {![llength $clocks]} {
    error "netlist_$suffix.txt gives no clock figures"
  }
  set top $work/hje_top.v
  write_top $top $declarations $clocks
  if {$view eq "flat"} {
    read_verilog $handoff/hje.v
    read_verilog $top
    link_design hje_top
    read_spef -path u_hje $handoff/hje_$corner.spef
  } else {
    # The model, and its early copy for the earliest paths
    read_liberty $handoff/$base.lib
    read_liberty -min $handoff/${base}_min.lib
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $handoff/hje.lef] {
      read_lef $lef
    }
    read_verilog $top
    link_design hje_top
    set linked [get_full_name [get_lib_cells -of_objects [get_cells u_hje]]]
    if {$linked ne "$base/hje"} {
      error "the block is linked to $linked, not $base"
    }
  }
  foreach {- clock mean at_loads} $clocks {
    set delay [expr {$mean - $at_loads}]
    set_assigned_delay -cell -from [get_pins u_${clock}_buffer/A] -to [get_pins u_${clock}_buffer/Y] $delay
    dict set insertion $clock $delay
  }
  source [top_constraints $handoff $work $mode $view]
  if {$view eq "model"} {
    # The models carry the block's on-chip variation, so the instance takes no derate
    set_timing_derate -cell_delay -early 1.0 [get_cells u_hje]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_hje]
  }
  # Arrivals at the reference registers, midway between early and late, once timing has run
  sta::worst_slack -max
  sta::worst_slack -min
  set stream [open $work/${view}_$suffix.txt w]
  foreach {- clock mean at_loads} $clocks {
    set pin [get_pins u_${clock}_reference/CLK]
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
    if {![llength $times]} {
      error "no clock arrives at u_${clock}_reference"
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    puts $stream [format "clock %s %.3f %.3f" $clock [sta::time_sta_ui $middle] $at_loads]
  }
}

foreach {group selection} $groups {
  lassign $selection direction ports
  puts $stream [format "group %s %s %s" $group [worst $direction $ports max] [worst $direction $ports min]]
}
close $stream
if {$view ne "model"} {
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
set block [figures $work/netlist_$suffix.txt group]
set flat [figures $work/flat_$suffix.txt group]
set model [figures $work/model_$suffix.txt group]
set netlist_clocks [figures $work/netlist_$suffix.txt clock]
set flat_clocks [figures $work/flat_$suffix.txt clock]
set model_clocks [figures $work/model_$suffix.txt clock]
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set failures {}
set lines [list "Read-back at $corner, $mode mode: worst slack (ps) by port group; the model is compared with the" \
  "flat top, the block alone is shown for reference (its port budgets count from a register inside it)" \
  [format "%-13s %9s %9s %9s %7s   %9s %9s %9s %7s" group "setup" "" "" "" "hold" "" "" ""] \
  [format "%-13s %9s %9s %9s %7s   %9s %9s %9s %7s" "" "alone" "flat" "model" "diff" "alone" "flat" "model" "diff"]]
foreach {group selection} $groups {
  set row [format "%-13s" $group]
  set compared [expr {[llength $selection] > 2 ? [lindex $selection 2] : {setup hold}}]
  foreach index {0 1} check {setup hold} {
    if {$check ni $compared} {
      append row [format " %9s %9s %9s %7s  " - - - -]
      continue
    }
    set alone [lindex [dict get $block $group] $index]
    set one [lindex [dict get $flat $group] $index]
    set other [lindex [dict get $model $group] $index]
    set alone [expr {$alone eq "" ? "none" : [format %.1f $alone]}]
    if {$one eq "" || $other eq ""} {
      append row [format " %9s %9s %9s %7s  " $alone [expr {$one eq "" ? "none" : $one}] [expr {$other eq "" ? "none" : $other}] -]
      if {$one ne $other} {
        lappend failures "$group $check: a path in only one view"
      } elseif {$one eq ""} {
        lappend failures "$group $check: no path in either view"
      }
      continue
    }
    set difference [expr {$other - $one}]
    append row [format " %9s %9.1f %9.1f %+7.1f  " $alone $one $other $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: the model differs from the flat top by %+.1f ps" $group $check $difference]
    }
  }
  lappend lines $row
}
dict for {clock value} $insertion {
  lappend lines [format "%s: mean register clock arrival %.1f ps in the block alone; the top's reference register at %.1f ps (flat) and %.1f ps (model)" \
    $clock [lindex [dict get $netlist_clocks $clock] 0] [lindex [dict get $flat_clocks $clock] 0] [lindex [dict get $model_clocks $clock] 0]]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "read-back: [expr {[llength $failures] ? "FAIL" : "PASS"}] (tolerance $tolerance ps)"
set stream [open $handoff/readback_$suffix.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
