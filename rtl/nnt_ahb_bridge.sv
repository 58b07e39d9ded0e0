// Crossing between the AHB and core clocks

module nnt_ahb_bridge (
  input  logic        scan_en,
  input  logic        clk_ahb,
  input  logic        ahb_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  // requests from the AHB slave
  input  logic        request_push,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        request_full,

  // requests to the registers
  output logic        command_valid,
  output logic        command_write,
  output logic [2:0]  command_size,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic        command_pop,

  // replies from the registers
  input  logic        reply_push,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata,
  output logic        reply_full,

  // responses to the AHB slave
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  input  logic        response_pop
);

  logic command_empty;
  logic response_empty;

  // Carry requests into the core domain
  nnt_async_fifo #(
    .WIDTH     (52),
    .ADDR_WIDTH(1)
  ) u_request_fifo (
    .scan_en    (scan_en),
    .write_clk  (clk_ahb),
    .write_rst_n(ahb_rst_n),
    .push       (request_push),
    .push_data  ({request_write, request_size, request_addr, request_wdata}),
    .full       (request_full),
    .read_clk   (clk_core),
    .read_rst_n (core_rst_n),
    .pop        (command_pop),
    .pop_data   ({command_write, command_size, command_addr, command_wdata}),
    .empty      (command_empty)
  );

  assign command_valid = !command_empty;

  // Carry replies back into the AHB domain
  nnt_async_fifo #(
    .WIDTH     (33),
    .ADDR_WIDTH(1)
  ) u_response_fifo (
    .scan_en    (scan_en),
    .write_clk  (clk_core),
    .write_rst_n(core_rst_n),
    .push       (reply_push),
    .push_data  ({reply_error, reply_rdata}),
    .full       (reply_full),
    .read_clk   (clk_ahb),
    .read_rst_n (ahb_rst_n),
    .pop        (response_pop),
    .pop_data   ({response_error, response_rdata}),
    .empty      (response_empty)
  );

  assign response_valid = !response_empty;

endmodule
