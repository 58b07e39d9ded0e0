// Asynchronous FIFO with Gray-coded pointers

module nnt_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 1
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam logic [ADDR_WIDTH:0] FULL_FLIP = (ADDR_WIDTH + 1)'(3) << (ADDR_WIDTH - 1);

  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic [WIDTH-1:0]    entries [DEPTH];

  // Advance the write pointer
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_load = push && write_pointer[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i);

    nnt_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Compare with the synchronized read pointer
  nnt_sync #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_read_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign full = write_gray == (read_gray_synced ^ FULL_FLIP);

  // Advance the read pointer
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // Compare with the synchronized write pointer
  nnt_sync #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_write_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;

  // Read an entry only once the synchronized pointer shows it written
  assign pop_data = entries[read_pointer[ADDR_WIDTH-1:0]];

  // Check the callers of each side out of reset
  // A side's reset comes from a flop, which is unknown in simulation until the first edge of its clock.
  push_into_full: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1) !(push && full));
  pop_from_empty: assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) !(pop && empty));

endmodule
