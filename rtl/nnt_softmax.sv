// Attention softmax

module nnt_softmax (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sram_rst_n,
  input  logic                   test_enable,

  // scores from the lanes
  input  logic [7:0][17:0][11:0] result,
  input  logic [8:0]             score_write,

  // queries
  input  logic                   query_valid,
  input  logic [3:0]             query,
  input  logic [8:0]             key_hit,
  input  logic [4:0]             attend_step,

  // reciprocal table access from the memory port
  input  logic                   table_access,
  input  logic                   table_write,
  input  logic [7:0]             table_entry,
  input  logic [15:0]            table_wdata,
  input  logic                   table_capture,
  output logic [15:0]            table_rdata,

  // BIST port
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic [15:0]            bist_din,
  input  logic [15:0]            bist_bm,
  output logic [15:0]            bist_dout,

  // probabilities on the weight operand of the attention lanes
  output logic [8:0][7:0]        prob_bus
);

  typedef struct packed {
    logic        valid;
    logic [11:0] score;
  } candidate_t;

  logic [8:0][8:0][11:0] score;
  logic [8:0]            score_clk;

  logic [8:0][11:0] row1;
  logic [8:0][11:0] row3;
  logic [11:0]      last2;
  candidate_t [3:0] level1;
  candidate_t [1:0] level2;
  candidate_t       peak2_next;

  logic             valid2;
  logic [3:0]       query2;
  candidate_t [1:0] partial2;
  logic             stage2_clk;

  logic             valid3;
  logic [3:0]       query3;
  logic [11:0]      peak3;
  logic             stage3_clk;
  logic [8:0][8:0]  weight3_next;

  logic             valid4;
  logic [3:0]       query4;
  logic [8:0][8:0]  weight4;
  logic             stage4_clk;
  logic [11:0]      total4;

  logic             valid5;
  logic [3:0]       query5;
  logic [8:0][8:0]  weight5;
  logic             stage5_clk;

  logic             valid6;
  logic [3:0]       query6;
  logic [8:0][8:0]  weight6;
  logic             stage6_clk;
  logic [15:0]      recip6;
  logic             recip_clk;
  logic [8:0][12:0] scaled6;
  logic             valid7;
  logic [3:0]       query7;
  logic [8:0][12:0] scaled7;
  logic             stage7_clk;
  logic [8:0][6:0]  prob_next;

  logic [8:0]           prob_clk;

  logic        recip_men;
  logic        recip_ren;
  logic [7:0]  recip_addr;
  logic [15:0] recip_dout;

  // Store the scores of each query row
  for (genvar t = 0; t < 9; t++) begin : g_score_row
    logic [8:0][11:0] score_row;

    assign score[t] = score_row;

    nnt_clock_gate u_score_gate (
      .clk        (clk),
      .enable     (score_write[t]),
      .test_enable(test_enable),
      .gated_clk  (score_clk[t])
    );

    always_ff @(posedge score_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        score_row <= '0;
      end else begin
        for (int u = 0; u < 9; u++) begin
          score_row[u] <= result[(9*t+u) % 8][(9*t+u) / 8];
        end
      end
    end
  end

  // Read the score rows of the queries in stages 1 to 3
  always_comb begin
    row1  = '0;
    last2 = '0;
    row3  = '0;
    for (int t = 0; t < 9; t++) begin
      if (query == 4'(t)) begin
        row1 = score[t];
      end
      if (query2 == 4'(t)) begin
        last2 = score[t][8];
      end
      if (query3 == 4'(t)) begin
        row3 = score[t];
      end
    end
  end

  // Stage 1: reduce keys 0 to 7 of the row to two candidates

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[i] = larger('{key_hit[2*i], row1[2*i]}, '{key_hit[2*i+1], row1[2*i+1]});
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = larger(level1[2*i], level1[2*i+1]);
    end
  end

  nnt_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (query_valid || valid2),
    .test_enable(test_enable),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      query2   <= '0;
      partial2 <= '0;
    end else begin
      valid2   <= query_valid;
      query2   <= query;
      partial2 <= level2;
    end
  end

  // Stage 2: take the row maximum with key 8
  assign peak2_next = larger(larger(partial2[0], partial2[1]), '{key_hit[8], last2});

  nnt_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid2 || valid3),
    .test_enable(test_enable),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      query3 <= '0;
      peak3  <= '0;
    end else begin
      valid3 <= valid2;
      query3 <= query2;
      peak3  <= peak2_next.score;
    end
  end

  // Stage 3: base-2 exponent of the distance to the maximum
  always_comb begin
    for (int u = 0; u < 9; u++) begin
      weight3_next[u] = exponent(peak3, row3[u], key_hit[u]);
    end
  end

  nnt_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (valid3 || valid4),
    .test_enable(test_enable),
    .gated_clk  (stage4_clk)
  );

  // The valid bit and the weights address the reciprocal table without a register, so the core reset
  // clears them only at a clk_core edge
  always_ff @(posedge stage4_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      valid4  <= 1'b0;
      weight4 <= '0;
    end else begin
      valid4  <= valid3;
      weight4 <= weight3_next;
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      query4 <= '0;
    end else begin
      query4 <= query3;
    end
  end

  // Stage 4: sum the row and address the reciprocal table
  always_comb begin
    total4 = '0;
    for (int u = 0; u < 9; u++) begin
      total4 = total4 + 12'(weight4[u]);
    end
  end

  assign recip_men  = valid4 || table_access;
  assign recip_ren  = valid4 || (table_access && !table_write);
  assign recip_addr = table_access ? table_entry : total4[11:4];

  nnt_sram_256x16 u_recip (
    .clk      (clk),
    .men      (recip_men),
    .wen      (table_access && table_write),
    .ren      (recip_ren),
    .addr     (recip_addr),
    .din      (table_wdata),
    .bm       (16'hFFFF),
    .dout     (recip_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  nnt_clock_gate u_stage5_gate (
    .clk        (clk),
    .enable     (valid4 || valid5),
    .test_enable(test_enable),
    .gated_clk  (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5  <= 1'b0;
      query5  <= '0;
      weight5 <= '0;
    end else begin
      valid5  <= valid4;
      query5  <= query4;
      weight5 <= weight4;
    end
  end

  // Stage 5: register the reciprocal
  nnt_clock_gate u_recip_gate (
    .clk        (clk),
    .enable     (valid5 || table_capture || bist_en),
    .test_enable(test_enable),
    .gated_clk  (recip_clk)
  );

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip6 <= '0;
    end else begin
      recip6 <= recip_dout;
    end
  end

  assign table_rdata = recip6;

  // Compare BIST reads from the output register
  assign bist_dout = recip6;

  nnt_clock_gate u_stage6_gate (
    .clk        (clk),
    .enable     (valid5 || valid6),
    .test_enable(test_enable),
    .gated_clk  (stage6_clk)
  );

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6  <= 1'b0;
      query6  <= '0;
      weight6 <= '0;
    end else begin
      valid6  <= valid5;
      query6  <= query5;
      weight6 <= weight5;
    end
  end

  // Stage 6: scale by the reciprocal
  always_comb begin
    for (int u = 0; u < 9; u++) begin
      scaled6[u] = scale(weight6[u], recip6);
    end
  end

  nnt_clock_gate u_stage7_gate (
    .clk        (clk),
    .enable     (valid6 || valid7),
    .test_enable(test_enable),
    .gated_clk  (stage7_clk)
  );

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7  <= 1'b0;
      query7  <= '0;
      scaled7 <= '0;
    end else begin
      valid7  <= valid6;
      query7  <= query6;
      scaled7 <= scaled6;
    end
  end

  // Stage 7: saturate and store the probabilities of the query
  always_comb begin
    for (int u = 0; u < 9; u++) begin
      prob_next[u] = |scaled7[u][12:7] ? 7'd127 : scaled7[u][6:0];
    end
  end

  for (genvar t = 0; t < 9; t++) begin : g_prob_row
    logic [8:0][6:0] prob_row;

    nnt_clock_gate u_prob_gate (
      .clk        (clk),
      .enable     (valid7 && query7 == 4'(t)),
      .test_enable(test_enable),
      .gated_clk  (prob_clk[t])
    );

    always_ff @(posedge prob_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        prob_row <= '0;
      end else begin
        prob_row <= prob_next;
      end
    end

    // Present key u = step - t to the lanes of query t
    always_comb begin
      prob_bus[t] = '0;
      for (int u = 0; u < 9; u++) begin
        if (attend_step == 5'(t + u)) begin
          prob_bus[t] = {1'b0, prob_row[u]};
        end
      end
    end
  end

  function automatic candidate_t larger(input candidate_t a, input candidate_t b);
    if (a.valid && (!b.valid || signed'(a.score) >= signed'(b.score))) begin
      return a;
    end
    return b;
  endfunction

  function automatic logic [8:0] exponent(input logic [11:0] peak, input logic [11:0] value, input logic hit);
    logic [11:0] distance;
    logic [9:0]  mantissa;
    logic [9:0]  half;

    distance = peak - value;
    mantissa = 10'd256 - {3'd0, distance[3:0], 3'd0};
    if (!hit || distance[11:4] > 8'd8) begin
      return '0;
    end

    // Round the shift half up
    half = (distance[7:4] == 4'd0) ? 10'd0 : 10'd1 << (distance[7:4] - 4'd1);
    return 9'((mantissa + half) >> distance[7:4]);
  endfunction

  function automatic logic [12:0] scale(input logic [8:0] weight, input logic [15:0] recip);
    logic [24:0] product;

    product = 25'(weight) * 25'(recip) + 25'd2048;
    return product[24:12];
  endfunction

endmodule
