# Scan clocks and tester timing

# Scan clocks
# The tester drives both clock ports from one 40 ns clock. Each port gets a
# clock of its own, so that each tree's registers are timed against their own
# mean arrival, and the two trees are bounded like unrelated clocks: chains
# pass between them only through lock-up latches, and in capture the two ports
# are pulsed one after the other (specification, section Scan).
create_clock -name clk_scan_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_scan_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_core]
create_clock -name clk_scan_ahb -period 40.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.24 [get_clocks clk_scan_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_ahb]

source [file join [file dirname [info script]] common.sdc]

# Tester inputs
# The tester changes its inputs 5 to 10 ns after the rising edge of the scan
# clock. bist_start counts among them, because the tester drives it in step
# with the scan clock.
set core_tester_edge [at_mean_arrival clk_scan_core]
set core_tester_inputs [get_ports {trk_* bist_start bist_en scan_in[*]}]
set_input_delay {*}$core_tester_edge -max 10.0 $core_tester_inputs
set_input_delay {*}$core_tester_edge -min 5.0 $core_tester_inputs
set bus_tester_edge [at_mean_arrival clk_scan_ahb]
set bus_tester_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$bus_tester_edge -max 10.0 $bus_tester_inputs
set_input_delay {*}$bus_tester_edge -min 5.0 $bus_tester_inputs

# Resets
# In scan mode both resets reach the flops of both trees straight from their
# ports, and the tester changes them only while the scan clocks stand still.
# Bound their flight to one core period, as in the functional modes.
set_max_delay 7.86 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
# A reset changes only with the clocks stopped, so removal has no meaning here
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# Tester outputs
# The tester strobes every output 10 ns before the next rising edge of the scan clock.
set core_tester_outputs [get_ports {res_* scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_tester_edge -max 10.0 $core_tester_outputs
set_output_delay {*}$core_tester_edge -min 0.0 $core_tester_outputs
set bus_tester_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus_tester_edge -max 10.0 $bus_tester_outputs
set_output_delay {*}$bus_tester_edge -min 0.0 $bus_tester_outputs

# Paths between the two trees
# In shift they run through lock-up latches, which hold each bit for half a
# period, and in capture the ports are pulsed apart. Bound them to one core
# period so that the shift still completes in one scan clock.
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_scan_core] -to [get_clocks clk_scan_ahb]
# Bound the opposite direction alike
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_scan_ahb] -to [get_clocks clk_scan_core]
# The lock-up latches and the separate capture pulses take the place of a hold check between the trees
set_false_path -hold -from [get_clocks clk_scan_core] -to [get_clocks clk_scan_ahb]
# Leave out hold in the opposite direction alike
set_false_path -hold -from [get_clocks clk_scan_ahb] -to [get_clocks clk_scan_core]
