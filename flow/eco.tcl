# Timing and routing ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 12_final {slow fast} 1

# Time the routed wires at both corners
extract_corners
foreach {name value} [corner_slacks] {
  puts [format "eco: before %-20s %s" $name $value]
}
puts "eco: before electrical_violations [electrical_violations]"
set violations [stage_figure 12_final router_violations]
puts "eco: before router_violations $violations"

# Take out the fillers so that repairs find room
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair slew, capacitance, setup, hold and antennas, route the changes and time them again, until all are
# met and the router leaves no violation, or a round gains no setup slack. The setup margin covers
# what the extraction still reads differently from sign-off's on single endpoints. The touched nets
# lose their global routes and are routed again at the end of each session.
lassign [split $signal_layers -] bottom_layer top_layer
set previous ""
set antennas [check_antennas]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [electrical_violations]
  set slow_clocks [slow_clock_nets $clock_slew_target]
  set clean [expr {$hold >= $eco_hold_margin * 1e-9 && $violations == 0 && $electrical == 0 && $antennas == 0}]
  if {$clean && ($setup >= $eco_setup_margin * 1e-9 || ($previous ne "" && $setup <= $previous))} {
    break
  }
  set previous $setup
  puts [format "eco: round %d from setup %.3f ns, hold %.3f ns, %d electrical and %d antenna violations, %d clock nets over %.2f ns" \
    $round [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical $antennas [llength $slow_clocks] $clock_slew_target]
  global_route -start_incremental
  repair_design_every_mode
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  extract_corners
}
set antennas [check_antennas -report_file $report_dir/antennas_eco.txt]

# Fill again and join the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Write the views
set timing_report $report_dir/eco_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
write_verilog -remove_cells $filler_cells $layout_dir/13_eco.v
report_figures 13_eco [concat [corner_slacks] [cell_figures] [list router_violations $violations \
  electrical_violations [electrical_violations] antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] [clock_figures clk_core]]
save_stage 13_eco
check_functional_constraints 13_eco
