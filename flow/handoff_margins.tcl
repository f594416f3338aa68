# Setup and hold of the timing model's inputs with the block's on-chip variation, one corner and
# mode a session. write_timing_model sets the constraints' derates aside, so its checks at the
# inputs take the data and the clock inside the block at nominal delay, which left each input's
# setup and hold some 40 ps short at SS against the netlist. Here each check is found again as the
# model finds it (the input's data delay against the register's clock delay, plus the register's
# own setup or hold), but with the derates of the constraints: late data and early clock for
# setup, early data and late clock for hold. The top takes the result without a check derate.
# Writes build/flow/handoff_check/margins_CORNER.tsv (margins_shift_CORNER.tsv in shift mode):
# port, clock, check, input edge, the model's value and the value with the derates (ps).
# The model's delay arcs, from a clock to an output, are likewise taken without the derates, one
# value for the latest and the earliest path alike, so each is found again at every load of its
# table with the derates: the latest path (late clock and data) for the model, and the earliest
# (early clock and data) for its early copy, which a top reads for hold. Each counts from the
# clock's edge at the block's clock pin, with no driver on that pin. Writes build/flow/handoff_check/arcs_CORNER.tsv: port,
# clock, output edge, load (fF), the model's value, the latest and the earliest arrival (ps).
# The functional model comes from the views stage, and the shift-mode model is written here. Its
# files are named with shift_CORNER in place of CORNER.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] liberty_checks.tcl]
read_timing_views
read_db $build/6_final.odb

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_CHECK_DIR)
file mkdir $work
read_spef $build/views/hje_$corner.spef

# The constraints as the model reads them: clocks, case analysis, exceptions and derates, with
# neither port budgets nor port drivers and loads
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command held_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command {}
  rename held_$command $command
}

# Shift-mode model. Written here under the constraints as read above, it differs from the way
# the views stage writes the functional model only in its delay arcs, which there count the
# constraints' 10 fF load on top of each load of the table. Those arcs are replaced anyway.
set name [model_name $mode $corner]
set suffix [string range $name 4 end]
if {$mode eq "func"} {
  set model $build/views/$name.lib
} else {
  set model $work/$name.lib
  write_timing_model -library_name $name -cell_name hje $model
}

# The model's input checks, by port, clock and kind
set stream [open $model]
set liberty [read $stream]
close $stream
set checks {}
dict for {index check} [input_check_lines [split $liberty "\n"]] {
  lassign $check port clock kind edge value
  dict set checks $port $clock $kind $edge $value
}
if {![dict size $checks]} {
  error "no input checks found in $name.lib"
}

set found 0
set rows {}
foreach clock [lsort -unique [concat {*}[lmap {port clocks} $checks { dict keys $clocks }]]] {
  set ports [lmap {port clocks} $checks { if {![dict exists $clocks $clock]} continue; set port }]
  set_input_delay -clock $clock 0 [get_ports $ports]
  puts "$clock: [llength $ports] ports with checks"
  foreach port $ports {
    foreach kind {setup hold} side {max min} {
      if {![dict exists $checks $port $clock $kind]} continue
      dict for {edge model} [dict get $checks $port $clock $kind] {
        # The check that binds, as the model takes the largest margin over the endpoints
        set worst ""
        set skipped 0
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
          -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
          if {[$end is_path_delay] || ![$end is_check] && ![$end is_gated_clock]} {
            incr skipped
            continue
          }
          if {[[$end target_clk_edge] transition] ne "^"} continue
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set own [$end margin]
          set margin [expr {$kind eq "setup" ? $data - $latency + $own : $latency - $data + $own}]
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst eq ""} {
          # Only exceptions, whose bound the model keeps as it is
          lappend rows [format "%s\t%s\t%s\t%s\t%s\t-\t%d exceptions" $port $clock $kind $edge $model $skipped]
          continue
        }
        set value [sta::time_sta_ui $worst]
        lappend rows [format "%s\t%s\t%s\t%s\t%s\t%.5f" $port $clock $kind $edge $model $value]
        incr found
      }
    }
  }
}
# A table of what was found again, which fails when nothing was
proc write_found {path header rows count what} {
  if {!$count} {
    error "$::name.lib: no $what was found again with the derates"
  }
  set stream [open $path w]
  puts $stream [join $header \t]
  puts $stream [join $rows "\n"]
  close $stream
}
write_found $work/margins_$suffix.tsv {port clock check input_edge model_ps with_derates_ps} $rows $found \
  "input check"
puts "$name.lib: $found input checks found again with the derates ($work/margins_$suffix.tsv)"

# Delay arcs: the output's arrival from the clock's edge at the port, at each load of the table,
# on the latest and on the earliest path
set arcs {}
dict for {index arc} [output_arc_lines [split $liberty "\n"]] {
  lassign $arc port clock edge loads values
  dict set arcs $port $clock $edge [list $loads $values]
}
if {![dict size $arcs]} {
  error "no delay arcs found in $name.lib"
}
set outputs [dict keys $arcs]
foreach clock [lsort -unique [concat {*}[lmap {port clocks} $arcs { dict keys $clocks }]]] {
  set ports [lmap {port clocks} $arcs { if {![dict exists $clocks $clock]} continue; set port }]
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  set_output_delay -clock $clock -add_delay 0 [get_ports $ports]
  puts "$clock: [llength $ports] outputs with delay arcs"
}

# Arcs through from an input (scan_en to each scan_out in shift mode) start at the input with no
# delay, on a virtual clock of their own so that no clock arc's earliest path runs through them.
foreach input [lsort -unique [concat {*}[lmap {port clocks} $arcs { dict keys $clocks }]]] {
  if {[llength [get_clocks -quiet $input]]} continue
  if {![llength [get_clocks -quiet through_arcs]]} {
    create_clock -name through_arcs -period 10000
  }
  set ports [lmap {port clocks} $arcs { if {![dict exists $clocks $input]} continue; set port }]
  set_input_delay -clock through_arcs 0 [get_ports $input]
  set_output_delay -clock through_arcs -add_delay 0 [get_ports $ports]
  puts "$input: [llength $ports] outputs with delay arcs through from the input"
}
proc arrival {clock edge port side} {
  set found ""
  set from [expr {[llength [get_clocks -quiet $clock]] ? [get_clocks $clock] : [get_ports $clock]}]
  foreach end [find_timing_paths -from $from -${edge}_to [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1] {
    set time [sta::time_sta_ui [$end data_arrival_time]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  return $found
}
set all_loads [lsort -real -unique [concat {*}[lmap {port clocks} $arcs {
  concat {*}[lmap {clock edges} $clocks { concat {*}[lmap {edge table} $edges { lindex $table 0 }] }]
}]]]
set rows {}
set measured 0
set missing 0
foreach load $all_loads {
  set_load $load [get_ports $outputs]
  dict for {port clocks} $arcs {
    dict for {clock edges} $clocks {
      dict for {edge table} $edges {
        lassign $table loads values
        set position [lsearch -real $loads $load]
        if {$position < 0} continue
        set late [arrival $clock $edge $port max]
        set early [arrival $clock $edge $port min]
        if {$late eq "" || $early eq ""} {
          incr missing
          lappend rows [format "%s\t%s\t%s\t%s\t%s\t-\t-" $port $clock $edge $load [lindex $values $position]]
          continue
        }
        lappend rows [format "%s\t%s\t%s\t%s\t%s\t%.5f\t%.5f" $port $clock $edge $load \
          [lindex $values $position] $late $early]
        incr measured
      }
    }
  }
}
write_found $work/arcs_$suffix.tsv {port clock output_edge load_ff model_ps latest_ps earliest_ps} $rows \
  $measured "delay arc"
puts "$name.lib: $measured delay arc values found again with the derates, $missing without a path ($work/arcs_$suffix.tsv)"
