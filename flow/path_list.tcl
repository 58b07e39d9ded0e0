# Worst setup paths of a stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set stage [setting_from_env PATH_STAGE 13_eco]
set parasitics [setting_from_env PATH_PARASITICS spef]
set path_count [setting_from_env PATH_COUNT 8]
set path_dir [file normalize [setting_from_env PATH_DIR $report_dir]]
set path_list [file normalize [setting_from_env PATH_LIST $path_dir/${stage}_paths.tsv]]
if {$parasitics ni {spef placement global_routing}} {
  error "PATH_PARASITICS is $parasitics, not spef, placement or global_routing"
}

# Propagate the clocks from the clock tree stage on
load_stage $stage {slow fast} [expr {[scan $stage %d] >= 8}]

# Read the extracted wires of the stage
# Every routed stage writes extracted_slow.spef and extracted_fast.spef into the same folder, so a
# pair there belongs to the first stage saved after it. A pair from PATH_SPEF_DIR is taken as the
# stage's own.
proc check_spef_stage {spef stage} {
  global layout_dir
  set written [file mtime $spef]
  set owner ""
  set owner_time ""
  foreach database [glob -nocomplain $layout_dir/*.odb] {
    set saved [file mtime $database]
    if {$saved >= $written && ($owner eq "" || $saved < $owner_time)} {
      set owner [file rootname [file tail $database]]
      set owner_time $saved
    }
  }
  if {$owner ne $stage} {
    error "$spef belongs to stage [expr {$owner eq "" ? "none" : $owner}], not $stage"
  }
}

if {$parasitics eq "spef"} {
  set spef_dir [setting_from_env PATH_SPEF_DIR ""]
  foreach corner [dict keys $corner_capacitance] {
    if {$spef_dir eq ""} {
      set spef $layout_dir/extracted_$corner.spef
      check_spef_stage $spef $stage
    } else {
      set spef [file normalize $spef_dir]/extracted_$corner.spef
    }
    read_spef -corner $corner $spef
    puts "paths: read $spef"
  }

  # Refuse a netlist that the files do not cover in full
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in:\n$annotation"
  }
  puts "paths: $unannotated drivers without parasitics, $partial in part"
  if {$unannotated > 0 || $partial > 0} {
    error "the SPEF files miss parasitics of $unannotated drivers and part of $partial in $stage"
  }
} else {
  # Estimate the wires as the stage's own script does
  if {$parasitics eq "global_routing"} {
    set_upper_layer_estimates {slow fast}
  }
  estimate_parasitics -$parasitics
}
puts "paths: $stage timed with $parasitics parasitics"

# Name the block of a path end: a lane, the row registers of a bank, or the first part of its name
proc path_block {name} {
  if {[regexp {\.g_(token|query)_lane\[} $name]} {
    return lane
  }
  if {[regexp {\.u_bank\.row} $name]} {
    return row
  }
  set parts [split [regsub {/[^/]*$} $name ""] .]
  if {[lindex $parts 0] eq "u_engine"} {
    set parts [lrange $parts 1 end]
  }
  foreach part [lrange $parts 0 end-1] {
    if {[string match u_* $part]} {
      return [string range $part 2 end]
    }
  }
  if {[string match u_engine.* $name]} {
    return engine
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

# Find the worst path to each endpoint of the clock at the slow corner
# Each path group gives its own worst, so the sorted list is cut to the count.
set clock clk_core
set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$path_count - 1}]]
if {[llength $ends] == 0} {
  error "no setup path to clock $clock"
}

# Write each path with its cells and the nets that they drive, by database name
file mkdir [file dirname $path_list]
set channel [open $path_list w]
puts $channel "# $stage of $layout_dir, $parasitics parasitics, setup at the slow corner, clock $clock"
puts $channel [join {rank slack_ns kind startpoint endpoint instances nets} \t]
set rank 0
foreach end $ends {
  incr rank
  set slack [get_property $end slack]
  set startpoint [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set instances {}
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set port [$pin is_top_level_port]
    if {!$port} {
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {$inst ni $instances} {
        lappend instances $inst
      }
    }
    set direction [get_property $pin direction]
    if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
      set net [[sta::sta_to_db_net [$pin net]] getName]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  set kind [path_block $startpoint]_to_[path_block $endpoint]
  puts $channel [join [list $rank [format %.3f $slack] $kind $startpoint $endpoint [join $instances " "] [join $nets " "]] \t]
  puts [format "paths: %2d %7.3f ns %-24s %3d cells %s -> %s" $rank $slack $kind [llength $instances] \
    $startpoint $endpoint]
}
close $channel
puts "paths: wrote $path_list"
