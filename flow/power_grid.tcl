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
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross the memory supply pins on Metal4 with Metal5 straps
# Metal5 straps stay over the memories: in the core they run beside the rails, and the grid builder
# then finds rows next to the macros that it cannot join (PDN-0179).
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
