# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/ties.tcl
load_stage 6_scan_stitch

# Place globally
# Synthesis buffers go first, as they were chosen without places. Timing-driven placement drops
# buffers too, so the stitch stage marked the scan enable tree dont_touch. Routability-driven
# placement spreads the dense band around the table memories, whose global routes overflowed
# with timing alone.
puts "place: global placement"
remove_buffers
set placement_options [list -density $place_density -random_seed $place_seed]
if {$timing_driven_placement} {
  lappend placement_options -timing_driven
}
if {$routability_driven_placement} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Put a buffer at every port
# Sign-off wants a buffer at each port that switches. Beside an input pin it also keeps the long
# wire to the loads off the port's net, which has no driver in the block to drain antenna charge.
buffer_ports

# Buffer the inputs that buffer_ports leaves out
# It skips inputs that the constraints hold by case analysis, such as bist_en in the functional
# mode, and those switch in other modes.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [string map {[ \[ ] \]} [$net getName]]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer_[incr port_buffers] -net_name port_buffer_[set port_buffers]_out
    puts "place: buffer at input [$bterm getName]"
  }
}

# Keep each port's buffer at its pin
# Repairs at later stages rebuffered some port nets and left up to 1.6 mm of wire between a pin and
# its first cell, which the block's timing model cannot show. The buffers move to their pins, are
# kept from repair, and stay fixed once legalized, since repair at the clock tree stage moved them
# by up to 900 um. Their port nets stay open to repair, which puts antenna diodes there.
set core [$block getCoreArea]
set pinned_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  set_dont_touch [get_cells [string map {[ \[ ] \]} [$buffer getName]]]
  lappend pinned_buffers $buffer
}
puts "place: [llength $pinned_buffers] port buffers moved to their pins"

# Give every tie load its own tie cell
# The separation also keeps design repair from merging tie cells again. Synthesis leaves one tie cell
# for all the tied pins, which the command left whole (run record Release 2.0 layouts), so the loads
# that it leaves together get their own tie cells here.
repair_tie_fanout sg13g2_tielo/L_LO -separation 1
repair_tie_fanout sg13g2_tiehi/L_HI -separation 1
own_ties place

# Repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
repair_design_every_mode
own_ties place

# Legalize
puts "place: detailed placement"
detailed_placement
improve_placement

# Build long repair chains on failing paths again as trees
estimate_parasitics -placement
set removed [remove_repair_chains $repair_chain_limit]
puts "place: removed $removed buffers of repair chains"
if {$removed > 0} {
  estimate_parasitics -placement
  repair_design_every_mode
  own_ties place
  detailed_placement
}
check_placement
check_own_ties place
foreach buffer $pinned_buffers {
  $buffer setPlacementStatus FIRM
}
report_design_area

# Report timing at the slow corner
estimate_parasitics -placement
report_figures 7_place [concat [corner_slacks] [cell_figures]]
set timing_report $report_dir/place_timing.txt
report_worst_slack -max -digits 3 > $timing_report
report_tns -max -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts "place: timing report in $timing_report"

# Write the placed netlist for the equivalence check
write_verilog $layout_dir/7_place.v
save_stage 7_place
