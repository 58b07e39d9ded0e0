// Track input stage

module nnt_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // west bus
  input  logic         trk_valid,
  input  logic [167:0] trk_data,

  // settings
  input  logic         enable,
  input  logic         bist_en,
  input  logic [23:0]  thresh,

  // launch register
  input  logic         launch_take,
  output logic         launch_full,
  output logic [269:0] launch_features,
  output logic [8:0]   launch_hit,
  output logic [4:0]   launch_expert,
  output logic [6:0]   launch_id,

  // status
  output logic         capture_full,
  output logic         drop_input,
  output logic         drop_launch
);

  logic [3:0]   stage;
  logic         capture_free;
  logic         accept;
  logic         bist_mode;
  logic         capture_clk;
  logic [167:0] track;
  logic [9:0]   distance [9];
  logic [6:0]   drift [9];
  logic [9:0]   combined [9];
  logic [8:0]   hit;
  logic [4:0]   expert;
  logic         leave;
  logic         move;
  logic         launch_clk;
  logic [9:0]   launch_distance [9];
  logic [6:0]   launch_drift [9];
  logic [9:0]   launch_combined [9];

  // Register the BIST mode pin
  // The copy keeps the mode's case analysis off the capture and launch clock
  // gates, which would otherwise leave their registers without a clock in the
  // bist mode's timing. The pin is static, so the one clock of delay changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= bist_en;
    end
  end

  // Accept a track once the previous one leaves preprocessing
  assign capture_free = !(stage[0] || stage[1] || stage[2]);
  assign accept       = trk_valid && enable && !bist_mode && capture_free;

  // Count the four clocks of preprocessing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], accept};
    end
  end

  assign capture_full = stage != 4'd0;

  // Capture an accepted track
  nnt_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    track <= trk_data;
  end

  // Preprocess the captured track
  nnt_preproc u_preproc (
    .clk          (clk),
    .scan_en      (scan_en),
    .crossing_load(stage[0]),
    .track        (track[160:0]),
    .thresh       (thresh),
    .distance     (distance),
    .drift        (drift),
    .combined     (combined),
    .hit          (hit),
    .expert       (expert)
  );

  // Move into the launch register unless it stays full
  assign leave       = stage[3];
  assign move        = leave && (!launch_full || launch_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_full <= 1'b0;
    end else if (move) begin
      launch_full <= 1'b1;
    end else if (launch_take) begin
      launch_full <= 1'b0;
    end
  end

  nnt_clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_hit    <= hit;
    launch_expert <= expert;
    launch_id     <= track[167:161];
  end

  // Hold the drift feature in units of 8 and scale it on the way out
  for (genvar s = 0; s < 9; s++) begin : g_launch
    always_ff @(posedge launch_clk) begin
      launch_distance[s] <= distance[s];
      launch_drift[s]    <= drift[s];
      launch_combined[s] <= combined[s];
    end

    assign launch_features[(3*s)*10 +: 10]   = launch_distance[s];
    assign launch_features[(3*s+1)*10 +: 10] = {launch_drift[s], 3'b000};
    assign launch_features[(3*s+2)*10 +: 10] = launch_combined[s];
  end

  // Register the drops for the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_input  <= 1'b0;
      drop_launch <= 1'b0;
    end else begin
      drop_input  <= trk_valid && !accept;
      drop_launch <= leave && launch_full && !launch_take;
    end
  end

endmodule
