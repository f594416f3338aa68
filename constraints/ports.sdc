# Port environment and on-chip variation for every mode. It is sourced after the clocks and the
# case analysis, since the budgets count from the mean clock arrival at the registers.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock trees. Every pin of both trees, at every corner, is held to the slew that the clock pins
# aim for at the typical corner.
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so their own delays carry a wider derate
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# West stream
set west_in [get_ports {in_valid in_data* in_mask*}]
set_input_delay {*}$core -max 380 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 380 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# East stream
set east_out [get_ports {out_valid out_data* out_count* out_spill out_partition*}]
set_input_delay {*}$core -max 470 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 470 $east_out
set_output_delay {*}$core -min 0 $east_out

# Register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2000 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan ports, against the core clock
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
