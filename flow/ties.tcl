# Constant nets: one tie cell beside each load
#
# The flow's timer propagates the constant of a tie cell and gives the nets behind it no transition, so
# repair neither sees nor limits what hangs on them, while sign-off times them as any other net. Design
# repair at placement hung the tied reset pins of the flops without a reset and the tied pins of the
# memories on trees of up to 26 buffers and inverters below one tie cell, and sign-off found their slowest
# pin at 1.551 ns (design review, finding G8). Here every load of a constant gets a tie cell of its own
# beside it, and the buffers and inverters of constant trees are removed with their nets.

set tie_cells {1 {sg13g2_tiehi L_HI} 0 {sg13g2_tielo L_LO}}
set ::constant_buffer_pattern {^sg13g2_(buf|inv|dlygate)}
set ::own_tie_count 0

# The value of a tie cell, or "" for any other cell
proc tie_value {inst} {
  global tie_cells
  set master [[$inst getMaster] getName]
  dict for {value cell} $tie_cells {
    if {$master eq [lindex $cell 0]} {
      return $value
    }
  }
  return ""
}

# Walk the constant trees below the tie cells
# Returns a list of trees, each {tie nodes nets leaves}: the tie cell, the buffers and inverters below it,
# the nets of the tree and the load pins at its ends with the value that each sees. A tie cell that
# drives one load pin alone is no tree and is left out.
proc constant_trees {} {
  global tie_cells
  set block [ord::get_db_block]
  set trees {}
  foreach inst [$block getInsts] {
    set value [tie_value $inst]
    if {$value eq ""} {
      continue
    }
    set output [$inst findITerm [lindex [dict get $tie_cells $value] 1]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set nodes {}
    set nets {}
    set leaves {}
    set todo [list [list $net $value]]
    while {[llength $todo] > 0} {
      lassign [lindex $todo 0] net value
      set todo [lrange $todo 1 end]
      lappend nets $net
      if {[llength [$net getBTerms]] > 0} {
        error "ties: the constant net [$net getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[regexp $::constant_buffer_pattern [$master getName]]} {
          lappend nodes $load
          set next [expr {[string match sg13g2_inv* [$master getName]] ? 1 - $value : $value}]
          foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend todo [list [$pin getNet] $next]
            }
          }
        } else {
          lappend leaves [list $iterm $value]
        }
      }
    }
    if {[llength $nodes] > 0 || [llength $leaves] > 1} {
      lappend trees [list $inst $nodes $nets $leaves]
    }
  }
  return $trees
}

# Give every load of a constant tree its own tie cell and remove the tree
# Returns the number of trees replaced. The new tie cells stand on their loads' places and need legalizing.
proc own_ties {label} {
  global tie_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set trees [constant_trees]
  set removed_buffers 0
  set added 0
  foreach tree $trees {
    lassign $tree tie nodes nets leaves
    foreach leaf $leaves {
      lassign $leaf iterm value
      lassign [dict get $tie_cells $value] master_name pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      # A cell and a net of one name cannot stand side by side in the Verilog netlist
      set name own_tie_[incr ::own_tie_count]
      while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name own_tie_[incr ::own_tie_count]
      }
      set new [odb::dbInst_create $block [$db findMaster $master_name] $name]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$new findITerm $pin] connect $net
      $iterm connect $net
      incr added
    }
    foreach node $nodes {
      odb::dbInst_destroy $node
      incr removed_buffers
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
  }
  puts "$label: [llength $trees] constant trees replaced by $added tie cells, $removed_buffers buffers and inverters removed"
  return [llength $trees]
}

# Fail a stage that leaves a constant tree
proc check_own_ties {label} {
  set trees [constant_trees]
  if {[llength $trees] > 0} {
    set tree [lindex $trees 0]
    error "$label: [llength $trees] tie cells drive several loads or buffers, the first [[lindex $tree 0] getName]"
  }
  puts "$label: every tie cell drives one load"
}
