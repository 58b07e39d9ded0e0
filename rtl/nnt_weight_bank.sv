// Weight bank

module nnt_weight_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SRAM port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  // row registers
  input  logic        row0_load,
  input  logic        row1_load,
  input  logic [7:0]  slot_select,
  output logic [63:0] row0,
  output logic [63:0] row1,
  output logic [7:0]  row_slot
);

  logic [63:0] dout;
  logic        row0_clk;
  logic        row1_clk;

  nnt_sram_512x64 u_sram (
    .clk      (clk),
    .men      (men),
    .wen      (wen),
    .ren      (ren),
    .addr     (addr),
    .din      (din),
    .bm       (bm),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  // Load the row registers straight from the macro
  // During BIST the first row register samples every read, so the compare in
  // nnt_bist starts from a register next to the macro and not from its slow output.
  assign bist_dout = row0;

  nnt_clock_gate u_row0_gate (
    .clk        (clk),
    .enable     (row0_load || bist_en),
    .test_enable(test_enable),
    .gated_clk  (row0_clk)
  );

  nnt_clock_gate u_row1_gate (
    .clk        (clk),
    .enable     (row1_load),
    .test_enable(test_enable),
    .gated_clk  (row1_clk)
  );

  always_ff @(posedge row0_clk or negedge rst_n) begin
    if (!rst_n) begin
      row0 <= '0;
    end else begin
      row0 <= dout;
    end
  end

  always_ff @(posedge row1_clk or negedge rst_n) begin
    if (!rst_n) begin
      row1 <= '0;
    end else begin
      row1 <= dout;
    end
  end

  // Select the slot that the group multiplies
  always_comb begin
    row_slot = '0;
    for (int s = 0; s < 8; s++) begin
      row_slot = row_slot | (row0[8*s +: 8] & {8{slot_select[s]}});
    end
  end

endmodule
