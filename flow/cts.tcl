# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/ties.tcl
load_stage 7_place {slow fast} 0

# Move the far-reaching clock gates beside their clock port
# A gate amid registers spread over the die puts two long hops on the tree's deepest path, one to
# the gate and one from it. Beside the port only the second is left. Gates behind other gates and
# gates of compact register groups stay where placement put them.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set ports [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $ports] != 1} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set spread [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$spread > $clock_gate_spread_limit} {
    set port_box [[lindex $ports 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $inst setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "cts: moved $moved clock gates beside their clock ports"

# Route the trunks of the tree on the upper layers
# The tree is balanced with the layers that its nets will take, so they are set before it is built.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the clock trees from the ports
# The clock gates of the netlist are kept: one coarse gate per lane group at the root of its
# subtree and fine gates per register group. Liberty's fanout limit of 8 binds the tree too. The
# tree is balanced without regard to the data paths, which repair takes on after it; built for them,
# it put the latest register 0.18 ns later with 0.07 ns more skew (run record Release 2.0 layouts).
puts "cts: building the clock trees"
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -tree_buf $cts_tree_buffer -no_timing \
  -distance_between_buffers $cts_buffer_distance
report_cts -out_file $report_dir/cts.txt

# Put each clock gate's single root buffer beside the gate
# The tree builder sets a gated subtree's root amid its sinks, up to 150 um from the gate, and the
# size-1 gate then drove that wire and the buf_16's input at up to 0.30 ns, over the clock limit.
set roots 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || [[$root getMaster] getName] ni $cts_buffers} {
    continue
  }
  lassign [$inst getLocation] x y
  $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr roots
}
puts "cts: moved $roots root buffers beside their clock gates"

# Put each clock gate that drives several tree buffers amid them
# A size-1 gate driving two or three leaf buffers over 100 to 150 um reached 0.22 to 0.26 ns.
set centred 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set buffers 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] ni $cts_buffers} {
        set buffers 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$buffers || [llength $xs] < 2} {
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr centred
}
puts "cts: moved $centred clock gates amid their tree buffers"

# Put the root buffer of each clock port beside the port
set port_roots 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] ni $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $cts_buffers} {
    continue
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 20000)}]
  [lindex $loads 0] setLocation $x $y
  incr port_roots
}
puts "cts: moved $port_roots root buffers beside their clock ports"

# Legalize the tree's cells
detailed_placement

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set tree_figures [clock_figures clk_core]
foreach {name value} $tree_figures {
  puts [format "cts: %-36s %s" $name $value]
}

# Hang each weight bank's clock on the branch of its row registers
# The tree gives a bank a long chain of single buffers of its own, so the bank and its row registers
# share little of the clock path, and the derates then take most of the read path's slack. The
# bank's clock pins move to new buffers on the net into one of its row registers' clock gates,
# as many as bring the bank to just ahead of its earliest row register, and the chain that fed
# them is taken out.
set row_arrival [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[regexp {^(.*bank[^.]*)\.row} [get_full_name [$pin instance]] -> wrapper]} {
    set arrival [clock_arrival $pin clk_core slow]
    if {![dict exists $row_arrival $wrapper] || $arrival < [dict get $row_arrival $wrapper]} {
      dict set row_arrival $wrapper $arrival
    }
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
set buffers 0
foreach inst $banks {
  regexp {^(.*bank[^.]*)\.} [$inst getName] -> wrapper
  set branch ""
  foreach gate_name $row_clock_gates {
    set gate [$block findInst $wrapper.$gate_name]
    set net [[$gate findITerm CLK] getNet]
    if {$branch eq "" || [llength [$net getITerms]] < [llength [$branch getITerms]]} {
      set branch $net
      set branch_gate $gate
    }
  }
  set target [expr {[dict get $row_arrival [string map {\\ {}} $wrapper]] - $memory_clock_lead}]
  set clock_pin [get_pins [$inst getName]/A_CLK]
  lassign [$branch_gate getLocation] x y

  # Give a full branch a buffer for the row clock gate and the bank alone
  # Adding the bank's buffer to a branch that already drives the fanout limit would break it.
  if {[llength [$branch getITerms]] > $cts_cluster_size} {
    set name ${wrapper}_memory_clock_[incr buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$branch_gate findITerm CLK] disconnect
    [$branch_gate findITerm CLK] connect $net
    [$buffer findITerm X] connect $net
    set branch $net
  }
  set old_nets {}
  foreach name $memory_clock_pins {
    set old [[$inst findITerm $name] getNet]
    if {$old ni $old_nets} {
      lappend old_nets $old
    }
    [$inst findITerm $name] disconnect
  }
  set feed $branch
  set chain 0
  while {$chain == 0 || ([clock_arrival $clock_pin clk_core slow] < $target
    && $chain < $memory_clock_chain_limit)} {
    incr chain
    set name ${wrapper}_memory_clock_[incr buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    foreach pin_name $memory_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    set feed $net
    estimate_parasitics -placement
  }
  foreach old $old_nets {
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $buffers buffers hang [llength $banks] weight banks on their row registers' branches"
foreach {name value} [clock_figures clk_core] {
  puts [format "cts: %-36s %s" $name $value]
}

# Repair setup, then hold with a margin
puts "cts: repair setup"
repair_timing -setup -setup_margin $setup_margin
puts "cts: repair hold"
repair_timing -hold -hold_margin $hold_margin
own_ties cts

# Legalize the repairs and join the new cells to the supplies
detailed_placement
check_placement
check_own_ties cts
global_connect
estimate_parasitics -placement

# Report timing at both corners
set timing_report $report_dir/cts_timing.txt
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 >> $timing_report
report_figures 8_cts [concat [corner_slacks] [cell_figures] [clock_figures clk_core]]
puts "cts: timing report in $timing_report"

save_stage 8_cts
