// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam int OUTPUTS = 11;
  localparam real UNKNOWN_NS = 1.0;
  // Every flop clears asynchronously or at the first edge of its clock in reset, so the check starts one
  // clk_ahb period into the reset, once both clocks have had an edge
  localparam real SETTLE_NS = 20.0;
  localparam int CLOCKS_AFTER = 64;

  logic         clk_core = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_ahb_n = 1'bx;

  wire          res_valid;
  wire  [11:0]  res_z;
  wire  [9:0]   res_theta;
  wire  [7:0]   res_fake;
  wire  [6:0]   res_track_id;
  wire  [4:0]   res_expert;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [15:0]  scan_out;
  wire          bist_done;
  wire          bist_fail;

  real          reset_ns;
  real          release_at;
  real          check_from;
  real          end_at;
  real          known_from [OUTPUTS];
  int           unknown_samples [OUTPUTS];
  real          first_unknown [OUTPUTS];
  string        unknown_value [OUTPUTS];
  int           samples;
  real          core_acts_at = -1.0;
  real          ahb_acts_at = -1.0;
  int           failures;

  string        names [OUTPUTS] = '{"res_valid", "res_z", "res_theta", "res_fake", "res_track_id",
                                    "res_expert", "ahb_hreadyout", "ahb_hresp", "bist_done", "bist_fail",
                                    "scan_out"};

  // Both clocks run from the start
  always #3.93 clk_core = ~clk_core;
  always #10.0 clk_ahb = ~clk_ahb;

  nnt_slice dut (
    .clk_core     (clk_core),
    .clk_ahb      (clk_ahb),
    .rst_core_n   (rst_core_n),
    .rst_ahb_n    (rst_ahb_n),
    .trk_valid    (1'b0),
    .trk_data     ('0),
    .res_valid    (res_valid),
    .res_z        (res_z),
    .res_theta    (res_theta),
    .res_fake     (res_fake),
    .res_track_id (res_track_id),
    .res_expert   (res_expert),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bist_en      (1'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Read a control output by its index
  function automatic string output_value(int index);
    case (index)
      0:  return $sformatf("%b", res_valid);
      1:  return $sformatf("%b", res_z);
      2:  return $sformatf("%b", res_theta);
      3:  return $sformatf("%b", res_fake);
      4:  return $sformatf("%b", res_track_id);
      5:  return $sformatf("%b", res_expert);
      6:  return $sformatf("%b", ahb_hreadyout);
      7:  return $sformatf("%b", ahb_hresp);
      8:  return $sformatf("%b", bist_done);
      9:  return $sformatf("%b", bist_fail);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  function automatic bit output_known(int index);
    case (index)
      0:  return !$isunknown(res_valid);
      1:  return !$isunknown(res_z);
      2:  return !$isunknown(res_theta);
      3:  return !$isunknown(res_fake);
      4:  return !$isunknown(res_track_id);
      5:  return !$isunknown(res_expert);
      6:  return !$isunknown(ahb_hreadyout);
      7:  return !$isunknown(ahb_hresp);
      8:  return !$isunknown(bist_done);
      9:  return !$isunknown(bist_fail);
      default: return !$isunknown(scan_out);
    endcase
  endfunction

  // Drive both resets low before the first clock edge, then release them together
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 60.0;
    end
    release_at = UNKNOWN_NS + reset_ns;
    check_from = UNKNOWN_NS + (reset_ns < SETTLE_NS ? reset_ns : SETTLE_NS);
    end_at = release_at + CLOCKS_AFTER * 7.86;
    $display("reset: resets unknown to %0.1f ns, low for %0.1f ns, released at %0.1f ns", UNKNOWN_NS, reset_ns,
             release_at);
    $display("reset: outputs checked every nanosecond from %0.1f ns to %0.1f ns (%0d core clocks after release)",
             check_from, end_at, CLOCKS_AFTER);
    #(UNKNOWN_NS);
    if (reset_ns > 0.0) begin
      rst_core_n = 1'b0;
      rst_ahb_n = 1'b0;
      #(reset_ns);
    end
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
  end

  // Note the third edge of each clock after the release, the first at which its domain acts
  initial begin
    wait (rst_core_n === 1'b1);
    repeat (3) @(posedge clk_core);
    core_acts_at = $realtime;
  end

  initial begin
    wait (rst_ahb_n === 1'b1);
    repeat (3) @(posedge clk_ahb);
    ahb_acts_at = $realtime;
  end

  // Sample the control outputs
  initial begin
    samples = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = -1.0;
      unknown_samples[index] = 0;
      first_unknown[index] = -1.0;
    end
    #0.5;
    while ($realtime < end_at) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_known(index)) begin
          if (known_from[index] < 0.0) begin
            known_from[index] = $realtime;
          end
        end else begin
          known_from[index] = -1.0;
          if ($realtime >= check_from) begin
            unknown_samples[index]++;
            if (first_unknown[index] < 0.0) begin
              first_unknown[index] = $realtime;
              unknown_value[index] = output_value(index);
            end
          end
        end
      end
      samples++;
      #1.0;
    end

    // Report each output
    $display("reset: the core domain acts from %0.2f ns and the AHB side from %0.2f ns", core_acts_at,
             ahb_acts_at);
    failures = 0;
    if (core_acts_at < 0.0 || ahb_acts_at < 0.0) begin
      failures++;
      $display("reset: the window ended before both domains acted  FAIL");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("reset: %s known from %0.1f ns  PASS", names[index], known_from[index]);
      end else begin
        failures++;
        $display("reset: %s unknown in %0d samples, first at %0.1f ns as %s  FAIL", names[index],
                 unknown_samples[index], first_unknown[index], unknown_value[index]);
      end
    end
    if (failures == 0) begin
      $display("RESET PASS %0d outputs known in %0d samples", OUTPUTS, samples);
    end else begin
      $display("RESET FAIL %0d of %0d outputs unknown after the reset", failures, OUTPUTS);
      $error("control outputs unknown after the reset");
    end
    $finish;
  end

endmodule
