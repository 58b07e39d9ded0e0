# Scan enable timing

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set database [file normalize $::env(SCAN_ENABLE_DATABASE)]
set stage [file rootname [file tail $database]]
set corner $::env(SCAN_ENABLE_CORNER)
set mode_sdc [file normalize $::env(SCAN_ENABLE_SDC)]
set spef [setting_from_env SCAN_ENABLE_SPEF ""]
set result [file normalize $::env(SCAN_ENABLE_RESULT)]
if {$corner ni [dict keys $corner_capacitance]} {
  error "corner $corner is not one of [dict keys $corner_capacitance]"
}
foreach file [list $database $mode_sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file delete $result

# Load this corner alone
foreach library [set ${corner}_libs] {
  read_liberty $library
}
read_db $database

# Read the mode's constraints, behind the tree from the clock tree stage on
set ::clock_tree_built [expr {[scan $stage %d] >= 8}]
read_sdc $mode_sdc
puts "scan_enable: $stage $corner: read $mode_sdc, clock tree built $::clock_tree_built"

# Take the extracted wires where given, else estimate them from the placement
if {$spef ne ""} {
  read_spef [file normalize $spef]
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in:\n$annotation"
  }
  if {$unannotated > 0 || $partial > 0} {
    error "$spef misses the parasitics of $unannotated drivers and part of $partial"
  }
  set parasitics extracted
} else {
  source $rc_script
  scale_wire_estimates $corner
  set_via_estimates
  estimate_parasitics -placement
  set parasitics placement
}
puts "scan_enable: $stage $corner: $parasitics parasitics"

# Collect the test enable pins of the scan flops and clock gates
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] != 1} {
  error "no port scan_en"
}
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} {
    dict set enable_pins [get_full_name [sta::db_to_sta_pin $iterm]] [[$inst getMaster] getName]
  }
}
if {[dict size $enable_pins] == 0} {
  error "no scan flop or clock gate with a pin SCE"
}

# Find the worst setup path from scan_en to every endpoint
set ends [find_timing_paths -from $scan_enable -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst ""
set worst_end none
set timed {}
set others 0
foreach end $ends {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[dict exists $enable_pins $endpoint]} {
    dict set timed $endpoint $slack
  } else {
    incr others
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_end $endpoint
  }
}

# Count the pins that no constrained path reaches, by cell
set missed {}
dict for {pin master} $enable_pins {
  if {![dict exists $timed $pin]} {
    dict incr missed $master
  }
}
set missed_count [expr {[dict size $enable_pins] - [dict size $timed]}]

# Time hold against the tester's earliest change
# The constraints leave out the hold check from scan_en. Take that exception back and launch scan_en
# 5 ns after the edge at each clock port, so that every flop and clock gate is held to the same edge.
unset_path_exceptions -hold -from $scan_enable
foreach clock {clk_scan_core clk_scan_ahb} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "no clock $clock in $mode_sdc"
  }
  set_input_delay -min 5.0 -clock $clock -add_delay $scan_enable
}
set hold_ends [find_timing_paths -from $scan_enable -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set hold_worst ""
set hold_worst_end none
set hold_timed {}
foreach end $hold_ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![string is double -strict $slack] || ![dict exists $enable_pins $endpoint]} {
    continue
  }
  dict set hold_timed $endpoint 1
  if {$hold_worst eq "" || $slack < $hold_worst} {
    set hold_worst $slack
    set hold_worst_end $endpoint
  }
}

# Write the figures
set channel [open $result w]
puts $channel [join [list stage $stage] \t]
puts $channel [join [list corner $corner] \t]
puts $channel [join [list parasitics $parasitics] \t]
puts $channel [join [list enable_pins [dict size $enable_pins]] \t]
puts $channel [join [list timed_pins [dict size $timed]] \t]
puts $channel [join [list other_endpoints $others] \t]
puts $channel [join [list untimed_pins $missed_count] \t]
dict for {master count} $missed {
  puts $channel [join [list untimed_cell $master $count] \t]
}
puts $channel [join [list hold_pins [dict size $hold_timed]] \t]
if {$worst eq ""} {
  puts $channel [join [list worst_slack none none] \t]
} else {
  puts $channel [join [list worst_slack [format %.3f $worst] $worst_end] \t]
}
if {$hold_worst eq ""} {
  puts $channel [join [list hold_slack none none] \t]
} else {
  puts $channel [join [list hold_slack [format %.3f $hold_worst] $hold_worst_end] \t]
}
close $channel
puts "scan_enable: $stage $corner: [dict size $timed] of [dict size $enable_pins] SCE pins timed from scan_en"
