// Lane multiply-accumulate

module nnt_lane #(
  parameter bit NARROW  = 1'b0,
  parameter bit INIT    = 1'b0,
  parameter bit PARTNER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // operand registers
  input  logic             weight_load,
  input  logic [2:0]       weight_select,
  input  logic [2:0][7:0]  weight_in,
  input  logic             act_load,
  input  logic [2:0]       act_select,
  input  logic [2:0][11:0] act_in,

  // accumulator
  input  logic             acc_load,
  input  logic             acc_first,
  input  logic             acc_init,
  input  logic [11:0]      init_value,

  // layer boundary
  input  logic [3:0]       fin_shift,
  input  logic             fin_narrow,
  input  logic             fin_bias,
  input  logic             fin_partner,
  input  logic [23:0]      partner_acc,
  output logic [23:0]      acc,
  output logic [11:0]      result
);

  logic               weight_clk;
  logic               act_clk;
  logic               acc_clk;
  logic [7:0]         weight_next;
  logic [11:0]        act_next;
  logic signed [7:0]  weight;
  logic signed [11:0] act;
  logic signed [19:0] product;
  logic signed [23:0] base;
  logic signed [24:0] total;
  logic signed [24:0] shifted;
  logic [12:0]        sign_run;
  logic               fits13;
  logic signed [12:0] clamped;
  logic [15:0]        round_source;
  logic               round_bit;
  logic signed [13:0] bias;
  logic signed [13:0] biased;
  logic               fits12;
  logic [11:0]        wide_result;

  // Gate each register group by its own load
  nnt_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (weight_load),
    .test_enable(test_enable),
    .gated_clk  (weight_clk)
  );

  nnt_clock_gate u_act_gate (
    .clk        (clk),
    .enable     (act_load),
    .test_enable(test_enable),
    .gated_clk  (act_clk)
  );

  nnt_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_load),
    .test_enable(test_enable),
    .gated_clk  (acc_clk)
  );

  // Select operands
  always_comb begin
    weight_next = '0;
    act_next    = '0;
    for (int i = 0; i < 3; i++) begin
      weight_next = weight_next | (weight_in[i] & {8{weight_select[i]}});
      act_next    = act_next | (act_in[i] & {12{act_select[i]}});
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= weight_next;
    end
  end

  always_ff @(posedge act_clk or negedge rst_n) begin
    if (!rst_n) begin
      act <= '0;
    end else begin
      act <= act_next;
    end
  end

  // Multiply and accumulate
  assign product = weight * act;

  if (INIT) begin : g_init
    always_comb begin
      if (!acc_first) begin
        base = acc;
      end else if (acc_init) begin
        base = {{5{init_value[11]}}, init_value, 7'd0};
      end else begin
        base = '0;
      end
    end
  end else begin : g_no_init
    assign base = acc_first ? '0 : acc;
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= base + 24'(product);
    end
  end

  // Add the partner half-sum
  if (PARTNER) begin : g_partner
    assign total = fin_partner ? 25'(signed'(acc)) + 25'(signed'(partner_acc)) : 25'(signed'(acc));
  end else begin : g_no_partner
    assign total = 25'(signed'(acc));
  end

  // Shift and clamp to 13 bits
  // A value beyond 13 bits saturates whatever bias and rounding follow, so only 13 bits go on to the add.
  assign shifted = total >>> fin_shift;

  always_comb begin
    sign_run[12] = 1'b1;
    for (int j = 11; j >= 0; j--) begin
      sign_run[j] = sign_run[j+1] && total[12+j] == total[24];
    end
  end

  assign fits13  = fin_shift >= 4'd12 || sign_run[fin_shift];
  assign clamped = fits13 ? shifted[12:0] : {total[24], {12{!total[24]}}};

  // Round half up and add the bias
  // Adding the bias after the shift gives the same sum, since bias << S passes the shift unchanged. The
  // accumulators that the schedule produces keep every sum inside 25 bits, so the saturating adds of the
  // definition never clip.
  assign round_source = {total[14:0], 1'b0};
  assign round_bit    = round_source[fin_shift];
  assign bias         = fin_bias ? 14'(weight) : '0;
  assign biased       = 14'(clamped) + bias + 14'(round_bit);

  // Saturate to the activation width
  assign fits12      = &biased[13:11] || !(|biased[13:11]);
  assign wide_result = fits12 ? biased[11:0] : {biased[13], {11{!biased[13]}}};

  if (NARROW) begin : g_narrow
    logic        fits8;
    logic [11:0] narrow_result;

    assign fits8         = &biased[13:7] || !(|biased[13:7]);
    assign narrow_result = fits8 ? biased[11:0] : {{5{biased[13]}}, {7{!biased[13]}}};
    assign result        = fin_narrow ? narrow_result : wide_result;
  end else begin : g_wide
    assign result = wide_result;
  end

endmodule
