# Scan clock and tester timing

# Scan clock
# The tester drives one clock into both clock ports, so the core and bus
# domains shift and capture as one domain.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_ahb}]
set_clock_uncertainty -setup 0.24 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

source [file join [file dirname [info script]] common.sdc]

# Tester inputs
# The tester changes its inputs 5 to 10 ns after the rising edge of clk_scan.
# The resets and bist_start count among them, because the tester drives them
# in step with the scan clock.
set tester_edge [at_mean_arrival clk_scan]
set tester_inputs [get_ports -filter "direction == input" {rst_* trk_* ahb_* bist_* scan_in[*]}]
set_input_delay {*}$tester_edge -max 10.0 $tester_inputs
set_input_delay {*}$tester_edge -min 5.0 $tester_inputs

# Tester outputs
# The tester strobes every output 10 ns before the next rising edge of clk_scan.
set tester_outputs [all_outputs]
set_output_delay {*}$tester_edge -max 10.0 $tester_outputs
set_output_delay {*}$tester_edge -min 0.0 $tester_outputs
