// SRAM BIST

module nnt_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,

  // mode pins
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // BIST ports of the eight weight SRAMs
  output logic         big_men,
  output logic         big_wen,
  output logic         big_ren,
  output logic [8:0]   big_addr,
  output logic [63:0]  big_din,
  output logic [63:0]  big_bm,
  input  logic [511:0] big_dout,

  // BIST ports of the three table SRAMs
  output logic         small_men,
  output logic         small_wen,
  output logic         small_ren,
  output logic [7:0]   small_addr,
  output logic [15:0]  small_din,
  output logic [15:0]  small_bm,
  input  logic [47:0]  small_dout
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE
  } state_t;

  state_t      state;
  logic        start_synced;
  logic        start_seen;
  logic        start;
  logic        bist_clk;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  address;
  logic        two_ops;
  logic        step;
  logic        down;
  logic        element_end;
  logic        reading;
  logic        writing;
  logic        first_half;
  logic        read1_valid;
  logic        read1_expect;
  logic        read1_small;
  logic        read2_valid;
  logic        read2_expect;
  logic        read2_small;
  logic [10:0] memory_mismatch;
  logic        mismatch;
  logic        mismatch_next;

  // Detect a rising start; one that comes during a run is ignored
  // The synchronizer and the last value reset high, so a start needs bist_start to be seen low after the
  // core reset ends. A level held high through the reset is not an edge.
  nnt_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start),
    .q    (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_synced;
    end
  end

  assign start = start_synced && !start_seen && bist_en && state == IDLE;

  // Clock the test logic in BIST mode, during a run and in reset
  nnt_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_en || state != IDLE || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  // Walk the March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops     = element != 3'd0;
  assign step        = !two_ops || phase;
  assign down        = element == 3'd3 || element == 3'd4;
  assign element_end = step && (down ? address == 9'd0 : address == 9'd511);

  // These flops drive the SRAM pins, so the core reset clears them only at a clk_core edge
  always_ff @(posedge bist_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      state   <= IDLE;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (start) begin
      state   <= RUN;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (!bist_en) begin
      state <= IDLE;
    end else if (state == RUN) begin
      phase <= two_ops && !phase;
      if (element_end) begin
        element <= element + 1'b1;
        address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
        if (element == 3'd5) begin
          state <= SETTLE;
        end
      end else if (step) begin
        address <= down ? address - 1'b1 : address + 1'b1;
      end
    end else if (state == SETTLE && !read1_valid && !read2_valid) begin
      state <= IDLE;
    end
  end

  // Drive the BIST ports
  // Read data come back through the register next to each macro, two clocks
  // after the read is driven, and the compare takes one more clock.
  assign reading    = state == RUN && !phase && two_ops;
  assign writing    = state == RUN && (!two_ops || (phase && element != 3'd5));
  assign first_half = !address[8];

  assign big_men    = reading || writing;
  assign big_wen    = writing;
  assign big_ren    = reading;
  assign big_addr   = address;
  assign big_din    = {64{element[0]}};
  assign big_bm     = '1;

  assign small_men  = (reading || writing) && first_half;
  assign small_wen  = writing;
  assign small_ren  = reading;
  assign small_addr = address[7:0];
  assign small_din  = {16{element[0]}};
  assign small_bm   = '1;

  // Follow each read to its data
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid  <= 1'b0;
      read1_expect <= 1'b0;
      read1_small  <= 1'b0;
      read2_valid  <= 1'b0;
      read2_expect <= 1'b0;
      read2_small  <= 1'b0;
    end else begin
      read1_valid  <= reading;
      read1_expect <= !element[0];
      read1_small  <= first_half;
      read2_valid  <= read1_valid;
      read2_expect <= read1_expect;
      read2_small  <= read1_small;
    end
  end

  // Compare each SRAM in the second clock after its read
  for (genvar b = 0; b < 8; b++) begin : g_big_compare
    always_ff @(posedge bist_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_mismatch[b] <= 1'b0;
      end else begin
        memory_mismatch[b] <= read2_valid && big_dout[64*b +: 64] != {64{read2_expect}};
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_small_compare
    always_ff @(posedge bist_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_mismatch[8+t] <= 1'b0;
      end else begin
        memory_mismatch[8+t] <= read2_valid && read2_small && small_dout[16*t +: 16] != {16{read2_expect}};
      end
    end
  end

  // Collect mismatches and report at the end
  assign mismatch_next = mismatch || memory_mismatch != 11'd0;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch  <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      mismatch  <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      mismatch <= mismatch_next;
      if (state == SETTLE && !read1_valid && !read2_valid && bist_en) begin
        bist_done <= 1'b1;
        bist_fail <= mismatch_next;
      end
    end
  end

endmodule
