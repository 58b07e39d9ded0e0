# nnt_slice boundary for chip integration

# Core clock
create_clock -name clk_core -period 7.86 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.24 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

set_propagated_clock [all_clocks]

# Transition limits
# The block holds every pin to 0.50 ns, and its clock network to 0.22 ns, from its ports inwards. The
# timing models and the block's own checks assume that the top drives each input pin within the same
# limits, so hold the top's nets into the block to them too.
set_max_transition 0.50 [current_design]
set_max_transition 0.22 -clock_path [all_clocks]

# Functional mode
# Hold the scan and BIST controls low, as the timing models were written in this mode alone
set_case_analysis 0 [get_ports {scan_mode scan_en bist_en}]

# Clock arrival at the block's registers
# The top balances the registers of both neighbours to the block's mean clock arrival, and every
# budget below counts from it. The timing models hold the arrival inside their arcs, so source the
# views' nnt_slice_CORNER_arrival.tcl of the corner first, which sets nnt_slice_clock_arrival.
foreach clock {clk_core clk_ahb} {
  if {![info exists ::nnt_slice_clock_arrival($clock)]} {
    error "nnt_slice_clock_arrival($clock) is not set: source the views' arrival file of the corner first"
  }
  set arrival($clock) $::nnt_slice_clock_arrival($clock)
}

# West edge: tracks
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay -clock clk_core -max [expr {$arrival(clk_core) + 3.1}] $track_inputs
set_input_delay -clock clk_core -min $arrival(clk_core) $track_inputs

# East edge: results
set result_outputs [get_ports res_*]
set_output_delay -clock clk_core -max [expr {3.9 - $arrival(clk_core)}] $result_outputs
set_output_delay -clock clk_core -min [expr {-$arrival(clk_core)}] $result_outputs

# South edge: AHB-Lite slave
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay -clock clk_ahb -max [expr {$arrival(clk_ahb) + 9.0}] $bus_inputs
set_input_delay -clock clk_ahb -min $arrival(clk_ahb) $bus_inputs
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock clk_ahb -max [expr {9.0 - $arrival(clk_ahb)}] $bus_outputs
set_output_delay -clock clk_ahb -min [expr {-$arrival(clk_ahb)}] $bus_outputs

# Resets
# Both resets assert asynchronously and reach only the clear pins of the reset synchronizers. Bound
# the flight from the pin to one core period, so that every synchronizer sees an assertion within
# one clock.
set_max_delay 7.86 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
# A release can land anywhere in the clock cycle, so the removal check has no meaning here
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# BIST control
# bist_start comes from the tester at any time and enters a two-flop synchronizer. It gets an input
# delay for a launch, and the same bound as the resets.
set_input_delay -clock clk_core 0.0 [get_ports bist_start]
set_max_delay 7.86 -ignore_clock_latency -from [get_ports bist_start]
# An asynchronous start has no hold relation to clk_core
set_false_path -hold -from [get_ports bist_start]
# bist_done and bist_fail are levels that hold until the next start, and the reader samples them
# through its own synchronizer. The timing models leave out exceptions to a port, so the top must
# keep this bound of one core period.
set_max_delay 7.86 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
# The reader samples these levels with a clock unrelated to clk_core
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# Scan ports
# Outside the scan modes scan_en holds every flop on its functional input, so nothing that enters at
# a scan input is captured. Bound the scan inputs to one core period so that the pins stay timed.
set_input_delay -clock clk_core 0.0 [get_ports scan_in[*]]
set_max_delay 7.86 -ignore_clock_latency -from [get_ports scan_in[*]]
# Nothing launches on the scan inputs in step with either clock here
set_false_path -hold -from [get_ports scan_in[*]]
# The last flop of each chain drives its scan output with functional data that nothing reads
# outside the scan modes. The models leave out this bound too, so the top must keep it.
set_max_delay 7.86 -ignore_clock_latency -to [get_ports scan_out[*]]
# Nothing samples the scan outputs outside the scan modes
set_false_path -hold -to [get_ports scan_out[*]]

# Crossings between clk_core and clk_ahb
# The bridge passes Gray-coded FIFO pointers through two-flop synchronizers, and the words behind
# them are read only after their pointer has crossed. These paths lie inside the block, so only a
# flat timing run sees them. Bound every crossing to one core period.
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Bound the opposite direction alike
set_max_delay 7.86 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Leave out hold in the opposite direction alike
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
