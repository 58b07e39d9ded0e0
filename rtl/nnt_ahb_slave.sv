// AHB-Lite slave

module nnt_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // bus
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request FIFO
  output logic        request_push,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        request_full,

  // response FIFO
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  output logic        response_pop
);

  // State bit 0 is HREADYOUT and bit 1 is HRESP, so both leave the slave from flops
  typedef enum logic [2:0] {
    REQUEST     = 3'b000,
    IDLE        = 3'b001,
    ERROR_FIRST = 3'b010,
    ERROR_LAST  = 3'b011,
    WAIT        = 3'b100,
    DONE        = 3'b101
  } state_t;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic        address_clk;
  logic        rdata_clk;
  logic [31:0] rdata;

  // Detect a transfer in the address phase
  assign transfer = ahb_hsel && ahb_htrans inside {NONSEQ, SEQ} && ahb_hready;

  // Step the data phase
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (!request_full) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (response_valid) begin
          state_next = response_error ? ERROR_FIRST : DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (core_ready) begin
          state_next = REQUEST;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = state[0];
  assign ahb_hresp     = state[1];

  // Hold the address phase
  nnt_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= ahb_hwrite;
    request_size  <= ahb_hsize;
    request_addr  <= ahb_haddr;
  end

  // Push the request with the write data of the first data cycle
  // core_ready is the reset of the bus side of the crossing, so a push never meets a FIFO in reset
  assign request_push  = state == REQUEST && core_ready && !request_full;
  assign request_wdata = ahb_hwdata;

  // Take the response
  assign response_pop = state == WAIT && core_ready && response_valid;

  // Show read data in the completing cycle only
  nnt_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (response_pop),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= response_rdata;
  end

  assign ahb_hrdata = state == DONE ? rdata : '0;

endmodule
