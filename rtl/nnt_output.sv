// Result register

module nnt_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_load,
  input  logic [11:0] z,
  input  logic [9:0]  theta,
  input  logic [7:0]  fake,
  input  logic [6:0]  track_id,
  input  logic [4:0]  expert,
  output logic        res_valid,
  output logic [11:0] res_z,
  output logic [9:0]  res_theta,
  output logic [7:0]  res_fake,
  output logic [6:0]  res_track_id,
  output logic [4:0]  res_expert
);

  logic result_clk;

  // Pulse the valid for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  // Hold the fields until the next result
  nnt_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_z        <= '0;
      res_theta    <= '0;
      res_fake     <= '0;
      res_track_id <= '0;
      res_expert   <= '0;
    end else begin
      res_z        <= z;
      res_theta    <= theta;
      res_fake     <= fake;
      res_track_id <= track_id;
      res_expert   <= expert;
    end
  end

endmodule
