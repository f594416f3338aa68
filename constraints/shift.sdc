# Scan shift mode at 100 MHz, times in ps and loads in fF

# The tester drives both clocks in phase during shift, so they are timed against each other
# here, and the lockup latches between their chain segments take up the skew
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# The resets are held inactive while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

source [file join [file dirname [info script]] ports.sdc]

# scan_en has the budget of the other scan ports against the core clock and keeps its hold check.
# It is not held at 1: the scan stage connects it through buffers only to the SE pin of every scan
# flop and clock gate and to the scan_out gates, and each of them is timed from it here. Held at 1,
# the kit's clock gate model would also keep only its falling CLK to GCLK arc (the timer drops the
# unconditional arc once a conditional one is true), and no register behind a gate would see its
# active edge.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# While scan_en is high every scan flop takes its SI input, so a functional D input captures
# nothing while the chains shift. The clocks are related only in this mode, and their trees are not
# balanced against each other, so the hold of a D input fed from the other clock is cut. D inputs
# fed from their own clock, the SI and SE inputs, the lockup latches and the scan outputs stay
# timed.
foreach {launch capture} {clk_reg clk_core clk_core clk_reg} {
  set functional_d [get_pins -quiet -of_objects [all_registers -edge_triggered -clock $capture] \
    -filter "lib_pin_name == D"]
  if {[llength $functional_d]} {
    set_false_path -hold -from [get_clocks $launch] -to $functional_d
  }
}

# The stream and register ports are held by the tester while the chains shift. Their budgets
# are timed in functional mode
set_false_path -from [get_ports -filter "direction == input" {in_* out_* reg_*}]
set_false_path -to [get_ports -filter "direction == output" {in_* out_* reg_*}]
