# Attributes of the pins over a transition limit

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set stage $::env(CAUSE_STAGE)
set cause_dir [file normalize $::env(CAUSE_DIR)]

# Draw the nets over a limit by cause class
# This part runs in the viewer, which reads the DEF, and ends the session.
if {[setting_from_env CAUSE_TASK rows] eq "picture"} {
  set classified $cause_dir/func_slow_classified.tsv
  set picture [file normalize $::env(CAUSE_PICTURE)]
  set picture_width [setting_from_env CAUSE_PICTURE_WIDTH 1000]
  set title [setting_from_env CAUSE_TITLE "$stage, nets over the transition limits at the slow corner"]
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $layout_dir/$stage.def
  set block [ord::get_db_block]
  puts "cause: read $stage"

  # Read the class of each net
  set channel [open $classified]
  set header [split [gets $channel] \t]
  set net_column [lsearch $header net]
  set cause_column [lsearch $header cause]
  if {$net_column < 0 || $cause_column < 0} {
    error "$classified has no net or cause column"
  }
  set net_cause [dict create]
  set counts [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set net [lindex $fields $net_column]
    if {![dict exists $net_cause $net]} {
      dict set net_cause $net [lindex $fields $cause_column]
      dict incr counts [lindex $fields $cause_column]
    }
  }
  close $channel
  if {[dict size $net_cause] == 0} {
    error "no net in $classified"
  }

  # Highlight the classes, the largest first, so that small ones stay on top
  set group_colors {green yellow cyan magenta red #00aa00 #aa00aa blue}
  set causes [lsort -stride 2 -index 1 -integer -decreasing $counts]
  set keys [dict keys $causes]
  if {[llength $keys] > [llength $group_colors]} {
    error "[llength $keys] classes, more than the [llength $group_colors] highlight groups"
  }
  dict for {net cause} $net_cause {
    if {[$block findNet $net] eq "NULL"} {
      error "no net $net in $stage"
    }
    gui::highlight_net $net [lsearch $keys $cause]
  }

  # Frame the die with a band above it for the title and the key
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($units)}]
  set die_y0 [expr {[$die yMin] / double($units)}]
  set die_x1 [expr {[$die xMax] / double($units)}]
  set die_y1 [expr {[$die yMax] / double($units)}]
  set margin [expr {0.01 * ($die_x1 - $die_x0)}]
  set microns_per_pixel [expr {($die_x1 - $die_x0 + 2 * $margin) / $picture_width}]
  set text_size 10
  set line_height [expr {1.6 * $text_size * $microns_per_pixel}]
  set char_width [expr {0.8 * $text_size * $microns_per_pixel}]
  set band [expr {4.6 * $line_height}]
  set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
    [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin + $band}]]
  set top [expr {$die_y1 + $margin + $band - 0.2 * $line_height}]
  add_label -position [list $die_x0 $top] -anchor "top left" -color white -size [expr {$text_size + 2}] $title
  set x $die_x0
  set y [expr {$top - 1.2 * $line_height}]
  foreach key $keys color [lrange $group_colors 0 [llength $keys]-1] {
    set text "$key ([dict get $counts $key])"
    if {$x + [string length $text] * $char_width > $die_x1} {
      set x $die_x0
      set y [expr {$y - 1.1 * $line_height}]
    }
    add_label -position [list $x $y] -anchor "top left" -color $color -size $text_size $text
    set x [expr {$x + ([string length $text] + 3) * $char_width}]
  }

  # Draw the macros and the highlighted nets alone
  foreach control {Nets/* Instances/StdCells/* Instances/Physical/* Rows/CoreSite Blockages/Placement \
      Blockages/Routing Misc/Regions Misc/Instances/Names Misc/Instances/Pins} {
    gui::set_display_controls $control visible false
  }
  save_image -area $area -width $picture_width $picture
  puts [format "cause: wrote %s with %d nets, %.0f kB" $picture [dict size $net_cause] \
    [expr {[file size $picture] / 1024.0}]]
  exit
}

set mode $::env(CAUSE_MODE)
set corner $::env(CAUSE_CORNER)
set mode_sdc [file normalize $::env(CAUSE_SDC)]
set spef [file normalize $::env(CAUSE_SPEF)]
set over_file [file normalize $::env(CAUSE_OVER)]
set database $layout_dir/$stage.odb
set label "$mode $corner"
foreach file [list $database $mode_sdc $spef $over_file] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# Load the corner as the transition report does
foreach library [set ${corner}_libs] {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "cause: $label: read $database, $mode_sdc and $spef"

# Read the pins over a limit
set over {}
set channel [open $over_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {data clock}} {
    error "unparsed line in $over_file: $line"
  }
  lappend over $line
}
close $channel
puts "cause: $label: [llength $over] pins over a limit"
if {[llength $over] == 0} {
  error "no pin in $over_file"
}

set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc slew_of {iterm} {
  return [format %.4f [get_property [sta_pin $iterm] slew_max]]
}

# Strip bit indices and the register suffix from a hierarchical name
proc hierarchy_of {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc is_named {inst} {
  return [string match u_* [$inst getName]]
}

# Follow a net through unnamed cells to the named instances beyond
# Synthesis cells carry no hierarchy in their names, so the nearest named registers, gates or
# memories on either side tell what the net carries.
proc named_reach {net direction} {
  set found {}
  set visited [dict create]
  set front [list $net]
  for {set depth 0} {$depth < 10 && [llength $front] > 0 && [dict size $visited] < 2000} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted || [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        if {[is_named $inst]} {
          dict set found [hierarchy_of [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          set follow [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$follow && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
      foreach bterm [$current getBTerms] {
        dict set found port:[$bterm getName] 1
      }
    }
    if {[dict size $found] > 0} {
      break
    }
    set front $next
  }
  return [lrange [lsort [dict keys $found]] 0 3]
}

# Describe a net once, whatever number of its pins are over
proc net_record {net} {
  global net_records
  set name [$net getName]
  if {[dict exists $net_records $name]} {
    return [dict get $net_records $name]
  }
  set driver -
  set driver_master -
  set driver_slew -
  set fanout 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set driver_master [[[$iterm getInst] getMaster] getName]
      set driver_slew [slew_of $iterm]
    } elseif {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver port:[$bterm getName]
      set driver_master port
    } else {
      incr fanout
    }
  }
  set bounding 0.0
  if {[llength $xs] > 0} {
    set bounding [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  set sources [named_reach $net backward]
  set sinks [named_reach $net forward]
  set record [list $driver $driver_master $driver_slew $fanout [format %.1f $length] [format %.1f $bounding] \
    [join $sources ,] [join $sinks ,]]
  dict set net_records $name $record
  return $record
}

proc slack_of {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.4f $slack]
}

# Write one row per pin over a limit
set net_records [dict create]
set columns {mode corner kind slew pin instance master direction net net_type driver driver_master driver_slew
  fanout wire_um bounding_um setup_slack sources sinks}
set rows_file $cause_dir/${mode}_${corner}_pins.tsv
set channel [open $rows_file w]
puts $channel [join $columns \t]
set done 0
foreach entry $over {
  lassign $entry kind slew name
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set net [$bterm getNet]
    set instance port
    set master port
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "output" : "input"}]
    set pin [sta::find_pin $name]
  } else {
    set inst_name [string range $name 0 $slash-1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    set net [$iterm getNet]
    set instance [$inst getName]
    set master [[$inst getMaster] getName]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set pin [sta_pin $iterm]
  }
  if {$net eq "NULL"} {
    error "$name has no net"
  }
  lassign [net_record $net] driver driver_master driver_slew fanout length bounding sources sinks
  set row [list $mode $corner $kind $slew $name $instance $master $direction [$net getName] [$net getSigType] \
    $driver $driver_master $driver_slew $fanout $length $bounding [slack_of $pin] $sources $sinks]
  puts $channel [join $row \t]
  if {[incr done] % 5000 == 0} {
    puts "cause: $label: $done of [llength $over] pins described"
  }
}
close $channel
puts "cause: $label: [dict size $net_records] nets, rows in $rows_file"

# Read the slew at every memory input
set memory_file $cause_dir/${mode}_${corner}_memory.tsv
set channel [open $memory_file w]
puts $channel [join {mode corner pin slew} \t]
set memory_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $table_master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    puts $channel [join [list $mode $corner [get_full_name $pin] [slew_of $iterm]] \t]
    incr memory_pins
  }
}
close $channel
puts "cause: $label: $memory_pins memory inputs in $memory_file"
