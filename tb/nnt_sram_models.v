// SRAM macro models with a stuck read-data bit

// Single-port SRAM with BIST port
module nnt_sram_model #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 9
) (
  input                  clk,
  input                  men,
  input                  wen,
  input                  ren,
  input  [ADDR_BITS-1:0] addr,
  input  [WIDTH-1:0]     din,
  input  [WIDTH-1:0]     bm,
  input                  dly,
  output [WIDTH-1:0]     dout,
  input                  bist_clk,
  input                  bist_en,
  input                  bist_men,
  input                  bist_wen,
  input                  bist_ren,
  input  [ADDR_BITS-1:0] bist_addr,
  input  [WIDTH-1:0]     bist_din,
  input  [WIDTH-1:0]     bist_bm
);

  localparam WORDS        = 1 << ADDR_BITS;
  localparam TEXT_BYTES   = 512;
  localparam MAX_SESSIONS = 64;
  localparam MAX_ENTRIES  = 32;

  // Port select
  wire                 clock   = bist_en ? bist_clk : clk;
  wire                 enable  = bist_en ? bist_men : men;
  wire                 write   = bist_en ? bist_wen : wen;
  wire                 read    = bist_en ? bist_ren : ren;
  wire [ADDR_BITS-1:0] address = bist_en ? bist_addr : addr;
  wire [WIDTH-1:0]     data    = bist_en ? bist_din : din;
  wire [WIDTH-1:0]     mask    = bist_en ? bist_bm : bm;

  // Array and read register
  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] read_data;

  wire [WIDTH-1:0] merged = (memory[address] & ~mask) | (data & mask);

  // Write under the bit mask, and return the new word to a read in the same access
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) read_data <= merged;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // Fault settings
  reg [8*TEXT_BYTES-1:0] path;
  reg [8*TEXT_BYTES-1:0] site_text;
  reg [8*TEXT_BYTES-1:0] value_text;
  reg [8*TEXT_BYTES-1:0] cycle_text;
  reg [MAX_SESSIONS:1]   target;
  integer                fault_bit;
  integer                value_count;
  integer                window_count;
  integer                fault_values [0:MAX_ENTRIES-1];
  integer                fault_from [0:MAX_ENTRIES-1];
  integer                fault_to [0:MAX_ENTRIES-1];

  function integer text_length;
    input [8*TEXT_BYTES-1:0] text;
    integer i;
    begin
      text_length = 0;
      for (i = 0; i < TEXT_BYTES; i = i + 1)
        if (text[8*i +: 8] != 8'd0) text_length = i + 1;
    end
  endfunction

  function [7:0] text_char;
    input [8*TEXT_BYTES-1:0] text;
    input integer length;
    input integer index;
    begin
      text_char = text[8*(length - 1 - index) +: 8];
    end
  endfunction

  // Tell whether characters first to last-1 of the site list occur in the instance path
  function path_holds;
    input integer first;
    input integer last;
    integer path_length;
    integer site_length;
    integer offset;
    integer i;
    reg     same;
    begin
      path_length = text_length(path);
      site_length = text_length(site_text);
      path_holds = 1'b0;
      if (last > first) begin
        for (offset = 0; offset + last - first <= path_length; offset = offset + 1) begin
          same = 1'b1;
          for (i = 0; i < last - first; i = i + 1)
            if (text_char(path, path_length, offset + i) != text_char(site_text, site_length, first + i))
              same = 1'b0;
          if (same) path_holds = 1'b1;
        end
      end
    end
  endfunction

  integer length;
  integer i;
  integer field;
  integer first;
  integer number;
  integer numbers;
  reg     digits;
  reg     bad;
  reg [7:0] character;

  initial begin
    $sformat(path, "%m");
    target = 0;
    fault_bit = 0;
    value_count = 0;
    window_count = 0;
    bad = 1'b0;

    // Mark the sessions whose site names this instance
    site_text = 0;
    if ($value$plusargs("sram_fault=%s", site_text)) begin
      length = text_length(site_text);
      field = 1;
      first = 0;
      for (i = 0; i <= length; i = i + 1) begin
        if (i == length || text_char(site_text, length, i) == ",") begin
          if (field <= MAX_SESSIONS && path_holds(first, i)) target[field] = 1'b1;
          field = field + 1;
          first = i + 1;
        end
      end
      if (field - 1 > MAX_SESSIONS) bad = 1'b1;
    end

    // Read the bit
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;

    // Read the values, cycled over the sessions
    value_text = 0;
    if ($value$plusargs("sram_fault_value=%s", value_text)) begin
      length = text_length(value_text);
      number = 0;
      digits = 1'b0;
      for (i = 0; i <= length; i = i + 1) begin
        character = i == length ? "," : text_char(value_text, length, i);
        if (character >= "0" && character <= "9") begin
          number = 10 * number + character - "0";
          digits = 1'b1;
        end else if (character == "," && digits && number <= 1 && value_count < MAX_ENTRIES) begin
          fault_values[value_count] = number;
          value_count = value_count + 1;
          number = 0;
          digits = 1'b0;
        end else begin
          bad = 1'b1;
        end
      end
    end else begin
      fault_values[0] = 1;
      value_count = 1;
    end

    // Read the windows FROM:TO, cycled over the sessions
    cycle_text = 0;
    if ($value$plusargs("sram_fault_cycles=%s", cycle_text)) begin
      length = text_length(cycle_text);
      number = 0;
      numbers = 0;
      digits = 1'b0;
      for (i = 0; i <= length; i = i + 1) begin
        character = i == length ? "," : text_char(cycle_text, length, i);
        if (character >= "0" && character <= "9") begin
          number = 10 * number + character - "0";
          digits = 1'b1;
        end else if (character == ":" && digits && numbers % 2 == 0 && window_count < MAX_ENTRIES) begin
          fault_from[window_count] = number;
          numbers = numbers + 1;
          number = 0;
          digits = 1'b0;
        end else if (character == "," && digits && numbers % 2 == 1) begin
          fault_to[window_count] = number;
          window_count = window_count + 1;
          numbers = numbers + 1;
          number = 0;
          digits = 1'b0;
        end else begin
          bad = 1'b1;
        end
      end
    end else begin
      fault_from[0] = 0;
      fault_to[0] = -1;
      window_count = 1;
    end

    // Refuse settings that do not fit this macro
    if (target != 0 && (bad || fault_bit < 0 || fault_bit >= WIDTH || value_count == 0 ||
                        window_count == 0)) begin
      $display("%m: the +sram_fault plusargs cannot be used, so no fault is applied");
      target = 0;
    end
  end

  // Session state
  integer         session;
  integer         cycle;
  integer         entry;
  reg             bist_last;
  reg             stuck;
  reg             stuck_next;
  reg [WIDTH-1:0] stuck_mask;
  reg [WIDTH-1:0] stuck_bits;

  initial begin
    session = 0;
    cycle = 0;
    bist_last = 1'b0;
    stuck = 1'b0;
    stuck_mask = 0;
    stuck_bits = 0;
  end

  // Count BIST sessions. A session begins with a BIST write at an edge after one with no BIST access,
  // which only the first element of a March test does. It ends when A_BIST_EN falls.
  always @(posedge clock) begin
    if (bist_en === 1'b1 && bist_men === 1'b1 && bist_wen === 1'b1 && !bist_last) begin
      session = session + 1;
      cycle = 0;
    end else if (bist_en !== 1'b1) begin
      cycle = -1;
    end else if (cycle >= 0) begin
      cycle = cycle + 1;
    end
    bist_last = bist_en === 1'b1 && bist_men === 1'b1;

    // Hold the bit within the window of a session that names this instance
    stuck_next = 1'b0;
    if (session >= 1 && session <= MAX_SESSIONS && cycle >= 0) begin
      if (target[session]) begin
        entry = (session - 1) % window_count;
        stuck_next = cycle >= fault_from[entry] && (fault_to[entry] < 0 || cycle < fault_to[entry]);
      end
    end
    if (stuck_next && !stuck) begin
      entry = (session - 1) % value_count;
      stuck_mask <= {{(WIDTH-1){1'b0}}, 1'b1} << fault_bit;
      stuck_bits <= {{(WIDTH-1){1'b0}}, fault_values[entry] == 1} << fault_bit;
      $display("%m: A_DOUT[%0d] held at %0d from cycle %0d of BIST session %0d", fault_bit,
               fault_values[entry], cycle, session);
    end else if (!stuck_next && stuck) begin
      stuck_mask <= 0;
      stuck_bits <= 0;
      $display("%m: A_DOUT[%0d] released at cycle %0d of BIST session %0d", fault_bit, cycle, session);
    end
    stuck = stuck_next;
  end

  assign dout = (read_data & ~stuck_mask) | stuck_bits;

  // Check the pins of each port
  nnt_sram_pin_check #(
    .WIDTH    (WIDTH),
    .ADDR_BITS(ADDR_BITS),
    .BIST     (0)
  ) u_pin_check (
    .clk   (clk),
    .men   (men),
    .wen   (wen),
    .ren   (ren),
    .addr  (addr),
    .din   (din),
    .bm    (bm),
    .dly   (dly),
    .select(bist_en)
  );

  nnt_sram_pin_check #(
    .WIDTH    (WIDTH),
    .ADDR_BITS(ADDR_BITS),
    .BIST     (1)
  ) u_bist_pin_check (
    .clk   (bist_clk),
    .men   (bist_men),
    .wen   (bist_wen),
    .ren   (bist_ren),
    .addr  (bist_addr),
    .din   (bist_din),
    .bm    (bist_bm),
    .dly   (1'b1),
    .select(bist_en)
  );

endmodule

// Pins that move between clock edges
// Every input pin of a port may change only at a rising edge of the port's clock. In a zero-delay simulation
// a pin that a flop drives changes in the time step of the edge, and an asynchronous reset or a port moves it
// at any other time. A move is reported at the next edge, so that a pin that changes in the time step of an
// edge, before the edge itself has been seen, is not counted.
module nnt_sram_pin_check #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 9,
  parameter BIST      = 0
) (
  input                 clk,
  input                 men,
  input                 wen,
  input                 ren,
  input [ADDR_BITS-1:0] addr,
  input [WIDTH-1:0]     din,
  input [WIDTH-1:0]     bm,
  input                 dly,
  input                 select
);

  localparam PINS   = 8;
  localparam SELECT = 7;

  reg          armed;
  reg [PINS-1:0] moved;
  realtime     move_time [0:PINS-1];
  realtime     edge_time;
  reg          enable_value;
  reg          enable_settled;
  realtime     enable_time;
  reg          enable_before;
  reg          enable_now;
  reg [PINS-1:0] counted;
  realtime     first_time;
  reg [8*128-1:0] names;
  reg [8*128-1:0] listed;
  integer      i;

  initial begin
    armed = 1'b0;
    moved = 0;
    edge_time = 0;
    enable_value = 1'b0;
    enable_settled = 1'b0;
    enable_time = -1;
    enable_before = 1'b0;
    for (i = 0; i < PINS; i = i + 1) move_time[i] = 0;
  end

  function [8*12-1:0] pin_name;
    input integer index;
    begin
      case (index)
        0:       pin_name = BIST ? "A_BIST_MEN" : "A_MEN";
        1:       pin_name = BIST ? "A_BIST_WEN" : "A_WEN";
        2:       pin_name = BIST ? "A_BIST_REN" : "A_REN";
        3:       pin_name = BIST ? "A_BIST_ADDR" : "A_ADDR";
        4:       pin_name = BIST ? "A_BIST_DIN" : "A_DIN";
        5:       pin_name = BIST ? "A_BIST_BM" : "A_BM";
        6:       pin_name = "A_DLY";
        default: pin_name = "A_BIST_EN";
      endcase
    end
  endfunction

  // Note the first move of a pin between two edges
  task note_move;
    input integer index;
    begin
      if (armed && $realtime != edge_time && !moved[index]) begin
        moved[index] = 1'b1;
        move_time[index] = $realtime;
      end
    end
  endtask

  always @(men) note_move(0);
  always @(wen) note_move(1);
  always @(ren) note_move(2);
  always @(addr) note_move(3);
  always @(din) note_move(4);
  always @(bm) note_move(5);
  always @(dly) note_move(6);
  always @(select) note_move(SELECT);

  // Keep the enable of the previous time step, which is the value that an edge samples even if the
  // enable changes before the edge is seen in the same step
  always @(men) begin
    if ($realtime != enable_time) enable_settled = enable_value;
    enable_value = men === 1'b1;
    enable_time = $realtime;
  end

  // List the pins that moved since the last edge
  // A_BIST_EN is the bist_en port, which the specification lets change only while the slice is idle and
  // which the bench drives half a period after an edge. Its move counts only while this port's enable is
  // high at the edge before it or at the edge after it.
  task collect_moves;
    begin
      counted = 0;
      first_time = $realtime;
      names = 0;
      for (i = 0; i < PINS; i = i + 1) begin
        if (moved[i] && move_time[i] != $realtime && (i != SELECT || enable_before || enable_now)) begin
          counted[i] = 1'b1;
          if (move_time[i] < first_time) first_time = move_time[i];
          if (names == 0) names = pin_name(i);
          else begin
            $sformat(listed, "%0s, %0s", names, pin_name(i));
            names = listed;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    enable_now = enable_time == $realtime ? enable_settled : men === 1'b1;
    if (armed && moved != 0) begin
      collect_moves;
      if (counted[SELECT])
        $error("%m: %0s moved at %0.3f ns, between two edges of %0s, with %0s high at an edge next to it", names,
               first_time, BIST ? "A_BIST_CLK" : "A_CLK", pin_name(0));
      else if (counted != 0)
        $error("%m: %0s moved at %0.3f ns, between two edges of %0s", names, first_time,
               BIST ? "A_BIST_CLK" : "A_CLK");
    end
    armed = 1'b1;
    moved = 0;
    edge_time = $realtime;
    enable_before = enable_now;
  end

endmodule

// 512 x 64 macro
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  nnt_sram_model #(
    .WIDTH    (64),
    .ADDR_BITS(9)
  ) u_model (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .dly      (A_DLY),
    .dout     (A_DOUT),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

endmodule

// 256 x 16 macro
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  nnt_sram_model #(
    .WIDTH    (16),
    .ADDR_BITS(8)
  ) u_model (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .dly      (A_DLY),
    .dout     (A_DOUT),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

endmodule
