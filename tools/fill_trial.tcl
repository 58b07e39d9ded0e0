# Trial of the router's own fill command

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 13_eco slow 1
set block [ord::get_db_block]

# Fill with the platform's rules and sum each layer's fill
density_fill -rules $platform_dir/fill.json
set area {}
set count {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  if {![dict exists $area $layer]} {
    dict set area $layer 0.0
    dict set count $layer 0
  }
  dict incr count $layer
  dict set area $layer [expr {[dict get $area $layer] + [microns [$box dx]] * [microns [$box dy]]}]
}
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
dict for {layer value} $area {
  puts [format "trial: %-9s %7d shapes, %.2f%% of the die" $layer [dict get $count $layer] [expr {100.0 * $value / $die_area}]]
}
