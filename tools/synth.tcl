# Synthesis of nnt_slice

# Take the result folder, thread count and lane count, then the RTL files
lassign $argv out_dir threads lanes
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, standard cells first because they set the units
puts "synth: libraries"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank RM_IHPSG13_1P_512x64_c2_bm_bist
set table RM_IHPSG13_1P_256x16_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${table}_slow_1p08V_125C.lib

# Read the layers and cell sizes, which set the wire estimate
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$bank.lef $kit/sg13g2_sram/lef/$table.lef

# Bar cells that synthesis must not choose
# Scan flops are left to scan insertion, and delay cells to hold repair in the
# layout. The RTL places every clock gate as sg13g2_slgcp_1, so the gate
# without a test enable is barred.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_*
}

# Free the clock gate with a test enable, which the kit's Liberty marks as not
# to be used although the clock gate wrapper places it
unset_dont_use sg13g2_slgcp_1

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
puts "synth: reading [llength $rtl_files] RTL files at LANES = $lanes"
read_rtl -top nnt_slice -parameter LANES=$lanes {*}$rtl_files
link_design

# Keep the clock gates that the RTL places, including any that are always enabled
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
puts "synth: [llength $gates] clock gates in the RTL"
set_dont_touch $gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build the netlist
puts "synth: building"
synthesize -stages $out_dir/stages
write_netlist $out_dir/nnt_slice.synth.v

# Report cells, area and the worst paths
puts "synth: reports"
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 3 > $out_dir/paths.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt
