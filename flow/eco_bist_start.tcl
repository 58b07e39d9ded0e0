# Functional ECO of the BIST start detector

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 13_eco {slow fast} 1
set block [ord::get_db_block]

# Time the start database
extract_corners
foreach {name value} [corner_slacks] {
  puts [format "eco: before %-20s %s" $name $value]
}

# Find one register of the start detector by its RTL name
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Tell whether a sink only carries the scan chain
# A scan data pin, a lock-up latch, or a buffer whose loads all carry the chain, belongs to the
# chain. A buffer that feeds both the chain and logic has no place for the inverter, so it stops the run.
proc scan_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm X]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  set kinds [lsort -unique [lmap load $loads {scan_sink $load}]]
  if {[llength $kinds] != 1} {
    error "eco: buffer [$inst getName] feeds both the scan chain and logic"
  }
  return $kinds
}

# Make an inverter and a net for it
set inverters {}
set touched_nets {}
proc new_inverter {name} {
  global inverter_cell inverters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $inverter_cell]
  set inst [odb::dbInst_create $block $master eco_bist_start_${name}_inverter]
  set net [odb::dbNet_create $block eco_bist_start_${name}_n]
  [$inst findITerm Y] connect $net
  lappend inverters $inst
  return $inst
}

# Put an inverter between a register's data pin and its driver
proc invert_input {register} {
  global touched_nets
  set data [$register findITerm D]
  set driven [$data getNet]
  set inverter [new_inverter [string map {. _} [lindex [split [$register getName] \$] 0]]]
  $data disconnect
  $data connect [[$inverter findITerm Y] getNet]
  [$inverter findITerm A] connect $driven
  lappend touched_nets $driven [[$inverter findITerm Y] getNet]
  puts "eco: [$inverter getName] drives [$register getName]/D from [$driven getName]"
}

# Move a register's logic loads behind an inverter, and leave its scan and register loads on the output
proc invert_output {register keep} {
  global touched_nets
  set output [$register findITerm Q]
  set net [$output getNet]
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || $iterm in $keep || [scan_sink $iterm]} {
      continue
    }
    lappend moved $iterm
  }
  if {[llength $moved] == 0} {
    error "eco: [$register getName] has no logic load"
  }
  set inverter [new_inverter [string map {. _} [lindex [split [$register getName] \$] 0]]]
  set inverted [[$inverter findITerm Y] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $inverted
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves behind [$inverter getName]"
  }
  [$inverter findITerm A] connect $net
  lappend touched_nets $net $inverted
}

# Take out the fillers, so that the inverters find room beside their pins
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Reset the start synchronizer and the last value high
# Their flops reset low, so each one stores the complement of its register from here on: the
# synchronizer's input and the two outputs' logic loads get an inverter, and the stages feed each
# other directly as before.
set inverter_cell sg13g2_inv_1
set meta [find_register u_bist.u_start_sync.meta]
set synced [find_register u_bist.u_start_sync.q]
set seen [find_register u_bist.start_seen]
invert_input $meta
invert_output $synced [list [$seen findITerm D]]
invert_output $seen {}

# Place each inverter at the middle of its pins, then legalize it alone
set fixed_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $inverters && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed_cells $inst
  }
}
foreach inverter $inverters {
  set x 0
  set y 0
  set pins 0
  foreach iterm [concat [[[$inverter findITerm A] getNet] getITerms] [[[$inverter findITerm Y] getNet] getITerms]] {
    if {[$iterm getInst] eq $inverter} {
      continue
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr pins
  }
  $inverter setLocation [expr {$x / $pins}] [expr {$y / $pins}]
  $inverter setPlacementStatus PLACED
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
foreach inverter $inverters {
  lassign [$inverter getLocation] x y
  puts [format "eco: %s placed at %.2f %.2f um" [$inverter getName] [microns $x] [microns $y]]
}
check_placement

# Route the changed nets again
proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
}
set length_before 0.0
foreach net [lsort -unique $touched_nets] {
  set length_before [expr {$length_before + [wire_length $net]}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/bist_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas_bist_eco.txt]
set length_after 0.0
foreach net [lsort -unique $touched_nets] {
  puts [format "eco: net %s routed over %.1f um" [$net getName] [wire_length $net]]
  set length_after [expr {$length_after + [wire_length $net]}]
}

# Fill again and join the inverters to the supplies
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Time the result
extract_corners
set timing_report $report_dir/bist_eco_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
# Report the worst path through each inverter
# The flow's constraints hold bist_en low and take no hold path from bist_start, so only the input
# path is timed here; sign-off times the start logic in the BIST mode.
set channel [open $report_dir/bist_eco_paths.txt w]
close $channel
foreach inverter $inverters {
  set pin [get_pins [$inverter getName]/Y]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      puts "eco: [$inverter getName] $check: no timed path under the flow's constraints"
      continue
    }
    puts [format "eco: %s %s slack %.3f ns" [$inverter getName] $check [get_property $path slack]]
    report_checks -path_delay $delay -through $pin -format full_clock_expanded -fields {capacitance slew} \
      -digits 3 >> $report_dir/bist_eco_paths.txt
  }
}

# Write the netlist, the figures and the database
write_verilog -remove_cells $filler_cells $layout_dir/14_bist_eco.v
report_figures 14_bist_eco [concat [corner_slacks] [cell_figures] [list inverters_added [llength $inverters] \
  nets_touched [llength [lsort -unique $touched_nets]] \
  touched_wire_before_um [format %.1f $length_before] touched_wire_after_um [format %.1f $length_after] \
  router_violations $violations \
  electrical_violations [electrical_violations] antenna_violations $antennas unrouted_nets [unrouted_nets] \
  unconnected_supply_pins [unconnected_supply_pins]] [clock_figures clk_core]]
save_stage 14_bist_eco
check_functional_constraints 14_bist_eco
