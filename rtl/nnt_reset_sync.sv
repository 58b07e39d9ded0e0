// Reset synchronizer

module nnt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Bypass the flops in scan mode so that the tester drives every reset from the port
  assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
