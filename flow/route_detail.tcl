source [file join [file dirname [info script]] load.tcl]
read_db $build/6_2_route_global.odb
set_thread_count $::env(DRT_THREADS)
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) -clock $::env(GRT_CLOCK_LAYERS)

set reports $build/reports
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1

# The router's patches are lost to extraction, so the database and the DEF are written first
write_db $build/6_3_route.odb
write_def $build/6_3_route.def

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
check_antennas -report_file $reports/route_antennas.txt
set stream [open $reports/route_detail.txt w]
puts $stream "router violations $violations"
close $stream
puts "router violations $violations"
