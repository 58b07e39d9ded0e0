# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 4_scan_swap

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its pins on TopMetal1
# Metal5 runs along the rails, so the rails reach TopMetal1 through via stacks, and the Metal5
# straps sit in the middle of a row. A wider strap, or one over a rail, blocks the stacks of the
# rails next to it, and the grid builder then stops with unjoined rails (PDN-0179).
lassign [site_size] site_w row_h
set metal5_pitch [expr {$metal5_strap_pitch_rows * $row_h}]
set metal5_offset [expr {($metal5_strap_offset_rows + 0.5) * $row_h - $metal5_strap_width / 2.0}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
puts [format "power grid: Metal5 straps %.2f um wide every %.2f um, first at %.2f um" \
  $metal5_strap_width $metal5_pitch $metal5_offset]

# Cross the memory supply pins on Metal4 with denser Metal5 straps
define_pdn_grid -name memory_grid -macro -cells [list $bank_master $table_master] \
  -voltage_domains CORE -halo [list 0 0 0 0] -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

puts "power grid: building"
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power_grid
