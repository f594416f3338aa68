set_thread_count $::env(ECO_DRT_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# The layout alone, without timing views, to leave the router the memory
read_db $build/7_1_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) -clock $::env(GRT_CLOCK_LAYERS)

# Pins on which an earlier attempt of this stage stopped without an access point (DRT-1231), one a
# line as the router named them: their nets lose their wires, and the router then chooses their
# access anew
set access $reports/eco_access_pins.txt
if {[file exists $access]} {
  set stream [open $access]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "no instance for the pin $name in $access"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $name in $access"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "[$net getName] loses its wires: pin $name had no access point"
  }
}

# Signal nets that the edit step left without wires. The router's first passes keep every
# existing wire and route only these, along the guides that the database carries.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    error "net [$net getName] has neither wires nor guides"
  }
  incr unrouted
}
puts "$unrouted nets to route"

set violations 0
file delete $reports/eco_drc.rpt
if {$unrouted} {
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
  if {[file exists $reports/eco_drc.rpt]} {
    set stream [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  check_antennas -report_file $reports/eco_antennas.txt
}

# Fill where the edit step took it out
filler_placement $::env(FINISH_FILL_CELLS)
check_placement
global_connect

# Database, DEF and netlist before extraction, which would drop the router's patches
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells [concat $::env(FINISH_FILL_CELLS) $::env(FLOOR_TAPCELL)] $build/7_eco.v
source [file join [file dirname [info script]] layout_image.tcl]
layout_image $build/7_eco.png

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef

set stream [open $reports/eco_route.txt w]
puts $stream "nets routed $unrouted, router violations $violations"
close $stream
puts "nets routed $unrouted, router violations $violations"
