# Metal fill of the final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set fill_shapes [setting_from_env FILL_SHAPES $layout_dir/14_metal_fill.shapes]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
load_stage 13_eco {slow fast} 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Start from a layout without fill
if {[llength [$block getFills]] != 0} {
  error "fill: 13_eco already holds [llength [$block getFills]] fill shapes"
}

# Add each shape as fill of its layer
# The shapes keep the kit's filler rules by construction, and the stage stops on any line that it
# cannot read, so that a damaged file never leaves a layer part filled.
if {![file exists $fill_shapes]} {
  error "fill: no fill shapes in $fill_shapes"
}
set counts {}
foreach layer $fill_layers {
  dict set counts $layer 0
}
set channel [open $fill_shapes]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  lassign $line layer x0 y0 x1 y1
  if {[llength $line] != 5 || ![dict exists $counts $layer]
      || ![string is double -strict $x0] || ![string is double -strict $y0]
      || ![string is double -strict $x1] || ![string is double -strict $y1]} {
    close $channel
    error "fill: line $number of $fill_shapes is no fill shape: $line"
  }
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  dict incr counts $layer
}
close $channel

# Check that every layer got its fill and the database holds each shape
set total 0
foreach layer $fill_layers {
  if {[dict get $counts $layer] == 0} {
    error "fill: no $layer shapes in $fill_shapes"
  }
  puts [format "fill: %-9s %7d shapes" $layer [dict get $counts $layer]]
  incr total [dict get $counts $layer]
}
if {[llength [$block getFills]] != $total} {
  error "fill: the database holds [llength [$block getFills]] fill shapes, not $total"
}

# Check the supplies and the cells once more
# The fill touches no net and moves no cell, so placement, routing and the router's count stand.
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $report_dir/antennas_metal_fill.txt]

# Time the layout as the flow extracts it
extract_corners
set timing_report $report_dir/metal_fill_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report

write_verilog -remove_cells $filler_cells $layout_dir/14_metal_fill.v
report_figures 14_metal_fill [concat [corner_slacks] [cell_figures] [list fill_shapes $total \
  router_violations [stage_figure 13_eco router_violations] \
  electrical_violations [electrical_violations] antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] [clock_figures clk_core]]
save_stage 14_metal_fill
check_functional_constraints 14_metal_fill
