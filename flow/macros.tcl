# Macro placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Find the weight banks and table memories
# A bank's number is the last index in its name up to the bank wrapper.
set roles [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $bank_master} {
    if {![regexp {^(.*bank[^.]*)} $name -> path] || ![regexp {([0-9]+)[^0-9]*$} $path -> index]} {
      error "weight bank $name has no bank number in its name"
    }
    dict lappend roles bank$index $name
  } elseif {$master_name eq $table_master} {
    if {[regexp [join $table_order |] $name role]} {
      dict lappend roles $role $name
    } elseif {[regexp {table[^0-9]*([0-9]+)} $name -> index] && $index < [llength $table_order]} {
      dict lappend roles [lindex $table_order $index] $name
    } else {
      error "table memory $name has neither a table name nor a table number in its name"
    }
  }
}
foreach role {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 recip tanh_a tanh_b} {
  if {![dict exists $roles $role] || [llength [dict get $roles $role]] != 1} {
    error "expected one macro for $role, found [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]"
  }
}

# Place the macros on the site and row grid
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]
set plan [macro_plan $core_w $core_h]
foreach entry $plan {
  lassign $entry role x y orient
  set name [lindex [dict get $roles $role] 0]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu [expr {$core_x + $x}]] || [$box yMin] != [dbu [expr {$core_y + $y}]]} {
    error "$name landed at [microns [$box xMin]] [microns [$box yMin]]"
  }
  puts [format "macros: %-7s %-8s at %9.2f %9.2f  %s" $role $orient [expr {$core_x + $x}] [expr {$core_y + $y}] $name]
}

# Keep cells out of the halos
foreach entry $plan {
  lassign $entry role x y orient w h
  set x0 [expr {max($core_x, $core_x + $x - $macro_halo)}]
  set y0 [expr {max($core_y, $core_y + $y - $macro_halo)}]
  set x1 [expr {min($core_x + $core_w, $core_x + $x + $w + $macro_halo)}]
  set y1 [expr {min($core_y + $core_h, $core_y + $y + $h + $macro_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Cut the rows around the halos
# A row piece narrower than the TopMetal1 strap pitch may cross no strap of one supply, and the
# grid builder cannot join its rails, so such pieces in the channels between macros are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $topmetal1_strap_pitch

# Keep each bank's row registers at its pin edge
# The read path from the macro leaves little time, so its registers and their clock gates
# are held in a strip just past the halo on the side that the pins face.
set wrappers [dict create]
foreach entry $plan {
  lassign $entry role x y orient w h
  if {![string match bank* $role]} {
    continue
  }
  set name [lindex [dict get $roles $role] 0]
  regexp {^(.*bank[^.]*)} $name -> wrapper
  if {$orient eq "R0"} {
    set y1 [expr {$core_y + $y - $macro_halo}]
    set y0 [expr {$y1 - $row_register_depth}]
  } else {
    set y0 [expr {$core_y + $y + $h + $macro_halo}]
    set y1 [expr {$y0 + $row_register_depth}]
  }
  set region [odb::dbRegion_create $block ${role}_row_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$core_x + $x}]] [dbu $y0] [dbu [expr {$core_x + $x + $w}]] [dbu $y1]
  dict set wrappers $wrapper [list $region $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*bank[^.]*)\.} $name -> wrapper] && [dict exists $wrappers $wrapper]} {
    lassign [dict get $wrappers $wrapper] region macro
    if {$name ne $macro} {
      $region addInst $inst
    }
  }
}
dict for {wrapper entry} $wrappers {
  set region [lindex $entry 0]
  puts "macros: [llength [$region getRegionInsts]] cells of $wrapper in [$region getName]"
}

# Keep the placer out of the channels between macros
set channels [channel_plan $plan $core_h]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  create_blockage -soft -region [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] \
    [expr {$core_x + $x1}] [expr {$core_y + $y1}]]
  puts [format "macros: soft blockage over channel %.2f to %.2f wide %.2f" \
    [expr {$core_x + $x0}] [expr {$core_x + $x1}] [expr {$x1 - $x0}]]
}

# Check that the lane groups fit in the middle band
# Only registers keep their names, so the lanes' share of the flops stands for their share of the area.
set keepout_rects [keepout_rects $plan $channels]
set keepout [union_area $keepout_rects [list 0 0 $core_w $core_h]]
lassign [lindex $plan [lsearch -index 0 $plan bank5]] role x y orient w h
set band_bottom [expr {$y + $h + $macro_halo}]
lassign [lindex $plan [lsearch -index 0 $plan bank0]] role x y
set band_top [expr {$y - $macro_halo}]
set band [list 0 $band_bottom $core_w $band_top]
set band_free [expr {$core_w * ($band_top - $band_bottom) - [union_area $keepout_rects $band]}]
set flops 0
set lane_flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[scan_twin [$master getName]] ne ""} {
    incr flops
    incr lane_flops [string match $lane_pattern [$inst getName]]
  }
}
set lane_need [expr {$cell_area * $lane_flops / double($flops) / $target_utilization}]
puts [format "macros: keepout %.0f um2, free core %.0f um2" $keepout [expr {$core_w * $core_h - $keepout}]]
puts [format "macros: middle band free %.0f um2, lane groups (%d of %d flops) need %.0f um2 at %.2f" \
  $band_free $lane_flops $flops $lane_need $target_utilization]
if {$lane_need > $band_free} {
  error "the lane groups do not fit in the middle band"
}

save_stage 2_macros
