# Nets that fill must keep its distance from

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set fill_shapes [setting_from_env FILL_SHAPES $layout_dir/14_metal_fill_open.shapes]
set nets_file [setting_from_env FILL_NETS $layout_dir/14_metal_fill.nets]
set guard_slack [setting_from_env FILL_GUARD_SLACK 0.40]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
load_stage 13_eco {slow fast} 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Draw the unguarded fill as the wires of one grounded net, never saved
# Grounded fill adds the most capacitance that fill can, so the paths that it slows most are found.
if {![file exists $fill_shapes]} {
  error "fill: no fill shapes in $fill_shapes"
}
set net [odb::dbNet_create $block fill_open]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set channel [open $fill_shapes]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  if {[llength $line] != 5 || $layer ni $fill_layers || ![string is double -strict $x0]
      || ![string is double -strict $y1]} {
    close $channel
    error "fill: line [expr {$count + 1}] of $fill_shapes is no fill shape: $line"
  }
  odb::dbSBox_create $wire [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] FILLWIRE
  incr count
}
close $channel
puts "fill: $count shapes of unguarded fill, grounded"

# Time the layout with it
extract_corners
foreach {name value} [corner_slacks] {
  puts [format "fill: unguarded %-20s %s" $name $value]
}

# Collect the nets of every path that the fill brings under the guard slack at the slow corner
set guarded {}
set paths [find_timing_paths -path_delay max -corner slow -slack_max $guard_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL"} {
      dict set guarded [[$db_pin getNet] getName] data
    }
  }
}
puts "fill: [llength $paths] endpoints under $guard_slack ns at the slow corner, [dict size $guarded] nets on their paths"

# Add every clock net, whose delay sets the insertion and skew
set clocks 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] eq "CLOCK" && ![dict exists $guarded [$db_net getName]]} {
    dict set guarded [$db_net getName] clock
    incr clocks
  }
}
puts "fill: $clocks clock nets"

# Mark the clock nets whose slowest load passes the slew target with this fill
# The fill keeps further from these, as it added 3 ps to a load at 0.218 ns against the limit of 0.22 ns.
set tight {}
foreach db_net [slow_clock_nets $clock_slew_target] {
  lappend tight [$db_net getName]
}
puts "fill: [llength $tight] clock nets over $clock_slew_target ns: $tight"

# Write the routed nets by name
odb::dbNet_destroy $net
set channel [open $nets_file w]
set written 0
foreach name [lsort [dict keys $guarded]] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    error "fill: no net $name in the database"
  }
  if {[$db_net getWire] ne "NULL"} {
    puts $channel [expr {$name in $tight ? "$name tight" : $name}]
    incr written
  }
}
close $channel
if {$written == 0} {
  error "fill: no routed net to guard"
}
puts "fill: wrote $written nets to $nets_file"
