// Reset crossing checks

`timescale 1ns / 1ps

// Signals that may change only at a rising edge of one clock while the watch is on
// In a zero-delay simulation a flop output changes in the time step of its clock edge, and a reset that
// clears a flop between edges moves it at the time of the reset pin. A move is judged at the next edge, so
// that one made in the time step of an edge before the edge itself has been seen is not counted.
module nnt_edge_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "signals"
) (
  input logic             clk,
  input logic             watch,
  input logic [WIDTH-1:0] value
);

  bit      started = 1'b0;
  bit      moved = 1'b0;
  realtime edge_time = 0.0;
  realtime move_time = 0.0;
  realtime quiet_move_time = -1.0;

  always @(posedge clk) begin
    if (started && moved && move_time != $realtime)
      $error("%s moved at %0.3f ns, between two edges of its clock", NAME, move_time);
    started = 1'b1;
    moved = 1'b0;
    edge_time = $realtime;
  end

  // Note a move between edges while the watch is on
  always @(value) begin
    if (started && $realtime != edge_time) begin
      if (watch === 1'b1 && !moved) begin
        moved = 1'b1;
        move_time = $realtime;
      end else if (watch !== 1'b1) begin
        quiet_move_time = $realtime;
      end
    end
  end

  // Count a move in the time step in which the watch starts, since the reset pin moves both
  always @(posedge watch) begin
    if (started && quiet_move_time == $realtime && !moved) begin
      moved = 1'b1;
      move_time = $realtime;
    end
  end

endmodule

module nnt_reset_checks (
  input logic        clk_core,
  input logic        clk_ahb,
  input logic        rst_core_n,
  input logic        rst_ahb_n,

  // core side of the crossing and the reset nets
  input logic        bridge_core_reset_n,
  input logic        core_reset_n,
  input logic [1:0]  command_read_pointer,
  input logic [1:0]  command_read_gray,
  input logic [1:0]  command_write_synced,
  input logic [1:0]  reply_write_pointer,
  input logic [1:0]  reply_write_gray,
  input logic [1:0]  reply_read_synced,
  input logic [1:0]  reply_entry_enable,

  // register file
  input logic [1:0]  regs_state,
  input logic        command_gate_enable,
  input logic        command_write,
  input logic [2:0]  command_size,
  input logic [15:0] command_addr,
  input logic [31:0] command_wdata,
  input logic        busy,
  input logic        register_write,
  input logic        enable,
  input logic        reply_push,
  input logic        reply_error,
  input logic        thresh_gate_enable,
  input logic        shifts_gate_enable,
  input logic        error_gate_enable,

  // request stage of the memory port
  input logic        mem_req,
  input logic        mem_write,
  input logic        mem_table,
  input logic [14:0] mem_addr,
  input logic [31:0] mem_wdata,
  input logic        port_gate_enable,
  input logic        access1,
  input logic        write1,
  input logic        table1,
  input logic [14:0] addr1,
  input logic [31:0] wdata1,

  // bus side
  input logic        bridge_ahb_reset_n,
  input logic        ahb_reset_n,
  input logic [2:0]  slave_state,
  input logic        core_ready,
  input logic        request_full,
  input logic        response_valid,
  input logic        response_error,
  input logic        rdata_gate_enable,
  input logic        request_push,
  input logic [1:0]  request_write_pointer,
  input logic [1:0]  request_write_gray,
  input logic [1:0]  request_read_synced,
  input logic [1:0]  request_entry_enable,
  input logic [1:0]  response_read_pointer,
  input logic [1:0]  response_read_gray,
  input logic [1:0]  response_write_synced
);

  // Watch the core while the AHB reset alone is asserted, and the bus side while the core reset alone is
  logic core_watch;
  logic bus_watch;

  assign core_watch = !rst_ahb_n && rst_core_n;
  assign bus_watch  = !rst_core_n && rst_ahb_n;

  // Core side of the crossing
  nnt_edge_watch #(.WIDTH(16), .NAME("core side of the request and reply FIFOs")) u_core_fifos (
    .clk  (clk_core),
    .watch(core_watch),
    .value({bridge_core_reset_n, core_reset_n, command_read_pointer, command_read_gray, command_write_synced,
            reply_write_pointer, reply_write_gray, reply_read_synced, reply_entry_enable})
  );

  // Register file
  nnt_edge_watch #(.WIDTH(2), .NAME("register file request state")) u_regs_state (
    .clk  (clk_core),
    .watch(core_watch),
    .value(regs_state)
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("register file command clock gate enable")) u_command_gate (
    .clk  (clk_core),
    .watch(core_watch),
    .value(command_gate_enable)
  );

  nnt_edge_watch #(.WIDTH(53), .NAME("register file request and busy")) u_request (
    .clk  (clk_core),
    .watch(core_watch),
    .value({command_write, command_size, command_addr, command_wdata, busy})
  );

  nnt_edge_watch #(.WIDTH(2), .NAME("CTRL enable and its write")) u_enable (
    .clk  (clk_core),
    .watch(core_watch),
    .value({register_write, enable})
  );

  nnt_edge_watch #(.WIDTH(2), .NAME("register file reply")) u_reply (
    .clk  (clk_core),
    .watch(core_watch),
    .value({reply_push, reply_error})
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("THRESH clock gate enable")) u_thresh_gate (
    .clk  (clk_core),
    .watch(core_watch),
    .value(thresh_gate_enable)
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("SHIFTS clock gate enable")) u_shifts_gate (
    .clk  (clk_core),
    .watch(core_watch),
    .value(shifts_gate_enable)
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("ERROR_COUNT clock gate enable")) u_error_gate (
    .clk  (clk_core),
    .watch(core_watch),
    .value(error_gate_enable)
  );

  // Request stage of the memory port
  nnt_edge_watch #(.WIDTH(50), .NAME("memory port request inputs")) u_port_inputs (
    .clk  (clk_core),
    .watch(core_watch),
    .value({mem_req, mem_write, mem_table, mem_addr, mem_wdata})
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("memory port clock gate enable")) u_port_gate (
    .clk  (clk_core),
    .watch(core_watch),
    .value(port_gate_enable)
  );

  nnt_edge_watch #(.WIDTH(50), .NAME("memory port request stage")) u_port_stage (
    .clk  (clk_core),
    .watch(core_watch),
    .value({access1, write1, table1, addr1, wdata1})
  );

  // Bus side
  nnt_edge_watch #(.WIDTH(2), .NAME("AHB reset nets")) u_bus_resets (
    .clk  (clk_ahb),
    .watch(bus_watch),
    .value({bridge_ahb_reset_n, ahb_reset_n})
  );

  nnt_edge_watch #(.WIDTH(7), .NAME("AHB slave state and its inputs from the crossing")) u_slave_state (
    .clk  (clk_ahb),
    .watch(bus_watch),
    .value({slave_state, core_ready, request_full, response_valid, response_error})
  );

  nnt_edge_watch #(.WIDTH(1), .NAME("AHB slave read data clock gate enable")) u_rdata_gate (
    .clk  (clk_ahb),
    .watch(bus_watch),
    .value(rdata_gate_enable)
  );

  nnt_edge_watch #(.WIDTH(13), .NAME("bus side of the request and response FIFOs")) u_bus_fifos (
    .clk  (clk_ahb),
    .watch(bus_watch),
    .value({request_push, request_write_pointer, request_write_gray, request_read_synced, request_entry_enable,
            response_read_pointer, response_read_gray, response_write_synced})
  );

endmodule

bind nnt_slice nnt_reset_checks u_reset_checks (
  .clk_core             (clk_core),
  .clk_ahb              (clk_ahb),
  .rst_core_n           (rst_core_n),
  .rst_ahb_n            (rst_ahb_n),
  .bridge_core_reset_n  (bridge_core_reset_n),
  .core_reset_n         (core_reset_n),
  .command_read_pointer (u_ahb_bridge.u_request_fifo.read_pointer),
  .command_read_gray    (u_ahb_bridge.u_request_fifo.read_gray),
  .command_write_synced (u_ahb_bridge.u_request_fifo.write_gray_synced),
  .reply_write_pointer  (u_ahb_bridge.u_response_fifo.write_pointer),
  .reply_write_gray     (u_ahb_bridge.u_response_fifo.write_gray),
  .reply_read_synced    (u_ahb_bridge.u_response_fifo.read_gray_synced),
  .reply_entry_enable   ({u_ahb_bridge.u_response_fifo.g_entry[1].entry_load,
                          u_ahb_bridge.u_response_fifo.g_entry[0].entry_load}),
  .regs_state           (u_regs.state),
  .command_gate_enable  (u_regs.command_pop),
  .command_write        (u_regs.write_q),
  .command_size         (u_regs.size_q),
  .command_addr         (u_regs.addr_q),
  .command_wdata        (u_regs.wdata_q),
  .busy                 (u_regs.busy),
  .register_write       (u_regs.register_write),
  .enable               (u_regs.enable),
  .reply_push           (u_regs.reply_push),
  .reply_error          (u_regs.reply_error),
  .thresh_gate_enable   (u_regs.thresh_load || u_regs.in_reset),
  .shifts_gate_enable   (u_regs.shifts_load || u_regs.in_reset),
  .error_gate_enable    (u_regs.reply_error || u_regs.in_reset),
  .mem_req              (u_engine.u_mem_port.mem_req),
  .mem_write            (u_engine.u_mem_port.mem_write),
  .mem_table            (u_engine.u_mem_port.mem_table),
  .mem_addr             (u_engine.u_mem_port.mem_addr),
  .mem_wdata            (u_engine.u_mem_port.mem_wdata),
  .port_gate_enable     (u_engine.u_mem_port.mem_req || u_engine.u_mem_port.access1 || u_engine.u_mem_port.access2
                         || u_engine.u_mem_port.access3 || u_engine.u_mem_port.mem_ack),
  .access1              (u_engine.u_mem_port.access1),
  .write1               (u_engine.u_mem_port.write1),
  .table1               (u_engine.u_mem_port.table1),
  .addr1                (u_engine.u_mem_port.addr1),
  .wdata1               (u_engine.u_mem_port.wdata1),
  .bridge_ahb_reset_n   (bridge_ahb_reset_n),
  .ahb_reset_n          (ahb_reset_n),
  .slave_state          (u_ahb_slave.state),
  .core_ready           (u_ahb_slave.core_ready),
  .request_full         (u_ahb_slave.request_full),
  .response_valid       (u_ahb_slave.response_valid),
  .response_error       (u_ahb_slave.response_error),
  .rdata_gate_enable    (u_ahb_slave.response_pop),
  .request_push         (u_ahb_slave.request_push),
  .request_write_pointer(u_ahb_bridge.u_request_fifo.write_pointer),
  .request_write_gray   (u_ahb_bridge.u_request_fifo.write_gray),
  .request_read_synced  (u_ahb_bridge.u_request_fifo.read_gray_synced),
  .request_entry_enable ({u_ahb_bridge.u_request_fifo.g_entry[1].entry_load,
                          u_ahb_bridge.u_request_fifo.g_entry[0].entry_load}),
  .response_read_pointer(u_ahb_bridge.u_response_fifo.read_pointer),
  .response_read_gray   (u_ahb_bridge.u_response_fifo.read_gray),
  .response_write_synced(u_ahb_bridge.u_response_fifo.write_gray_synced)
);
