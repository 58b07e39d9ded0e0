# Global routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/ties.tcl
load_stage 8_cts {slow fast} 1

# Estimate Metal4 and Metal5 as extraction finds them
# The platform gives Metal5 half its extracted capacitance. Repair on the global routes then left the
# lane broadcasts, which run mostly on Metal5, with weak drivers, and detailed routing found them up
# to 1.8 ns slower (run route-3).
set_upper_layer_estimates {slow fast}

# Keep signals and clocks below the grid's TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give global routing the full capacity of every layer
# Cuts of 0.65 on Metal2 and 0.5 on Metal3 overflowed 24,000 gcells around the table memories and
# cost up to 16 ns of setup in detours. Even 0.05 left gcells over beside the east pair, while the
# detailed router clears its violations without such a reserve.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
puts "route: global route"
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
set overflow [route_overflow $congestion_report]
puts "route: overflow $overflow"
if {[file exists $congestion_report]} {
  file copy -force $congestion_report $report_dir/congestion_initial.rpt
}

# Repair timing on the global routes
estimate_parasitics -global_routing
puts [format "route: setup %.3f ns, hold %.3f ns before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
file delete $congestion_report
global_route -start_incremental
repair_design_every_mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
own_ties route
detailed_placement
global_route -end_incremental

# Protect long nets against antenna charge with diodes
puts "route: antenna repair"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_own_ties route
global_connect
set antennas [check_antennas -report_file $report_dir/antennas_global.txt]
set overflow [route_overflow $congestion_report]
puts "route: overflow $overflow, antenna violations $antennas"

# Report timing at both corners on the global routes
estimate_parasitics -global_routing
set timing_report $report_dir/global_route_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
report_figures 9_grt [concat [corner_slacks] [cell_figures] \
  [list overflow $overflow antenna_violations $antennas] [clock_figures clk_core]]

save_stage 9_grt
