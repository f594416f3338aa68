# Abstract and pin order for chip integration, from the views stage and the final database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] liberty_checks.tcl]
read_db $build/6_final.odb

set handoff $::env(HANDOFF)
set views $build/views
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Supply pins: every strap of each supply on the top two layers
set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
set supply_ports {}
set supply_types {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  dict set supply_types $name [string tolower [$net getSigType]]
  set lines {}
  foreach layer $supply_layers {
    set rects {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
      }
    }
    if {![llength $rects]} {
      lappend failures "$name has no straps on $layer"
    }
    lappend lines "      LAYER $layer ;" {*}[lsort -unique -dictionary $rects]
  }
  dict set supply_ports $name $lines
}

# The abstract rewritten: supply ports from the straps above, obstructions on the signal layers
# only, and symmetry so that a copy can be mirrored. write_abstract_lef gives the supply pins
# on M9 alone, and covers every layer of the outline, M8, M9 and the implant layers too.
set obstructed $::env(HANDOFF_OBSTRUCTED_LAYERS)
set stream [open $views/hje.lef]
set original [split [read $stream] "\n"]
close $stream
set lef {}
set section ""
set keep 1
foreach line $original {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  OBS$} $line]} {
    set section obs
  } elseif {[regexp {^  END } $line] || $line eq "  END"} {
    set section ""
    set keep 1
  }
  if {$section eq "pin" && [dict exists $supply_ports $pin]} {
    if {$line eq "    PORT"} {
      lappend lef $line {*}[dict get $supply_ports $pin]
      set keep 0
      continue
    }
    if {$line eq "    END"} {
      set keep 1
    }
  }
  if {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set keep [expr {$layer in $obstructed}]
  }
  if {$keep} {
    lappend lef $line
  }
  if {[regexp {^  SIZE } $line]} {
    lappend lef "  SYMMETRY X Y ;"
  }
}
set stream [open $handoff/hje.lef w]
puts -nonewline $stream [join $lef "\n"]
close $stream

# Read back: every signal pin on its edge and layer, supply pins on both layers, obstructions on
# exactly the signal layers
set edges {in_ west out_ east clk_ north rst_ north reg_ north scan_ south}
set layers {west M4 east M4 north M5 south M5}
set shapes {}
set obstructions {}
foreach line $lef {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set shapes $pin {}
  } elseif {$line eq "  OBS"} {
    set section obs
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    if {$section eq "obs"} {
      lappend obstructions $layer
    }
  } elseif {$section eq "pin" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set signal_pins 0
dict for {name found} $shapes {
  if {[dict exists $supply_ports $name]} {
    set used [lsort -unique [lmap shape $found { lindex $shape 0 }]]
    if {$used ne [lsort $supply_layers]} {
      lappend failures "supply pin $name is on $used, not on $supply_layers"
    }
    continue
  }
  incr signal_pins
  set edge ""
  dict for {prefix side} $edges {
    if {[string first $prefix $name] == 0} {
      set edge $side
    }
  }
  if {[llength $found] != 1} {
    lappend failures "pin $name has [llength $found] shapes"
    continue
  }
  lassign [lindex $found 0] layer x0 y0 x1 y1
  set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
    south [expr {$y0 == 0}] north [expr {$y1 == $height}]]
  if {$edge eq "" || ![dict get $touches $edge]} {
    lappend failures "pin $name is not on its edge ($edge)"
  } elseif {$layer ne [dict get $layers $edge]} {
    lappend failures "pin $name is on $layer, not [dict get $layers $edge]"
  }
}
set ports [llength [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {$signal_pins != $ports} {
  lappend failures "the abstract has $signal_pins signal pins for $ports ports"
}
set found [lsort -unique $obstructions]
if {$found ne [lsort $obstructed]} {
  lappend failures "obstructions on $found, not on $obstructed"
}

# Pin order without the supply nets, whose straps the views stage takes for one pin each
set stream [open $views/hje_pins.csv]
set rows [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $handoff/hje_pins.csv w]
puts $stream [lindex $rows 0]
set listed 0
foreach row [lrange $rows 1 end] {
  if {[dict exists $supply_ports [lindex [split $row ,] 0]]} continue
  puts $stream $row
  incr listed
}
close $stream
if {$listed != $ports} {
  lappend failures "the pin order lists $listed of $ports ports"
}

# Liberty models. write_timing_model gives the supplies as signal inputs, which no netlist
# connects, so they become power pins at the corner's voltage. It sets the derates aside, so its
# setup and hold at the inputs are at nominal delay, and its delay arcs from each clock to each
# output are single values without them; flow/handoff_margins.tcl finds each again with the
# block's derates. The model takes the inputs' checks and each arc's latest path, and its early
# copy (hje_CORNER_min.lib, read with read_liberty -min) the same checks and each arc's earliest
# path, so that a top gives the instance no derate of its own. Each arc's table is replaced as
# a whole, by the arrivals found at its loads; its transition tables stay the model's. The
# shift-mode models (hje_shift_CORNER.lib and hje_shift_CORNER_min.lib) are made the same way
# from the model that flow/handoff_margins.tcl writes under the shift constraints.
set margin_slack_ps 0.5
proc table_line {line values} {
  regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail
  return "$head[join [lmap value $values { format %.5f $value }] {, }]$tail"
}
set models [concat {*}[lmap mode $::env(HANDOFF_MODES) {
  concat {*}[lmap corner $::env(VIEWS_CORNERS) { list $mode $corner }]
}]]
foreach {mode corner} $models {
  set base [model_name $mode $corner]
  set suffix [string range $base 4 end]
  set stream [open [expr {$mode eq "func" ? "$views/$base.lib" : "$::env(HANDOFF_CHECK_DIR)/$base.lib"}]]
  set liberty [read $stream]
  close $stream

  set margins {}
  set stream [open $::env(HANDOFF_CHECK_DIR)/margins_$suffix.tsv]
  gets $stream
  while {[gets $stream row] >= 0} {
    lassign [split $row \t] port clock kind edge model value
    if {$value ne "-"} {
      dict set margins $port $clock $kind $edge $value
    }
  }
  close $stream
  set lines [split $liberty "\n"]
  set replaced 0
  set kept 0
  dict for {index check} [input_check_lines $lines] {
    lassign $check port clock kind edge model
    if {![dict exists $margins $port $clock $kind $edge]} {
      incr kept
      continue
    }
    set value [dict get $margins $port $clock $kind $edge]
    if {$value < $model - $margin_slack_ps} {
      lappend failures [format "%s.lib: %s %s %s %s is %.1f ps with the derates, below the nominal %.1f" \
        $base $port $kind $clock $edge $value $model]
    }
    regexp {^(\s*values\(")\S+("\);)$} [lindex $lines $index] -> head tail
    lset lines $index [format "%s%.5f%s" $head [expr {max($value, $model)}] $tail]
    incr replaced
  }
  if {!$replaced} {
    lappend failures "$base.lib: no input check took the derates"
  }
  puts "$base.lib: $replaced input checks with the block's derates, $kept left at the model's value"

  # Delay arcs: the latest arrival in the model, the earliest in its early copy. In shift mode
  # the constraints cut every path to the stream and register outputs, and write_timing_model
  # keeps their arcs all the same, so an arc without a path at any load is taken out there.
  set arrivals {}
  set unreached {}
  set stream [open $::env(HANDOFF_CHECK_DIR)/arcs_$suffix.tsv]
  gets $stream
  while {[gets $stream row] >= 0} {
    lassign [split $row \t] port clock edge load model latest earliest
    if {$latest ne "-"} {
      dict set arrivals $port $clock $edge [format %.5f $load] [list $model $latest $earliest]
    } else {
      dict incr unreached [list $port $clock $edge]
    }
  }
  close $stream
  set early_lines $lines
  set arcs 0
  set removed {}
  dict for {index arc} [output_arc_lines $lines] {
    lassign $arc port clock edge loads values
    if {$mode ne "func" && [dict exists $unreached [list $port $clock $edge]] && \
      [dict get $unreached [list $port $clock $edge]] == [llength $loads]} {
      lappend removed [timing_group $lines $index]
      continue
    }
    set latest {}
    set earliest {}
    foreach load $loads model $values {
      set key [list $port $clock $edge [format %.5f $load]]
      if {![dict exists $arrivals {*}$key]} {
        lappend failures "$base.lib: the arc from $clock to $port ($edge) at $load fF was not found again"
        break
      }
      lassign [dict get $arrivals {*}$key] - late early
      if {!($early > 0 && $late >= $early)} {
        lappend failures [format "%s.lib: the arc from %s to %s (%s) at %s fF has the earliest path at %s ps and the latest at %s ps" \
          $base $clock $port $edge $load $early $late]
      }
      lappend latest $late
      lappend earliest $early
    }
    if {[llength $latest] != [llength $loads]} continue
    lset lines $index [table_line [lindex $lines $index] $latest]
    lset early_lines $index [table_line [lindex $early_lines $index] $earliest]
    incr arcs
  }
  if {!$arcs} {
    lappend failures "$base.lib: no delay arc took the derates"
  }
  foreach range [lsort -unique -integer -index 0 -decreasing $removed] {
    set lines [lreplace $lines {*}$range]
    set early_lines [lreplace $early_lines {*}$range]
  }
  puts "$base.lib: $arcs delay arcs with the block's derates, [llength [lsort -unique $removed]] timing groups without a path taken out"

  foreach variant {"" _min} variant_lines [list $lines $early_lines] {
    set name $base$variant
    set liberty [join $variant_lines "\n"]
    if {![regsub {library \(hje_\w+\)} $liberty "library ($name)" liberty]} {
      lappend failures "$name.lib has no library name"
    }
    if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty line indent voltage]} {
      lappend failures "$name.lib gives no voltage"
      continue
    }
    set maps {}
    dict for {supply type} $supply_types {
      set level [expr {$type eq "power" ? $voltage : 0.0}]
      lappend maps "${indent}voltage_map ($supply, $level);"
      set pin "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
      set power_pin "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : primary_$type;\n    }"
      if {[string first $pin $liberty] < 0} {
        lappend failures "$name.lib has no input pin $supply"
      }
      set liberty [string map [list $pin $power_pin] $liberty]
    }
    set liberty [string map [list $line "$line\n[join $maps \n]"] $liberty]
    set paths [expr {$variant eq "" ? "latest path (late clock and data), for setup" : \
      "earliest path (early clock and data), for hold: read it with read_liberty -min"}]
    set under [expr {$mode eq "func" ? "" : " in $mode mode"}]
    set note [join [list "/* Written by flow/handoff.tcl from write_timing_model at $corner$under." \
      "   Setup and hold at the inputs include the block's on-chip variation: late data and early" \
      "   clock for setup, early data and late clock for hold. Each delay arc from a clock to an" \
      "   output is the block's $paths." \
      "   Give the instance no derate of its own (HJE integration notes, Timing). Clock tree" \
      "   paths are at nominal delay. */" ""] "\n"]
    set stream [open $handoff/$name.lib w]
    puts -nonewline $stream $note$liberty
    close $stream
  }
}

# Placement grid: where a copy's origin must sit, modulo the track pitch, so that its pins land
# on the tracks of a top whose grids start like the block's
set stream [open $handoff/hje_origin.txt w]
puts $stream "orientation,layer,pitch_um,origin_phase_um"
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni [dict values $layers]} continue
  set axis [expr {$layer eq [dict get $layers west] ? "Y" : "X"}]
  lassign [$grid getGridPattern$axis 0] start - step
  set extent [expr {$axis eq "Y" ? [$die yMax] : [$die xMax]}]
  foreach orientation {R0 MX MY R180} {
    set mirrored [expr {($axis eq "Y" && $orientation in {MX R180}) || ($axis eq "X" && $orientation in {MY R180})}]
    set phase [expr {$mirrored ? (2 * $start - $extent) % $step : 0}]
    puts $stream "$orientation,$layer,[microns $step],[microns $phase]"
  }
}
close $stream

puts "abstract: $signal_pins signal pins, supply pins on $supply_layers, obstructions on $found"
puts "pin order: $listed ports"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "hand-off views: [llength $failures] failures"
}
puts "hand-off views: PASS"
