# Detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 9_grt {slow fast} 1

# Start only from a global route without overflow
set overflow [stage_figure 9_grt overflow]
if {$overflow != 0} {
  error "the global route has an overflow of $overflow: detailed routing would not converge"
}

# Route in detail
# The router cures the antenna violations that the diodes left, with bridges on upper layers.
puts "route: detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas.txt]
global_connect
puts "route: $violations router violations, $antennas antenna violations"

# Time the routed wires at both corners
extract_corners
set timing_report $report_dir/detailed_route_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
report_figures 10_drt [concat [corner_slacks] [cell_figures] \
  [list router_violations $violations antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] \
  [clock_figures clk_core]]

save_stage 10_drt
check_functional_constraints 10_drt
