# Clock insertion delay, skew and clock-path slew

set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $check_dir]] flow settings.tcl]
source [file join [file dirname [file dirname $check_dir]] flow helpers.tcl]

set database $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set mode_sdc $::env(CHECK_SDC)
set work_dir $::env(CHECK_WORK_DIR)
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
set max_insertion [expr {[info exists ::env(CHECK_MAX_INSERTION)] ? $::env(CHECK_MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : 0.6}]
set max_result [expr {[info exists ::env(CHECK_MAX_RESULT)] ? $::env(CHECK_MAX_RESULT) : 2.7}]
set require_clocked [expr {[info exists ::env(CHECK_REQUIRE_CLOCKED)] ? $::env(CHECK_REQUIRE_CLOCKED) : 1}]
set result_pattern {u_engine.u_output.*}
set label "$mode $corner"
set failures 0

# Count each failed item
proc verdict {passed} {
  global failures
  if {$passed} {
    return PASS
  }
  incr failures
  return FAIL
}

# Read one corner's libraries and the database
if {$corner eq "slow"} {
  set libraries $slow_libs
} else {
  set libraries $fast_libs
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
puts "clock: $label: read $database"

# Read the mode's constraints behind the built tree, with propagated clocks
set ::clock_tree_built 1
read_sdc $mode_sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
source $rc_script
puts "clock: $label: latest rising arrivals with the derates of $mode_sdc"

# Extract a routed database, else estimate the wires from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extract as the flow does, and scale the capacitance to the corner's extraction, maximum RC
  # at slow and minimum at fast
  set scale [dict get $corner_capacitance $corner]
  set spef $work_dir/${mode}_$corner.spef
  extract_nominal $spef.nominal
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.nominal > $spef
  file delete $spef.nominal
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef}]} {
    error "no capacitance unit to scale in $spef"
  }
  read_spef $spef
  file delete $spef
  puts "clock: $label: parasitics extracted from the routed wires, capacitance times $scale"
} else {
  estimate_parasitics -placement
  puts "clock: $label: parasitics estimated from placement"
}

# Walk each clock port's tree through buffers, gates and any other cell to its sinks
# A sink is a register clock pin or a macro clock pin. Every other cell on the way is part of the tree.
proc walk_tree {port_name} {
  global tree_pins sink_port sink_pin
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set nets [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::db_to_sta_pin $iterm]
      if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
        dict set sink_port [get_full_name $pin] $port_name
        dict set sink_pin [get_full_name $pin] $pin
        continue
      }
      lappend tree_pins($port_name) $pin
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_pins($port_name) [sta::db_to_sta_pin $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Find the clock ports and walk their trees
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_name $source] ni $clock_ports} {
      lappend clock_ports [get_name $source]
    }
  }
}
set sink_port [dict create]
set sink_pin [dict create]
foreach port $clock_ports {
  set tree_pins($port) {}
  walk_tree $port
  set tree_pins($port) [lsort -unique $tree_pins($port)]
}
puts "clock: $label: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] at ports [lsort $clock_ports]"

# Collect the sinks: every register clock pin and both clock pins of every macro
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [get_full_name $pin]
  dict set sink_pin [get_full_name $pin] $pin
}
set macro_pins 0
set missing_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $memory_clock_pins {
    if {[$inst findITerm $name] eq "NULL"} {
      lappend missing_macro_pins "[$inst getName]/$name"
      continue
    }
    set pin [sta::db_to_sta_pin [$inst findITerm $name]]
    lappend sinks [get_full_name $pin]
    dict set sink_pin [get_full_name $pin] $pin
    incr macro_pins
  }
}
set sinks [lsort -unique $sinks]

# Group the sinks by clock and by the port whose tree reaches them
set unreached {}
set unclocked {}
set groups [dict create]
foreach name $sinks {
  if {![dict exists $sink_port $name]} {
    lappend unreached $name
    continue
  }
  set pin [dict get $sink_pin $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend groups "[get_name $clock] at [dict get $sink_port $name]" [list $name $arrival]
  }
}
puts "clock: $label: [llength $sinks] sinks, $macro_pins of them macro clock pins"
puts "clock: $label: sinks $macro_pins macro pins [verdict [expr {$macro_pins > 0 && [llength $missing_macro_pins] == 0}]]\
  [join [lrange $missing_macro_pins 0 4] {, }]"
puts "clock: $label: sinks outside every clock port's tree [llength $unreached]\
  [verdict [expr {[llength $unreached] == 0}]] [join [lrange $unreached 0 4] {, }]"
if {$require_clocked} {
  puts "clock: $label: sinks that no clock reaches [llength $unclocked]\
    [verdict [expr {[llength $unclocked] == 0}]] [join [lrange $unclocked 0 4] {, }]"
} else {
  puts "clock: $label: sinks that no clock reaches [llength $unclocked], left out in this mode\
    [join [lrange $unclocked 0 4] {, }]"
}

# Insertion delay and skew of each clock's tree, with the result registers apart
foreach group [lsort [dict keys $groups]] {
  set entries [lsort -real -index 1 [dict get $groups $group]]
  lassign [lindex $entries 0] early_pin earliest
  lassign [lindex $entries end] late_pin latest
  set skew [expr {$latest - $earliest}]
  set memories {}
  set results {}
  foreach entry $entries {
    lassign $entry name arrival
    if {[lindex [split $name /] end] in $memory_clock_pins} {
      lappend memories $arrival
    }
    if {[string match $result_pattern $name]} {
      lappend results $arrival
    }
  }
  puts [format "clock: %s: %s: %d sinks, insertion %.3f ns at %s %s, limit %.1f ns" $label $group \
    [llength $entries] $latest $late_pin [verdict [expr {$latest <= $max_insertion}]] $max_insertion]
  puts [format "clock: %s: %s: skew %.3f ns, earliest %.3f ns at %s %s, limit %.1f ns" $label $group \
    $skew $earliest $early_pin [verdict [expr {$skew <= $max_skew}]] $max_skew]
  if {[llength $memories] > 0} {
    puts [format "clock: %s: %s: %d macro clock pins from %.3f to %.3f ns" $label $group [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  if {[llength $results] > 0} {
    set latest_result [tcl::mathfunc::max {*}$results]
    puts [format "clock: %s: %s: %d result registers, latest %.3f ns %s, limit %.1f ns" $label $group \
      [llength $results] $latest_result [verdict [expr {$latest_result <= $max_result}]] $max_result]
  }
}
if {[dict size $groups] == 0} {
  puts "clock: $label: no clock reaches any sink [verdict 0]"
}

# Find the clock-path slew limits that the constraints set
set written [file join $work_dir constraints_${mode}_${corner}.sdc]
write_sdc $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition\s+(.*)$} $line -> words] && [string first -clock_path $words] >= 0} {
    if {![regexp {([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $words -> value clock_names]} {
      error "cannot read the limit in: $line"
    }
    foreach clock_name $clock_names {
      dict set limits $clock_name $value
    }
  }
}
close $channel

# Measure the slew at every pin of each tree against its clock's limit
foreach port $clock_ports {
  set pins [concat $tree_pins($port) [get_ports $port]]
  foreach name [dict keys $sink_port] {
    if {[dict get $sink_port $name] eq $port} {
      lappend pins [dict get $sink_pin $name]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set limited 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {[dict exists $limits $clock_name]} {
        incr limited
        if {$slew > [dict get $limits $clock_name]} {
          incr over
        }
      }
    }
  }
  if {[dict size $limits] == 0} {
    puts [format "clock: %s: tree of %s: %d pins, worst slew %.3f ns at %s, no clock-path slew limit is set" \
      $label $port [llength $pins] $worst $worst_pin]
  } else {
    set values [lsort -unique -real [dict values $limits]]
    puts [format "clock: %s: tree of %s: %d pins, worst slew %.3f ns at %s, %d of %d limited pins over %s ns %s" \
      $label $port [llength $pins] $worst $worst_pin $over $limited [join $values /] [verdict [expr {$over == 0}]]]
  }
}

puts "clock: $label: $failures failures"
if {$failures > 0} {
  exit 1
}
