// Registers and memory access

module nnt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,
  input  logic        scan_en,

  // requests from the bridge
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [2:0]  command_size,
  input  logic [15:0] command_addr,
  input  logic [31:0] command_wdata,
  output logic        command_pop,

  // replies to the bridge
  output logic        reply_push,
  output logic        reply_error,
  output logic [31:0] reply_rdata,
  input  logic        reply_full,

  // state of the slice
  input  logic        capture_full,
  input  logic        launch_full,
  input  logic        in_flight,
  input  logic        bist_en,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        track_done,
  input  logic        drop_input,
  input  logic        drop_launch,

  // settings
  output logic        enable,
  output logic [23:0] thresh,
  output logic [27:0] shifts,

  // weight and table memory
  output logic        mem_req,
  output logic        mem_write,
  output logic        mem_table,
  output logic [14:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata
);

  localparam logic [2:0] CTRL        = 3'd0;
  localparam logic [2:0] STATUS      = 3'd1;
  localparam logic [2:0] THRESH      = 3'd2;
  localparam logic [2:0] SHIFTS      = 3'd3;
  localparam logic [2:0] TRACK_COUNT = 3'd4;
  localparam logic [2:0] DROP_COUNT  = 3'd5;
  localparam logic [2:0] ERROR_COUNT = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ACCESS
  } state_t;

  state_t      state;
  logic        command_clk;
  logic        write_q;
  logic [2:0]  size_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  logic        busy;
  logic        well_formed;
  logic        weight_space;
  logic        table_space;
  logic        register_space;
  logic [2:0]  register_index;
  logic        memory_access;
  logic        memory_refused;
  logic        register_refused;
  logic        refused;
  logic        register_write;
  logic [31:0] register_rdata;
  logic [31:0] status_word;

  logic [31:0] track_count;
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic        track_clk;
  logic        drop_clk;
  logic        error_clk;
  logic        thresh_load;
  logic        thresh_clk;
  logic        shifts_load;
  logic        shifts_clk;
  logic        drop_event;
  logic [1:0]  drop_step;
  logic        in_reset;

  // Take a request once its reply has room
  assign command_pop = state == IDLE && command_valid && !reply_full;

  nnt_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_pop),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= command_write;
    size_q  <= command_size;
    addr_q  <= command_addr;
    wdata_q <= command_wdata;
  end

  // Decode the address
  assign well_formed    = size_q == 3'd2 && addr_q[1:0] == 2'b00;
  assign weight_space   = !addr_q[15];
  assign table_space    = addr_q[15:12] == 4'h8 && addr_q[11:10] != 2'b11;
  assign register_space = addr_q[15:5] == 11'h600 && addr_q[4:2] != 3'd7;
  assign register_index = addr_q[4:2];

  // Refuse what the busy guard and the BIST mode forbid
  assign busy             = enable || capture_full || launch_full || in_flight;
  assign memory_access    = weight_space || table_space;
  assign memory_refused   = busy || bist_en;

  always_comb begin
    case (register_index)
      CTRL:           register_refused = 1'b0;
      THRESH, SHIFTS: register_refused = write_q && busy;
      default:        register_refused = write_q;
    endcase
  end

  assign refused = !well_formed
                || !(memory_access || register_space)
                || (memory_access && memory_refused)
                || (register_space && register_refused);

  // Step through the request
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_pop) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= !refused && memory_access ? ACCESS : IDLE;
        end
        ACCESS: begin
          if (mem_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start a memory access
  assign mem_req   = state == EXECUTE && !refused && memory_access;
  assign mem_write = write_q;
  assign mem_table = addr_q[15];
  assign mem_addr  = addr_q[14:0];
  assign mem_wdata = wdata_q;

  // Read a register
  assign status_word = {22'd0, bist_fail, bist_done, 4'd0, in_flight, launch_full, capture_full, busy};

  always_comb begin
    case (register_index)
      CTRL:        register_rdata = {31'd0, enable};
      STATUS:      register_rdata = status_word;
      THRESH:      register_rdata = {8'd0, thresh};
      SHIFTS:      register_rdata = {4'd0, shifts};
      TRACK_COUNT: register_rdata = track_count;
      DROP_COUNT:  register_rdata = drop_count;
      ERROR_COUNT: register_rdata = error_count;
      default:     register_rdata = '0;
    endcase
  end

  // Reply from the register file at once and from the memory on its acknowledge
  assign reply_push  = (state == EXECUTE && (refused || !memory_access)) || (state == ACCESS && mem_ack);
  assign reply_error = state == EXECUTE && refused;

  always_comb begin
    if (state == ACCESS) begin
      reply_rdata = write_q ? 32'd0 : {addr_q[15] ? 16'd0 : mem_rdata[31:16], mem_rdata[15:0]};
    end else if (refused || write_q) begin
      reply_rdata = '0;
    end else begin
      reply_rdata = register_rdata;
    end
  end

  // Write the control register
  assign register_write = state == EXECUTE && !refused && register_space && write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_write && register_index == CTRL) begin
      enable <= wdata_q[0];
    end
  end

  // Keep these clocks running in reset, since a simulation that starts with the reset already low
  // applies it to a register only at a clock edge
  assign in_reset = !rst_n;

  // Write the guarded settings
  assign thresh_load = register_write && register_index == THRESH;
  assign shifts_load = register_write && register_index == SHIFTS;

  nnt_clock_gate u_thresh_gate (
    .clk        (clk),
    .enable     (thresh_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 24'h603010;
    end else begin
      thresh <= wdata_q[23:0];
    end
  end

  nnt_clock_gate u_shifts_gate (
    .clk        (clk),
    .enable     (shifts_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (shifts_clk)
  );

  always_ff @(posedge shifts_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifts <= 28'h8767876;
    end else begin
      shifts <= wdata_q[27:0];
    end
  end

  // Count results
  nnt_clock_gate u_track_gate (
    .clk        (clk),
    .enable     (track_done || in_reset),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count <= '0;
    end else begin
      track_count <= track_count + 1'b1;
    end
  end

  // Count drops, two in one clock when the input and the launch both drop
  assign drop_event = drop_input || drop_launch;
  assign drop_step  = {1'b0, drop_input} + {1'b0, drop_launch};

  nnt_clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (drop_event || in_reset),
    .test_enable(scan_en),
    .gated_clk  (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + {30'd0, drop_step};
    end
  end

  // Count refused requests
  nnt_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (reply_error || in_reset),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 1'b1;
    end
  end

endmodule
