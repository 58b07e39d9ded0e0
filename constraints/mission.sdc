# Core and fabric clocks with their interfaces

# Core clock
create_clock -name clk_core -period 7.86 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.24 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

source [file join [file dirname [info script]] common.sdc]

# West edge: tracks
set core_edge [at_mean_arrival clk_core]
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core_edge -max 3.1 $track_inputs
set_input_delay {*}$core_edge -min 0.0 $track_inputs

# East edge: results
set result_outputs [get_ports res_*]
set_output_delay {*}$core_edge -max 3.9 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# South edge: AHB-Lite slave
set fabric_edge [at_mean_arrival clk_ahb]
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_edge -max 9.0 $bus_inputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_edge -max 9.0 $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs

# Resets
# Both resets assert asynchronously and reach only the clear pins of the reset
# synchronizers, which time their release. Bound the flight from the pin to one
# core period so that every synchronizer sees an assertion within one clock.
set_max_delay 7.86 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
# A release can land anywhere in the clock cycle, so the removal check has no meaning here
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# BIST control
# bist_start comes from the tester at any time and enters a two-flop
# synchronizer. It gets an input delay so that its paths have a launch, and a
# bound of one core period like the resets.
set_input_delay {*}$core_edge 0.0 [get_ports bist_start]
set_max_delay 7.86 -ignore_clock_latency -from [get_ports bist_start]
# An asynchronous start has no hold relation to clk_core
set_false_path -hold -from [get_ports bist_start]
# bist_done and bist_fail are levels that hold until the next start, and the
# reader samples them through its own synchronizer. Bound them to one core period.
set_max_delay 7.86 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
# The reader samples these levels with a clock unrelated to clk_core
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# Scan ports
# Outside the scan modes scan_en holds every flop on its functional input, so
# nothing that enters at a scan input is captured. Bound the scan inputs to one
# core period so that the pins stay timed, with an input delay for their launch.
set_input_delay {*}$core_edge 0.0 [get_ports scan_in[*]]
set_max_delay 7.86 -ignore_clock_latency -from [get_ports scan_in[*]]
# Nothing launches on the scan inputs in step with either clock here
set_false_path -hold -from [get_ports scan_in[*]]
# The last flop of each chain drives its scan output with functional data that
# nothing reads outside the scan modes. Bound it to one core period as well.
set_max_delay 7.86 -ignore_clock_latency -to [get_ports scan_out[*]]
# Nothing samples the scan outputs outside the scan modes
set_false_path -hold -to [get_ports scan_out[*]]

# Crossings between clk_core and clk_ahb
# The bridge passes Gray-coded FIFO pointers through two-flop synchronizers,
# and the words behind them are read only after their pointer has crossed.
# Bound every crossing to one core period, the shorter of the two, so that the
# bits of one pointer arrive within one period of either clock.
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Bound the opposite direction alike
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Leave out hold in the opposite direction alike
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
