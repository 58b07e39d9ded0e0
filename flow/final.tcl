# Final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 11_fill {slow fast} 1

# Check the supplies once more
# Fillers add no signal wires, so the router's count stands from detailed routing.
set violations [stage_figure 10_drt router_violations]
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $report_dir/antennas_final.txt]

# Time the final wires at both corners
extract_corners
set timing_report $report_dir/final_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report

# Estimate the static drop on each supply
# Power is the timer's estimate at default activity, fed over the TopMetal1 pins.
set drops {}
foreach net {VDD VSS} {
  with_output_to_variable text [list analyze_power_grid -net $net -corner slow -source_type STRAPS]
  puts $text
  if {[regexp {Worstcase IR drop: ([0-9.eE+-]+)} $text -> drop]} {
    lappend drops ir_drop_${net}_mv [format %.2f [expr {$drop * 1e3}]]
  }
}

# Write the views for sign-off
write_verilog -remove_cells $filler_cells $layout_dir/12_final.v
write_sdc $layout_dir/12_final.sdc
report_figures 12_final [concat [corner_slacks] [cell_figures] [list router_violations $violations \
  antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] $drops [clock_figures clk_core]]
save_stage 12_final
check_functional_constraints 12_final
