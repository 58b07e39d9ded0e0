// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LEAD = 32;
  localparam int MARKER_BITS = 16;
  localparam int TAIL = 64;
  localparam int MAX_LENGTH = 4096;

  logic          clk_scan = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  int            length [CHAINS];
  int            cycles;
  int            longest;
  int            marker_at;
  logic          observed [CHAINS][2 * MAX_LENGTH + LEAD + MARKER_BITS + TAIL];
  int            failures;
  int            wrong;
  int            first_wrong;
  int            delay;
  int            misplaced [CHAINS];
  int            first_misplaced [CHAINS];

  // One scan clock on both clock ports, 40 ns
  always #20 clk_scan = ~clk_scan;

  nnt_slice dut (
    .clk_core     (clk_scan),
    .clk_ahb      (clk_scan),
    .rst_core_n   (1'b1),
    .rst_ahb_n    (1'b1),
    .trk_valid    (1'b0),
    .trk_data     ('0),
    .res_valid    (),
    .res_z        (),
    .res_theta    (),
    .res_fake     (),
    .res_track_id (),
    .res_expert   (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_en      (1'b0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );

  // The marker carries the chain number, so that two crossed chains also fail
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {4'b1101, 4'(chain), 8'b0110_0101};
  endfunction

  // Pattern 0011 repeated, with the marker behind a first full flush
  function automatic bit stream(int chain, int cycle);
    logic [MARKER_BITS-1:0] word;
    if (cycle >= marker_at && cycle < marker_at + MARKER_BITS) begin
      word = marker(chain);
      return word[MARKER_BITS - 1 - (cycle - marker_at)];
    end
    return (cycle % 4) >= 2;
  endfunction

  // Find the marker at the scan output and return the clocks that it took
  // The search starts at the marker's own input cycle, so the flops' start states never match.
  function automatic int marker_delay(int chain);
    logic [MARKER_BITS-1:0] word;
    logic [MARKER_BITS-1:0] expected;
    expected = marker(chain);
    word = '0;
    for (int cycle = marker_at; cycle < cycles; cycle++) begin
      word = {word[MARKER_BITS-2:0], observed[chain][cycle]};
      if (cycle >= marker_at + MARKER_BITS - 1 && word == expected) begin
        return cycle - (MARKER_BITS - 1) - marker_at;
      end
    end
    return -1;
  endfunction

  // Compare one flop with the bit that the shift left at its place in its chain
  task automatic check_flop(input int chain, input int position, input int shifted, input logic value);
    if (value !== logic'(stream(chain, shifted - 1 - position))) begin
      if (misplaced[chain] == 0) begin
        first_misplaced[chain] = position;
      end
      misplaced[chain]++;
    end
  endtask

  `include "scan_chain_order.svh"

  initial begin
    // Read the chain lengths of the scan report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan: chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    marker_at = longest + LEAD;
    cycles = marker_at + longest + MARKER_BITS + TAIL;
    $display("scan: shifting %0d clocks through %0d chains, the longest of %0d flops", cycles, CHAINS, longest);

    // Sample each output and drive each input at the falling edge, half a period from the shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream(chain, cycle);
      end
    end

    // Check that every flop holds its bit, so that each chain runs in the order of the report
    for (int chain = 0; chain < CHAINS; chain++) begin
      misplaced[chain] = 0;
      first_misplaced[chain] = -1;
    end
    check_order(cycles - 1);

    // Compare every output bit with its input a chain length earlier
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first_wrong = -1;
      delay = marker_delay(chain);
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== logic'(stream(chain, cycle - length[chain]))) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0 && delay == length[chain] && misplaced[chain] == 0) begin
        $display("scan: chain %2d  %4d flops  marker after %4d clocks  %0d bits compared  order as reported  PASS",
                 chain, length[chain], delay, cycles - length[chain]);
      end else begin
        failures++;
        $display("scan: chain %2d  %4d flops  marker after %4d clocks  %0d of %0d bits wrong from clock %0d  %0d flops out of order from %0d  FAIL",
                 chain, length[chain], delay, wrong, cycles - length[chain], first_wrong, misplaced[chain],
                 first_misplaced[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan chains do not shift");
    end
    $finish;
  end

endmodule
