// Neural track-trigger slice

module nnt_slice #(
  parameter int LANES = 144
) (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,

  // west: tracks
  input  logic         trk_valid,
  input  logic [167:0] trk_data,

  // east: results
  output logic         res_valid,
  output logic [11:0]  res_z,
  output logic [9:0]   res_theta,
  output logic [7:0]   res_fake,
  output logic [6:0]   res_track_id,
  output logic [4:0]   res_expert,

  // south: AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // south: test
  input  logic         scan_mode,
  input  logic         scan_en,
  // The chains are stitched after synthesis, so the scan inputs have no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         core_reset_n;
  logic         ahb_reset_n;
  logic         core_edge_reset_n;
  logic         bridge_reset_n;
  logic         bridge_core_reset_n;
  logic         bridge_ahb_reset_n;

  logic         enable;
  logic [23:0]  thresh;
  logic [27:0]  shifts;
  logic         capture_full;
  logic         drop_input;
  logic         drop_launch;
  logic         launch_take;
  logic         launch_full;
  logic [269:0] launch_features;
  logic [8:0]   launch_hit;
  logic [4:0]   launch_expert;
  logic [6:0]   launch_id;
  logic         in_flight;

  logic         request_push;
  logic         request_write;
  logic [2:0]   request_size;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         request_full;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         response_pop;
  logic         command_valid;
  logic         command_write;
  logic [2:0]   command_size;
  logic [15:0]  command_addr;
  logic [31:0]  command_wdata;
  logic         command_pop;
  logic         reply_push;
  logic         reply_error;
  logic [31:0]  reply_rdata;
  logic         reply_full;

  logic         mem_req;
  logic         mem_write;
  logic         mem_table;
  logic [14:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_ack;
  logic [31:0]  mem_rdata;

  logic         bist_big_men;
  logic         bist_big_wen;
  logic         bist_big_ren;
  logic [8:0]   bist_big_addr;
  logic [63:0]  bist_big_din;
  logic [63:0]  bist_big_bm;
  logic [511:0] bist_big_dout;
  logic         bist_small_men;
  logic         bist_small_wen;
  logic         bist_small_ren;
  logic [7:0]   bist_small_addr;
  logic [15:0]  bist_small_din;
  logic [15:0]  bist_small_bm;
  logic [47:0]  bist_small_dout;

  // Synchronize the resets of each domain
  nnt_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_reset_n)
  );

  nnt_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ahb_reset_n)
  );

  // Copy the core reset onto clk_core edges for the SRAM ports
  nnt_reset_edge u_core_edge_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_edge_n(core_edge_reset_n)
  );

  // Reset each side of the crossing on either reset, at that side's clock edges
  assign bridge_reset_n = rst_core_n && rst_ahb_n;

  nnt_reset_edge u_bridge_core_reset (
    .clk       (clk_core),
    .rst_n     (bridge_reset_n),
    .scan_mode (scan_mode),
    .rst_edge_n(bridge_core_reset_n)
  );

  nnt_reset_edge u_bridge_ahb_reset (
    .clk       (clk_ahb),
    .rst_n     (bridge_reset_n),
    .scan_mode (scan_mode),
    .rst_edge_n(bridge_ahb_reset_n)
  );

  // Input stage
  nnt_input u_input (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .enable         (enable),
    .bist_en        (bist_en),
    .thresh         (thresh),
    .launch_take    (launch_take),
    .launch_full    (launch_full),
    .launch_features(launch_features),
    .launch_hit     (launch_hit),
    .launch_expert  (launch_expert),
    .launch_id      (launch_id),
    .capture_full   (capture_full),
    .drop_input     (drop_input),
    .drop_launch    (drop_launch)
  );

  // Control path from the bus to the registers
  nnt_ahb_slave u_ahb_slave (
    .clk           (clk_ahb),
    .rst_n         (ahb_reset_n),
    .scan_en       (scan_en),
    .core_ready    (bridge_ahb_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request_push  (request_push),
    .request_write (request_write),
    .request_size  (request_size),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_full  (request_full),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .response_pop  (response_pop)
  );

  nnt_ahb_bridge u_ahb_bridge (
    .scan_en       (scan_en),
    .clk_ahb       (clk_ahb),
    .ahb_rst_n     (bridge_ahb_reset_n),
    .clk_core      (clk_core),
    .core_rst_n    (bridge_core_reset_n),
    .request_push  (request_push),
    .request_write (request_write),
    .request_size  (request_size),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_full  (request_full),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_size  (command_size),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_pop   (command_pop),
    .reply_push    (reply_push),
    .reply_error   (reply_error),
    .reply_rdata   (reply_rdata),
    .reply_full    (reply_full),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .response_pop  (response_pop)
  );

  nnt_regs u_regs (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .bridge_rst_n (bridge_core_reset_n),
    .scan_en      (scan_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_size (command_size),
    .command_addr (command_addr),
    .command_wdata(command_wdata),
    .command_pop  (command_pop),
    .reply_push   (reply_push),
    .reply_error  (reply_error),
    .reply_rdata  (reply_rdata),
    .reply_full   (reply_full),
    .capture_full (capture_full),
    .launch_full  (launch_full),
    .in_flight    (in_flight),
    .bist_en      (bist_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .track_done   (res_valid),
    .drop_input   (drop_input),
    .drop_launch  (drop_launch),
    .enable       (enable),
    .thresh       (thresh),
    .shifts       (shifts),
    .mem_req      (mem_req),
    .mem_write    (mem_write),
    .mem_table    (mem_table),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (mem_ack),
    .mem_rdata    (mem_rdata)
  );

  // Memory test
  nnt_bist u_bist (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .sram_rst_n(core_edge_reset_n),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .big_men   (bist_big_men),
    .big_wen   (bist_big_wen),
    .big_ren   (bist_big_ren),
    .big_addr  (bist_big_addr),
    .big_din   (bist_big_din),
    .big_bm    (bist_big_bm),
    .big_dout  (bist_big_dout),
    .small_men (bist_small_men),
    .small_wen (bist_small_wen),
    .small_ren (bist_small_ren),
    .small_addr(bist_small_addr),
    .small_din (bist_small_din),
    .small_bm  (bist_small_bm),
    .small_dout(bist_small_dout)
  );

  // Network engine
  nnt_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .sram_rst_n     (core_edge_reset_n),
    .scan_en        (scan_en),
    .launch_full    (launch_full),
    .launch_features(launch_features),
    .launch_hit     (launch_hit),
    .launch_expert  (launch_expert),
    .launch_id      (launch_id),
    .launch_take    (launch_take),
    .shifts         (shifts),
    .in_flight      (in_flight),
    .mem_req        (mem_req),
    .mem_write      (mem_write),
    .mem_table      (mem_table),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .bist_en        (bist_en),
    .bist_big_men   (bist_big_men),
    .bist_big_wen   (bist_big_wen),
    .bist_big_ren   (bist_big_ren),
    .bist_big_addr  (bist_big_addr),
    .bist_big_din   (bist_big_din),
    .bist_big_bm    (bist_big_bm),
    .bist_small_men (bist_small_men),
    .bist_small_wen (bist_small_wen),
    .bist_small_ren (bist_small_ren),
    .bist_small_addr(bist_small_addr),
    .bist_small_din (bist_small_din),
    .bist_small_bm  (bist_small_bm),
    .bist_big_dout  (bist_big_dout),
    .bist_small_dout(bist_small_dout),
    .res_valid      (res_valid),
    .res_z          (res_z),
    .res_theta      (res_theta),
    .res_fake       (res_fake),
    .res_track_id   (res_track_id),
    .res_expert     (res_expert)
  );

  // Leave the scan outputs to chain stitching
  assign scan_out = '0;

endmodule
