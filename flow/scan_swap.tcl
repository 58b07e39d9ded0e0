# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 3_pins
set block [ord::get_db_block]

# Swap every flop for its scan twin
# The twin has two more pins, so each flop is built anew with its old name, nets and region.
set swapped [dict create]
foreach flop [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $flop]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  dict incr swapped "$master_name -> $twin"
}
dict for {swap count} $swapped {
  puts "scan swap: $count x $swap"
}

# Check that no plain flop is left
set plain 0
foreach flop [all_registers -edge_triggered -cells] {
  if {[scan_twin [get_property $flop ref_name]] ne ""} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops were not swapped"
}

save_stage 4_scan_swap
