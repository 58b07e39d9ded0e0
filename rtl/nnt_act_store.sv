// Activation store

module nnt_act_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // launch
  input  logic                 launch_take,
  input  logic [269:0]         launch_features,
  input  logic [8:0]           launch_hit,

  // lane results
  input  logic [7:0][17:0][11:0] result,

  // controls
  input  logic [2:0]           feature_select,
  input  logic [7:0]           embed_select,
  input  logic [8:0]           embed_write,
  input  logic [3:0]           key_select,
  input  logic [8:0]           key_write,
  input  logic [8:0]           value_write,
  input  logic                 value_rotate,
  input  logic [8:0]           attend_capture,
  input  logic                 pool_first,
  input  logic                 pool_add,
  input  logic                 product_load,
  input  logic [3:0]           pool_count,
  input  logic                 pooled_load,
  input  logic [3:0]           pooled_select,

  // operand buses
  output logic [8:0][11:0]     feature_bus,
  output logic [8:0][11:0]     embed_bus,
  output logic [8:0][7:0]      query_bus,
  output logic [8:0][11:0]     key_bus,
  output logic [8:0][7:0][11:0] embed,
  output logic [8:0][7:0][11:0] value,
  output logic [1:0][11:0]     pooled_bus
);

  logic [8:0][2:0][9:0]  feature;
  logic [8:0][3:0][7:0]  query;
  logic [8:0][3:0][11:0] key;
  logic [8:0]            feature_clk;
  logic [8:0]            embed_clk;
  logic [8:0]            key_clk;
  logic [8:0]            value_clk;
  logic                  attend_clk;
  logic                  pool_clk;
  logic                  product_clk;
  logic                  pooled_clk;
  logic [7:0][11:0]      attend;
  logic [7:0][11:0]      attend_next;
  logic [7:0][15:0]      pool_sum;
  logic [7:0][27:0]      product;
  logic [7:0][11:0]      pooled;
  logic [12:0]           inverse;

  // Token rows, gated by their own writes
  for (genvar t = 0; t < 9; t++) begin : g_token
    logic [2:0][9:0]  feature_row;
    logic [7:0][11:0] embed_row;
    logic [3:0][7:0]  query_row;
    logic [3:0][11:0] key_row;
    logic [7:0][11:0] value_row;

    assign feature[t] = feature_row;
    assign embed[t]   = embed_row;
    assign query[t]   = query_row;
    assign key[t]     = key_row;
    assign value[t]   = value_row;

    nnt_clock_gate u_feature_gate (
      .clk        (clk),
      .enable     (launch_take && launch_hit[t]),
      .test_enable(test_enable),
      .gated_clk  (feature_clk[t])
    );

    nnt_clock_gate u_embed_gate (
      .clk        (clk),
      .enable     (embed_write[t]),
      .test_enable(test_enable),
      .gated_clk  (embed_clk[t])
    );

    nnt_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (key_write[t]),
      .test_enable(test_enable),
      .gated_clk  (key_clk[t])
    );

    nnt_clock_gate u_value_gate (
      .clk        (clk),
      .enable     (value_write[t] || value_rotate),
      .test_enable(test_enable),
      .gated_clk  (value_clk[t])
    );

    // Copy the features at entry
    always_ff @(posedge feature_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        feature_row <= '0;
      end else begin
        feature_row <= launch_features[30*t +: 30];
      end
    end

    // Store embeddings, queries and keys
    always_ff @(posedge embed_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        embed_row <= '0;
      end else begin
        for (int g = 0; g < 8; g++) begin
          embed_row[g] <= result[g][t];
        end
      end
    end

    always_ff @(posedge key_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        query_row <= '0;
        key_row   <= '0;
      end else begin
        for (int o = 0; o < 4; o++) begin
          query_row[o] <= result[o][t][7:0];
          key_row[o]   <= result[4+o][t];
        end
      end
    end

    // Store values, then rotate them one token a clock
    // Lane (g, 9+t) reads row (9-t) mod 9, which holds value u = k-28-t at offset k.
    always_ff @(posedge value_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        value_row <= '0;
      end else if (value_rotate) begin
        value_row <= value[(t + 1) % 9];
      end else begin
        for (int g = 0; g < 8; g++) begin
          value_row[g] <= result[g][t];
        end
      end
    end

    // Select the operand of each token
    always_comb begin
      feature_bus[t] = '0;
      for (int c = 0; c < 3; c++) begin
        feature_bus[t] = feature_bus[t] | ({{2{feature[t][c][9]}}, feature[t][c]} & {12{feature_select[c]}});
      end
      embed_bus[t] = '0;
      for (int c = 0; c < 8; c++) begin
        embed_bus[t] = embed_bus[t] | (embed[t][c] & {12{embed_select[c]}});
      end
      query_bus[t] = '0;
      key_bus[t]   = '0;
      for (int o = 0; o < 4; o++) begin
        query_bus[t] = query_bus[t] | (query[t][o] & {8{key_select[o]}});
        key_bus[t]   = key_bus[t] | (key[t][o] & {12{key_select[o]}});
      end
    end
  end

  // Capture the attention output of each group
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      attend_next[g] = '0;
      for (int t = 0; t < 9; t++) begin
        attend_next[g] = attend_next[g] | (result[g][9+t] & {12{attend_capture[t]}});
      end
    end
  end

  nnt_clock_gate u_attend_gate (
    .clk        (clk),
    .enable     (|attend_capture),
    .test_enable(test_enable),
    .gated_clk  (attend_clk)
  );

  always_ff @(posedge attend_clk or negedge rst_n) begin
    if (!rst_n) begin
      attend <= '0;
    end else begin
      attend <= attend_next;
    end
  end

  // Sum the attention outputs of hit tokens
  nnt_clock_gate u_pool_gate (
    .clk        (clk),
    .enable     (pool_first || pool_add),
    .test_enable(test_enable),
    .gated_clk  (pool_clk)
  );

  always_ff @(posedge pool_clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_sum <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        pool_sum[g] <= (pool_first ? 16'd0 : pool_sum[g]) + (pool_add ? 16'(signed'(attend[g])) : 16'd0);
      end
    end
  end

  // Divide by the hit count
  always_comb begin
    case (pool_count)
      4'd1:    inverse = 13'd4096;
      4'd2:    inverse = 13'd2048;
      4'd3:    inverse = 13'd1365;
      4'd4:    inverse = 13'd1024;
      4'd5:    inverse = 13'd819;
      4'd6:    inverse = 13'd683;
      4'd7:    inverse = 13'd585;
      4'd8:    inverse = 13'd512;
      4'd9:    inverse = 13'd455;
      default: inverse = 13'd0;
    endcase
  end

  nnt_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        product[g] <= 28'(signed'(pool_sum[g]) * signed'({1'b0, inverse}));
      end
    end
  end

  // Round and saturate the mean
  nnt_clock_gate u_pooled_gate (
    .clk        (clk),
    .enable     (pooled_load),
    .test_enable(test_enable),
    .gated_clk  (pooled_clk)
  );

  always_ff @(posedge pooled_clk or negedge rst_n) begin
    if (!rst_n) begin
      pooled <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        pooled[g] <= saturate12(product[g]);
      end
    end
  end

  function automatic logic [11:0] saturate12(input logic [27:0] scaled);
    logic [16:0] mean;

    mean = 17'((signed'(scaled) + 28'sd2048) >>> 12);
    if (!(&mean[16:11]) && (|mean[16:11])) begin
      return {mean[16], {11{!mean[16]}}};
    end
    return mean[11:0];
  endfunction

  // Select the pooled inputs of the hidden halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pooled_bus[h] = '0;
      for (int k = 0; k < 4; k++) begin
        pooled_bus[h] = pooled_bus[h] | (pooled[4*h+k] & {12{pooled_select[k]}});
      end
    end
  end

endmodule
