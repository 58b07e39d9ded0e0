# Layout settings

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and inputs
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set design nnt_slice
set netlist [file normalize [setting_from_env LAYOUT_NETLIST $repo_dir/build/synth/nnt_slice.synth.v]]
set sdc_file [file normalize [setting_from_env LAYOUT_SDC $repo_dir/constraints/func.sdc]]
set rtl_files [setting_from_env LAYOUT_RTL [glob -nocomplain $repo_dir/rtl/*.sv]]
set layout_dir [file normalize [setting_from_env LAYOUT_DIR $repo_dir/build/layout]]
set report_dir $layout_dir/reports

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs [list $kit_dir/sg13g2_sram/lef/$bank_master.lef $kit_dir/sg13g2_sram/lef/$table_master.lef]
# Time the standard cells with the platform's Liberty, the one that sign-off reads. The kit's later
# release gives each input pin a capacitance range, whose upper end made the worst setup paths
# 0.1 to 0.25 ns slower than sign-off finds them.
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${table_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/${table_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set layout_hooks $repo_dir/tools/layout_hooks.tcl
set dont_use_cells {sg13g2_sighold sg13g2_antennanp}

# Floorplan
set target_utilization 0.62
# Core outline fixed at RTL freeze, width and height in um
set frozen_core {3068.16 1920.24}
set aspect_ratio 1.6
set core_margin 15.0
set die_area_range {6.04e6 6.13e6}
set die_aspect_range {1.595 1.605}
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set grid_track_pitch 2.28
set grid_track_offset 1.64

# Macro placement
set macro_halo 20.0
set north_channel 60.0
set south_window 200.0
set east_pair_gap 7.56
set head_gap 120.0
set table_to_pair 220.0
set recip_to_head 160.0
set channel_block_limit 120.0
set row_register_depth 30.24
set table_order {tanh_a tanh_b recip}
set lane_pattern {*lane*}

# Pin placement
# The outline, rows, tracks and pins of release 1.2, which the pins stage copies
set frozen_pin_def $repo_dir/signoff/nnt_slice_1.2_outline.def
set west_pins {trk_*}
set east_pins {res_*}
set south_west_pins {ahb_* clk_ahb rst_ahb_n}
set south_east_pins {clk_core rst_core_n scan_* bist_*}

# Power grid
set rail_width 0.44
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6
set metal5_strap_width 1.2
set metal5_strap_pitch_rows 20
set metal5_strap_offset_rows 2
set sram_strap_width 2.2
set sram_strap_pitch 25.2
set sram_strap_offset 6.3

# Scan
set scan_chains 16
set scan_lead_port clk_core
set scan_flop_map {sg13g2_dfrbp_ sg13g2_sdfrbp_ sg13g2_dfrbpq_ sg13g2_sdfrbpq_}
set lockup_master sg13g2_dllrq_1
set lockup_tie_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_4
set scan_buffer_fanout 8
set sync_modules {nnt_sync nnt_reset_sync}
set scan_prefix scan

# Placement
set place_density 0.72
set port_buffer_cell sg13g2_buf_4
set port_buffer_pattern sg13g2_buf_*
set place_seed 1
set timing_driven_placement 1
set routability_driven_placement 1
set repair_chain_limit 16
set report_paths 10

# Clock tree
set cts_root_buffer sg13g2_buf_16
# Drive the trunks with the strongest buffer
# Left to its choice, the tree put buf_8 on trunk wires of 0.15 to 0.3 pF at 0.23 to 0.30 ns a level,
# and the latest register saw the clock at 3.48 ns at the slow corner; with buf_16 the tree's own
# estimate fell from 2.70-2.92 to 2.00-2.40 ns on the same placement.
set cts_tree_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
# Put a buffer at least every 900 um along the trunks
# A buf_16 driving 1.1 to 2.0 mm of trunk gave 0.22 to 0.28 ns at the next buffers' inputs, over the
# clock limit of 0.22 ns (run record Release 2.0 layouts).
set cts_buffer_distance 900
# Bound the skew that the tree builder may spend on data paths
# At 0.4 ns it built 0.44 ns of skew on purpose, which routing took to 0.53 ns against the limit of
# 0.6 ns; 0.25 ns leaves room for what routing adds.
set cts_max_skew 0.25
set clock_gate_cells sg13g2_*lgcp_*
set clock_gate_spread_limit 1000.0
set memory_clock_pins {A_CLK A_BIST_CLK}
set result_registers {u_engine.u_output.res_*}
set row_registers {u_engine.g_group*.u_bank.row*}
set row_clock_gates {u_row0_gate.u_cell u_row1_gate.u_cell}
set memory_clock_buffer sg13g2_buf_8
set memory_clock_lead 0.1
set memory_clock_chain_limit 12

# Timing repair
# Repair slews to 80% of each limit. Detailed routing, extraction and the metal fill add to the slews
# that repair sees on estimated wires; the fill alone added 26 ps to the worst data slew of release 1.2.
set slew_margin 20
set setup_margin 0.05
set hold_margin 0.1
# Leave room for the routed extraction, which reads up to 0.09 ns more setup slack than sign-off's
# on single endpoints while the worst slack agrees within 0.02 ns
set eco_setup_margin 0.10
# Keep some hold slack at the fast corner, where the SRAM inputs' hold times of 0.37 ns meet short
# write-data paths; detailed routing left 0.014 ns of the 0.1 ns that repair at global route gave
set eco_hold_margin 0.05
set eco_rounds 3
# Hold scan_en in the ECO to the scan capture bound less what the fill can take
# The flow leaves scan_en untimed, so the repairs can put long chains of inverters in front of the clock
# gates' SCE pins. The allowance keeps room for the delay that the grounded fill adds to those nets.
set scan_enable_bound 7.86
set scan_enable_fill_allowance 0.5
# Keep the fill further from the clock nets whose slowest load passes 0.20 ns, and count them in the ECO
set clock_slew_target 0.20

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set routing_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_iterations 64
set route_seed 1
set rcx_rules $platform_dir/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views
# The run that the committed views come from, named in their headers
set views_run route-4

# Wire estimates of the upper layers
# Resistance in kohm/um and nominal capacitance in pF/um of a signal wire on Metal4 and Metal5,
# fitted over the 9,935 signal nets longer than 200 um of run route-3 after detailed routing. The
# platform's values give Metal5 half this capacitance, so the global routes' estimates took the
# long nets there at half their load.
set estimate_layer_rc {Metal4 {0.44e-3 0.176e-3} Metal5 {0.44e-3 0.177e-3}}
