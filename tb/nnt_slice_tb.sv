// nnt_slice top-level testbench

`timescale 1ns / 1ps

module nnt_slice_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL        = 16'hC000;
  localparam logic [15:0] ADDR_STATUS      = 16'hC004;
  localparam logic [15:0] ADDR_THRESH      = 16'hC008;
  localparam logic [15:0] ADDR_SHIFTS      = 16'hC00C;
  localparam logic [15:0] ADDR_TRACK_COUNT = 16'hC010;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'hC014;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'hC018;
  localparam logic [15:0] ADDR_TANH_A      = 16'h8000;
  localparam logic [15:0] ADDR_TANH_B      = 16'h8400;
  localparam logic [15:0] ADDR_RECIP       = 16'h8800;
  localparam logic [31:0] THRESH_RESET     = 32'h0060_3010;
  localparam logic [31:0] SHIFTS_RESET     = 32'h0876_7876;

  // Slice timing in clk_core cycles
  localparam int INTERVAL         = 32;
  localparam int ENTRY_SLOT       = 29;
  localparam int CAPTURE_CLOCKS   = 4;
  localparam int ENGINE_CLOCKS    = 80;
  localparam int LATENCY_LIMIT    = 120;
  localparam int BIST_CLOCKS      = 10 * 512;
  localparam int BIST_LIMIT       = 6000;
  localparam int AHB_WAIT_MAX     = 12;

  // Bench timing
  localparam real RESET_NS      = 60.0;
  localparam real AHB_PERIOD_NS = 20.0;
  localparam real AHB_PHASE_NS  = 3.377;
  localparam real AHB_DRIVE_NS  = 1.0;
  localparam real AHB_EVENT_NS  = 5.0;
  localparam real WATCHDOG_NS   = 5.0e6;
  localparam int  AHB_STUCK_LIMIT = 200;
  localparam int  ERROR_LIMIT    = 20;

  // AHB responses as the bench records them
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n = 1'b0;
  logic         trk_valid = 1'b0;
  logic [167:0] trk_data = '0;
  logic         res_valid;
  logic [11:0]  res_z;
  logic [9:0]   res_theta;
  logic [7:0]   res_fake;
  logic [6:0]   res_track_id;
  logic [4:0]   res_expert;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_en = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  nnt_slice dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .res_valid     (res_valid),
    .res_z         (res_z),
    .res_theta     (res_theta),
    .res_fake      (res_fake),
    .res_track_id  (res_track_id),
    .res_expert    (res_expert),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Clocks
  real period_ns = 7.86;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Keep the clk_ahb phase off the clk_core grid so that no two edges of the clocks ever meet
  initial begin
    #(AHB_PHASE_NS);
    forever #(AHB_PERIOD_NS / 2.0) clk_ahb = ~clk_ahb;
  end

  // Reporting
  string test_name = "workload";
  int    error_total = 0;

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    error_total++;
    if (error_total == 1) $display("BENCH FAIL");
    $error("[%0.1f ns] %s: %s", $realtime, test_name, message);
    if (error_total >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Vector files
  string        cases_dir = "tests/cases";
  logic [47:0]  mem_words [0:4095];
  logic [31:0]  cfg_words [0:1];
  logic [171:0] track_words [0:255];
  logic [43:0]  expect_words [0:255];
  logic [31:0]  shift_words [0:255];
  int           mem_total = 0;
  int           track_total = 0;
  logic [41:0]  expect_of_id [0:127];
  bit           id_known [0:127];
  bit           expert_used [0:31];
  int           usable[$];

  task automatic load_case(string name, bit sweep);
    string folder;
    void'($value$plusargs("cases=%s", cases_dir));
    folder = {cases_dir, "/", name, "/"};
    foreach (mem_words[i]) mem_words[i] = '1;
    foreach (track_words[i]) track_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    foreach (shift_words[i]) shift_words[i] = '1;
    foreach (id_known[i]) id_known[i] = 1'b0;
    $readmemh({folder, "mem.hex"}, mem_words);
    $readmemh({folder, "cfg.hex"}, cfg_words);
    $readmemh({folder, "tracks.hex"}, track_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    if (sweep) $readmemh({folder, "shifts.hex"}, shift_words);

    // Count the entries up to the end marker and the unused tails
    mem_total = 0;
    while (mem_total < 4096 && mem_words[mem_total] != 48'hFFFF_FFFF_FFFF) mem_total++;
    track_total = 0;
    while (track_total < 256 && !track_words[track_total][171]) track_total++;
    if (mem_total == 0 || mem_total == 4096) fail($sformatf("%smem.hex has no end marker", folder));
    if (track_total == 0 || expect_words[track_total - 1][43] || !expect_words[track_total][43])
      fail($sformatf("%stracks.hex and expect.hex differ in length", folder));
    if (sweep && (shift_words[track_total - 1][31] || !shift_words[track_total][31]))
      fail($sformatf("%stracks.hex and shifts.hex differ in length", folder));

    // Index the expected results by track ID
    for (int i = 0; i < track_total; i++) begin
      logic [6:0] id;
      id = track_words[i][167:161];
      if (expect_words[i][41:35] != id) fail($sformatf("line %0d of expect.hex is not for track %0d", i, id));
      if (id_known[id]) fail($sformatf("track ID %0d appears twice in %s", id, folder));
      id_known[id] = 1'b1;
      expect_of_id[id] = expect_words[i][41:0];
    end
    note($sformatf("vector set %s: %0d memory writes, %0d tracks", name, mem_total, track_total));
  endtask

  // Keep the tracks of some expert sets (-1 for all), so that a run loads only those sets
  function automatic void use_experts(int experts[$]);
    foreach (expert_used[e]) expert_used[e] = experts[0] < 0;
    foreach (experts[i]) if (experts[i] >= 0) expert_used[experts[i]] = 1'b1;
    usable.delete();
    for (int i = 0; i < track_total; i++)
      if (expert_used[expect_words[i][34:30]]) usable.push_back(i);
  endfunction

  function automatic logic [167:0] track_at(int n);
    return track_words[usable[n % usable.size()]][167:0];
  endfunction

  // Rows 11 to 15, unused slots and the reciprocal entries outside 16 to 144 are never read
  function automatic bit write_needed(bit [15:0] addr);
    int row;
    int bank;
    if (addr >= ADDR_RECIP) return addr[9:2] >= 16 && addr[9:2] <= 144;
    if (is_table(addr)) return 1'b1;
    row = addr[14:6] % 16;
    bank = addr[5:3];
    if (!expert_used[addr[14:10]] || row >= 11) return 1'b0;
    if (row == 1) return !addr[2];
    if (row == 8) return !addr[2] || bank == 0;
    if (row == 10) return bank < 4;
    return 1'b1;
  endfunction

  // Core-domain reference: input stage, engine occupancy and registers
  // A loose track has undefined result values, so only its ID, expert and timing are checked
  typedef struct {
    logic [6:0] id;
    longint     sampled;
    longint     due;
    bit         loose;
  } flight_t;

  longint      core_edge = 0;
  realtime     core_edge_time = 0.0;
  int          core_up = 0;
  int          slot_zero_edge = 2;
  int          first_track_edge = 3;
  bit          core_checks_on = 1'b0;
  bit          sampled_valid;
  logic [167:0] sampled_data;
  bit          sampled_bist_en;
  bit          model_enable = 1'b0;
  bit          enable_settling = 1'b0;
  bit          capture_full = 1'b0;
  longint      capture_free_edge = 0;
  flight_t     capture_entry;
  bit          launch_full = 1'b0;
  flight_t     launch_entry;
  flight_t     flights[$];
  int unsigned expect_tracks = 0;
  int unsigned expect_drops = 0;
  int unsigned expect_errors = 0;
  logic [31:0] model_ctrl = '0;
  logic [31:0] model_thresh = THRESH_RESET;
  logic [31:0] model_shifts = SHIFTS_RESET;
  int          bist_state = 0;
  bit          bist_fail_due = 1'b0;
  longint      result_edges[$];
  longint      latency_worst = 0;
  longint      latency_best = 0;
  logic [41:0] held_result = '0;
  bit          last_res_valid = 1'b0;
  bit          outputs_loose = 1'b0;

  function automatic int slot_at(int up);
    if (up < slot_zero_edge) return -1;
    return (up - slot_zero_edge) % INTERVAL;
  endfunction

  function automatic void clear_core_model();
    capture_full = 1'b0;
    launch_full = 1'b0;
    flights.delete();
    expect_tracks = 0;
    expect_drops = 0;
    expect_errors = 0;
    model_enable = 1'b0;
    model_ctrl = '0;
    model_thresh = THRESH_RESET;
    model_shifts = SHIFTS_RESET;
    bist_state = 0;
    bist_fail_due = 1'b0;
  endfunction

  function automatic void step_input_model();
    int slot;
    slot = slot_at(core_up);

    // Move the launch register into the engine
    if (launch_full && slot == ENTRY_SLOT) begin
      flight_t entry;
      entry = launch_entry;
      entry.due = core_edge + ENGINE_CLOCKS;
      flights.push_back(entry);
      launch_full = 1'b0;
    end

    // Move the capture register into the launch register
    if (capture_full && core_edge == capture_free_edge) begin
      capture_full = 1'b0;
      if (!launch_full) begin
        launch_full = 1'b1;
        launch_entry = capture_entry;
      end else begin
        expect_drops++;
      end
    end

    // Sample the west bus
    if (sampled_valid && core_up >= first_track_edge) begin
      if (enable_settling) fail("bench: a track was sampled while the enable was changing");
      if (model_enable && !sampled_bist_en && !capture_full) begin
        capture_full = 1'b1;
        capture_free_edge = core_edge + CAPTURE_CLOCKS;
        capture_entry.id = sampled_data[167:161];
        capture_entry.sampled = core_edge;
        capture_entry.due = 0;
        capture_entry.loose = 1'b0;
        if (!id_known[capture_entry.id]) fail($sformatf("bench: track %0d is not in the vector set", capture_entry.id));
      end else begin
        expect_drops++;
      end
    end
  endfunction

  function automatic void loosen_flights();
    foreach (flights[i]) flights[i].loose = 1'b1;
    capture_entry.loose = 1'b1;
    launch_entry.loose = 1'b1;
  endfunction

  function automatic bit core_idle();
    return !capture_full && !launch_full && flights.size() == 0;
  endfunction

  function automatic void check_result();
    flight_t     head;
    logic [41:0] expected;
    longint      latency;
    if (flights.size() == 0) begin
      fail($sformatf("result for track %0d with no track in flight", res_track_id));
      return;
    end
    head = flights.pop_front();
    expected = expect_of_id[head.id];
    latency = core_edge - head.sampled;
    if (head.due != core_edge)
      fail($sformatf("track %0d: result at latency %0d, expected %0d", head.id, latency, head.due - head.sampled));
    if (res_track_id != head.id)
      fail($sformatf("result carries track ID %0d, expected %0d", res_track_id, head.id));
    outputs_loose = head.loose;
    if (head.loose && {res_track_id, res_expert} != expected[41:30])
      fail($sformatf("track %0d: expert %0d, expected %0d", head.id, res_expert, expected[34:30]));
    else if (!head.loose && {res_track_id, res_expert, res_z, res_theta, res_fake} !== expected)
      fail($sformatf("track %0d: expert %0d z %0d theta %0d fake %0d, expected expert %0d z %0d theta %0d fake %0d",
                     head.id, res_expert, $signed(res_z), $signed(res_theta), res_fake, expected[34:30],
                     $signed(expected[29:18]), $signed(expected[17:8]), expected[7:0]));
    if (latency > LATENCY_LIMIT) fail($sformatf("track %0d: latency %0d above %0d", head.id, latency, LATENCY_LIMIT));
    if (latency > latency_worst) latency_worst = latency;
    if (latency_best == 0 || latency < latency_best) latency_best = latency;
    result_edges.push_back(core_edge);
    expect_tracks++;
  endfunction

  function automatic void check_core_outputs();
    logic [41:0] result;
    result = {res_track_id, res_expert, res_z, res_theta, res_fake};
    if ($isunknown({res_valid, res_track_id, res_expert, bist_done, bist_fail})
        || !outputs_loose && !res_valid && $isunknown(result)) begin
      fail("unknown value on a result or BIST output");
      return;
    end
    if (!rst_core_n) begin
      if (res_valid || result != '0) fail("result outputs not zero in core reset");
      if (bist_done || bist_fail) fail("bist_done or bist_fail high in core reset");
      held_result = '0;
      last_res_valid = 1'b0;
      outputs_loose = 1'b0;
      return;
    end

    if (res_valid) begin
      if (last_res_valid) fail("res_valid high for two cycles");
      check_result();
    end else begin
      if (result !== held_result) fail("result outputs changed without res_valid");
      while (flights.size() > 0 && flights[0].due <= core_edge) begin
        fail($sformatf("no result for track %0d at latency %0d", flights[0].id, flights[0].due - flights[0].sampled));
        void'(flights.pop_front());
      end
    end
    held_result = result;
    last_res_valid = res_valid;

    // Check the BIST pins
    if (bist_fail && !bist_done) fail("bist_fail high while bist_done is low");
    if (bist_fail && !bist_fail_due) fail("bist_fail is high");
    if (bist_state == 2 && !bist_fail && bist_fail_due) fail("bist_fail low after a run that read a stuck bit");
    if (bist_state == 0 && bist_done) fail("bist_done high with no BIST run");
    if (bist_state == 2 && !bist_done) fail("bist_done fell with no new start");
  endfunction

  // At each clk_core edge the outputs still show what the previous edge registered
  initial begin : core_monitor
    forever begin
      @(posedge clk_core);
      core_edge_time = $realtime;
      if (core_checks_on) check_core_outputs();
      core_edge++;
      sampled_valid = trk_valid;
      sampled_data = trk_data;
      sampled_bist_en = bist_en;
      if (!rst_core_n) begin
        core_up = 0;
        clear_core_model();
      end else begin
        core_up++;
        step_input_model();
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [15:0] addr;
    bit [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int           ahb_pushed = 0;
  int           ahb_taken = 0;
  int           ahb_finished = 0;
  int           ahb_resp_of [int];
  bit [31:0]    ahb_rdata_of [int];
  int           ahb_waits_of [int];
  realtime      ahb_taken_at [int];
  realtime      ahb_done_at [int];
  realtime      ahb_edges[$];
  bit           ahb_checks_on = 1'b0;
  bit           ahb_quiet = 1'b0;
  bit           ahb_data_phase = 1'b0;
  int           ahb_data_ticket = -1;
  int           hready_hold = 0;
  bit           hready_low = 1'b0;
  bit           ahb_reset_seen = 1'b0;
  realtime      last_reset_time = 0.0;
  realtime      data_phase_start = 0.0;

  assign ahb_hready = ahb_hreadyout & ~hready_low;

  always @(negedge rst_ahb_n) ahb_reset_seen = 1'b1;

  always @(negedge rst_ahb_n or negedge rst_core_n) last_reset_time = $realtime;

  function automatic bit nominal_clocks();
    return period_ns > 7.86 * 0.99 && period_ns < 7.86 * 1.01;
  endfunction

  function automatic void ahb_complete(int ticket, int resp, bit [31:0] rdata, int waits);
    if (ticket != ahb_finished) fail("bench: AHB transfers finished out of order");
    ahb_resp_of[ticket] = resp;
    ahb_rdata_of[ticket] = rdata;
    ahb_waits_of[ticket] = waits;
    ahb_done_at[ticket] = $realtime;
    ahb_finished++;
  endfunction

  // At each clk_ahb edge the master reads the response of the cycle that the edge ends, then drives the next one
  initial begin : ahb_master
    ahb_request_t current;
    ahb_request_t request;
    bit           presenting;
    bit           error_started;
    bit           in_reset;
    int           waits;
    presenting = 1'b0;
    error_started = 1'b0;
    waits = 0;
    forever begin
      @(posedge clk_ahb);
      ahb_edges.push_back($realtime);
      if (ahb_edges.size() > 64) void'(ahb_edges.pop_front());
      in_reset = !rst_ahb_n || ahb_reset_seen;
      ahb_reset_seen = 1'b0;

      // Check the response of the cycle that ends here
      if (ahb_checks_on && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) fail("unknown value on an AHB output");
      if (in_reset) begin
        if (!rst_ahb_n && ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0))
          fail("HREADYOUT low, HRESP high or HRDATA not zero in AHB reset");
        if (ahb_data_phase && ahb_hreadyout) begin
          ahb_complete(ahb_data_ticket, RESP_RESET, '0, waits);
          ahb_data_phase = 1'b0;
        end
        error_started = 1'b0;
      end else if (ahb_data_phase) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp) begin
            if (!error_started) fail($sformatf("ERROR response to %h without its first cycle", current.addr));
            if (ahb_hrdata != '0) fail("HRDATA not zero with an ERROR response");
            ahb_complete(ahb_data_ticket, RESP_ERROR, '0, waits);
          end else begin
            if (error_started) fail($sformatf("ERROR response to %h ended with HRESP low", current.addr));
            if (current.write && ahb_hrdata != '0) fail("HRDATA not zero with a write response");
            ahb_complete(ahb_data_ticket, RESP_OKAY, current.write ? '0 : ahb_hrdata, waits);
          end
          ahb_data_phase = 1'b0;
          error_started = 1'b0;
          if (waits > AHB_WAIT_MAX && nominal_clocks() && last_reset_time < data_phase_start)
            fail($sformatf("transfer to %h waits %0d clk_ahb cycles", current.addr, waits));
        end else begin
          if (ahb_hresp) begin
            if (error_started) fail($sformatf("first ERROR cycle to %h repeated", current.addr));
            error_started = 1'b1;
          end else if (error_started) begin
            fail($sformatf("ERROR response to %h ended with HREADYOUT low", current.addr));
            error_started = 1'b0;
          end
          if (ahb_hrdata != '0) fail("HRDATA not zero during wait states");
          waits++;
          if (waits > AHB_STUCK_LIMIT) begin
            fail($sformatf("transfer to %h never completes", current.addr));
            $display("BENCH FAIL");
            $finish;
          end
        end
      end else if (ahb_checks_on) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("HREADYOUT low or HRESP high with no transfer");
        if (ahb_hrdata != '0) fail("HRDATA not zero with no transfer");
      end

      // Take the address phase at this edge
      if (presenting && ahb_hready) begin
        request = ahb_queue.pop_front();
        ahb_taken_at[ahb_taken] = $realtime;
        if (request.sel && request.trans[1]) begin
          current = request;
          ahb_data_ticket = ahb_taken;
          ahb_data_phase = 1'b1;
          data_phase_start = $realtime;
          waits = 0;
          error_started = 1'b0;
        end else begin
          ahb_complete(ahb_taken, RESP_OKAY, '0, 0);
        end
        ahb_taken++;
      end

      // Drive the next address phase
      #(AHB_DRIVE_NS);
      hready_low = hready_hold > 0;
      if (hready_hold > 0) hready_hold--;
      presenting = ahb_queue.size() > 0;
      if (presenting) begin
        ahb_hsel = ahb_queue[0].sel;
        ahb_htrans = ahb_queue[0].trans;
        ahb_hwrite = ahb_queue[0].write;
        ahb_hsize = ahb_queue[0].size;
        ahb_haddr = ahb_queue[0].addr;
      end else if (ahb_quiet) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        // Idle cycles carry addresses that must be ignored: IDLE or BUSY to this slave, or any type to another
        ahb_hsel = 1'($urandom_range(0, 1));
        ahb_htrans = ahb_hsel ? 2'($urandom_range(0, 1)) : 2'($urandom_range(0, 3));
        ahb_hwrite = 1'($urandom_range(0, 1));
        ahb_hsize = 3'($urandom_range(0, 7));
        ahb_haddr = 16'($urandom());
      end

      // Drive the write data of the next cycle
      if (ahb_data_phase && current.write) ahb_hwdata = current.wdata;
      else if (!ahb_quiet) ahb_hwdata = $urandom();
    end
  end

  function automatic ahb_request_t transfer(bit write, bit [15:0] addr, bit [31:0] wdata = '0,
                                            bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    return request;
  endfunction

  function automatic int ahb_push(ahb_request_t request);
    ahb_queue.push_back(request);
    return ahb_pushed++;
  endfunction

  task automatic ahb_wait(int ticket);
    wait (ahb_finished > ticket);
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "reset";
    endcase
  endfunction

  // Check a response and count the ERRORs that the core decides
  function automatic void expect_resp(int ticket, int resp, string what);
    if (ahb_resp_of[ticket] != resp)
      fail($sformatf("%s: %s response, expected %s", what, resp_name(ahb_resp_of[ticket]), resp_name(resp)));
    if (resp == RESP_ERROR) expect_errors++;
  endfunction

  // Register and memory images
  bit [31:0] weight_image [int];
  bit [15:0] table_image [int];

  function automatic bit is_weight(bit [15:0] addr);
    return addr < 16'h8000;
  endfunction

  function automatic bit is_table(bit [15:0] addr);
    return addr >= 16'h8000 && addr < 16'h8C00;
  endfunction

  function automatic void note_write(bit [15:0] addr, bit [31:0] data);
    if (is_weight(addr)) weight_image[addr] = data;
    else if (is_table(addr)) table_image[addr] = data[15:0];
    else if (addr == ADDR_CTRL) model_ctrl = {31'b0, data[0]};
    else if (addr == ADDR_THRESH) model_thresh = {8'b0, data[23:0]};
    else if (addr == ADDR_SHIFTS) model_shifts = {4'b0, data[27:0]};
  endfunction

  function automatic bit [31:0] image_of(bit [15:0] addr);
    if (is_weight(addr)) return weight_image.exists(addr) ? weight_image[addr] : '0;
    if (is_table(addr)) return table_image.exists(addr) ? {16'b0, table_image[addr]} : '0;
    case (addr)
      ADDR_CTRL: return model_ctrl;
      ADDR_THRESH: return model_thresh;
      ADDR_SHIFTS: return model_shifts;
      ADDR_TRACK_COUNT: return expect_tracks;
      ADDR_DROP_COUNT: return expect_drops;
      ADDR_ERROR_COUNT: return expect_errors;
      default: return '0;
    endcase
  endfunction

  function automatic bit image_known(bit [15:0] addr);
    if (is_weight(addr)) return weight_image.exists(addr);
    if (is_table(addr)) return table_image.exists(addr);
    return 1'b1;
  endfunction

  // Single transfers
  task automatic write_word(bit [15:0] addr, bit [31:0] data, int resp = RESP_OKAY);
    int ticket;
    ticket = ahb_push(transfer(1'b1, addr, data));
    ahb_wait(ticket);
    expect_resp(ticket, resp, $sformatf("write %h to %h", data, addr));
    if (ahb_resp_of[ticket] == RESP_OKAY) note_write(addr, data);
  endtask

  task automatic read_word(bit [15:0] addr, output bit [31:0] data, input int resp = RESP_OKAY);
    int ticket;
    ticket = ahb_push(transfer(1'b0, addr));
    ahb_wait(ticket);
    expect_resp(ticket, resp, $sformatf("read of %h", addr));
    data = ahb_rdata_of[ticket];
  endtask

  task automatic read_check(bit [15:0] addr, bit [31:0] expected);
    bit [31:0] data;
    read_word(addr, data);
    if (data != expected) fail($sformatf("read of %h gives %h, expected %h", addr, data, expected));
  endtask

  task automatic read_image(bit [15:0] addr);
    if (!image_known(addr)) fail($sformatf("bench: %h was never written", addr));
    read_check(addr, image_of(addr));
  endtask

  // Push pipelined transfers, then check every response in order
  task automatic run_batch(ahb_request_t requests[$], int responses[$], string what);
    int first;
    int last;
    first = ahb_pushed;
    foreach (requests[i]) last = ahb_push(requests[i]);
    ahb_wait(last);
    foreach (requests[i]) begin
      int ticket;
      ticket = first + i;
      expect_resp(ticket, responses[i], $sformatf("%s: %s of %h", what, requests[i].write ? "write" : "read",
                                                  requests[i].addr));
      if (!requests[i].sel || !requests[i].trans[1]) continue;
      if (ahb_resp_of[ticket] == RESP_OKAY && requests[i].write) note_write(requests[i].addr, requests[i].wdata);
      if (ahb_resp_of[ticket] == RESP_OKAY && !requests[i].write && image_known(requests[i].addr)
          && ahb_rdata_of[ticket] != image_of(requests[i].addr))
        fail($sformatf("%s: read of %h gives %h, expected %h", what, requests[i].addr, ahb_rdata_of[ticket],
                       image_of(requests[i].addr)));
    end
  endtask

  // Core-side timing: a drive point lies half a period after a clk_core edge
  task automatic core_cycles(int count);
    if (count == 0) return;
    repeat (count) @(posedge clk_core);
    #(period_ns * 0.5);
  endtask

  function automatic int next_slot();
    return slot_at(core_up + 1);
  endfunction

  task automatic wait_for_slot(int slot);
    while (next_slot() != slot) core_cycles(1);
  endtask

  task automatic send_track(int index);
    trk_valid = 1'b1;
    trk_data = track_at(index);
    core_cycles(1);
    trk_valid = 1'b0;
  endtask

  task automatic wait_core_idle(int limit = 400);
    int count;
    count = 0;
    while (!core_idle()) begin
      core_cycles(1);
      count++;
      if (count > limit) begin
        fail("tracks still in flight long after the last arrival");
        flights.delete();
        capture_full = 1'b0;
        launch_full = 1'b0;
      end
    end
    core_cycles(2);
  endtask

  // AHB-side timing points
  task automatic ahb_point(real offset = AHB_EVENT_NS);
    @(posedge clk_ahb);
    #(offset);
  endtask

  // Resets
  task automatic assert_resets(bit core, bit ahb);
    if (core) rst_core_n = 1'b0;
    if (ahb) rst_ahb_n = 1'b0;
  endtask

  task automatic release_resets(bit core, bit ahb);
    if (core) rst_core_n = 1'b1;
    if (ahb) rst_ahb_n = 1'b1;
  endtask

  task automatic pulse_resets(bit core, bit ahb);
    ahb_point();
    assert_resets(core, ahb);
    #(RESET_NS);
    release_resets(core, ahb);
  endtask

  task automatic check_register_defaults();
    read_check(ADDR_CTRL, '0);
    read_check(ADDR_STATUS, '0);
    read_check(ADDR_THRESH, THRESH_RESET);
    read_check(ADDR_SHIFTS, SHIFTS_RESET);
    read_check(ADDR_TRACK_COUNT, '0);
    read_check(ADDR_DROP_COUNT, '0);
    read_check(ADDR_ERROR_COUNT, '0);
  endtask

  // Both resets from the start state, at the minimum length. Pulse them twice: a synchronized reset net that
  // starts low in simulation never falls, so the first pulse only sets the synchronizers.
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    #(4 * AHB_PERIOD_NS);
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    core_checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    repeat (4) @(posedge clk_ahb);
    note("out of reset");
    check_register_defaults();
  endtask

  task automatic check_counters();
    read_image(ADDR_TRACK_COUNT);
    read_image(ADDR_DROP_COUNT);
    read_image(ADDR_ERROR_COUNT);
  endtask

  task automatic set_enable(bit value);
    enable_settling = 1'b1;
    write_word(ADDR_CTRL, {31'b0, value});
    model_enable = value;
    enable_settling = 1'b0;
  endtask

  task automatic load_memory();
    ahb_request_t requests[$];
    int responses[$];
    for (int i = 0; i < mem_total; i++) begin
      if (!write_needed(mem_words[i][47:32])) continue;
      requests.push_back(transfer(1'b1, mem_words[i][47:32], mem_words[i][31:0]));
      responses.push_back(RESP_OKAY);
    end
    run_batch(requests, responses, "memory load");
    note($sformatf("loaded %0d words for %0d tracks", requests.size(), usable.size()));
  endtask

  task automatic configure();
    write_word(ADDR_THRESH, cfg_words[0]);
    write_word(ADDR_SHIFTS, cfg_words[1]);
    read_image(ADDR_THRESH);
    read_image(ADDR_SHIFTS);
  endtask

  // Read STATUS until busy falls
  task automatic wait_not_busy();
    bit [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_word(ADDR_STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS shows busy long after the last track");
  endtask

  function automatic void report_figures(bit interval);
    if (result_edges.size() > 1 && interval) begin
      longint span;
      span = result_edges[result_edges.size() - 1] - result_edges[0];
      figure("interval_clocks", span / (result_edges.size() - 1));
      if (span % (result_edges.size() - 1) != 0) fail("results are not evenly spaced");
    end
    if (result_edges.size() > 0) figure("latency_clocks", latency_worst);
  endfunction

  // Runs

  task automatic run_stream(int gap, int count);
    int results_before;
    if (count == 0) count = usable.size();
    results_before = result_edges.size();
    ahb_quiet = 1'b1;
    core_cycles(64);
    figure("traffic_start_ns", longint'($realtime));
    for (int i = 0; i < count; i++) begin
      send_track(i);
      core_cycles(gap - 1);
    end
    wait_core_idle();
    figure("traffic_end_ns", longint'($realtime));
    ahb_quiet = 1'b0;
    note($sformatf("%0d results, latency %0d to %0d clocks", result_edges.size() - results_before, latency_best,
                   latency_worst));
    if (result_edges.size() - results_before != count)
      fail($sformatf("%0d results for %0d tracks", result_edges.size() - results_before, count));
    check_counters();
    read_check(ADDR_STATUS, 32'h1);
    set_enable(1'b0);
    wait_not_busy();
    read_check(ADDR_STATUS, '0);
    set_enable(1'b1);
  endtask

  task automatic run_idle();
    set_enable(1'b1);
    ahb_quiet = 1'b1;
    core_cycles(64);
    figure("traffic_start_ns", longint'($realtime));
    core_cycles(2048);
    figure("traffic_end_ns", longint'($realtime));
    ahb_quiet = 1'b0;

    // Toggle the west bus with valid low
    note("west bus toggling with trk_valid low");
    for (int i = 0; i < 512; i++) begin
      trk_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      core_cycles(1);
    end
    check_counters();
    read_check(ADDR_STATUS, 32'h1);
    set_enable(1'b0);
    read_check(ADDR_STATUS, '0);
    check_counters();
  endtask

  // Two tracks 32 clocks apart at each counter phase, and 33 clocks to the next phase
  task automatic run_phases();
    int results_before;
    results_before = result_edges.size();
    for (int phase = 0; phase < INTERVAL; phase++) begin
      wait_for_slot(phase);
      send_track(2 * phase);
      core_cycles(INTERVAL - 1);
      send_track(2 * phase + 1);
      core_cycles(INTERVAL);
    end
    wait_core_idle();
    note($sformatf("%0d results, latency %0d to %0d clocks", result_edges.size() - results_before, latency_best,
                   latency_worst));
    if (result_edges.size() - results_before != 2 * INTERVAL)
      fail($sformatf("%0d results for %0d tracks", result_edges.size() - results_before, 2 * INTERVAL));
    if (latency_best != 85 || latency_worst != 116)
      fail($sformatf("latency over all phases %0d to %0d, expected 85 to 116", latency_best, latency_worst));
    check_counters();
  endtask

  // Guarded targets for the disable run: weight rows of the track's expert set, each table, THRESH and SHIFTS
  function automatic bit [15:0] guarded_target(int k, logic [4:0] expert);
    bit [15:0] addr;
    case (k % 6)
      0, 3: begin
        addr = 16'(((16 * expert + (k % 11)) << 6) | ((k % 8) << 3) | ((k % 2) << 2));
        return write_needed(addr) ? addr : addr & ~16'h0024;
      end
      1: return ADDR_TANH_A + 16'(4 * ((k * 37) % 256));
      2: return ADDR_RECIP + 16'(4 * (16 + (k * 11) % 128));
      4: return ADDR_THRESH;
      default: return (k % 12 == 5) ? ADDR_SHIFTS : ADDR_TANH_B + 16'(4 * ((k * 53) % 256));
    endcase
  endfunction

  task automatic run_disable();
    ahb_request_t requests[$];
    int responses[$];
    bit [31:0] status;
    bit [31:0] original;
    bit [15:0] target;
    logic [167:0] track;
    for (int k = 0; k < INTERVAL; k++) begin
      track = track_at(k);
      target = guarded_target(k, expect_of_id[track[167:161]][34:30]);
      original = image_of(target);

      // Disable while the track waits or runs, and write at once
      wait_for_slot(7);
      send_track(k);
      core_cycles(k);
      requests.delete();
      responses.delete();
      requests.push_back(transfer(1'b1, ADDR_CTRL, '0));
      responses.push_back(RESP_OKAY);
      requests.push_back(transfer(1'b1, target, original ^ 32'h0000_0F0F ^ (32'h1 << (k % 8))));
      responses.push_back(RESP_ERROR);
      enable_settling = 1'b1;
      run_batch(requests, responses, $sformatf("disable %0d clocks after a track", k));
      model_enable = 1'b0;
      enable_settling = 1'b0;
      read_word(ADDR_STATUS, status);
      if (!status[0] || status[0] != |status[3:1] || status[31:4] != '0)
        fail($sformatf("STATUS %h right after disable with a track in flight", status));

      // Idle again: the refused write changed nothing, a track is dropped, and a guarded write goes through
      wait_core_idle();
      wait_not_busy();
      read_image(target);
      send_track(k + INTERVAL);
      write_word(target, original);
      set_enable(1'b1);
    end
    wait_core_idle();
    check_counters();
  endtask

  // Pairs 1 to 5 clocks apart and triples 4 clocks apart at phases around the engine entry, then a long burst
  task automatic run_drops();
    int next;
    int phases[4] = '{0, 21, 25, 28};
    next = 0;
    for (int spacing = 1; spacing <= 5; spacing++) begin
      foreach (phases[p]) begin
        wait_for_slot(phases[p]);
        send_track(next++);
        core_cycles(spacing - 1);
        send_track(next++);
        wait_core_idle();
      end
    end
    note($sformatf("pairs: %0d results, %0d drops", expect_tracks, expect_drops));

    foreach (phases[p]) begin
      wait_for_slot(phases[p]);
      for (int i = 0; i < 3; i++) begin
        send_track(next++);
        core_cycles(3);
      end
      wait_core_idle();
    end

    // trk_valid high for 40 clocks
    wait_for_slot(3);
    for (int i = 0; i < 40; i++) send_track(next++);
    wait_core_idle();

    // Two drops at one edge: the second track leaves preprocessing while the first waits in the launch register,
    // and a third is refused at sampling by bist_en. Nothing is in the engine and no row is read at slot 13, so
    // the one-cycle bist_en pulse disturbs no SRAM access.
    begin
      int unsigned drops_before;
      drops_before = expect_drops;
      wait_for_slot(5);
      send_track(next++);
      core_cycles(3);
      send_track(next++);
      core_cycles(3);
      bist_en = 1'b1;
      send_track(next++);
      bist_en = 1'b0;
      wait_core_idle();
      if (expect_drops != drops_before + 2) fail("bench: the double drop did not come about");
    end
    note($sformatf("%0d results, %0d drops", expect_tracks, expect_drops));
    check_counters();
  endtask

  // Random arrivals with register reads in the background
  bit reader_stop = 1'b0;

  task automatic background_reads();
    bit [31:0] data;
    int unsigned lower;
    int ticket;
    while (!reader_stop) begin
      bit [15:0] addr;
      case ($urandom_range(0, 6))
        0: addr = ADDR_STATUS;
        1: addr = ADDR_THRESH;
        2: addr = ADDR_SHIFTS;
        3: addr = ADDR_CTRL;
        4: addr = ADDR_TRACK_COUNT;
        5: addr = ADDR_DROP_COUNT;
        default: addr = ADDR_ERROR_COUNT;
      endcase
      lower = (addr == ADDR_TRACK_COUNT) ? expect_tracks : expect_drops;
      ticket = ahb_push(transfer(1'b0, addr));
      ahb_wait(ticket);
      expect_resp(ticket, RESP_OKAY, $sformatf("read of %h during traffic", addr));
      data = ahb_rdata_of[ticket];
      case (addr)
        ADDR_STATUS:
          if (!data[0] || data[31:4] != '0) fail($sformatf("STATUS %h during traffic", data));
        ADDR_TRACK_COUNT:
          if (data < lower || data > expect_tracks)
            fail($sformatf("TRACK_COUNT %0d outside %0d..%0d", data, lower, expect_tracks));
        ADDR_DROP_COUNT:
          if (data < lower || data > expect_drops)
            fail($sformatf("DROP_COUNT %0d outside %0d..%0d", data, lower, expect_drops));
        default:
          if (data != image_of(addr)) fail($sformatf("read of %h gives %h, expected %h", addr, data, image_of(addr)));
      endcase
    end
  endtask

  task automatic run_random();
    reader_stop = 1'b0;
    fork
      background_reads();
    join_none
    for (int i = 0; i < 96; i++) begin
      int gap;
      case ($urandom_range(0, 9))
        0, 1, 2: gap = $urandom_range(1, 4);
        3, 4: gap = $urandom_range(5, 31);
        5, 6, 7: gap = $urandom_range(32, 40);
        default: gap = $urandom_range(41, 128);
      endcase
      send_track(i);
      for (int c = 1; c < gap; c++) begin
        trk_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        core_cycles(1);
      end
    end
    wait_core_idle();
    reader_stop = 1'b1;
    wait (ahb_finished == ahb_pushed);
    note($sformatf("%0d results, %0d drops", expect_tracks, expect_drops));
    check_counters();
  endtask

  // Tracks one interval apart in groups, with SHIFTS rewritten while the slice is idle between groups
  task automatic run_sweep();
    int results_before;
    int first;
    int groups;
    results_before = result_edges.size();
    first = 0;
    groups = 1;
    for (int i = 0; i <= track_total; i++) begin
      if (i == track_total || shift_words[i] != model_shifts) begin
        note($sformatf("SHIFTS %h: tracks %0d to %0d", model_shifts, first, i - 1));
        wait_core_idle();
        if (i == track_total) break;

        // Change the shift amounts, which the slice refuses while busy
        set_enable(1'b0);
        write_word(ADDR_SHIFTS, shift_words[i]);
        set_enable(1'b1);
        first = i;
        groups++;
      end
      send_track(i);
      core_cycles(INTERVAL - 1);
    end
    read_image(ADDR_SHIFTS);
    note($sformatf("%0d results in %0d groups", result_edges.size() - results_before, groups));
    if (result_edges.size() - results_before != track_total)
      fail($sformatf("%0d results for %0d tracks", result_edges.size() - results_before, track_total));
    check_counters();
    set_enable(1'b0);
    read_check(ADDR_STATUS, '0);
  endtask

  // Memory, registers and responses
  task automatic run_memory();
    ahb_request_t requests[$];
    int responses[$];
    bit [31:0] data;
    int ticket;

    // Write and read back every weight address line and data bit
    note("weight write and read-back");
    requests.delete();
    responses.delete();
    for (int bit_index = 2; bit_index < 15; bit_index++) begin
      requests.push_back(transfer(1'b1, 16'(1 << bit_index), $urandom()));
      responses.push_back(RESP_OKAY);
    end
    requests.push_back(transfer(1'b1, 16'h0000, $urandom()));
    requests.push_back(transfer(1'b1, 16'h7FFC, $urandom()));
    responses.push_back(RESP_OKAY);
    responses.push_back(RESP_OKAY);
    for (int word = 0; word < 16; word++) begin
      requests.push_back(transfer(1'b1, 16'(16'h6AC0 + 4 * word), $urandom()));
      responses.push_back(RESP_OKAY);
    end
    run_batch(requests, responses, "weight writes");
    foreach (requests[i]) requests[i].write = 1'b0;
    run_batch(requests, responses, "weight reads");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_word(16'h2468, 32'h1 << bit_index);
      read_image(16'h2468);
      write_word(16'h2468, ~(32'h1 << bit_index));
      read_image(16'h2468);
    end

    // Write table entries with random upper halves, which must read as 0
    note("table write and read-back");
    requests.delete();
    responses.delete();
    for (int table_index = 0; table_index < 3; table_index++) begin
      for (int entry_bit = -1; entry_bit < 9; entry_bit++) begin
        int entry;
        entry = (entry_bit < 0) ? 0 : (entry_bit == 8) ? 255 : (1 << entry_bit);
        requests.push_back(transfer(1'b1, 16'(16'h8000 + 16'h400 * table_index + 4 * entry), $urandom()));
        responses.push_back(RESP_OKAY);
      end
    end
    run_batch(requests, responses, "table writes");
    foreach (requests[i]) requests[i].write = 1'b0;
    run_batch(requests, responses, "table reads");

    // Check the register fields
    note("register fields");
    write_word(ADDR_THRESH, '1);
    read_check(ADDR_THRESH, 32'h00FF_FFFF);
    write_word(ADDR_SHIFTS, '1);
    read_check(ADDR_SHIFTS, 32'h0FFF_FFFF);
    write_word(ADDR_THRESH, 32'h5A_A55A);
    read_image(ADDR_THRESH);
    write_word(ADDR_SHIFTS, 32'hF0A5_5A0F);
    read_image(ADDR_SHIFTS);
    write_word(ADDR_THRESH, THRESH_RESET);
    write_word(ADDR_SHIFTS, SHIFTS_RESET);
    write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    read_check(ADDR_CTRL, '0);
    read_check(ADDR_STATUS, '0);

    // Provoke every ERROR that the core decides
    note("ERROR responses");
    for (int width = 0; width < 8; width++) begin
      if (width == 2) continue;
      ticket = ahb_push(transfer(1'b1, ADDR_THRESH, 32'h0011_2233, 3'(width)));
      ahb_wait(ticket);
      expect_resp(ticket, RESP_ERROR, $sformatf("write with HSIZE %0d", width));
      ticket = ahb_push(transfer(1'b0, 16'h2468, '0, 3'(width)));
      ahb_wait(ticket);
      expect_resp(ticket, RESP_ERROR, $sformatf("read with HSIZE %0d", width));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_word(ADDR_THRESH + 16'(offset), 32'h0011_2233, RESP_ERROR);
      read_word(16'h2468 + 16'(offset), data, RESP_ERROR);
      read_word(ADDR_TANH_B + 16'(offset), data, RESP_ERROR);
    end
    begin
      bit [15:0] unmapped[8] = '{16'h8C00, 16'h9A30, 16'hBFFC, 16'hC01C, 16'hC020, 16'hC800, 16'hE004, 16'hFFFC};
      foreach (unmapped[i]) begin
        write_word(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
        read_word(unmapped[i], data, RESP_ERROR);
      end
    end
    write_word(ADDR_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
    write_word(ADDR_TRACK_COUNT, 32'h0000_0100, RESP_ERROR);
    write_word(ADDR_DROP_COUNT, 32'h0000_0100, RESP_ERROR);
    write_word(ADDR_ERROR_COUNT, 32'h0000_0100, RESP_ERROR);
    read_image(ADDR_THRESH);
    read_image(ADDR_STATUS);
    check_counters();

    // Refuse guarded accesses while busy
    note("accesses while busy");
    set_enable(1'b1);
    read_check(ADDR_STATUS, 32'h1);
    write_word(16'h2468, 32'h1234_5678, RESP_ERROR);
    write_word(ADDR_TANH_A + 16'h10, 32'h0000_7777, RESP_ERROR);
    write_word(ADDR_TANH_B + 16'h3FC, 32'h0000_7777, RESP_ERROR);
    write_word(ADDR_RECIP + 16'h200, 32'h0000_7777, RESP_ERROR);
    write_word(ADDR_THRESH, 32'h0001_0203, RESP_ERROR);
    write_word(ADDR_SHIFTS, 32'h0102_0304, RESP_ERROR);
    read_word(16'h2468, data, RESP_ERROR);
    read_word(ADDR_RECIP + 16'h200, data, RESP_ERROR);
    read_image(ADDR_THRESH);
    read_image(ADDR_SHIFTS);
    read_image(ADDR_CTRL);
    set_enable(1'b0);
    read_check(ADDR_STATUS, '0);
    read_image(16'h2468);
    read_image(ADDR_TANH_A + 16'h10);
    read_image(ADDR_TANH_B + 16'h3FC);
    read_image(ADDR_RECIP + 16'h200);
    read_image(ADDR_THRESH);
    read_image(ADDR_SHIFTS);

    // Refuse memory accesses while bist_en is high
    note("accesses with bist_en high");
    core_cycles(1);
    bist_en = 1'b1;
    core_cycles(8);
    write_word(16'h2468, 32'h1234_5678, RESP_ERROR);
    read_word(16'h2468, data, RESP_ERROR);
    write_word(ADDR_TANH_A + 16'h10, 32'h0000_1111, RESP_ERROR);
    read_word(ADDR_RECIP + 16'h200, data, RESP_ERROR);
    write_word(ADDR_THRESH, 32'h0040_2010);
    read_image(ADDR_THRESH);
    read_image(ADDR_STATUS);
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    read_image(16'h2468);
    read_image(ADDR_TANH_A + 16'h10);
    write_word(ADDR_THRESH, THRESH_RESET);

    // Ignore IDLE, BUSY and deselected transfers, and take a stretched address phase once
    note("IDLE, BUSY, deselected and held transfers");
    requests.delete();
    responses.delete();
    requests.push_back(transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b00));
    requests.push_back(transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b01));
    requests.push_back(transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b10, 1'b0));
    requests.push_back(transfer(1'b1, ADDR_ERROR_COUNT, 32'h1, 3'd2, 2'b11, 1'b0));
    requests.push_back(transfer(1'b0, ADDR_CTRL));
    for (int i = 0; i < 5; i++) responses.push_back(RESP_OKAY);
    run_batch(requests, responses, "transfers that must be ignored");
    read_check(ADDR_CTRL, '0);
    ahb_point(0.5);
    hready_hold = 3;
    write_word(ADDR_ERROR_COUNT, 32'h0, RESP_ERROR);
    ahb_point(0.5);
    hready_hold = 2;
    read_image(ADDR_ERROR_COUNT);
    requests.delete();
    responses.delete();
    requests.push_back(transfer(1'b1, ADDR_THRESH, 32'h0033_2211, 3'd2, 2'b11));
    requests.push_back(transfer(1'b0, ADDR_THRESH, '0, 3'd2, 2'b11));
    requests.push_back(transfer(1'b1, 16'h0808, 32'hCAFE_F00D));
    requests.push_back(transfer(1'b0, 16'h0808));
    requests.push_back(transfer(1'b1, 16'h0808, 32'h0BAD_BEEF, 3'd1));
    requests.push_back(transfer(1'b0, 16'h0808));
    requests.push_back(transfer(1'b1, 16'h0808, 32'h1357_9BDF));
    requests.push_back(transfer(1'b0, 16'h0808));
    requests.push_back(transfer(1'b1, ADDR_THRESH, THRESH_RESET));
    responses = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY};
    run_batch(requests, responses, "pipelined transfers");

    // Count tracks dropped with the enable low
    note("counter reads");
    for (int i = 0; i < 3; i++) begin
      trk_valid = 1'b1;
      trk_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 8'h00};
      core_cycles(1);
      trk_valid = 1'b0;
      core_cycles(5);
    end
    core_cycles(4);
    check_counters();
    read_image(ADDR_STATUS);
  endtask

  // BIST
  task automatic bist_pulse();
    #(period_ns * ($urandom_range(0, 99) / 100.0));
    bist_start = 1'b1;
    #(period_ns * 4);
    bist_start = 1'b0;
  endtask

  // Start a run and wait for bist_done to fall; the clock count starts there
  task automatic bist_begin();
    int count;
    bist_state = 1;
    bist_pulse();
    count = 0;
    while (bist_done) begin
      core_cycles(1);
      count++;
      if (count > 8) begin
        fail("bist_done does not fall after a start");
        break;
      end
    end
  endtask

  // Wait for bist_done; a second start halfway must not restart the run
  task automatic bist_finish(output int clocks);
    int ticket;
    ticket = ahb_push(transfer(1'b0, ADDR_STATUS));
    clocks = 0;
    while (!bist_done) begin
      core_cycles(1);
      clocks++;
      if (bist_fail) fail("bist_fail high while the BIST runs");
      if (clocks == 1000) bist_pulse();
      if (clocks > BIST_LIMIT) begin
        fail($sformatf("BIST does not finish within %0d clocks", BIST_LIMIT));
        break;
      end
    end
    ahb_wait(ticket);
    expect_resp(ticket, RESP_OKAY, "STATUS read while the BIST runs");
    if (ahb_rdata_of[ticket] != '0) fail($sformatf("STATUS %h while the BIST runs", ahb_rdata_of[ticket]));
    if (clocks < BIST_CLOCKS) fail($sformatf("BIST finished after %0d clocks", clocks));
    bist_state = bist_done ? 2 : 1;
    core_cycles(2);
    read_check(ADDR_STATUS, 32'h100);
  endtask

  // Raise bist_start at a drive point and count the clocks until bist_done falls and until it rises again.
  // With a second start due at a given clock, bist_done must be high at the first rise and low one clock
  // later, since that start takes effect after the run has ended.
  task automatic bist_timed_run(output int fall, output int rise, input int restart = 0);
    bist_state = 1;
    bist_start = 1'b1;
    fall = 0;
    rise = 0;
    for (int clock = 1; clock <= BIST_LIMIT && rise == 0; clock++) begin
      core_cycles(1);
      if (clock == 4) bist_start = 1'b0;
      if (clock == restart) bist_start = 1'b1;
      if (fall == 0 && !bist_done) fall = clock;
      if (fall != 0 && bist_done) rise = clock;
    end
    if (rise == 0) fail($sformatf("BIST does not finish within %0d clocks", BIST_LIMIT));
    bist_state = 2;
  endtask

  task automatic run_bist();
    int clocks;
    bit [31:0] data;
    bit [15:0] addresses[6] = '{16'h0000, 16'h1234, 16'h7FFC, 16'h8000, 16'h87FC, 16'h8A48};
    load_case("workload", 1'b0);
    use_experts({1});

    // Fill words that the March test must overwrite
    foreach (addresses[i]) write_word(addresses[i], 32'hFFFF_FFFF);
    foreach (addresses[i]) read_image(addresses[i]);

    // Refuse tracks and memory accesses with bist_en high
    note("bist_en high");
    core_cycles(1);
    bist_en = 1'b1;
    core_cycles(8);
    set_enable(1'b1);
    core_cycles(1);
    trk_valid = 1'b1;
    trk_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    core_cycles(1);
    trk_valid = 1'b0;
    core_cycles(1);
    set_enable(1'b0);
    write_word(addresses[0], 32'h0, RESP_ERROR);
    read_word(addresses[1], data, RESP_ERROR);
    write_word(addresses[3], 32'h0, RESP_ERROR);
    read_word(addresses[5], data, RESP_ERROR);
    write_word(ADDR_SHIFTS, 32'h0876_5876);
    read_image(ADDR_SHIFTS);
    check_counters();

    note("BIST run");
    bist_begin();
    bist_finish(clocks);
    note($sformatf("BIST passed in %0d clocks", clocks));

    // Time a start so that it takes effect in the first clock with bist_done high, which must begin a new run.
    // The bench counts the clocks from its own bist_start edges, because the specification gives no count.
    note("start in the first clock after a run ends");
    begin
      int fall;
      int rise;
      int again_fall;
      int again_rise;
      int waited;
      bist_timed_run(fall, rise);
      bist_timed_run(again_fall, again_rise, rise + 1 - fall);
      if (again_fall != fall || again_rise != rise)
        fail($sformatf("BIST run of %0d to %0d clocks after %0d to %0d", again_fall, again_rise, fall, rise));
      bist_state = 1;
      core_cycles(1);
      if (bist_done) fail("a start in the first clock after a run ended was ignored");
      waited = 0;
      while (!bist_done && waited < BIST_LIMIT) begin
        core_cycles(1);
        waited++;
      end
      if (!bist_done) fail("the run started after the end of the last one does not finish");
      bist_state = 2;

      // Hold bist_start high past the end of the run, which must not start another
      core_cycles(8);
      bist_start = 1'b0;
      note($sformatf("bist_done falls %0d clocks after bist_start rises and rises %0d clocks after it", fall, rise));
    end

    // A start with bist_en low is ignored, and the flags hold
    note("start with bist_en low");
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    bist_pulse();
    core_cycles(16);
    read_check(ADDR_STATUS, 32'h100);

    // Clear the flags with a core reset
    note("core reset after a run");
    pulse_resets(1'b1, 1'b0);
    repeat (6) @(posedge clk_ahb);
    read_check(ADDR_STATUS, '0);

    // Check that a run leaves every SRAM all zero
    foreach (addresses[i]) read_check(addresses[i], '0);

    // A start with tracks in flight: they finish with undefined values and busy falls. Then bist_en falls, which
    // abandons the run.
    note("BIST start with tracks in flight, then bist_en falls during the run");
    set_enable(1'b1);
    send_track(0);
    core_cycles(INTERVAL - 1);
    send_track(1);
    while (flights.size() == 0) core_cycles(1);

    // Raise bist_en as a flop would, just after a clk_core edge, because it reaches A_BIST_EN of every SRAM
    // without a register while the tracks are reading them
    @(posedge clk_core);
    bist_en <= 1'b1;
    loosen_flights();
    #(period_ns * 0.5);
    bist_begin();
    set_enable(1'b0);
    wait_core_idle();
    wait_not_busy();
    read_check(ADDR_STATUS, '0);
    core_cycles(1000);

    // Lower bist_en at a clk_core edge, because it reaches A_BIST_EN of every SRAM without a register while
    // the run is accessing them
    @(posedge clk_core);
    bist_en = 1'b0;
    bist_state = 0;
    core_cycles(BIST_LIMIT);
    read_check(ADDR_STATUS, '0);
    figure("bist_clocks", clocks);
  endtask

  // Stuck read-data bits. The project's SRAM models apply them from the plusargs +sram_fault (one instance
  // path fragment for each BIST run), +sram_fault_bit, +sram_fault_value and +sram_fault_cycles, the last two
  // cycled over the runs. The bench cannot see the fault itself, so it insists on exactly these plusargs and
  // fails if any run ends without bist_fail, as it does with the kit's models.
  localparam int FAULT_BIT = 13;
  localparam int ONE_FROM  = 600;
  localparam int ONE_TO    = 1500;
  localparam int ZERO_FROM = 1600;
  localparam int ZERO_TO   = 2500;

  function automatic string fault_sites_text(string sites[$]);
    string text;
    text = "";
    foreach (sites[i]) text = {text, i == 0 ? "" : ",", sites[i]};
    return text;
  endfunction

  // Check one fault plusarg against the part's own setting
  function automatic void check_fault_plusarg(string name, string expected);
    string given;
    if (!$value$plusargs({name, "=%s"}, given)) given = "";
    if (given != expected) fail($sformatf("bist_fault needs +%s=%s, given '%s'", name, expected, given));
  endfunction

  // Run the March test with a read-data bit stuck from clock FROM to clock TO of the run. The model counts
  // from its first BIST write, the bench from the fall of bist_done, a clock or two apart. The run must fail
  // at its end and not before.
  task automatic bist_fault_run(string site, bit value, int from, int to);
    int clocks;
    int ticket;
    note($sformatf("%s: bit %0d stuck at %0d from clock %0d to %0d of the run", site, FAULT_BIT, value, from, to));
    bist_begin();
    bist_fail_due = 1'b1;
    clocks = 0;
    ticket = -1;
    while (!bist_done && clocks <= BIST_LIMIT) begin
      if (clocks == to) ticket = ahb_push(transfer(1'b0, ADDR_STATUS));
      core_cycles(1);
      clocks++;
    end
    if (!bist_done) fail($sformatf("BIST does not finish within %0d clocks", BIST_LIMIT));
    if (clocks < BIST_CLOCKS) fail($sformatf("BIST finished after %0d clocks", clocks));
    bist_state = 2;
    if (ticket < 0) begin
      fail("the run ended before the stuck bit was released");
    end else begin
      ahb_wait(ticket);
      expect_resp(ticket, RESP_OKAY, "STATUS read after the stuck bit");
      if (ahb_rdata_of[ticket] != '0)
        fail($sformatf("STATUS %h during the run, after the stuck bit", ahb_rdata_of[ticket]));
    end
    core_cycles(2);
    bist_status_check(32'h300, $sformatf("run ended %0d clocks after the start", clocks));
  endtask

  // Pulse the core reset alone and report the BIST pins in it
  task automatic bist_core_reset();
    ahb_point();
    assert_resets(1'b1, 1'b0);
    #(RESET_NS / 2.0);
    note($sformatf("in core reset: bist_done %b, bist_fail %b", bist_done, bist_fail));
    #(RESET_NS / 2.0);
    release_resets(1'b1, 1'b0);
    repeat (6) @(posedge clk_ahb);
  endtask

  // Wait for the drive point after the given clk_core edge that follows the rise of rst_core_n
  task automatic core_edges_after_reset(int edges);
    core_cycles(edges);
    if (core_up != edges)
      fail($sformatf("bench: drive point after edge %0d of the core reset's end, expected edge %0d", core_up, edges));
  endtask

  // Read STATUS and report it with the BIST pins
  task automatic bist_status_check(bit [31:0] expected, string when);
    bit [31:0] status;
    read_word(ADDR_STATUS, status);
    note($sformatf("%s: bist_done %b, bist_fail %b, STATUS %h", when, bist_done, bist_fail, status));
    if (status != expected) fail($sformatf("STATUS %h %s, expected %h", status, when, expected));
  endtask

  task automatic run_bist_fault();
    string sites[$];
    int clocks;
    for (int b = 0; b < 8; b++) sites.push_back($sformatf("group[%0d]", b));
    sites.push_back("table[0]");
    sites.push_back("table[1]");
    sites.push_back("recip");
    check_fault_plusarg("sram_fault", fault_sites_text(sites));
    check_fault_plusarg("sram_fault_bit", $sformatf("%0d", FAULT_BIT));
    check_fault_plusarg("sram_fault_value", "1,0");
    check_fault_plusarg("sram_fault_cycles", $sformatf("%0d:%0d,%0d:%0d", ONE_FROM, ONE_TO, ZERO_FROM, ZERO_TO));
    note("BIST with a stuck read-data bit in each SRAM in turn");
    core_cycles(1);
    bist_en = 1'b1;
    core_cycles(8);

    // Stick the bit at 1 while the second element reads zeros, or at 0 while the third reads ones. A core
    // reset clears both flags after every other failed run, and the next start clears bist_fail after the
    // others.
    foreach (sites[i]) begin
      if (i % 2 == 0) begin
        bist_fault_run(sites[i], 1'b1, ONE_FROM, ONE_TO);
      end else begin
        bist_fault_run(sites[i], 1'b0, ZERO_FROM, ZERO_TO);
        bist_core_reset();
        bist_status_check('0, "after a core reset");
      end
    end

    // Check that a run without the fault passes
    note("run without a fault after a failed one");
    bist_begin();
    bist_fail_due = 1'b0;
    bist_finish(clocks);
    bist_status_check(32'h100, "after the next run");
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    bist_core_reset();
    bist_status_check('0, "after a core reset");
  endtask

  // A core reset during a run abandons it. Words of the weight SRAMs are checked against the March elements:
  // rows 0 and 1 hold ones from early in the second element, and rows 510 and 511 hold zeros until its end.
  task automatic run_bist_reset();
    bit [15:0] low_rows[2] = '{16'h0000, 16'h0074};
    bit [15:0] high_rows[2] = '{16'h7F88, 16'h7FFC};
    bit [15:0] tables[3] = '{16'h8000, 16'h87FC, 16'h8A48};
    bit [31:0] data;
    int rise;

    note("core reset during a BIST run, with no new start");
    foreach (low_rows[i]) write_word(low_rows[i], 32'h5A5A_A5A5);
    foreach (high_rows[i]) write_word(high_rows[i], 32'hA5A5_5A5A);
    foreach (tables[i]) write_word(tables[i], 32'h0000_5AA5);
    core_cycles(1);
    bist_en = 1'b1;
    core_cycles(8);
    bist_begin();
    core_cycles(900 + $urandom_range(0, 63));
    bist_core_reset();
    bist_status_check('0, "after the core reset");

    // Wait longer than a run: bist_done must stay low
    core_cycles(BIST_LIMIT);
    bist_status_check('0, $sformatf("%0d clocks later", BIST_LIMIT));
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    foreach (low_rows[i]) read_check(low_rows[i], 32'hFFFF_FFFF);
    foreach (high_rows[i]) read_check(high_rows[i], '0);
    foreach (tables[i]) begin
      read_word(tables[i], data);
      if (data != '0 && data != 32'h0000_FFFF)
        fail($sformatf("table word %h reads %h after the abandoned run", tables[i], data));
    end

    // Assert the core reset in the fourth element and start again with bist_start low at the third clk_core
    // edge after the reset and high from the fourth
    note("core reset during a BIST run, with a start in the first cycle after the third edge");
    foreach (low_rows[i]) write_word(low_rows[i], 32'h5A5A_A5A5);
    foreach (high_rows[i]) write_word(high_rows[i], 32'hA5A5_5A5A);
    foreach (tables[i]) write_word(tables[i], 32'h0000_5AA5);
    core_cycles(1);
    bist_en = 1'b1;
    core_cycles(8);
    bist_begin();
    core_cycles(3000 + $urandom_range(0, 63));
    ahb_point();
    assert_resets(1'b1, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b0);
    bist_state = 1;
    core_edges_after_reset(3);
    bist_start = 1'b1;

    // Count the clocks to the end of the new run, with an AHB reset alone in its middle
    rise = 0;
    for (int clock = 1; clock <= BIST_LIMIT && rise == 0; clock++) begin
      core_cycles(1);
      if (clock == 4) bist_start = 1'b0;
      if (clock == 2000) begin
        fork
          begin
            note("AHB reset during the BIST run");
            pulse_resets(1'b0, 1'b1);
          end
        join_none
      end
      if (bist_done) rise = clock;
    end
    if (rise == 0)
      fail($sformatf("the run started after the core reset does not finish within %0d clocks", BIST_LIMIT));
    else if (rise < BIST_CLOCKS)
      fail($sformatf("the run started after the core reset ends after %0d clocks", rise));
    bist_state = 2;
    core_cycles(2);
    bist_status_check(32'h100, $sformatf("new run, %0d clocks after bist_start rose", rise));

    // Check that the completed run leaves every SRAM all zero
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    foreach (low_rows[i]) read_check(low_rows[i], '0);
    foreach (high_rows[i]) read_check(high_rows[i], '0);
    foreach (tables[i]) read_check(tables[i], '0);
    bist_core_reset();
    bist_status_check('0, "after a core reset");
  endtask

  // Pulse the core reset, and the AHB reset with it if asked, with bist_en rising in the reset. Return at the
  // drive point after the given clk_core edge that follows the rise of rst_core_n.
  task automatic bist_level_reset(bit ahb, int edges);
    ahb_point();
    assert_resets(1'b1, ahb);
    #(RESET_NS / 2.0);
    bist_en = 1'b1;
    #(RESET_NS / 2.0);
    release_resets(1'b1, ahb);
    core_edges_after_reset(edges);
  endtask

  // Wait past the bound of a run, during which bist_done must stay low
  task automatic bist_no_run(string what);
    int clocks;
    clocks = BIST_LIMIT + 8;
    for (int clock = 1; clock <= clocks; clock++) begin
      core_cycles(1);
      if (bist_done) begin
        fail($sformatf("%s: bist_done rose %0d clocks after the core reset, so a BIST run started", what, clock));
        bist_state = 2;
        break;
      end
    end
    bist_status_check('0, $sformatf("%s, %0d clocks later", what, clocks));
  endtask

  // A level of bist_start is not a start. A run needs bist_start low at an edge at which the core domain acts,
  // the third clk_core edge after rst_core_n rises or later, and high at a later edge.
  task automatic run_bist_level();
    bit [15:0] addresses[4] = '{16'h0000, 16'h7FFC, 16'h8000, 16'h8A48};
    bit [31:0] patterns[4] = '{32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h0000_5AA5, 32'h0000_A55A};
    int rise;

    foreach (addresses[i]) write_word(addresses[i], patterns[i]);

    // Raise bist_start with bist_en low, then pulse both resets with bist_en rising in them
    note("bist_start held high through both resets, bist_en rising in them");
    core_cycles(1);
    bist_start = 1'b1;
    core_cycles(8);
    bist_level_reset(1'b1, 2);
    bist_no_run("bist_start held high through both resets");

    // Pulse the core reset alone with bist_en and bist_start high
    note("bist_start held high through a core reset");
    bist_level_reset(1'b0, 2);
    bist_no_run("bist_start held high through a core reset");

    // Raise bist_start between the second and third edges, so that it is high at the first edge at which the
    // core domain acts
    note("bist_start rising before the third clk_core edge after a core reset");
    core_cycles(1);
    bist_start = 1'b0;
    core_cycles(8);
    bist_level_reset(1'b0, 2);
    bist_start = 1'b1;
    bist_no_run("bist_start high from the third edge after a core reset");

    // Check that the SRAMs kept their words
    core_cycles(1);
    bist_start = 1'b0;
    bist_en = 1'b0;
    core_cycles(8);
    foreach (addresses[i]) read_check(addresses[i], patterns[i]);

    // Start with bist_start low at the third edge after a core reset and high from the fourth
    note("bist_start rising after the third clk_core edge after a core reset");
    bist_level_reset(1'b0, 3);
    bist_state = 1;
    bist_start = 1'b1;
    rise = 0;
    for (int clock = 1; clock <= BIST_LIMIT && rise == 0; clock++) begin
      core_cycles(1);
      if (clock == 4) bist_start = 1'b0;
      if (bist_done) rise = clock;
    end
    if (rise == 0)
      fail($sformatf("the run started after the third edge does not finish within %0d clocks", BIST_LIMIT));
    else if (rise < BIST_CLOCKS)
      fail($sformatf("the run started after the third edge ends after %0d clocks", rise));
    bist_state = 2;
    core_cycles(2);
    bist_status_check(32'h100, $sformatf("run started after the third edge, %0d clocks after bist_start rose", rise));

    // Check that the run cleared the SRAMs, then clear the flags
    core_cycles(1);
    bist_en = 1'b0;
    core_cycles(8);
    foreach (addresses[i]) read_check(addresses[i], '0);
    bist_core_reset();
    bist_status_check('0, "after a core reset");
  endtask

  // Resets

  function automatic string reset_kind(bit core, bit ahb);
    return core && ahb ? "both resets" : core ? "core reset" : "AHB reset";
  endfunction

  task automatic reset_in_traffic(bit core, bit ahb);
    int in_flight;
    int after[3];
    int ticket;
    int errors_after;
    string kind;
    kind = reset_kind(core, ahb);
    note($sformatf("%s in mid-traffic", kind));
    core_cycles(1);
    for (int i = 0; i < 4; i++) begin
      send_track(i);
      core_cycles(31);
    end
    core_cycles($urandom_range(0, 31));

    // A register read in flight when the reset asserts, then transfers at the first three edges after it
    ahb_point(0.5);
    in_flight = ahb_push(transfer(1'b0, ADDR_THRESH));
    repeat (2) @(posedge clk_ahb);
    #(AHB_EVENT_NS);
    assert_resets(core, ahb);
    fork
      begin
        #(RESET_NS - AHB_EVENT_NS + 0.5);
        if (ahb) begin
          after[0] = ahb_push(transfer(1'b1, ADDR_ERROR_COUNT, 32'h5));
          after[1] = ahb_push(transfer(1'b1, ADDR_ERROR_COUNT, 32'h6));
          after[2] = ahb_push(transfer(!core, core ? ADDR_THRESH : ADDR_ERROR_COUNT, 32'h7));
        end else begin
          after[0] = ahb_push(transfer(1'b0, ADDR_THRESH));
        end
        #(AHB_EVENT_NS - 0.5);
        release_resets(core, ahb);
      end
      begin
        if (core) begin
          // trk_valid high from the reset until eight edges after it
          #(period_ns);
          core_cycles(1);
          trk_valid = 1'b1;
          trk_data = track_at(4);
          while (!rst_core_n || core_up < 8) core_cycles(1);
          trk_valid = 1'b0;
        end else begin
          for (int i = 4; i < 8; i++) begin
            send_track(i);
            core_cycles(31);
          end
        end
      end
    join
    ahb_wait(ahb_pushed - 1);

    // Check the read that the reset met
    if (ahb_resp_of[in_flight] != (ahb ? RESP_RESET : RESP_ERROR))
      fail($sformatf("%s: read in flight gets %s", kind, resp_name(ahb_resp_of[in_flight])));

    // Check the transfers at the first edges: one and two after rst_ahb_n ignore them, three takes them
    if (ahb) begin
      for (int i = 0; i < 2; i++)
        if (ahb_resp_of[after[i]] != RESP_OKAY || ahb_waits_of[after[i]] != 0)
          fail($sformatf("%s: transfer at edge %0d after the reset not ignored (%s, %0d wait states)", kind, i + 1,
                         resp_name(ahb_resp_of[after[i]]), ahb_waits_of[after[i]]));
      if (!core) begin
        expect_resp(after[2], RESP_ERROR, $sformatf("%s: read-only write at edge 3", kind));
      end else if (ahb_resp_of[after[2]] == RESP_RESET
                   || ahb_resp_of[after[2]] == RESP_OKAY && ahb_rdata_of[after[2]] != THRESH_RESET) begin
        fail($sformatf("%s: read at edge 3 gets %s %h", kind, resp_name(ahb_resp_of[after[2]]),
                       ahb_rdata_of[after[2]]));
      end
    end else begin
      if (ahb_resp_of[after[0]] != RESP_ERROR)
        fail($sformatf("%s: read at the first edge after the reset gets %s", kind, resp_name(ahb_resp_of[after[0]])));
    end

    // Wait for the core side to serve again, at the latest from the fourth edge
    errors_after = 0;
    for (int i = 0; i < 4; i++) begin
      ticket = ahb_push(transfer(1'b0, ADDR_SHIFTS));
      ahb_wait(ticket);
      if (ahb_resp_of[ticket] == RESP_OKAY) break;
      errors_after++;
    end
    if (ahb_resp_of[ticket] != RESP_OKAY) fail($sformatf("%s: no OKAY after the reset", kind));
    else if (ahb_rdata_of[ticket] != model_shifts)
      fail($sformatf("%s: SHIFTS reads %h, expected %h", kind, ahb_rdata_of[ticket], model_shifts));
    if (errors_after > (core ? 1 : 0)) fail($sformatf("%s: %0d more ERROR responses after the reset", kind, errors_after));

    wait_core_idle();
    if (core) begin
      check_register_defaults_after_traffic();
      read_image(16'h0400);
      configure();
      set_enable(1'b1);
      for (int i = 8; i < 12; i++) begin
        send_track(i);
        core_cycles(31);
      end
      wait_core_idle();
    end
    check_counters();
    read_image(ADDR_CTRL);
  endtask

  // A transfer at the second clk_ahb edge after rst_core_n rises gets ERROR, and the one behind it, taken at the
  // fourth edge or later, is served
  task automatic core_view_edges();
    int first;
    int second;
    note("transfers at the second and fourth edges after a core reset");
    pulse_resets(1'b1, 1'b0);
    @(posedge clk_ahb);
    #0.5;
    first = ahb_push(transfer(1'b0, ADDR_THRESH));
    second = ahb_push(transfer(1'b0, ADDR_SHIFTS));
    ahb_wait(second);
    if (ahb_resp_of[first] != RESP_ERROR)
      fail($sformatf("core reset: read at the second edge gets %s", resp_name(ahb_resp_of[first])));
    if (ahb_resp_of[second] != RESP_OKAY || ahb_rdata_of[second] != SHIFTS_RESET)
      fail($sformatf("core reset: read behind it gets %s %h", resp_name(ahb_resp_of[second]), ahb_rdata_of[second]));
    check_counters();
    configure();
    set_enable(1'b1);
  endtask

  task automatic check_register_defaults_after_traffic();
    read_check(ADDR_CTRL, '0);
    read_check(ADDR_STATUS, '0);
    read_check(ADDR_THRESH, THRESH_RESET);
    read_check(ADDR_SHIFTS, SHIFTS_RESET);
    check_counters();
  endtask

  // Assert the reset in each clk_ahb cycle of a write's lifetime, from its address phase on
  task automatic reset_in_transfer(bit core, bit ahb, int lifetime);
    string kind;
    bit [15:0] target;
    kind = reset_kind(core, ahb);
    note($sformatf("%s in each cycle of a transfer", kind));
    for (int cycle = 0; cycle <= lifetime + 1; cycle++) begin
      int ticket;
      bit done_before;
      bit completing;
      bit counted_write;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      int unsigned errors_before;

      // With the AHB reset alone every other write goes to a read-only register: its ERROR counts even if lost
      counted_write = ahb && !core && cycle % 2 == 1;
      target = counted_write ? ADDR_ERROR_COUNT : 16'h0040;
      old_value = image_of(target);
      new_value = old_value ^ (32'h0101_0101 << (cycle % 8));
      errors_before = expect_errors;
      ahb_point(0.5);
      ticket = ahb_push(transfer(1'b1, target, new_value));
      if (cycle == 0) begin
        #(AHB_EVENT_NS - 0.5);
      end else begin
        repeat (cycle) @(posedge clk_ahb);
        #(AHB_EVENT_NS);
      end
      done_before = ahb_finished > ticket;
      completing = ahb_data_phase && ahb_data_ticket == ticket && ahb_hreadyout && !ahb_hresp;
      assert_resets(core, ahb);
      #(RESET_NS);
      release_resets(core, ahb);
      ahb_wait(ticket);

      // Check the response: a started one completes, the AHB reset ends any other, the core reset gives ERROR
      if (done_before) begin
        if (ahb_resp_of[ticket] != (counted_write ? RESP_ERROR : RESP_OKAY))
          fail($sformatf("%s in cycle %0d: undisturbed write gets %s", kind, cycle, resp_name(ahb_resp_of[ticket])));
        if (counted_write) errors_before++;
      end else if (ahb) begin
        if (ahb_resp_of[ticket] != RESP_RESET)
          fail($sformatf("%s in cycle %0d: write gets %s, not ended by the reset", kind, cycle,
                         resp_name(ahb_resp_of[ticket])));
      end else if (completing) begin
        if (ahb_resp_of[ticket] != RESP_OKAY)
          fail($sformatf("%s in cycle %0d: started OKAY turns into %s", kind, cycle, resp_name(ahb_resp_of[ticket])));
      end else if (cycle < lifetime - 3) begin
        if (ahb_resp_of[ticket] != RESP_ERROR)
          fail($sformatf("%s in cycle %0d: write gets %s, expected ERROR", kind, cycle, resp_name(ahb_resp_of[ticket])));
      end else if (ahb_resp_of[ticket] == RESP_RESET) begin
        fail($sformatf("%s in cycle %0d: write ends with no response", kind, cycle));
      end

      // Check the word: untouched if the reset met the address phase, written after OKAY, else old or new
      repeat (8) @(posedge clk_ahb);
      if (counted_write) begin
        read_word(ADDR_ERROR_COUNT, data);
        if (data != errors_before && (cycle == 0 || data != errors_before + 1))
          fail($sformatf("%s in cycle %0d: ERROR_COUNT %0d, expected %0d or one more", kind, cycle, data, errors_before));
        expect_errors = data;
      end else begin
        read_word(target, data);
        if (ahb_resp_of[ticket] == RESP_OKAY && data != new_value)
          fail($sformatf("%s in cycle %0d: write answered OKAY but the word reads %h", kind, cycle, data));
        else if (cycle == 0 && data != old_value)
          fail($sformatf("%s in cycle %0d: write met by the reset in its address phase changed the word to %h", kind,
                         cycle, data));
        else if (!core && data != old_value && data != new_value)
          fail($sformatf("%s in cycle %0d: word reads %h, neither %h nor %h", kind, cycle, data, old_value, new_value));

        // A write cut off by the core reset leaves the word undefined, so write it again
        write_word(target, data ^ 32'h8000_0001);
      end

      // Check that no stale response reaches the next transfers
      read_image(ADDR_THRESH);
      read_image(16'h0400);
      read_image(ADDR_ERROR_COUNT);
    end
  endtask

  // With scan_mode high the reset synchronizers are bypassed, so the first edge after a reset acts
  task automatic scan_mode_resets();
    note("resets with scan_mode high");
    ahb_point();
    assert_resets(1'b1, 1'b1);
    #(AHB_PERIOD_NS);
    scan_mode = 1'b1;
    slot_zero_edge = 0;
    first_track_edge = 1;
    #(RESET_NS - AHB_PERIOD_NS);
    core_cycles(1);
    trk_valid = 1'b1;
    trk_data = track_at(5);
    release_resets(1'b1, 1'b1);
    while (core_up < 6) core_cycles(1);
    trk_valid = 1'b0;
    repeat (8) @(posedge clk_ahb);
    read_check(ADDR_DROP_COUNT, 32'd6);

    // Run tracks against a slot counter that starts at the release
    configure();
    set_enable(1'b1);
    for (int slot = 20; slot < 32; slot += 3) begin
      wait_for_slot(slot);
      send_track(slot);
      core_cycles(INTERVAL + 1);
    end
    wait_core_idle();
    check_counters();

    // Return to the functional mode. Assert the resets at a clk_core edge, because in scan mode they clear
    // the flops at the SRAM pins at once.
    @(posedge clk_core);
    assert_resets(1'b1, 1'b1);
    #(AHB_PERIOD_NS);
    scan_mode = 1'b0;
    slot_zero_edge = 2;
    first_track_edge = 3;
    #(RESET_NS - AHB_PERIOD_NS);
    release_resets(1'b1, 1'b1);
    repeat (8) @(posedge clk_ahb);
    check_register_defaults();
  endtask

  // Assert the core reset in the cycle in which res_valid is high, which must clear the pulse at once
  task automatic core_reset_at_result();
    int count;
    note("core reset while res_valid is high");
    send_track(0);
    count = 0;
    while (!res_valid && count < 2 * LATENCY_LIMIT) begin
      core_cycles(1);
      count++;
    end
    if (!res_valid) fail("no result for the track before the reset");
    assert_resets(1'b1, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b0);
    repeat (6) @(posedge clk_ahb);
    check_register_defaults_after_traffic();
    configure();
    set_enable(1'b1);
  endtask

  task automatic run_resets();
    int ticket;
    int lifetime;
    reset_in_traffic(1'b1, 1'b0);
    core_view_edges();
    core_reset_at_result();
    reset_in_traffic(1'b0, 1'b1);
    reset_in_traffic(1'b1, 1'b1);

    // Measure the lifetime of an undisturbed write
    set_enable(1'b0);
    wait_not_busy();
    ticket = ahb_push(transfer(1'b1, 16'h0040, 32'h0F0F_5A5A));
    ahb_wait(ticket);
    expect_resp(ticket, RESP_OKAY, "write before the reset sweep");
    note_write(16'h0040, 32'h0F0F_5A5A);
    lifetime = ahb_waits_of[ticket] + 2;
    note($sformatf("a write takes %0d clk_ahb cycles", lifetime));
    reset_in_transfer(1'b1, 1'b0, lifetime);
    reset_in_transfer(1'b0, 1'b1, lifetime);
    reset_in_transfer(1'b1, 1'b1, lifetime);
    check_register_defaults_after_traffic();
    scan_mode_resets();
    configure();
    set_enable(1'b1);
  endtask

  // Reset releases
  // A reset pin that changes less than SETUP_NS before a clock edge may be seen at that edge or at the next
  localparam real SETUP_NS        = 0.2;
  localparam int  CLASS_IGNORED   = 0;
  localparam int  CLASS_REFUSED   = 1;
  localparam int  CLASS_SERVED    = 2;
  localparam int  RELEASE_OFFSETS = 400;
  localparam int  ALONE_OFFSETS   = 200;

  function automatic string class_name(int kind);
    case (kind)
      CLASS_IGNORED: return "ignored";
      CLASS_REFUSED: return "ERROR from the AHB side";
      default: return "served";
    endcase
  endfunction

  // Count the clk_ahb edges from one time up to and including another
  function automatic int ahb_edges_between(realtime from, realtime to);
    int count;
    count = 0;
    foreach (ahb_edges[i]) if (ahb_edges[i] >= from && ahb_edges[i] <= to) count++;
    return count;
  endfunction

  // Give the row of the Resets table for an address phase at a clk_ahb edge. A late reading lets an edge
  // within SETUP_NS after a rise miss it.
  function automatic int release_class(realtime taken, bit ahb, realtime ahb_rise, bit ahb_late, bit core,
                                       realtime core_rise, bit core_late);
    if (ahb && ahb_edges_between(ahb_rise + (ahb_late ? SETUP_NS : 0.0), taken) <= 2) return CLASS_IGNORED;
    if (core && ahb_edges_between(core_rise + (core_late ? SETUP_NS : 0.0), taken) <= 2) return CLASS_REFUSED;
    return CLASS_SERVED;
  endfunction

  function automatic bit release_match(int ticket, int kind, bit [31:0] expected);
    int resp;
    int waits;
    resp = ahb_resp_of[ticket];
    waits = ahb_waits_of[ticket];
    case (kind)
      CLASS_IGNORED: return resp == RESP_RESET || resp == RESP_OKAY && waits == 0 && ahb_rdata_of[ticket] == '0;
      CLASS_REFUSED: return resp == RESP_ERROR && waits == 1;
      default: return resp == RESP_OKAY && waits >= 1 && waits <= AHB_WAIT_MAX && ahb_rdata_of[ticket] == expected;
    endcase
  endfunction

  // Release both resets or one alone, and read at the first clk_ahb edges after the release. Every point
  // holds the resets for at least RESET_NS, then releases the first reset 5 ns after a clk_ahb edge (the
  // offset itself when a reset is pulsed alone) and the second one offset later.
  task automatic release_sweep(string what, bit core, bit ahb, bit core_first, int offsets, int phases);
    int done[];
    int points;
    int served;
    int refused;
    done = new[phases];
    points = 0;
    served = 0;
    refused = 0;
    note($sformatf("%s: %0d release offsets in steps of 0.1 ns against %0d clk_core phases", what, offsets, phases));
    while (points < offsets * phases) begin
      realtime asserted;
      realtime release_edge;
      realtime ahb_rise;
      realtime core_rise;
      real     first_ns;
      real     second_ns;
      real     start_ns;
      int      phase;
      int      step;
      int      tickets[$];
      bit [15:0] addrs[$];
      bit      matched;

      // Assert the resets and wait for an edge whose clk_core phase still has offsets to run
      ahb_point();
      assert_resets(core, ahb);
      asserted = $realtime;
      forever begin
        @(posedge clk_ahb);
        release_edge = $realtime;
        phase = int'($floor((release_edge - core_edge_time) / period_ns * phases));
        if (phase >= phases) phase = phases - 1;
        if (done[phase] >= offsets) continue;
        step = done[phase];
        first_ns = core && ahb ? AHB_EVENT_NS : 0.1 * step;
        second_ns = first_ns + (core && ahb ? 0.1 * step : 0.0);
        if (release_edge + first_ns >= asserted + RESET_NS) break;
      end
      done[phase]++;
      points++;

      // Start the reads in the clk_ahb cycle in which rst_ahb_n rises, or rst_core_n when it is alone
      start_ns = !ahb ? first_ns : core && core_first ? second_ns : first_ns;
      start_ns = AHB_PERIOD_NS * $floor(start_ns / AHB_PERIOD_NS) + 0.5;
      ahb_rise = release_edge + (core_first ? second_ns : first_ns);
      core_rise = release_edge + (core_first || !ahb ? first_ns : second_ns);
      addrs.delete();
      if (ahb) addrs = {ADDR_STATUS, ADDR_CTRL};
      addrs = {addrs, ADDR_THRESH, ADDR_SHIFTS, ADDR_ERROR_COUNT, ADDR_THRESH, ADDR_SHIFTS, ADDR_CTRL, ADDR_SHIFTS,
               ADDR_THRESH};
      tickets.delete();
      fork
        begin
          #(first_ns);
          release_resets(core && (core_first || !ahb), ahb && !core_first);
          if (core && ahb) begin
            #(second_ns - first_ns);
            release_resets(!core_first, core_first);
          end
        end
        begin
          #(start_ns);
          foreach (addrs[i]) tickets.push_back(ahb_push(transfer(1'b0, addrs[i])));
        end
      join
      ahb_wait(tickets[tickets.size() - 1]);

      // Accept the responses if one reading of the edges near the rises gives them all
      matched = 1'b0;
      for (int late = 0; late < 4 && !matched; late++) begin
        matched = 1'b1;
        foreach (tickets[i])
          if (!release_match(tickets[i], release_class(ahb_taken_at[tickets[i]], ahb, ahb_rise, late[0], core,
                                                       core_rise, late[1]), image_of(addrs[i])))
            matched = 1'b0;
      end
      if (!matched) begin
        foreach (tickets[i]) begin
          int kind;
          kind = release_class(ahb_taken_at[tickets[i]], ahb, ahb_rise, 1'b1, core, core_rise, 1'b1);
          if (!release_match(tickets[i], kind, image_of(addrs[i]))) begin
            string rises;
            string edges;
            rises = ahb ? $sformatf("rst_ahb_n %0.1f ns", ahb_rise - release_edge) : "";
            edges = ahb ? $sformatf("edge %0d after rst_ahb_n", ahb_edges_between(ahb_rise, ahb_taken_at[tickets[i]])) : "";
            if (core) begin
              rises = {rises, ahb ? " and " : "", $sformatf("rst_core_n %0.1f ns", core_rise - release_edge)};
              edges = {edges, ahb ? ", " : "", $sformatf("edge %0d after rst_core_n",
                                                          ahb_edges_between(core_rise, ahb_taken_at[tickets[i]]))};
            end
            fail($sformatf("%s: %s after a clk_ahb edge in clk_core phase %0d: read %0d of %h at %s gets %s %h after %0d wait states, expected %s",
                           what, rises, phase, i, addrs[i], edges, resp_name(ahb_resp_of[tickets[i]]),
                           ahb_rdata_of[tickets[i]], ahb_waits_of[tickets[i]], class_name(kind)));
            break;
          end
        end
      end
      foreach (tickets[i]) begin
        if (ahb_resp_of[tickets[i]] == RESP_ERROR) refused++;
        else if (ahb_waits_of[tickets[i]] > 0) served++;
      end
    end
    note($sformatf("%s: %0d points, %0d reads served and %0d refused by the AHB side", what, points, served, refused));
  endtask

  task automatic run_release(string part);
    set_enable(1'b0);
    wait_not_busy();
    case (part)
      "release_ahb_first": release_sweep("rst_ahb_n first", 1'b1, 1'b1, 1'b0, RELEASE_OFFSETS, 8);
      "release_core_first": release_sweep("rst_core_n first", 1'b1, 1'b1, 1'b1, RELEASE_OFFSETS, 2);
      default: begin
        release_sweep("rst_ahb_n alone", 1'b0, 1'b1, 1'b0, ALONE_OFFSETS, 2);
        release_sweep("rst_core_n alone", 1'b1, 1'b0, 1'b0, ALONE_OFFSETS, 2);
      end
    endcase
    repeat (4) @(posedge clk_ahb);
    check_register_defaults_after_traffic();
  endtask

  // Resets in the middle of transfers
  localparam int CUTS_PER_RUN = 60;

  typedef enum int {
    CUT_WEIGHT_WRITE,
    CUT_TABLE_WRITE,
    CUT_REGISTER_WRITE,
    CUT_REFUSED_WRITE,
    CUT_REGISTER_READ,
    CUT_WEIGHT_READ
  } cut_kind_t;

  // Pick a transfer target and three words around it that the transfer must leave alone
  function automatic void cut_targets(cut_kind_t kind, output bit [15:0] target, output bit [15:0] others[3]);
    bit [15:0] entry;
    int        table_index;
    case (kind)
      CUT_WEIGHT_WRITE, CUT_WEIGHT_READ: begin
        target = 16'($urandom_range(0, 16'h1FFF) << 2);
        others = '{target ^ 16'h0004, target ^ 16'h0008, target ^ 16'h0040};
      end
      CUT_TABLE_WRITE: begin
        table_index = $urandom_range(0, 2);
        entry = 16'($urandom_range(0, 255));
        target = ADDR_TANH_A + 16'(table_index * 16'h400) + (entry << 2);
        others = '{target ^ 16'h0004, ADDR_TANH_A + 16'(((table_index + 1) % 3) * 16'h400) + (entry << 2),
                   target ^ 16'h0200};
      end
      CUT_REFUSED_WRITE: begin
        target = ADDR_STATUS;
        others = '{ADDR_THRESH, ADDR_SHIFTS, ADDR_CTRL};
      end
      default: begin
        target = $urandom_range(0, 1) ? ADDR_THRESH : ADDR_SHIFTS;
        others = '{target == ADDR_THRESH ? ADDR_SHIFTS : ADDR_THRESH, ADDR_CTRL, 16'h0040};
      end
    endcase
  endfunction

  function automatic bit [31:0] register_mask(bit [15:0] addr);
    if (addr == ADDR_THRESH) return 32'h00FF_FFFF;
    if (addr == ADDR_SHIFTS) return 32'h0FFF_FFFF;
    if (is_table(addr)) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Note a value read back in the register model
  function automatic void cut_learn(bit [15:0] addr, bit [31:0] data);
    if (addr == ADDR_THRESH) model_thresh = data;
    else if (addr == ADDR_SHIFTS) model_shifts = data;
    else if (addr == ADDR_CTRL) model_ctrl = data;
    else if (is_weight(addr)) weight_image[addr] = data;
    else if (is_table(addr)) table_image[addr] = data[15:0];
  endfunction

  // Assert one reset or both at a random time around a transfer and check it against the table of
  // Resets during a transfer
  task automatic reset_cut(int index, bit core, bit ahb, cut_kind_t kind, int lifetime);
    bit [15:0] target;
    bit [15:0] others[3];
    bit [31:0] old_target;
    bit [31:0] old_others[3];
    bit [31:0] new_value;
    bit [31:0] data;
    bit        write;
    bit        refused;
    int        ticket;
    int        resp;
    int unsigned errors_before;
    realtime   fall;
    realtime   seen_early;
    realtime   seen_late;
    real       delay_ns;
    string     what;

    // Read what the transfer may and may not change
    cut_targets(kind, target, others);
    write = kind inside {CUT_WEIGHT_WRITE, CUT_TABLE_WRITE, CUT_REGISTER_WRITE, CUT_REFUSED_WRITE};
    refused = kind == CUT_REFUSED_WRITE;
    if (is_weight(target) || is_table(target)) begin
      old_target = $urandom() & register_mask(target);
      write_word(target, old_target);
      foreach (others[i]) begin
        old_others[i] = $urandom() & register_mask(others[i]);
        write_word(others[i], old_others[i]);
      end
    end else begin
      read_word(target, old_target);
      foreach (others[i]) read_word(others[i], old_others[i]);
    end
    new_value = (old_target ^ $urandom()) & register_mask(target);
    if (new_value == old_target) new_value = old_target ^ 32'h1;
    errors_before = expect_errors;

    // Present the transfer at the next edge and assert the reset from one cycle before that edge to past its end
    delay_ns = real'($urandom_range(1000, (lifetime + 2) * 20000)) / 1000.0;
    what = refused ? "refused write" : write ? "write" : "read";
    what = $sformatf("%s %0d, %s of %h, reset %0.3f ns after the edge before its address phase", reset_kind(core, ahb),
                     index, what, target, delay_ns);
    @(posedge clk_ahb);
    fork
      begin
        #0.5;
        ticket = ahb_push(transfer(write, target, new_value));
      end
      begin
        #(delay_ns);
        assert_resets(core, ahb);
        fall = $realtime;
        #(RESET_NS + real'($urandom_range(0, 20000)) / 1000.0);
        release_resets(core, ahb);
      end
    join
    ahb_wait(ticket);
    repeat (4) @(posedge clk_ahb);

    // The first clk_ahb edge after the fall, or the next one if the fall came within the setup time
    seen_early = fall;
    seen_late = fall;
    foreach (ahb_edges[i]) begin
      if (seen_early == fall && ahb_edges[i] >= fall) seen_early = ahb_edges[i];
      if (seen_late == fall && ahb_edges[i] >= fall + SETUP_NS) seen_late = ahb_edges[i];
    end

    // Check the response
    resp = ahb_resp_of[ticket];
    if (ahb_done_at[ticket] < fall) begin
      if (resp != (refused ? RESP_ERROR : RESP_OKAY))
        fail($sformatf("%s: transfer done before the reset gets %s", what, resp_name(resp)));
      else if (!write && ahb_rdata_of[ticket] != old_target)
        fail($sformatf("%s: read done before the reset gives %h, expected %h", what, ahb_rdata_of[ticket], old_target));
    end else if (ahb) begin
      if (resp != RESP_RESET) fail($sformatf("%s: %s response, expected the slave to return to idle", what,
                                             resp_name(resp)));
    end else begin
      // A response that the AHB side had taken by the first edge after the fall completes
      if (resp == RESP_OKAY && (refused || ahb_done_at[ticket] > seen_late + AHB_PERIOD_NS))
        fail($sformatf("%s: OKAY %0.1f ns after the reset, expected ERROR", what, ahb_done_at[ticket] - fall));
      else if (resp == RESP_OKAY && !write && ahb_rdata_of[ticket] != old_target)
        fail($sformatf("%s: read gives %h, expected %h", what, ahb_rdata_of[ticket], old_target));
      else if (resp == RESP_RESET)
        fail($sformatf("%s: transfer ends with no response", what));
      if (ahb_done_at[ticket] > seen_late + 3 * AHB_PERIOD_NS)
        fail($sformatf("%s: response %0.1f ns after the reset, later than the third clk_ahb edge after the first one",
                       what, ahb_done_at[ticket] - fall));
    end

    // Check the words: the target holds its old or new value, the others are untouched
    read_word(target, data);
    if (core && !is_weight(target) && !is_table(target)) begin
      if (data != image_of(target))
        fail($sformatf("%s: %h reads %h after the core reset, expected %h", what, target, data, image_of(target)));
    end else if (write && !refused) begin
      if (resp == RESP_OKAY && data != new_value)
        fail($sformatf("%s: write answered OKAY but %h reads %h", what, target, data));
      else if (data != old_target && data != new_value)
        fail($sformatf("%s: %h reads %h, neither the old %h nor the new %h", what, target, data, old_target, new_value));
      else if (ahb && ahb_taken_at[ticket] > fall && data != old_target)
        fail($sformatf("%s: address phase in AHB reset changed %h to %h", what, target, data));
      else if (!ahb && ahb_taken_at[ticket] > seen_late && data != old_target)
        fail($sformatf("%s: transfer after the AHB side saw the core reset changed %h to %h", what, target, data));
      cut_learn(target, data);
    end else if (data != old_target) begin
      fail($sformatf("%s: %h changed from %h to %h", what, target, old_target, data));
    end
    foreach (others[i]) begin
      read_word(others[i], data);
      if (core && !is_weight(others[i]) && !is_table(others[i])) begin
        if (data != image_of(others[i]))
          fail($sformatf("%s: %h reads %h after the core reset, expected %h", what, others[i], data,
                         image_of(others[i])));
      end else if (data != old_others[i]) begin
        fail($sformatf("%s: %h changed from %h to %h", what, others[i], old_others[i], data));
      end
    end

    // A refused write counts even when its response is lost, unless the reset met its address phase
    read_word(ADDR_ERROR_COUNT, data);
    if (core) begin
      if (data != expect_errors) fail($sformatf("%s: ERROR_COUNT %0d after the core reset", what, data));
    end else if (refused) begin
      if (data != errors_before && data != errors_before + 1)
        fail($sformatf("%s: ERROR_COUNT %0d, expected %0d or one more", what, data, errors_before));
      else if (ahb_done_at[ticket] < fall && data != errors_before + 1)
        fail($sformatf("%s: ERROR_COUNT %0d after an undisturbed refused write", what, data));
      else if (ahb_taken_at[ticket] > fall && data != errors_before)
        fail($sformatf("%s: ERROR_COUNT %0d after a refused write met in its address phase", what, data));
      expect_errors = data;
    end else if (data != errors_before) begin
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", what, data, errors_before));
    end

    // Check that no stale response reaches the next transfers
    read_image(ADDR_THRESH);
    read_image(ADDR_SHIFTS);
  endtask

  task automatic run_reset_cuts();
    int seed;
    int ticket;
    int lifetime;
    int count[3];
    seed = 1;
    void'($value$plusargs("reset_seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("%0d resets at random points of transfers, seed %0d", CUTS_PER_RUN, seed));
    set_enable(1'b0);
    wait_not_busy();

    // Measure the lifetime of an undisturbed write
    ticket = ahb_push(transfer(1'b1, 16'h0040, 32'h5A5A_0F0F));
    ahb_wait(ticket);
    expect_resp(ticket, RESP_OKAY, "write before the cuts");
    note_write(16'h0040, 32'h5A5A_0F0F);
    lifetime = ahb_waits_of[ticket] + 2;

    count = '{0, 0, 0};
    for (int i = 0; i < CUTS_PER_RUN; i++) begin
      int        reset_choice;
      cut_kind_t kind;
      reset_choice = i % 3;
      kind = cut_kind_t'($urandom_range(0, 5));
      reset_cut(i, reset_choice != 1, reset_choice != 0, kind, lifetime);
      count[reset_choice]++;
    end
    note($sformatf("%0d core resets, %0d AHB resets and %0d of both in transfers of %0d clk_ahb cycles", count[0],
                   count[1], count[2], lifetime));
    check_register_defaults_after_traffic();
  endtask

  // Core resets in mid-traffic
  localparam int TRAFFIC_CUTS = 48;
  localparam int CUT_WINDOW   = 4 * INTERVAL;

  // Name the clocks that each track in the engine has spent there
  function automatic string engine_clocks();
    string text;
    text = "";
    foreach (flights[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d", core_edge - flights[i].due + ENGINE_CLOCKS)};
    return text == "" ? "none" : text;
  endfunction

  int traffic_next = 0;

  // Send a track every interval and assert the core reset a random number of clocks after the first one
  // enters the engine, at a random offset after that clk_core edge
  task automatic traffic_cut(int index);
    int    clocks;
    int    entered;
    int    gap;
    int    ticket;
    int    errors_after;
    real   offset_ns;
    real   hold_ns;
    string what;
    clocks = $urandom_range(0, CUT_WINDOW - 1);
    offset_ns = real'($urandom_range(0, int'(period_ns * 1000.0) - 1)) / 1000.0;
    hold_ns = RESET_NS + real'($urandom_range(0, 20000)) / 1000.0;

    // Run tracks up to the drive point before the cut
    core_cycles(1);
    entered = -1;
    gap = 0;
    while (entered < clocks) begin
      trk_valid = gap == 0;
      if (gap == 0) trk_data = track_at(traffic_next++);
      gap = (gap + 1) % INTERVAL;
      core_cycles(1);
      if (entered >= 0 || flights.size() > 0) entered++;
    end
    trk_valid = 1'b0;

    // Assert the core reset after the next edge
    @(posedge clk_core);
    #(offset_ns);
    what = $sformatf("traffic cut %0d, %0.3f ns after the edge of slot %0d, tracks %s clocks into the engine",
                     index, offset_ns, slot_at(core_up), engine_clocks());
    note(what);
    assert_resets(1'b1, 1'b0);
    #(hold_ns);
    release_resets(1'b1, 1'b0);

    // Wait for the core side to serve again
    errors_after = 0;
    for (int i = 0; i < 4; i++) begin
      ticket = ahb_push(transfer(1'b0, ADDR_SHIFTS));
      ahb_wait(ticket);
      if (ahb_resp_of[ticket] == RESP_OKAY) break;
      errors_after++;
    end
    if (ahb_resp_of[ticket] != RESP_OKAY) fail($sformatf("%s: no OKAY after the reset", what));
    else if (ahb_rdata_of[ticket] != SHIFTS_RESET)
      fail($sformatf("%s: SHIFTS reads %h, expected %h", what, ahb_rdata_of[ticket], SHIFTS_RESET));
    if (errors_after > 2) fail($sformatf("%s: %0d ERROR responses after the reset", what, errors_after));

    // Check the defaults, then run on
    check_register_defaults_after_traffic();
    configure();
    set_enable(1'b1);
  endtask

  task automatic run_traffic_cuts();
    int seed;
    seed = 1;
    void'($value$plusargs("traffic_seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("%0d core resets in mid-traffic, seed %0d", TRAFFIC_CUTS, seed));
    set_enable(1'b1);
    for (int i = 0; i < TRAFFIC_CUTS; i++) traffic_cut(i);

    // Check that the SRAM contents survived with tracks that run to their results
    core_cycles(1);
    for (int i = 0; i < 4; i++) begin
      send_track(traffic_next++);
      core_cycles(INTERVAL - 1);
    end
    wait_core_idle();
    note($sformatf("%0d cuts, then %0d results", TRAFFIC_CUTS, expect_tracks));
    if (expect_tracks != 4) fail($sformatf("%0d results after the last cut, expected 4", expect_tracks));
    check_counters();
  endtask

  // Cut BIST runs with a core reset at random points
  // Words that the first element has not reached yet keep what was written before the run. Every other word
  // holds a March background, all zeros or all ones, because a write that a reset meets ends whole.
  task automatic run_bist_cut();
    bit [15:0] words[5] = '{16'h0000, 16'h2468, 16'h7FFC, 16'h8000, 16'h8A48};
    bit [31:0] data;
    bit [31:0] ones;
    for (int cut = 0; cut < 4; cut++) begin
      int  clocks;
      real offset_ns;
      foreach (words[i]) write_word(words[i], 32'h5A5A_A5A5 & register_mask(words[i]));
      core_cycles(1);
      bist_en = 1'b1;
      core_cycles(8);
      bist_begin();
      clocks = $urandom_range(1, BIST_CLOCKS - 1);
      offset_ns = real'($urandom_range(0, 7859)) / 1000.0 * period_ns / 7.86;
      core_cycles(clocks);
      #(offset_ns);
      note($sformatf("core reset %0.3f ns after the drive point of BIST clock %0d", offset_ns, clocks));
      assert_resets(1'b1, 1'b0);
      #(RESET_NS);
      release_resets(1'b1, 1'b0);
      bist_state = 0;
      core_cycles(16);
      bist_status_check('0, "after the core reset");
      bist_en = 1'b0;
      core_cycles(8);
      foreach (words[i]) begin
        read_word(words[i], data);
        ones = register_mask(words[i]);
        if (data != '0 && data != ones && (data != (32'h5A5A_A5A5 & ones) || clocks > 2 * 512))
          fail($sformatf("word %h reads %h after a BIST run cut at clock %0d", words[i], data, clocks));
      end
    end
    configure();
  endtask

  // Name the vector set and expert sets of each part. Parts that need the same set share one memory load.
  task automatic part_vectors(string part, output string set_name, output int experts[$]);
    set_name = "workload";
    case (part)
      "workload": experts = {-1};
      "partial": begin set_name = "partial"; experts = {18, 23}; end
      "edge": begin set_name = "edge"; experts = {0, 1, 2, 3, 28, 31}; end
      "random": begin set_name = "random"; experts = {5, 26, 31}; end
      "shifts_a", "shifts_b": begin set_name = part; experts = {-1}; end
      "phases", "drops", "disable", "resets", "traffic_cuts": experts = {1};
      default: set_name = "";
    endcase
  endtask

  task automatic run_part(string part);
    note($sformatf("part %s", part));
    case (part)
      "workload": run_stream(INTERVAL, 64);
      "partial": run_stream(4 * INTERVAL, 32);
      "edge": run_stream(INTERVAL, 0);
      "idle": run_idle();
      "phases": run_phases();
      "disable": run_disable();
      "drops": run_drops();
      "memory": run_memory();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_reset": run_bist_reset();
      "bist_level": run_bist_level();
      "resets": run_resets();
      "release_ahb_first", "release_core_first", "release_alone": run_release(part);
      "reset_cuts": run_reset_cuts();
      "traffic_cuts": run_traffic_cuts();
      "bist_cut": run_bist_cut();
      "random": run_random();
      "shifts_a", "shifts_b": run_sweep();
      default: fail($sformatf("unknown test %s", part));
    endcase
  endtask

  // Main sequence: +test=NAME or +test=NAME+NAME...
  initial begin : main
    string parts[$];
    string set_name;
    int experts[$];
    void'($value$plusargs("test=%s", test_name));
    note("start");
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          parts.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    // Load the one vector set that the parts need
    set_name = "";
    experts.delete();
    foreach (parts[i]) begin
      string part_set;
      int part_experts[$];
      part_vectors(parts[i], part_set, part_experts);
      if (part_set == "") continue;
      if (set_name != "" && part_set != set_name) fail($sformatf("parts of %s need two vector sets", test_name));
      set_name = part_set;
      foreach (part_experts[e]) experts.push_back(part_experts[e]);
    end
    power_up();
    if (set_name != "") begin
      if (experts.size() > 1) begin
        experts.sort();
        if (experts[0] < 0) experts = {-1};
      end
      load_case(set_name, set_name.substr(0, 5) == "shifts");
      use_experts(experts);
      load_memory();
      configure();
      set_enable(1'b1);
    end
    foreach (parts[i]) run_part(parts[i]);

    wait (ahb_finished == ahb_pushed);
    core_cycles(4);
    report_figures(test_name == "workload");
    if (error_total == 0) begin
      note("passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", error_total));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

