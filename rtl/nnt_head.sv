// Hidden tanh and output layer

module nnt_head (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sram_rst_n,
  input  logic                   test_enable,

  // hidden outputs from the lanes
  input  logic [7:0][17:0][11:0] result,
  input  logic                   hidden_write,

  // biases and output weights from row register 1
  input  logic [7:0][63:0]       row1,
  input  logic                   bias_copy,
  input  logic                   weight_copy0,
  input  logic                   weight_copy1,
  input  logic [3:0]             out_shift,

  // schedule
  input  logic                   tanh_read,
  input  logic [3:0]             tanh_pair,
  input  logic                   tanh_capture,
  input  logic                   y_load,
  input  logic                   head_mac,
  input  logic                   head_first,
  input  logic                   head_sum,

  // table access from the memory port
  input  logic [1:0]             table_access,
  input  logic                   table_write,
  input  logic [7:0]             table_entry,
  input  logic [15:0]            table_wdata,
  input  logic [1:0]             table_capture,
  output logic [1:0][15:0]       table_rdata,

  // BIST port
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic [15:0]            bist_din,
  input  logic [15:0]            bist_bm,
  output logic [1:0][15:0]       bist_dout,

  // results
  output logic [11:0]            z,
  output logic [9:0]             theta,
  output logic [7:0]             fake
);

  logic [31:0][11:0]     hidden;
  logic                  hidden_clk;
  logic [2:0][7:0]       out_bias;
  logic                  bias_clk;
  logic [2:0][31:0][7:0] out_weight;
  logic [63:0][7:0]      out_weight01;
  logic [31:0][7:0]      out_weight2;
  logic                  weight0_clk;
  logic                  weight1_clk;

  logic [1:0][7:0]       tanh_addr;
  logic [1:0][15:0]      tanh_dout;
  logic [1:0][3:0]       fraction1;
  logic [3:0]            pair1;
  logic                  read_clk;
  logic [1:0][15:0]      tanh_entry;
  logic [1:0]            entry_clk;
  logic [1:0][3:0]       fraction2;
  logic [3:0]            pair2;
  logic                  capture_clk;

  logic [1:0][11:0]      y;
  logic [1:0][2:0][7:0]  mac_weight;
  logic                  y_clk;
  logic [1:0][2:0][23:0] half_sum;
  logic                  mac_clk;
  logic [2:0][24:0]      total;
  logic [2:0][24:0]      shifted_next;
  logic [2:0][15:0]      round_source;
  logic [2:0]            round_next;
  logic [2:0][24:0]      shifted;
  logic [2:0]            round_bits;
  logic                  sum_clk;
  logic [2:0][24:0]      rounded;

  // Store the hidden outputs
  nnt_clock_gate u_hidden_gate (
    .clk        (clk),
    .enable     (hidden_write),
    .test_enable(test_enable),
    .gated_clk  (hidden_clk)
  );

  // The upper bits address the tanh tables without a register, so the core reset clears them only at a
  // clk_core edge
  always_ff @(posedge hidden_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      hidden <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        for (int m = 0; m < 4; m++) begin
          hidden[4*g+m] <= result[g][9+m];
        end
      end
    end
  end

  // Copy the output biases and weights from rows 8, 9 and 10
  nnt_clock_gate u_bias_gate (
    .clk        (clk),
    .enable     (bias_copy),
    .test_enable(test_enable),
    .gated_clk  (bias_clk)
  );

  always_ff @(posedge bias_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bias <= '0;
    end else begin
      for (int o = 0; o < 3; o++) begin
        out_bias[o] <= row1[0][8*(4+o) +: 8];
      end
    end
  end

  nnt_clock_gate u_weight0_gate (
    .clk        (clk),
    .enable     (weight_copy0),
    .test_enable(test_enable),
    .gated_clk  (weight0_clk)
  );

  nnt_clock_gate u_weight1_gate (
    .clk        (clk),
    .enable     (weight_copy1),
    .test_enable(test_enable),
    .gated_clk  (weight1_clk)
  );

  always_ff @(posedge weight0_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_weight01 <= '0;
    end else begin
      out_weight01 <= {row1[7], row1[6], row1[5], row1[4], row1[3], row1[2], row1[1], row1[0]};
    end
  end

  always_ff @(posedge weight1_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_weight2 <= '0;
    end else begin
      out_weight2 <= {row1[3], row1[2], row1[1], row1[0]};
    end
  end

  assign out_weight = {out_weight2, out_weight01};

  // Look up nodes 2j and 2j+1
  for (genvar i = 0; i < 2; i++) begin : g_table
    logic        men;
    logic        ren;
    logic [15:0] entry;

    assign tanh_entry[i] = entry;

    assign tanh_addr[i] = table_access[i] ? table_entry : hidden[2*tanh_pair+i][11:4];
    assign men          = tanh_read || table_access[i];
    assign ren          = tanh_read || (table_access[i] && !table_write);

    nnt_sram_256x16 u_tanh (
      .clk      (clk),
      .men      (men),
      .wen      (table_access[i] && table_write),
      .ren      (ren),
      .addr     (tanh_addr[i]),
      .din      (table_wdata),
      .bm       (16'hFFFF),
      .dout     (tanh_dout[i]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm)
    );

    // Register the table output
    nnt_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (tanh_capture || table_capture[i] || bist_en),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= tanh_dout[i];
      end
    end

    assign table_rdata[i] = tanh_entry[i];

    // Compare BIST reads from the output register
    assign bist_dout[i] = tanh_entry[i];
  end

  // Carry the fractions and the pair alongside the lookup
  nnt_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (tanh_read),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction1 <= '0;
      pair1     <= '0;
    end else begin
      fraction1[0] <= hidden[2*tanh_pair][3:0];
      fraction1[1] <= hidden[2*tanh_pair+1][3:0];
      pair1        <= tanh_pair;
    end
  end

  nnt_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (tanh_capture),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction2 <= '0;
      pair2     <= '0;
    end else begin
      fraction2 <= fraction1;
      pair2     <= pair1;
    end
  end

  // Interpolate and select the output weights of the pair
  nnt_clock_gate u_y_gate (
    .clk        (clk),
    .enable     (y_load),
    .test_enable(test_enable),
    .gated_clk  (y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y          <= '0;
      mac_weight <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        y[i] <= interpolate(tanh_entry[i], fraction2[i]);
        for (int o = 0; o < 3; o++) begin
          mac_weight[i][o] <= out_weight[o][2*pair2+i];
        end
      end
    end
  end

  // Accumulate even nodes in A and odd nodes in B
  nnt_clock_gate u_mac_gate (
    .clk        (clk),
    .enable     (head_mac),
    .test_enable(test_enable),
    .gated_clk  (mac_clk)
  );

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        for (int o = 0; o < 3; o++) begin
          half_sum[i][o] <= (head_first ? 24'd0 : half_sum[i][o])
                            + 24'(signed'(mac_weight[i][o]) * signed'(y[i]));
        end
      end
    end
  end

  // Add the half-sums and shift
  // Take the bias after the shift, since Bo << S passes the shift unchanged. The half-sums stay within 2^22,
  // so none of the 25-bit saturating adds of the definition can clip.
  nnt_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (head_sum),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      total[o]         = 25'(signed'(half_sum[0][o])) + 25'(signed'(half_sum[1][o]));
      shifted_next[o]  = signed'(total[o]) >>> out_shift;
      round_source[o]  = {total[o][14:0], 1'b0};
      round_next[o]    = round_source[o][out_shift];
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted    <= '0;
      round_bits <= '0;
    end else begin
      shifted    <= shifted_next;
      round_bits <= round_next;
    end
  end

  // Round, add the bias and saturate
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      rounded[o] = shifted[o] + 25'(signed'(out_bias[o])) + 25'(round_bits[o]);
    end
  end

  assign z     = saturate(rounded[0], 12);
  assign theta = 10'(saturate(rounded[1], 10));
  assign fake  = (rounded[2][24] ? 8'd0 : (|rounded[2][23:8] ? 8'd255 : rounded[2][7:0]));

  function automatic logic [11:0] interpolate(input logic [15:0] entry, input logic [3:0] fraction);
    logic [7:0]  step;
    logic [12:0] sum;

    step = 8'(entry[15:12] * fraction) + 8'd2;
    sum  = 13'(signed'(entry[11:0])) + 13'(step[7:2]);
    if (sum[12] != sum[11]) begin
      return {sum[12], {11{!sum[12]}}};
    end
    return sum[11:0];
  endfunction

  function automatic logic [11:0] saturate(input logic [24:0] value, input int bits);
    logic [24:0] high;
    logic [24:0] low;

    high = 25'((1 << (bits - 1)) - 1);
    low  = ~high;
    if (signed'(value) > signed'(high)) begin
      return high[11:0];
    end
    if (signed'(value) < signed'(low)) begin
      return low[11:0];
    end
    return value[11:0];
  endfunction

endmodule
