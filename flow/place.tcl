# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 6_scan_stitch

# Place globally
# Synthesis buffers go first, as they were chosen without places. Timing-driven placement drops
# buffers too, so the stitch stage marked the scan enable tree dont_touch.
puts "place: global placement"
remove_buffers
if {$timing_driven_placement} {
  global_placement -timing_driven -density $place_density -random_seed $place_seed
} else {
  global_placement -density $place_density -random_seed $place_seed
}

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO -separation 1
repair_tie_fanout sg13g2_tiehi/L_HI -separation 1

# Repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
improve_placement
check_placement
report_design_area

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_worst_slack -max -digits 3 > $timing_report
report_tns -max -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts "place: timing report in $timing_report"

save_stage 7_place
