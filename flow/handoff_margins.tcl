# Setup and hold of the timing model's inputs with the block's on-chip variation, one corner a
# session. write_timing_model sets the constraints' derates aside, so its checks at the inputs
# take the data and the clock inside the block at nominal delay, which left each input's setup
# and hold some 40 ps short at SS against the netlist. Here each check is found again as the
# model finds it (the input's data delay against the register's clock delay, plus the register's
# own setup or hold), but with the derates of the constraints: late data and early clock for
# setup, early data and late clock for hold. The top takes the result without a check derate.
# Writes build/flow/handoff_check/margins_CORNER.tsv: port, clock, check, input edge, the
# model's value and the value with the derates (ps).
# The model's delay arcs, from a clock to an output, are likewise taken without the derates, one
# value for the latest and the earliest path alike, so each is found again at every load of its
# table with the derates: the latest path (late clock and data) for the model, and the earliest
# (early clock and data) for its early copy, which a top reads for hold. Each counts from the
# clock's edge at the block's clock pin, with no driver on that pin. Writes build/flow/handoff_check/arcs_CORNER.tsv: port,
# clock, output edge, load (fF), the model's value, the latest and the earliest arrival (ps).
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] liberty_checks.tcl]
read_timing_views
read_db $build/6_final.odb

set corner $::env(HANDOFF_CORNER)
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
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command {}
  rename held_$command $command
}

# The model's input checks, by port, clock and kind
set stream [open $build/views/hje_$corner.lib]
set liberty [read $stream]
close $stream
set checks {}
dict for {index check} [input_check_lines [split $liberty "\n"]] {
  lassign $check port clock kind edge value
  dict set checks $port $clock $kind $edge $value
}
if {![dict size $checks]} {
  error "no input checks found in hje_$corner.lib"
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
    error "hje_$::corner.lib: no $what was found again with the derates"
  }
  set stream [open $path w]
  puts $stream [join $header \t]
  puts $stream [join $rows "\n"]
  close $stream
}
write_found $work/margins_$corner.tsv {port clock check input_edge model_ps with_derates_ps} $rows $found \
  "input check"
puts "hje_$corner.lib: $found input checks found again with the derates ($work/margins_$corner.tsv)"

# Delay arcs: the output's arrival from the clock's edge at the port, at each load of the table,
# on the latest and on the earliest path
set arcs {}
dict for {index arc} [output_arc_lines [split $liberty "\n"]] {
  lassign $arc port clock edge loads values
  dict set arcs $port $clock $edge [list $loads $values]
}
if {![dict size $arcs]} {
  error "no delay arcs found in hje_$corner.lib"
}
set outputs [dict keys $arcs]
foreach clock [lsort -unique [concat {*}[lmap {port clocks} $arcs { dict keys $clocks }]]] {
  set ports [lmap {port clocks} $arcs { if {![dict exists $clocks $clock]} continue; set port }]
  set_output_delay -clock $clock -add_delay 0 [get_ports $ports]
  puts "$clock: [llength $ports] outputs with delay arcs"
}
proc arrival {clock edge port side} {
  set found ""
  foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \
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
write_found $work/arcs_$corner.tsv {port clock output_edge load_ff model_ps latest_ps earliest_ps} $rows \
  $measured "delay arc"
puts "hje_$corner.lib: $measured delay arc values found again with the derates, $missing without a path ($work/arcs_$corner.tsv)"
