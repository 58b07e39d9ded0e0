# Timing and routing ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/ties.tcl
load_stage 12_final {slow fast} 1

# Bound scan_en as the scan capture mode does, less the fill's allowance
# The flow's constraints leave scan_en free, so that shift paths get their hold repair, and give it no
# delay. The bound makes repair take on the enable tree's slowest branches.
set_max_delay [expr {$scan_enable_bound - $scan_enable_fill_allowance}] -ignore_clock_latency \
  -from [get_ports scan_en]

# Time the routed wires at both corners
extract_corners
foreach {name value} [corner_slacks] {
  puts [format "eco: before %-20s %s" $name $value]
}
puts "eco: before electrical_violations [electrical_violations]"
set violations [stage_figure 12_final router_violations]
puts "eco: before router_violations $violations"

set block [ord::get_db_block]
set detour_allowance 300
set detour_buffer sg13g2_buf_8
set repeaters 0
set gate_buffer_cell sg13g2_buf_8
set gate_buffers 0
set trunk_buffer_cell sg13g2_buf_16
set trunk_reach 400
set trunk_repeaters 0

# Count the data pins over the flow's data slew target, the limit less the repair margin
# Electrical violations count only pins over the limit itself. A round that ended with routed pins between
# the target and the limit let the fill take one to 0.498 ns against 0.50 ns (layout-20-20).
set data_slew_target [expr {0.50 * (1 - $slew_margin / 100.0)}]
proc data_pins_over {target} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {![sta::is_clock $pin] && [get_property $pin slew_max] > $target} {
        incr count
      }
    }
  }
  return $count
}

# Take out the fillers so that repairs find room
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair slew, capacitance, setup, hold and antennas, route the changes and time them again, until all are
# met and the router leaves no violation, or a round gains no setup slack. The setup margin covers
# what the extraction still reads differently from sign-off's on single endpoints. The touched nets
# lose their global routes and are routed again at the end of each session.
lassign [split $signal_layers -] bottom_layer top_layer
set previous ""
set antennas [check_antennas]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [electrical_violations]
  set slow_clocks [slow_clock_nets $clock_slew_target]
  set slow_gates {}
  set slow_trunks {}
  foreach net $slow_clocks {
    if {[string match $clock_gate_cells [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend slow_gates $net
    } else {
      lappend slow_trunks $net
    }
  }
  set slow_data [data_pins_over $data_slew_target]
  set clean [expr {$hold >= $eco_hold_margin * 1e-9 && $violations == 0 && $electrical == 0 && $antennas == 0
    && [llength $slow_gates] == 0 && [llength $slow_trunks] == 0 && $slow_data == 0}]
  if {$clean && ($setup >= $eco_setup_margin * 1e-9 || ($previous ne "" && $setup <= $previous))} {
    break
  }
  set previous $setup
  puts [format "eco: round %d from setup %.3f ns, hold %.3f ns, %d electrical and %d antenna violations, %d data pins over %.2f ns, %d clock nets over %.2f ns" \
    $round [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical $antennas $slow_data $data_slew_target \
    [llength $slow_clocks] $clock_slew_target]
  global_route -start_incremental

  # Route again, with a bound on their length, the signal nets that detailed routing took far around
  # Two-pin nets of 540 to 600 um between their pins came out 2.1 to 2.9 mm long, at up to 1.14 ns,
  # and repairing their slews on those wires strung chains of buffers into the worst setup paths.
  if {$round == 1} {
    set detours 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$net getTermBBox]
      set span [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
      set length [microns [$wire getLength]]
      if {$length > 2 * $span + $detour_allowance} {
        set_net_routing -max_length [expr {1.5 * $span + $detour_allowance}] [get_nets [string map {[ \[ ] \]} [$net getName]]]
        odb::dbWire_destroy $wire
        incr detours
      }
    }
    puts "eco: $detours detoured nets routed again"
  }

  # Put a repeater at the far side of the detour of each detoured net still over the data target
  # Nets between the logic south and north of the east SRAM pair must go round it, 2.1 to 2.6 mm for pins
  # 530 to 700 um apart, and repair sees only the straight way between the pins.
  if {$round > 1} {
    set data_target $data_slew_target
    set detoured {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || $driver eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$net getTermBBox]
      set span [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
      set length [microns [$wire getLength]]
      if {$length <= 2 * $span + $detour_allowance} {
        continue
      }
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta::db_to_sta_pin $iterm]
          lappend loads $pin
          if {[get_property $pin slew_max] > $worst} {
            set worst [get_property $pin slew_max]
            set worst_pin $pin
          }
        }
      }
      if {$worst <= $data_target} {
        continue
      }
      # Take the wire's point that lies furthest from both ends, the far side of the detour
      lassign [[$driver getInst] getLocation] driver_x driver_y
      lassign [[[sta::sta_to_db_pin $worst_pin] getInst] getLocation] load_x load_y
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set place {}
      set best 0
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
          set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
          if {$reach > $best} {
            set best $reach
            set place [list $x $y]
          }
        }
      }
      if {$place ne ""} {
        lappend detoured [list $net $loads $place $length $span $worst]
      }
    }
    foreach entry $detoured {
      lassign $entry net loads place length span worst
      set name detour_repeater_[incr repeaters]
      insert_buffer -buffer_cell $detour_buffer -load_pins $loads \
        -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] -buffer_name $name -net_name $name
      puts [format "eco: %s at the far side of %s, %.0f um routed for %.0f um between its pins, %.3f ns" $name \
        [$net getName] $length $span $worst]
    }
  }
  # Buffer beside its gate each clock gate's net that is over the clock target
  # A size-1 gate drove two leaf buffers 146 um apart over 163 um of wire at 0.259 ns (run record Release 2.0
  # layouts, layout-20-19). The buffer takes the wire, and the gate drives only the buffer's input.
  foreach net $slow_gates {
    set gate [[$net getFirstOutput] getInst]
    lassign [$gate getLocation] x y
    set name gate_buffer_[incr gate_buffers]
    insert_buffer -net [get_nets [string map {[ \[ ] \]} [$net getName]]] -buffer_cell $gate_buffer_cell \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_out
    puts "eco: $name beside the clock gate [$gate getName]"
  }

  # Put a repeater halfway to each far load of a tree buffer's net that is over the clock target
  # The routed slew at the far loads of a long trunk of the root tree can pass the flow's clock target,
  # clock_slew_target (0.20 ns in the flow settings). The target lies below the specification's clock limit
  # of 0.22 ns (Transition limits) by what the fill adds later, so a trunk held to it stays under the limit
  # once the fill is in. The routed wire, not the tree's estimate, sets these slews, so they are mended here
  # on the extracted wires. The new net keeps the clock type, so that the repairs leave it alone.
  foreach net $slow_trunks {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
      if {$slew > $clock_slew_target && $distance > $trunk_reach} {
        lappend far [list $iterm $pin $slew $distance $load_x $load_y]
      }
    }
    foreach entry $far {
      lassign $entry iterm pin slew distance load_x load_y
      set name trunk_repeater_[incr trunk_repeaters]
      insert_buffer -buffer_cell $trunk_buffer_cell -load_pins [list $pin] -buffer_name $name -net_name $name \
        -location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]]
      [$iterm getNet] setSigType CLOCK
      puts [format "eco: %s halfway to %s/%s on %s, %.0f um away at %.3f ns" $name [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $distance $slew]
    }
  }

  repair_design_every_mode
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  own_ties eco
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  extract_corners
}
set antennas [check_antennas -report_file $report_dir/antennas_eco.txt]

# Fill again and join the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement
check_own_ties eco
check_power_grid -net VDD
check_power_grid -net VSS

# Write the views
set timing_report $report_dir/eco_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
write_verilog -remove_cells $filler_cells $layout_dir/13_eco.v
report_figures 13_eco [concat [corner_slacks] [cell_figures] [list router_violations $violations \
  electrical_violations [electrical_violations] antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] [clock_figures clk_core]]
save_stage 13_eco
check_functional_constraints 13_eco
