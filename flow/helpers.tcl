# Layout helpers

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global slow_libs layout_dir sdc_file rc_script dont_use_cells
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $layout_dir/$stage.odb
  # Leave scan_mode and scan_en free, so that repairs also see the shift paths
  set ::test_controls_free 1
  read_sdc $sdc_file
  source $rc_script
  set_dont_use $dont_use_cells
  puts "loaded $stage"
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and .def"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_twin {master_name} {
  global scan_flop_map
  foreach {plain scan} $scan_flop_map {
    if {[string first $plain $master_name] == 0} {
      return $scan[string range $master_name [string length $plain] end]
    }
  }
  return ""
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF macro $master_name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc site_size {} {
  global site_name
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $site_name"
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Arrange the macros in core coordinates as {role x y orientation width height}.
# Positions snap down to the site and row grid, so that an edge macro never leaves the core.
proc macro_plan {core_w core_h} {
  global bank_master table_master north_channel east_pair_gap head_gap
  global table_to_pair recip_to_head macro_halo
  lassign [master_size $bank_master] bank_w bank_h
  lassign [master_size $table_master] table_w table_h
  lassign [site_size] site_w row_h
  set plan {}

  # North row from the west corner, pins south
  set north_y [snap_down [expr {$core_h - $bank_h}] $row_h]
  foreach bank {0 1 2} {
    set x [snap_down [expr {$bank * ($bank_w + $north_channel)}] $site_w]
    lappend plan [list bank$bank $x $north_y R0 $bank_w $bank_h]
  }

  # South row over the full width, pins north, two pin windows
  set window [expr {($core_w - 3 * $bank_w) / 2.0}]
  foreach bank {5 6 7} slot {0 1 2} {
    set x [snap_down [expr {$slot * ($bank_w + $window)}] $site_w]
    lappend plan [list bank$bank $x 0.0 MX $bank_w $bank_h]
  }

  # East pair back to back at mid-height
  set pair_x [snap_down [expr {$core_w - $bank_w}] $site_w]
  set mid_y [snap_down [expr {$core_h / 2.0}] $row_h]
  set upper_y [snap_down [expr {$mid_y + $east_pair_gap / 2.0}] $row_h]
  set lower_y [snap_down [expr {$mid_y - $east_pair_gap / 2.0 - $bank_h}] $row_h]
  lappend plan [list bank3 $pair_x $upper_y MX $bank_w $bank_h]
  lappend plan [list bank4 $pair_x $lower_y R0 $bank_w $bank_h]

  # Tables around the head logic, tanh pins facing each other
  set head_x [snap_down [expr {$pair_x - $macro_halo - $table_to_pair - $table_w}] $site_w]
  set upper_y [snap_down [expr {$mid_y + $head_gap / 2.0}] $row_h]
  set lower_y [snap_down [expr {$mid_y - $head_gap / 2.0 - $table_h}] $row_h]
  set recip_x [snap_down [expr {$head_x - $recip_to_head - $table_w}] $site_w]
  lappend plan [list tanh_a $head_x $upper_y R0 $table_w $table_h]
  lappend plan [list tanh_b $head_x $lower_y MX $table_w $table_h]
  lappend plan [list recip $recip_x $upper_y R0 $table_w $table_h]
  return $plan
}

# Cover channels of a row narrower than the limit, between the halos and out to the core edge
proc channel_plan {plan core_h} {
  global macro_halo channel_block_limit
  set channels {}
  foreach row {{bank0 bank1 bank2} {bank5 bank6 bank7}} {
    set spans {}
    foreach entry $plan {
      lassign $entry role x y orient w h
      if {$role in $row} {
        lappend spans [list $x $y $w $h]
      }
    }
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] left_x y w h
      lassign [lindex $spans $i] right_x
      set gap [expr {$right_x - $left_x - $w}]
      if {$gap >= $channel_block_limit || $gap <= 2 * $macro_halo} {
        continue
      }
      if {$y == 0.0} {
        set y0 0.0
        set y1 [expr {$h + $macro_halo}]
      } else {
        set y0 [expr {$y - $macro_halo}]
        set y1 $core_h
      }
      lappend channels [list [expr {$left_x + $w + $macro_halo}] $y0 [expr {$right_x - $macro_halo}] $y1]
    }
  }
  return $channels
}

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to a box
proc union_area {rects clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xa [lindex $xs [expr {$i - 1}]]
    set xb [lindex $xs $i]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($xb - $xa)}]
  }
  return $area
}

proc keepout_rects {plan channels} {
  global macro_halo
  set rects $channels
  foreach entry $plan {
    lassign $entry role x y orient w h
    lappend rects [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + $w + $macro_halo}] [expr {$y + $h + $macro_halo}]]
  }
  return $rects
}
