# Pin placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 2_macros
set block [ord::get_db_block]
set core [$block getCoreArea]

# Spans of a core edge that no macro or halo covers, as {begin end} in microns
proc free_spans {edge} {
  global block core macro_halo
  if {$edge in {west east}} {
    set begin [microns [$core yMin]]
    set end [microns [$core yMax]]
  } else {
    set begin [microns [$core xMin]]
    set end [microns [$core xMax]]
  }
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set touches [switch $edge {
      west {expr {[microns [$box xMin]] - $macro_halo <= [microns [$core xMin]]}}
      east {expr {[microns [$box xMax]] + $macro_halo >= [microns [$core xMax]]}}
      south {expr {[microns [$box yMin]] - $macro_halo <= [microns [$core yMin]]}}
      north {expr {[microns [$box yMax]] + $macro_halo >= [microns [$core yMax]]}}
    }]
    if {!$touches} {
      continue
    }
    if {$edge in {west east}} {
      lappend covered [list [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    } else {
      lappend covered [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
    }
  }
  set spans {}
  set position $begin
  foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if {$low > $position} {
      lappend spans [list $position $low]
    }
    set position [expr {max($position, $high)}]
  }
  if {$position < $end} {
    lappend spans [list $position $end]
  }
  return $spans
}

proc widest {spans} {
  set best {}
  set best_width -1
  foreach span $spans {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$width > $best_width} {
      set best $span
      set best_width $width
    }
  }
  return $best
}

proc region {side span} {
  return [format "%s:%.2f-%.2f" $side [lindex $span 0] [lindex $span 1]]
}

# Find the free edge spans next to the macros
set west_span [widest [free_spans west]]
set east_span [widest [free_spans east]]
set south_windows [lsort -real -index 0 [free_spans south]]
if {[llength $south_windows] != 2} {
  error "expected two south pin windows, found: $south_windows"
}
foreach span [list $west_span $east_span {*}$south_windows] {
  puts [format "pins: free span %.2f to %.2f (%.2f um)" [lindex $span 0] [lindex $span 1] \
    [expr {[lindex $span 1] - [lindex $span 0]}]]
}

# Constrain each port group to its edge
set_io_pin_constraint -pin_names [get_ports $west_pins] -region [region left $west_span]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region [region right $east_span]
set_io_pin_constraint -pin_names [get_ports $south_west_pins] -region [region bottom [lindex $south_windows 0]]
set_io_pin_constraint -pin_names [get_ports $south_east_pins] -region [region bottom [lindex $south_windows 1]]

# Place the pins, none on the north edge
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer \
  -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:*

save_stage 3_pins
