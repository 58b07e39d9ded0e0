# Transition report of a stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
set stage $::env(SLEW_STAGE)
set slew_dir [file normalize $::env(SLEW_DIR)]
set database $layout_dir/$stage.odb
if {![file exists $database]} {
  error "no database $database"
}

# Extract the routed wires once for every mode, as the routed stages do
# The stages all write extracted_*.spef into the layout folder, so a pair found there may belong to
# another stage. The report extracts its own pair unless it is given one.
if {$::env(SLEW_TASK) eq "extract"} {
  load_stage $stage {slow fast} 1
  extract_corners $slew_dir
  file delete $slew_dir/extracted.spef
  puts "slew: extracted $stage into $slew_dir"
  exit
}

# Hold the constant nets apart
# The timer propagates the value of a tie cell and gives the nets behind it no transition, while sign-off
# times them as any other net (design review, finding G8). Read without constraints, so that only tie
# cells and the logic behind them are constant, every constant net must be a tie cell's wire to one load
# pin within the tie wire limit. Any other constant net is listed, since no transition of it is known here.
if {$::env(SLEW_TASK) eq "constants"} {
  set tie_wire_limit $::env(SLEW_TIE_WIRE_LIMIT)
  if {![string is double -strict $tie_wire_limit] || $tie_wire_limit <= 0} {
    error "tie wire limit $tie_wire_limit is not a positive number"
  }
  foreach library $slow_libs {
    read_liberty $library
  }
  read_db $database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set constant 0
  set ties 0
  set longest {0.0 none}
  set listed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]] ni {0 1}} {
      continue
    }
    incr constant
    set master [[[$driver getInst] getMaster] getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "the constant net [$net getName] has no routed wire"
    }
    set length [expr {double([$wire getLength]) / $units}]
    set tie [regexp {^sg13g2_tie(hi|lo)$} $master]
    if {$tie && $length > [lindex $longest 0]} {
      set longest [list $length [$net getName]]
    }
    if {$tie && $loads == 1 && [llength [$net getBTerms]] == 0 && $length <= $tie_wire_limit} {
      incr ties
      continue
    }
    lappend listed [format "%-14s %5d loads %8.1f um %s" $master $loads $length [$net getName]]
  }
  if {$constant == 0} {
    error "no constant net in $stage, not even a tie cell's"
  }
  set channel [open $slew_dir/constants_over.txt w]
  puts $channel "# $stage: constant nets other than a tie cell's wire to one load within $tie_wire_limit um"
  foreach line $listed {
    puts $channel $line
  }
  close $channel
  set verdict [expr {[llength $listed] == 0 ? "PASS" : "FAIL"}]
  set channel [open $slew_dir/constants.row w]
  puts $channel [join [list $constant $ties [llength $listed] [format %.1f [lindex $longest 0]] [lindex $longest 1] \
    $verdict] \t]
  close $channel
  puts [format "slew: constants: %d constant nets, %d tie cells with one load, %d others, longest tie wire %.1f um on %s" \
    $constant $ties [llength $listed] [lindex $longest 0] [lindex $longest 1]]
  puts "slew: constants: $verdict"
  exit
}

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set mode_sdc [file normalize $::env(SLEW_SDC)]
set spef [file normalize $::env(SLEW_SPEF)]
set data_limit $::env(SLEW_DATA_LIMIT)
set clock_limit $::env(SLEW_CLOCK_LIMIT)
set label "$mode $corner"
foreach file [list $mode_sdc $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}
foreach limit [list $data_limit $clock_limit] {
  if {![string is double -strict $limit] || $limit <= 0} {
    error "transition limit $limit is not a positive number"
  }
}

# Load this corner alone
foreach library [set ${corner}_libs] {
  read_liberty $library
}
read_db $database

# Read the mode's constraints behind the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "slew: $label: read $mode_sdc and $spef"
if {[llength [all_clocks]] == 0} {
  error "$mode_sdc defines no clock"
}

# Refuse a netlist that the parasitics do not cover in full
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of unannotated drivers in:\n$annotation"
}
if {$unannotated > 0 || $partial > 0} {
  error "$spef misses the parasitics of $unannotated drivers and part of $partial"
}

# Read the slew at every pin and port, split by the timer's clock network
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [sta::find_pin [$bterm getName]]
  }
}
set counts {data 0 clock 0}
set worst {data {0.0 none} clock {0.0 none}}
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  dict incr counts $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > [set ${kind}_limit]} {
    lappend over [list $kind $slew [get_full_name $pin]]
  }
}
puts "slew: $label: [dict get $counts data] data pins and [dict get $counts clock] clock pins"
if {[dict get $counts data] == 0 || [dict get $counts clock] == 0} {
  error "no data pin or no clock pin in $mode"
}

# List the pins over a limit, the slowest first
set over [lsort -real -decreasing -index 1 $over]
set channel [open $slew_dir/${mode}_${corner}_over.txt w]
puts $channel "# $stage, $label: pins over $data_limit ns (data) or $clock_limit ns (clock), slowest first"
foreach entry $over {
  lassign $entry kind slew name
  puts $channel [format "%-5s %.4f %s" $kind $slew $name]
}
close $channel

# Write the row of this mode and corner
lassign [dict get $worst data] data_slew data_pin
lassign [dict get $worst clock] clock_slew clock_pin
set data_over [llength [lsearch -all -index 0 $over data]]
set clock_over [llength [lsearch -all -index 0 $over clock]]
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
set row [list $mode $corner [format %.4f $data_slew] $data_pin [format %.4f $clock_slew] $clock_pin $verdict \
  $data_over $clock_over]
set channel [open $slew_dir/${mode}_${corner}.row w]
puts $channel [join $row \t]
close $channel
puts [format "slew: %s: worst data %.4f ns at %s, %d over %s ns" $label $data_slew $data_pin $data_over $data_limit]
puts [format "slew: %s: worst clock %.4f ns at %s, %d over %s ns" $label $clock_slew $clock_pin $clock_over \
  $clock_limit]
puts "slew: $label: $verdict"
