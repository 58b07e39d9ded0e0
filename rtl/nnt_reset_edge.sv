// Reset copy on clock edges

module nnt_reset_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_edge_n
);

  logic first;
  logic second;

  // Catch the reset at once in the first flop only, which is the synchronizer's first stage. The second
  // flop has no clear, so the copy both asserts and releases just after an edge of this clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second <= first;
  end

  // Bypass the flops in scan mode so that the tester drives every reset from the port
  // The bypass is a kit multiplexer, so that the raw reset stays behind the select. Synthesis may rebuild a
  // free multiplexer with a second path that passes the raw reset round the select, and in functional mode
  // that path would reach the logic of the other domain between clock edges.
  sg13g2_mux2_1 u_bypass (
    .A0(second),
    .A1(rst_n),
    .S (scan_mode),
    .X (rst_edge_n)
  );

endmodule
