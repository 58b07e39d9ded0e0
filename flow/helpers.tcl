# Layout helpers

source $layout_hooks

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

# Read a saved stage with the slow corner alone, or with both corners
# Behind the clock tree the constraints are read with ::clock_tree_built set, so that the clocks
# propagate and port budgets count from the mean arrival at the registers.
proc load_stage {stage {corners slow} {clock_tree_built 0}} {
  global slow_libs fast_libs layout_dir sdc_file rc_script dont_use_cells
  if {$corners eq "slow"} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  } else {
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  }
  read_db $layout_dir/$stage.odb
  # Leave scan_mode and scan_en free, so that repairs also see the shift paths
  set ::test_controls_free 1
  set ::clock_tree_built $clock_tree_built
  read_sdc $sdc_file
  source $rc_script
  scale_wire_estimates $corners
  set_via_estimates
  set_dont_use $dont_use_cells
  puts "loaded $stage"
}

# Scale the platform's wire capacitance to each corner's extraction
# The platform gives nominal values, and the extraction takes the maximum RC at the slow corner
# and the minimum at the fast one, so each estimate follows its corner's capacitance.
proc scale_wire_estimates {corners} {
  global rc_script corner_capacitance
  set channel [open $rc_script]
  set lines [split [read $channel] \n]
  close $channel
  set scaled 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before capacitance after]} {
      continue
    }
    foreach corner $corners {
      set value [expr {$capacitance * [dict get $corner_capacitance $corner]}]
      set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      $command {*}$before -capacitance $value {*}$after {*}$corner_option
    }
    incr scaled
  }
  if {$scaled == 0} {
    error "no wire capacitance in $rc_script"
  }
}

# Estimate vias at the LEF's resistance
# The platform's wire script gives the vias a tenth of it, while the extraction of the routed wires
# finds the LEF's values, so long nets that step between layers were estimated light.
proc set_via_estimates {} {
  global rc_script
  set channel [open $rc_script]
  set vias [regexp -all -inline {set_layer_rc\s+-via\s+\S+} [read $channel]]
  close $channel
  set resistance [lef_via_resistance]
  foreach via $vias {
    set layer [lindex $via end]
    if {![dict exists $resistance $layer]} {
      error "no resistance for $layer in the technology LEF"
    }
    set_layer_rc -via $layer -resistance [expr {[dict get $resistance $layer] * 1e-3}]
  }
  if {[llength $vias] == 0} {
    error "no via resistance in $rc_script"
  }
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

# Channels to keep the placer out of: those of a macro row narrower than the limit, between the
# halos and out to the core edge, and those of the middle band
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

  # Cover the channels of the middle band, from the reciprocal table to the tanh pair and on to
  # the east pair. Vertical routes cross the memory band only there.
  foreach entry $plan {
    lassign $entry role x y orient w h
    set box($role) [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
  }
  foreach {lefts rights} {recip {tanh_a tanh_b} {tanh_a tanh_b} {bank3 bank4}} {
    set left_x -1e30
    set right_x 1e30
    set low 1e30
    set high -1e30
    foreach role [concat $lefts $rights] {
      lassign $box($role) x0 y0 x1 y1
      if {$role in $lefts} {
        set left_x [expr {max($left_x, $x1)}]
      } else {
        set right_x [expr {min($right_x, $x0)}]
      }
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
    if {$right_x - $left_x > 2 * $macro_halo} {
      lappend channels [list [expr {$left_x + $macro_halo}] [expr {$low - $macro_halo}] \
        [expr {$right_x - $macro_halo}] [expr {$high + $macro_halo}]]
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

# Take out the repair buffers of failing paths that hold long chains of them
# Repairs can string dozens of small buffers along a net that crosses the die, and then fail on
# the chain. Removing the buffers lets a later repair build the net again as a tree.
proc remove_repair_chains {limit} {
  set chains {}
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set repair_cells {}
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL" && [regexp {^(rebuffer|load_slew|fanout|split)[0-9]+$} [get_full_name $inst]]} {
        lappend repair_cells $inst
      }
    }
    if {[llength $repair_cells] > $limit} {
      foreach inst $repair_cells {
        if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
          lappend chains [get_full_name $inst]
        }
      }
    }
  }
  set chains [lsort -unique $chains]
  # remove_buffers without names strips every buffer, the clock tree too
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }
  return [llength $chains]
}

# Setup and hold slack of each corner in ns, as {setup_wns ... hold_tns ...}
proc corner_slacks {} {
  set figures {}
  foreach corner [sta::corners] {
    set name [string map {default slow} [$corner name]]
    foreach {check min_max} {setup max hold min} {
      set wns [expr {[sta::worst_slack_scene $corner $min_max] * 1e9}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $corner $min_max] * 1e9}]
      lappend figures ${check}_wns_${name}_ns [format %.3f $wns] ${check}_tns_${name}_ns [format %.3f $tns]
    }
  }
  return $figures
}

# Cell count, cell area and utilization of the rows, leaving out fillers
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr buffers [string match sg13g2_buf_* [$master getName]]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return [list cells $cells buffers $buffers cell_area_um2 [format %.0f $area] \
    row_utilization_pct [format %.2f [expr {100.0 * $area / $row_area}]]]
}

# Write a stage's figures to its report and to the log
proc report_figures {stage figures} {
  global report_dir
  set channel [open $report_dir/$stage.figures w]
  foreach {name value} $figures {
    puts $channel "$name $value"
    puts [format "figures: %-28s %s" $name $value]
  }
  close $channel
}

# Late rising arrival of a clock at a pin in one corner, in ns
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

# Clock pins of the registers and memories that a clock reaches, leaving out clock gates
proc clock_sinks {clock} {
  global clock_gate_cells memory_clock_pins
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match $clock_gate_cells [get_property $cell ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $memory_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {[llength $pin] == 1 && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Insertion delay and skew of a clock in each corner, with the result and row registers apart
proc clock_figures {clock} {
  global result_registers row_registers memory_clock_pins
  set figures {}
  set sinks [clock_sinks $clock]
  foreach corner [sta::corners] {
    set name [$corner name]
    set all {}
    set memories {}
    set results {}
    set rows {}
    foreach pin $sinks {
      set arrival [clock_arrival $pin $clock $name]
      if {$arrival eq ""} {
        continue
      }
      lappend all $arrival
      set cell [get_full_name [$pin instance]]
      if {[get_name $pin] in $memory_clock_pins} {
        lappend memories $arrival
      } elseif {[string match $result_registers $cell]} {
        lappend results $arrival
      } elseif {[string match $row_registers $cell]} {
        lappend rows $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set memory_span [format %.3f-%.3f [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
    lappend figures \
      ${clock}_sinks_$name [llength $all] \
      ${clock}_insertion_mean_${name}_ns [format %.3f $mean] \
      ${clock}_insertion_max_${name}_ns [format %.3f $high] \
      ${clock}_skew_${name}_ns [format %.3f [expr {$high - $low}]] \
      ${clock}_memory_pins_${name}_ns $memory_span \
      ${clock}_result_registers_max_${name}_ns [format %.3f [tcl::mathfunc::max {*}$results]] \
      ${clock}_row_registers_min_${name}_ns [format %.3f [tcl::mathfunc::min {*}$rows]]
  }
  return $figures
}

# A figure that an earlier stage wrote
proc stage_figure {stage name} {
  global report_dir
  set channel [open $report_dir/$stage.figures]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "stage $stage has no figure $name"
  }
  return $value
}

# Global route overflow, summed over the gcells of the congestion report
# The router writes the report only while congestion is left, so the caller removes it first.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set overflow 0
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $channel
  return $overflow
}

# Read each cut layer's resistance from the technology LEF
proc lef_via_resistance {} {
  global tech_lef
  set resistance {}
  set channel [open $tech_lef]
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistance $layer $ohms
    }
  }
  close $channel
  if {[dict size $resistance] == 0} {
    error "no cut layer resistance in $tech_lef"
  }
  return $resistance
}

# Extract the routed wires at nominal capacitance into a SPEF
# The platform's wire script sets the cut layers to a tenth of the LEF's resistance, and
# extraction reads them from the database, so every via came out at 2 ohms instead of 20. The
# extraction takes the LEF's values, and the database gets its own back afterwards.
proc extract_nominal {spef} {
  global rcx_rules
  set tech [ord::get_db_tech]
  set previous {}
  dict for {layer ohms} [lef_via_resistance] {
    set cut [$tech findLayer $layer]
    dict set previous $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  layout_tool_extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  dict for {layer ohms} $previous {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Extract the routed wires and time both corners with them
# The slow corner takes the maximum RC and the fast corner the minimum, which the kit puts at 1.12
# and 0.88 times the nominal capacitance.
proc extract_corners {{spef_dir ""}} {
  global layout_dir corner_capacitance
  if {$spef_dir eq ""} {
    set spef_dir $layout_dir
  }
  extract_nominal $spef_dir/extracted.spef
  dict for {corner scale} $corner_capacitance {
    set spef $spef_dir/extracted_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef_dir/extracted.spef > $spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef}]} {
      error "no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Repair slew, capacitance and fanout with the BIST enable free
# The functional constraints hold bist_en low, so the nets that only the BIST and scan modes switch
# carry no slew there, and repair would leave them as they are. One such net reached 0.62 ns in the
# scan modes (run record Release 2.0 layouts). Timing repair keeps the functional mode.
proc repair_design_every_mode {} {
  global slew_margin
  unset_case_analysis [get_ports bist_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports bist_en]
}

# Clock nets whose driver is a tree buffer or a clock gate and whose slowest load passes the slew target in ns
proc slow_clock_nets {target} {
  global cts_buffers clock_gate_cells
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni $cts_buffers && ![string match $clock_gate_cells $master]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst > $target} {
      lappend nets $net
    }
  }
  return $nets
}

# Count the pins over their slew, capacitance or fanout limit
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Supply pins of cells and macros that no supply net reaches
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# List the unconstrained endpoints with the scan controls held low, as in the functional mode
# The constraints go into a mode of their own, which drops those of the session, so this comes last.
proc check_functional_constraints {stage} {
  global sdc_file report_dir
  set ::test_controls_free 0
  read_sdc -mode functional $sdc_file
  set_mode functional
  check_setup -verbose > $report_dir/${stage}_check_setup.txt
}

# Give the upper layers the wire resistance and capacitance that extraction finds
# The capacitance is scaled to each corner as the platform's values are.
proc set_upper_layer_estimates {corners} {
  global estimate_layer_rc corner_capacitance
  foreach corner $corners {
    set scale [dict get $corner_capacitance $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    dict for {layer values} $estimate_layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
    }
  }
}
