# Scan chain stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 5_power_grid
set block [ord::get_db_block]

# Place the cells once to learn where the flops lie
puts "scan stitch: first global placement"
global_placement -density $place_density -random_seed $place_seed

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  global clock_port_cache
  if {[info exists clock_port_cache($net)]} {
    return $clock_port_cache($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "cannot trace the clock through [$inst getName]"
      }
      set port [clock_port [$input getNet]]
    }
  }
  if {$port eq ""} {
    error "clock net [$net getName] reaches no port"
  }
  set clock_port_cache($net) $port
  return $port
}

# Follow a net back through buffers to the instance that drives it
proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [driver_through_buffers [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}

# Find the synchronizer instances in the RTL, skipping any parameter list
set sync_names {}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach module $sync_modules {
    foreach match [regexp -all -inline -indices "\\m$module\\M" $text] {
      set rest [string trimleft [string range $text [expr {[lindex $match 1] + 1}] end]]
      if {[string index $rest 0] eq "#"} {
        set depth 0
        for {set i [string first ( $rest]} {$i < [string length $rest]} {incr i} {
          set char [string index $rest $i]
          if {$char eq "("} {
            incr depth
          } elseif {$char eq ")" && [incr depth -1] == 0} {
            break
          }
        }
        set rest [string trimleft [string range $rest [expr {$i + 1}] end]]
      }
      if {[regexp {^(\w+)\s*\(} $rest -> name]} {
        lappend sync_names $name
      }
    }
  }
}
set sync_names [lsort -unique $sync_names]
puts "scan stitch: synchronizer instances: $sync_names"

# Collect the scan flops with their place, clock port and synchronizer group
set flops {}
set sync_groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set port [clock_port $clock_net]
  set path [split [string map {\\ {}} [$inst getName]] .]
  set group ""
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    foreach name $sync_names {
      if {[regexp "^$name\(\\\[\[0-9\]+\\\])?$" [lindex $path $i]]} {
        set group [join [lrange $path 0 $i] .]
      }
    }
  }
  if {$group ne ""} {
    dict lappend sync_groups $group $inst
  }
  lappend flops [list $inst [microns $x] [microns $y] $port]
}
puts "scan stitch: [llength $flops] scan flops in [dict size $sync_groups] synchronizers"

# Mark each synchronizer's first stage, whose input comes from outside it
set first_stages [dict create]
dict for {group members} $sync_groups {
  foreach inst $members {
    set source [driver_through_buffers [[$inst findITerm D] getNet]]
    if {$source ni $members} {
      dict set first_stages $inst $group
    }
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Mark the flops whose reset is tied off
set tied_resets [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  set reset [$inst findITerm RESET_B]
  set driver [expr {$reset eq "NULL" || [$reset getNet] eq "NULL" ? "NULL" : [[$reset getNet] getFirstOutput]}]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict set tied_resets $inst 1
  }
}
puts "scan stitch: [dict size $tied_resets] flops with their reset tied off"

# Order items {object x y ...} along rows of a band height, in alternate directions
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    set x [lindex $item 1]
    set row [expr {int(floor([lindex $item 2] / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc band_height {items per_band} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) \
    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  return [expr {sqrt($area / [llength $items] * $per_band)}]
}

# Cut items sorted by one coordinate into consecutive parts of the given sizes
proc split_by {items index sizes} {
  set sorted [lsort -real -index $index $items]
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# Share the flops out to the chains, balanced within one flop
set flop_count [llength $flops]
set chain_sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_sizes [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
}

# Split the die into columns, then each column into chains
set columns [expr {int(sqrt($scan_chains))}]
set per_column [expr {($scan_chains + $columns - 1) / $columns}]
set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
  set sizes [lrange $chain_sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  lappend column_sizes [tcl::mathop::+ {*}$sizes]
}
set chains {}
set column 0
foreach column_flops [split_by $flops 1 $column_sizes] {
  set sizes [lrange $chain_sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  foreach chain_flops [split_by $column_flops 2 $sizes] {
    lappend chains $chain_flops
  }
  incr column
}

# Order each chain by clock port, each port's flops along a serpentine path
# The scan ports are timed against the core tree's scan clock, so a chain that also holds flops of
# another tree starts and ends on core flops, with the other trees' flops between the two halves.
# A segment must not end on a synchronizer's first stage, and a chain not on a flop whose reset is tied
# off, whose value would reach the scan output unknown after a reset in the functional mode. The last
# flop that fits moves to the end.
proc port_segment {segment port {chain_end 0}} {
  global first_stages tied_resets
  set segment [serpentine $segment [band_height $segment 2.0]]
  for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $segment $i 0]
    if {![dict exists $first_stages $inst] && !($chain_end && [dict exists $tied_resets $inst])} {
      break
    }
  }
  if {$i < 0} {
    error "a chain segment on $port holds no flop to end on"
  }
  set last [lindex $segment $i]
  set segment [lreplace $segment $i $i]
  lappend segment $last
  return $segment
}

set ordered_chains {}
foreach chain_flops $chains {
  set by_port [dict create]
  foreach flop $chain_flops {
    dict lappend by_port [lindex $flop 3] $flop
  }
  if {![dict exists $by_port $scan_lead_port]} {
    error "a chain holds no flop on $scan_lead_port"
  }
  set lead [serpentine [dict get $by_port $scan_lead_port] [band_height [dict get $by_port $scan_lead_port] 2.0]]
  set others [lsort [lsearch -all -inline -not -exact [dict keys $by_port] $scan_lead_port]]
  if {[llength $others] == 0} {
    lappend ordered_chains [port_segment $lead $scan_lead_port 1]
    continue
  }
  if {[llength $lead] < 2} {
    error "a chain holds too few flops on $scan_lead_port to start and end on them"
  }
  set half [expr {[llength $lead] / 2}]
  set order [port_segment [lrange $lead 0 [expr {$half - 1}]] $scan_lead_port]
  foreach port $others {
    lappend order {*}[port_segment [dict get $by_port $port] $port]
  }
  lappend order {*}[port_segment [lrange $lead $half end] $scan_lead_port 1]
  lappend ordered_chains $order
}

# Give an output pin a net if it has none
proc output_net {inst pin} {
  global block scan_prefix net_count
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${scan_prefix}_net_[incr net_count]]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  global block scan_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend scan_cells $inst
  return $inst
}

# Remove a net and the buffers and ties that only fed it
proc prune_net {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      prune_net $input
    }
  }
}

# Stitch each chain from scan_in to scan_out, with a lock-up latch where the clock port changes
set net_count 0
set scan_cells {}
set lockups 0
set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $ordered_chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block ${scan_prefix}_in_$chain]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set previous_flop ""
  set previous_port ""
  set ports {}
  foreach flop $order {
    lassign $flop inst x y port
    if {$previous_port ne "" && $port ne $previous_port} {
      set latch [new_cell $lockup_master ${scan_prefix}_lockup_${chain}_$lockups $x $y]
      set tie [new_cell $lockup_tie_master ${scan_prefix}_lockup_tie_${chain}_$lockups $x $y]
      set tie_net [odb::dbNet_create $block ${scan_prefix}_lockup_high_${chain}_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [output_net $latch Q]
      puts $chain_report "chain $chain lockup [$latch getName] $previous_port -> $port"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    set previous_flop $inst
    set previous_port $port
    lappend ports $port
    puts $chain_report "chain $chain flop [$inst getName] $port"
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    prune_net $old_net
  }
  puts [format "scan stitch: chain %2d  %5d flops  ports %s" $chain [llength $order] [lsort -unique $ports]]
}
close $chain_report
puts "scan stitch: $lockups lock-up latches"

# Drive scan_en to every scan enable through a buffer tree
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads [list $iterm [microns [lindex [[$iterm getInst] getLocation] 0]] \
    [microns [lindex [[$iterm getInst] getLocation] 1]]]
}
foreach flop $flops {
  lassign $flop inst x y
  lappend loads [list [$inst findITerm SCE] $x $y]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_buffer_fanout} {
  set ordered [serpentine $loads [band_height $loads $scan_buffer_fanout]]
  set drivers {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_buffer_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_buffer_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set name ${scan_prefix}_enable_${level}_[incr buffers]
    set buffer [new_cell $scan_buffer_master $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  set loads $drivers
  incr level
}
foreach item $loads {
  [lindex $item 0] connect $enable_net
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

# Keep the new cells as built, or the placer's timing repair takes the enable tree apart
foreach inst $scan_cells {
  $inst setDoNotTouch 1
}

# Join the new cells to the supplies
global_connect

save_stage 6_scan_stitch
