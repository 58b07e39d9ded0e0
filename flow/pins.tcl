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

# Put every signal pin where release 1.2 has it
# The top has integrated the pins of release 1.2. The pin placer, given the same windows, put 258 of the
# 344 pins elsewhere for the netlist of release 2.0, so each pin takes its shape and place from the
# outline that was cut from release 1.2's final DEF.
set tech [ord::get_db_tech]
set channel [open $frozen_pin_def]
set frozen [dict create]
set name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (\S+) \+ NET} $line -> pin_name]} {
    set name $pin_name
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict set frozen $name shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "pins: $name is placed $orient in $frozen_pin_def, and only N is read"
    }
    dict set frozen $name place [list $x $y]
    set name ""
  }
}
close $channel
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_name [$bterm getName]
  if {![dict exists $frozen $pin_name shape] || ![dict exists $frozen $pin_name place]} {
    error "pins: $frozen_pin_def has no place for $pin_name"
  }
  lassign [dict get $frozen $pin_name shape] layer x0 y0 x1 y1
  lassign [dict get $frozen $pin_name place] x y
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $pin setPlacementStatus PLACED
  incr placed
}
set signal_pins 0
dict for {pin_name entry} $frozen {
  if {[dict exists $entry place]} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "pins: placed $placed pins, and $frozen_pin_def places $signal_pins"
}
puts "pins: placed $placed pins as in $frozen_pin_def"

save_stage 3_pins
