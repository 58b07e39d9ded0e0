# Timer correlation with sign-off

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl

# Load the routed stage with both corners
set stage [setting_from_env TIMER_COMPARE_STAGE 13_eco]
set compare_dir [file normalize [setting_from_env TIMER_COMPARE_DIR $layout_dir/timer_compare]]
set endpoint_count [setting_from_env TIMER_COMPARE_COUNT 100]
file mkdir $compare_dir
load_stage $stage {slow fast} 1

# Extract and time the routed wires as the final and ECO stages do, or read given parasitics
set spef_dir [setting_from_env TIMER_COMPARE_SPEF_DIR ""]
if {$spef_dir eq ""} {
  extract_corners $compare_dir
} else {
  foreach corner [dict keys $corner_capacitance] {
    read_spef -corner $corner [file normalize $spef_dir]/extracted_$corner.spef
  }
}
foreach {name value} [corner_slacks] {
  puts [format "compare: %-20s %s" $name $value]
}

# Write the worst setup endpoints at the slow corner and the worst hold endpoints at the fast one
# Each path group gives its own worst, so the list is cut to the count once it is sorted.
set endpoints_file $compare_dir/flow_endpoints.tsv
set channel [open $endpoints_file w]
puts $channel "# $stage of $layout_dir"
foreach {check side corner} {setup max slow hold min fast} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $endpoint_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $worst]
  set written 0
  foreach {endpoint slack} $ranked {
    if {$written == $endpoint_count} {
      break
    }
    puts $channel [join [list $check $corner [format %.6f $slack] $endpoint] \t]
    incr written
  }
  puts "compare: $written $check endpoints at $corner"
}
close $channel
puts "compare: wrote $endpoints_file"

# Report the worst paths stage by stage, to set beside sign-off's own reports
set paths_file $compare_dir/flow_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 4 > $paths_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 4 >> $paths_file
puts "compare: wrote $paths_file"
