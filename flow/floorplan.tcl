# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
file mkdir $layout_dir $report_dir

# Read the netlist
puts "floorplan: reading $netlist"
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Measure the standard cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}

# Add the scan flop swap
set swap_area 0.0
set flop_count 0
foreach flop [all_registers -edge_triggered -cells] {
  set master_name [get_property $flop ref_name]
  if {[[[ord::get_db] findMaster $master_name] isBlock]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "flop [get_full_name $flop] ($master_name) has no scan twin"
  }
  set swap_area [expr {$swap_area + [lindex [master_size $twin] 0] * [lindex [master_size $twin] 1] \
    - [lindex [master_size $master_name] 0] * [lindex [master_size $master_name] 1]}]
  incr flop_count
}

# Add the scan enable tree
set enable_buffers 0
set loads $flop_count
while {$loads > 1} {
  set loads [expr {($loads + $scan_buffer_fanout - 1) / $scan_buffer_fanout}]
  incr enable_buffers $loads
}
lassign [master_size $scan_buffer_master] buffer_w buffer_h
set tree_area [expr {$enable_buffers * $buffer_w * $buffer_h}]
set scan_cell_area [expr {$cell_area + $swap_area + $tree_area}]

# Size the core around the macro arrangement
# Utilization counts the core less the macro footprints, their halos and the blocked channels
# between them, since no cell may sit there. The keepout depends on where the macros land in
# the core, so the size is refined a few times.
lassign [site_size] site_w row_h
lassign [master_size $bank_master] bank_w bank_h
set min_core_w [expr {3 * $bank_w + 2 * ($south_window + 2 * $macro_halo + $site_w)}]
set keepout 0.0
for {set round 0} {$round < 8} {incr round} {
  set core_w [expr {sqrt(($scan_cell_area / $target_utilization + $keepout) * $aspect_ratio)}]
  set row_bound [expr {$core_w < $min_core_w}]
  set core_w [expr {ceil(max($core_w, $min_core_w) / $site_w) * $site_w}]
  set core_h [expr {ceil($core_w / $aspect_ratio / $row_h) * $row_h}]
  set plan [macro_plan $core_w $core_h]
  set channels [channel_plan $plan $core_h]
  set keepout [union_area [keepout_rects $plan $channels] [list 0 0 $core_w $core_h]]
}
set free_area [expr {$core_w * $core_h - $keepout}]
set utilization [expr {$scan_cell_area / $free_area}]
puts [format "floorplan: the netlist gives a core of %.2f x %.2f um at %.4f utilization" \
  $core_w $core_h $utilization]

# Take the outline fixed at RTL freeze
# The outline stays as derived from the frozen netlist, so later netlists are placed into it
# and only their utilization is reported.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_w core_h
  set plan [macro_plan $core_w $core_h]
  set channels [channel_plan $plan $core_h]
  set keepout [union_area [keepout_rects $plan $channels] [list 0 0 $core_w $core_h]]
  set free_area [expr {$core_w * $core_h - $keepout}]
  set utilization [expr {$scan_cell_area / $free_area}]
  puts [format "floorplan: frozen core of %.2f x %.2f um" $core_w $core_h]
}

# Inset the core on the track and row grid
# The die, which chip integration places in a slot of the outline's ratio, is held to 1.6:1, and
# the west and east margins take up what the rounding of the core left.
set margin_y [expr {ceil($core_margin / $row_h) * $row_h}]
set die_h [expr {$core_h + 2 * $margin_y}]
set margin_x [expr {round(($aspect_ratio * $die_h - $core_w) / 2.0 / $track_pitch_x) * $track_pitch_x}]
if {$margin_x < $core_margin} {
  error "the core leaves a west-east margin of $margin_x um, less than $core_margin um"
}
set die_w [expr {$core_w + 2 * $margin_x}]
set die_area [expr {$die_w * $die_h}]

# Report the figures
set figures [list \
  "standard cells" $cell_count \
  "standard cell area um2" [format %.0f $cell_area] \
  "flops swapped to scan" $flop_count \
  "scan swap increase um2" [format %.0f $swap_area] \
  "scan enable buffers" $enable_buffers \
  "scan enable tree um2" [format %.0f $tree_area] \
  "scan-inserted cell area um2" [format %.0f $scan_cell_area] \
  "macro and halo keepout um2" [format %.0f $keepout] \
  "core um" [format "%.2f x %.2f" $core_w $core_h] \
  "die um" [format "%.2f x %.2f" $die_w $die_h] \
  "die area um2" [format %.0f $die_area] \
  "core aspect" [format %.4f [expr {$core_w / $core_h}]] \
  "die aspect" [format %.4f [expr {$die_w / $die_h}]] \
  "utilization" [format %.4f $utilization]]
set report [open $report_dir/floorplan.txt w]
foreach {name value} $figures {
  puts [format "floorplan: %-30s %s" $name $value]
  puts $report [format "%-30s %s" $name $value]
}
close $report
if {$row_bound} {
  puts "floorplan: the south row sets the width, so utilization stays under the target"
}
lassign $die_area_range die_min die_max
if {$die_area < $die_min || $die_area > $die_max} {
  puts "floorplan: die area [format %.0f $die_area] um2 is outside [format %.0f $die_min] to [format %.0f $die_max] um2"
}

# Make the die and rows
initialize_floorplan -site $site_name -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Lay the signal tracks on the cells' pin grid
# The technology's own pitches (0.42 and 0.48, turned by layer) miss the pins, which slows routing.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $grid_track_offset -x_pitch $grid_track_pitch \
  -y_offset $grid_track_offset -y_pitch $grid_track_pitch

save_stage 1_floorplan
