# The start of an own check's timing session: the timing views of the corner that LIB_FILES names,
# the layout, and its extracted parasitics of that corner or, with "placement" for a layout
# before routing, the placement estimate
source flow/load.tcl

proc open_layout {odb spef} {
  read_timing_views
  read_db $odb
  if {$spef eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
}
