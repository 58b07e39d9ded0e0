# Timing with metal fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl

set stage [setting_from_env FILL_STAGE 13_eco]
set fill_dir [file normalize [setting_from_env FILL_DIR $repo_dir/build/fill]]
set fill_sets [setting_from_env FILL_SETS "kit $fill_dir/fill_shapes_kit.txt"]
set layer_shares [setting_from_env FILL_LAYER_SHARES 1]
set core_clock [setting_from_env FILL_CLOCK clk_core]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
load_stage $stage {slow fast} 1

# Read fill shapes, one a line as layer and corners in um, into a dict by layer
proc read_fill_shapes {path} {
  global fill_layers
  if {![file exists $path]} {
    error "fill: no fill shapes in $path"
  }
  set shapes {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[llength $line] != 5 || [lindex $line 0] ni $fill_layers \
        || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 4]]} {
      close $channel
      error "fill: line $number of $path is no fill shape: $line"
    }
    dict lappend shapes [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach layer $fill_layers {
    if {![dict exists $shapes $layer]} {
      error "fill: no $layer shapes in $path"
    }
  }
  return $shapes
}

# Draw the fill of some layers as the wires of one grounded net
# Fill floats in silicon. Tying it to ground gives each wire the most capacitance that the fill
# can add, so the figures bound the effect from above.
proc add_fill {name shapes layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block fill_$name]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    foreach box [dict get $shapes $layer] {
      lassign $box x0 y0 x1 y1
      odb::dbSBox_create $wire $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] FILLWIRE
      incr count
    }
  }
  puts "fill: $count shapes of fill_$name on [join $layers {, }]"
  return $net
}

# Sum the wire capacitance of a nominal SPEF in pF, clock nets apart from the rest
proc spef_capacitance {spef} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set names {}
  set counts {signal 0 clock 0}
  set sums {signal 0.0 clock 0.0}
  foreach line [split [exec grep -E {^\*([0-9]+ |D_NET )} $spef] \n] {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET \*([0-9]+) ([0-9.eE+-]+)$} $line -> index value]} {
      set kind [expr {[dict exists $clock_nets [dict get $names $index]] ? "clock" : "signal"}]
      dict incr counts $kind
      dict set sums $kind [expr {[dict get $sums $kind] + $value}]
    } else {
      error "fill: unread line in $spef: $line"
    }
  }
  foreach kind {signal clock} {
    if {[dict get $counts $kind] == 0} {
      error "fill: no $kind nets in $spef"
    }
  }
  return $sums
}

# Setup and hold slack and the core clock's insertion and skew, both corners
proc timing_figures {} {
  set figures [corner_slacks]
  foreach {name value} [clock_figures $::core_clock] {
    if {[regexp {_(insertion_max|skew|memory_pins|result_registers_max)_} $name]} {
      lappend figures $name $value
    }
  }
  foreach {name value} $figures {
    if {![regexp {^-?[0-9]+\.[0-9]+(-[0-9]+\.[0-9]+)?$} $value]} {
      error "fill: figure $name reads $value"
    }
  }
  return $figures
}

# Report the worst setup path at the slow corner and the worst hold path at the fast corner
proc report_paths {case} {
  global fill_dir worst_endpoints
  set paths_file $fill_dir/${case}_paths.txt
  set channel [open $paths_file w]
  foreach {check side corner} {setup max slow hold min fast} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "fill: no $check path at the $corner corner"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set worst_endpoints $case $check [get_property $path endpoint]
    puts [format "fill: %-8s worst %s at %s %.3f ns, %s" $case $check $corner [get_property $path slack] $endpoint]
    with_output_to_variable text [list report_checks -path_delay $side -corner $corner \
      -to [get_property $path endpoint] -fields {capacitance slew} -digits 3 -format full_clock_expanded]
    puts $channel $text
  }
  close $channel
}

proc report_case {case figures} {
  global results
  foreach {name value} $figures {
    puts [format "fill: %-8s %-34s %s" $case $name $value]
    dict set results $case $name $value
  }
}

# Read every set of fill first, so that a bad file stops the run before any extraction
set fill_shapes {}
foreach {case shapes_file} $fill_sets {
  dict set fill_shapes $case [read_fill_shapes $shapes_file]
}

# Time the layout without fill
set results {}
set worst_endpoints {}
file mkdir $fill_dir/none
extract_corners $fill_dir/none
set baseline [timing_figures]
report_case none $baseline
set base_capacitance [spef_capacitance $fill_dir/none/extracted.spef]
file delete $fill_dir/none/extracted.spef
report_paths none
report_case none [list signal_capacitance_pf [format %.4f [dict get $base_capacitance signal]] \
  clock_capacitance_pf [format %.4f [dict get $base_capacitance clock]]]

# Add each set of fill, one layer at a time and then all layers together
dict for {case shapes} $fill_shapes {
  file mkdir $fill_dir/$case
  foreach layer [expr {$layer_shares ? $fill_layers : {}}] {
    set net [add_fill ${case}_$layer $shapes [list $layer]]
    extract_nominal $fill_dir/$case/layer.spef
    set capacitance [spef_capacitance $fill_dir/$case/layer.spef]
    odb::dbNet_destroy $net
    foreach kind {signal clock} {
      set share [expr {100.0 * ([dict get $capacitance $kind] / [dict get $base_capacitance $kind] - 1.0)}]
      report_case $case [list ${kind}_share_${layer}_pct [format %.2f $share]]
    }
  }
  file delete -force $fill_dir/$case/layer.spef

  set net [add_fill $case $shapes $fill_layers]
  extract_corners $fill_dir/$case
  report_case $case [timing_figures]
  set capacitance [spef_capacitance $fill_dir/$case/extracted.spef]
  file delete $fill_dir/$case/extracted.spef
  foreach kind {signal clock} {
    set share [expr {100.0 * ([dict get $capacitance $kind] / [dict get $base_capacitance $kind] - 1.0)}]
    report_case $case [list ${kind}_capacitance_pf [format %.4f [dict get $capacitance $kind]] \
      ${kind}_share_all_pct [format %.2f $share]]
  }
  report_paths $case
  odb::dbNet_destroy $net
}

# Read the parasitics without fill back and expect the first figures again
# read_spef keeps the parasitics of nets that a file lacks, so this shows that every net took the new ones.
foreach corner [dict keys $corner_capacitance] {
  read_spef -corner $corner $fill_dir/none/extracted_$corner.spef
}
foreach {name value} [timing_figures] {
  if {$value ne [dict get $baseline $name]} {
    error "fill: $name reads $value after the parasitics without fill were read back, not [dict get $baseline $name]"
  }
}
puts "fill: parasitics without fill read back, same figures"

# Time the worst endpoints with fill once more without it
foreach case [lrange [dict keys $worst_endpoints] 1 end] {
  foreach {check side corner} {setup max slow hold min fast} {
    set pin [dict get $worst_endpoints $case $check]
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $pin] 0]
    if {$path eq ""} {
      error "fill: no $check path to [get_full_name $pin]"
    }
    puts [format "fill: %-8s worst %s endpoint %s reads %.3f ns without fill" $case $check [get_full_name $pin] \
      [get_property $path slack]]
  }
}

# Write every figure
set channel [open $fill_dir/fill_timing.figures w]
dict for {case figures} $results {
  dict for {name value} $figures {
    puts $channel "$case $name $value"
  }
}
close $channel
puts "fill: wrote $fill_dir/fill_timing.figures"
