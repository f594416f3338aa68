# Settings that every OpenROAD stage shares
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Timing views, for the stages that time the design. The standard cells come first, so that
# their units (ps, fF) hold. Stages that only edit the netlist or the layout skip them, since
# every cell change then also updates the timing graph; the floorplan reads them for the tie
# cells' ports alone.
proc read_timing_views {} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}
