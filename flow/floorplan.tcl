source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Liberty only for the tie cells' ports
read_timing_views
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Area as placed: every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}

# Outline at the target utilization and aspect ratio. The growth factor stands for taps and the
# buffers that placement adds, as measured on the trial placement.
set margin [expr {round($::env(FLOOR_MARGIN) * $dbu)}]
if {[llength $::env(FLOOR_CORE_AREA)] == 4} {
  lassign [lmap value $::env(FLOOR_CORE_AREA) {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
} else {
  set core_area [expr {($cell_area * $::env(FLOOR_CELL_GROWTH) + $macro_area) * 100.0 / $::env(FLOOR_UTILIZATION)}]

  # The width is a multiple of both the site (0.054) and the M5 pitch (0.048), and the height a
  # whole number of row pairs, so that rails and straps repeat evenly
  set x_grid [expr {round(0.432 * $dbu)}]
  set y_grid [expr {round(0.540 * $dbu)}]
  set core_width [expr {round(sqrt($core_area * $::env(FLOOR_ASPECT)) * $dbu / $x_grid) * $x_grid}]
  set core_height [expr {round(sqrt($core_area / $::env(FLOOR_ASPECT)) * $dbu / $y_grid) * $y_grid}]
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $core_width}]
  set core_y1 [expr {$margin + $core_height}]
}
set die [list 0 0 [microns [expr {$core_x1 + $margin}]] [microns [expr {$core_y1 + $margin}]]]
set core [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {microns $value}]
initialize_floorplan -die_area $die -core_area $core -site $::env(FLOOR_SITE)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)

# Track grids, for macro pins and ports
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [$grid getGrid$axis]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc on_track {value grid direction} {
  lassign $grid origin step
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction eq "up" ? ceil($steps) : $direction eq "down" ? floor($steps) : round($steps)}]
  expr {$origin + round($steps) * $step}
}

set horizontal_tracks [track_grid $::env(FLOOR_PIN_LAYER_HORIZONTAL) Y]
set vertical_tracks [track_grid $::env(FLOOR_PIN_LAYER_VERTICAL) X]

# Bank tiles and the partition buffer column, from the outline
set halo [expr {round($::env(FLOOR_HALO) * $dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set west [expr {round($core_width * $::env(FLOOR_WEST_FRACTION))}]
set east [expr {round($core_width * $::env(FLOOR_EAST_FRACTION))}]
set gap [expr {round($::env(FLOOR_TILE_GAP) * $dbu)}]
set buffer_width [[$db findMaster fakeram_256x64] getWidth]
set tile [expr {($core_width - $west - $east - $buffer_width - $gap) / 4}]

# The stacked partition buffer macros have pins at the corners where they meet, so they are kept
# a routing channel apart: abutted, the router left M4 spacing errors at those pins
set channel [expr {round($::env(FLOOR_BUFFER_CHANNEL) * $dbu)}]

# Each macro is placed with its orientation, then moved by less than a track pitch so that its
# pins sit on the pin layer's tracks. The move is always into the core.
proc place_macro_at {inst x y orient row} {
  global horizontal_tracks vertical_tracks halo
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {[on_track $pin_x $vertical_tracks down] - $pin_x}]
  set dy [expr {[on_track $pin_y $horizontal_tracks [expr {$row == 0 ? "down" : "up"}]] - $pin_y}]
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set height [$master getHeight]
  if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_(node|head)[./]} $name -> bank kind]} {
    set row [expr {$bank / 4}]
    set left [expr {$core_x0 + $west + ($bank % 4) * $tile}]
    set y [expr {$row == 0 ? $core_y1 - $height : $core_y0}]
    if {$kind eq "node"} {
      set x [expr {$left + $gap / 2}]
      set orient [lindex $::env(FLOOR_NODE_ORIENT) $row]
    } else {
      set x [expr {$left + $tile - $gap / 2 - [$master getWidth]}]
      set orient [lindex $::env(FLOOR_HEAD_ORIENT) $row]
    }
  } elseif {[regexp {u_partition_buffer[./]g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    set row [expr {$index / 2}]
    set level [expr {$index % 2}]
    set x [expr {$core_x1 - $east - $gap / 2 - $buffer_width}]
    set y [expr {$row == 0 ? $core_y1 - ($level + 1) * $height - $level * $channel : $core_y0 + $level * ($height + $channel)}]
    set orient [lindex $::env(FLOOR_BUFFER_ORIENT) $row]
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
  place_macro_at $inst $x $y $orient $row
  incr placed
}

# Macro legality: inside the core, and no overlap
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Ports by prefix: stream in on the west, stream out on the east, clocks, resets and the register
# port on the north, scan on the south
set sides {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^in_} { dict lappend sides west $name }
    {^out_} { dict lappend sides east $name }
    {^(clk|rst|reg)_} { dict lappend sides north $name }
    {^scan_} { dict lappend sides south $name }
    default { error "port $name has no edge" }
  }
}

# Ports in bit order, so that scan_in[i] and scan_out[i] sit side by side at their chain's strip
proc by_bit {one other} {
  set bits [lmap name [list $one $other] {expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : -1}}]
  set order [expr {[lindex $bits 0] - [lindex $bits 1]}]
  expr {$order != 0 ? $order : [string compare $one $other]}
}

# Spread a side's ports evenly over a span, on the layer's tracks
proc place_side {names layer tracks side from to} {
  global die
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [on_track [expr {round($from + ($index + 0.5) * $step)}] $tracks nearest]
    set along [microns $along]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list [lindex $die 2] $along] }
      north { set location [list $along [lindex $die 3]] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set horizontal $::env(FLOOR_PIN_LAYER_HORIZONTAL)
set vertical $::env(FLOOR_PIN_LAYER_VERTICAL)
place_side [lsort -dictionary [dict get $sides west]] $horizontal $horizontal_tracks west $core_y0 $core_y1
place_side [lsort -dictionary [dict get $sides east]] $horizontal $horizontal_tracks east $core_y0 $core_y1
place_side [lsort -command by_bit [dict get $sides south]] $vertical $vertical_tracks south $core_x0 $core_x1

# The register port's pins sit at the middle of the north edge, between banks 1 and 2
set north_center [expr {$core_x0 + $west + 2 * $tile}]
set north_span [expr {[llength [dict get $sides north]] * round($::env(FLOOR_NORTH_PIN_PITCH) * $dbu)}]
place_side [lsort -dictionary [dict get $sides north]] $vertical $vertical_tracks north \
  [expr {$north_center - $north_span / 2}] [expr {$north_center + $north_span / 2}]

# Taps, with the rows cut around each macro's halo
tapcell -distance $::env(FLOOR_TAP_DISTANCE) \
  -tapcell_master $::env(FLOOR_TAPCELL) \
  -endcap_master $::env(FLOOR_TAPCELL) \
  -halo_width_x $::env(FLOOR_HALO) \
  -halo_width_y $::env(FLOOR_HALO)

# Ties, one for each tied pin. The tied write-data pins lie 0.288 um (node) or 0.528 um (head)
# apart along the macro edge, one or two rows each, so every tie takes a row past the halo
# opposite its pin, with a straight wire. A tie shared by neighbouring pins would need a trunk
# along the edge among the data pins.
foreach tie [list $::env(SYNTH_TIELO) $::env(SYNTH_TIEHI)] {
  lassign $tie cell pin
  set port [get_lib_pins -quiet */$cell/$pin]
  if {![llength $port]} {
    error "no Liberty port $cell/$pin for the ties"
  }
  repair_tie_fanout [lindex $port 0]
}

# Expected utilization, with the flops as scan twins
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOOR_TAPCELL)} {
    set tap_area [expr {$tap_area + [area_of [$inst getMaster]]}]
  }
}
set core_um2 [expr {[microns $core_width] * [microns [expr {$core_y1 - $core_y0}]]}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "core           %.3f x %.3f um (ratio %.3f)" [microns $core_width] \
  [microns [expr {$core_y1 - $core_y0}]] [expr {double($core_width) / ($core_y1 - $core_y0)}]]
puts $report [format "die            %.3f x %.3f um" [lindex $die 2] [lindex $die 3]]
puts $report [format "cells          %.1f um2 (flops as scan twins)" $cell_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "macros         %.1f um2 (%d placed)" $macro_area $placed]
puts $report [format "utilization    %.2f %% before placement buffers" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_um2}]]
puts $report [format "tile           %.3f um, west %.3f um, east %.3f um" [microns $tile] [microns $west] [microns $east]]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
