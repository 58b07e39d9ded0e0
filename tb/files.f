$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/nnt_sram_models.v
rtl/nnt_reset_sync.sv
rtl/nnt_reset_edge.sv
rtl/nnt_sync.sv
rtl/nnt_clock_gate.sv
rtl/nnt_sram_512x64.sv
rtl/nnt_sram_256x16.sv
rtl/nnt_async_fifo.sv
rtl/nnt_ahb_slave.sv
rtl/nnt_ahb_bridge.sv
rtl/nnt_regs.sv
rtl/nnt_bist.sv
rtl/nnt_preproc.sv
rtl/nnt_input.sv
rtl/nnt_mem_port.sv
rtl/nnt_weight_bank.sv
rtl/nnt_lane.sv
rtl/nnt_act_store.sv
rtl/nnt_softmax.sv
rtl/nnt_head.sv
rtl/nnt_output.sv
rtl/nnt_sequencer.sv
rtl/nnt_engine.sv
rtl/nnt_slice.sv
