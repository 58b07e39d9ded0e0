// Track preprocessing

module nnt_preproc (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         crossing_load,
  input  logic [160:0] track,
  input  logic [23:0]  thresh,
  output logic [9:0]   distance [9],
  output logic [6:0]   drift [9],
  output logic [9:0]   combined [9],
  output logic [8:0]   hit,
  output logic [4:0]   expert
);

  logic signed [8:0] phi;
  logic signed [7:0] curv;
  logic signed [8:0] crossing [9];
  logic              crossing_clk;
  logic [7:0]        curv_magnitude;
  logic [1:0]        curv_class;
  logic              axial_missing;
  logic [2:0]        stereo_missing;
  logic [1:0]        stereo_class;

  function automatic logic [9:0] sat10(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'h1FF;
    end else if (value < -12'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  assign phi  = track[152:144];
  assign curv = track[160:153];

  // Register the crossing of each superlayer in the first clock
  nnt_clock_gate u_crossing_gate (
    .clk        (clk),
    .enable     (crossing_load),
    .test_enable(scan_en),
    .gated_clk  (crossing_clk)
  );

  for (genvar s = 0; s < 9; s++) begin : g_crossing
    localparam logic signed [15:0] RADIUS = 16'(16 + 6 * s);

    logic signed [15:0] scaled;

    // Round half up; the sum stays within 15 bits and the crossing within 9
    assign scaled = 16'(curv) * RADIUS + (16'(phi) <<< 4) + 16'sd32;

    always_ff @(posedge crossing_clk) begin
      crossing[s] <= 9'(scaled >>> 6);
    end
  end

  // Form the three features of each superlayer; the drift feature leaves in units of 8
  for (genvar s = 0; s < 9; s++) begin : g_feature
    logic signed [7:0]  wire_offset;
    logic [5:0]         drift_time;
    logic               right;
    logic signed [11:0] offset;
    logic signed [6:0]  signed_time;
    logic signed [11:0] sum;

    assign wire_offset = track[16*s +: 8];
    assign drift_time  = track[16*s+8 +: 6];
    assign right       = track[16*s+14];
    assign hit[s]      = track[16*s+15];

    assign offset      = (12'(wire_offset) - 12'(crossing[s])) <<< 2;
    assign signed_time = right ? 7'(drift_time) : -7'(drift_time);
    assign sum         = offset + (12'(signed_time) <<< 3);

    assign distance[s] = sat10(offset);
    assign drift[s]    = signed_time;
    assign combined[s] = sat10(sum);
  end

  // Classify the curvature against the thresholds
  assign curv_magnitude = curv[7] ? 8'(-curv) : 8'(curv);
  assign curv_class     = 2'(curv_magnitude >= thresh[7:0])
                        + 2'(curv_magnitude >= thresh[15:8])
                        + 2'(curv_magnitude >= thresh[23:16]);

  // Classify the missing superlayers
  assign axial_missing  = !(hit[0] && hit[2] && hit[4] && hit[6] && hit[8]);
  assign stereo_missing = 3'(!hit[1]) + 3'(!hit[3]) + 3'(!hit[5]) + 3'(!hit[7]);
  assign stereo_class   = stereo_missing[2] ? 2'd3 : stereo_missing[1:0];

  assign expert = {axial_missing, stereo_class, curv_class};

endmodule
