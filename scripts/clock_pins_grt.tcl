# Inspection: clock pins over CTS_SLOW_SLEW_PS at SS on a global route database's own parasitics.
# Reruns global_route on build/flow/6_2_route_global.odb and lists every CLK and macro clock pin
# over the bound with its net and driver. Run: make run SCRIPT=scripts/clock_pins_grt.tcl
set_thread_count 4
set build $::env(FLOW_BUILD)
define_corners slow
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
read_db $build/6_2_route_global.odb
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) { set_global_routing_layer_adjustment $layer $adjustment }
global_route
estimate_parasitics -global_routing
set rows {}
foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */$::env(CTS_MACRO_CLOCK_PIN)]] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(CTS_SLOW_SLEW_PS)} {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    lappend rows [list $slew [get_full_name $pin] [get_full_name $net] [get_full_name $drv]]
  }
}
foreach r [lsort -real -decreasing -index 0 $rows] { puts "RES [format %.1f [lindex $r 0]] [lrange $r 1 end]" }
exit
