// Memory access port

module nnt_mem_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sram_rst_n,
  input  logic             test_enable,

  // requests from the registers
  input  logic             mem_req,
  input  logic             mem_write,
  input  logic             mem_table,
  input  logic [14:0]      mem_addr,
  input  logic [31:0]      mem_wdata,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata,

  // row reads of the schedule
  input  logic             row_read,
  input  logic [8:0]       row_addr,
  input  logic             row0_load,

  // weight SRAMs
  output logic [7:0]       bank_men,
  output logic             bank_wen,
  output logic             bank_ren,
  output logic [8:0]       bank_addr,
  output logic [63:0]      bank_din,
  output logic [63:0]      bank_bm,
  output logic             bank_row0_load,
  input  logic [7:0][63:0] row0,

  // table SRAMs
  output logic [1:0]       tanh_access,
  output logic             recip_access,
  output logic             table_write,
  output logic [7:0]       table_entry,
  output logic [15:0]      table_wdata,
  output logic [1:0]       tanh_capture,
  output logic             recip_capture,
  input  logic [1:0][15:0] tanh_rdata,
  input  logic [15:0]      recip_rdata
);

  logic        port_clk;
  logic        access1;
  logic        write1;
  logic        table1;
  logic [14:0] addr1;
  logic [31:0] wdata1;
  logic        access2;
  logic        read2;
  logic        table2;
  logic [3:0]  select2;
  logic        access3;
  logic        read3;
  logic        table3;
  logic [3:0]  select3;
  logic        weights1;
  logic [31:0] rdata_next;

  // Run the port only around a request
  nnt_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (mem_req || access1 || access2 || access3 || mem_ack),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  // Hold the SRAM request
  // These flops drive the SRAM pins without a register, so the core reset clears them only at a clk_core
  // edge. A write that has reached the pins then ends whole, and the address never moves under it.
  always_ff @(posedge port_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      access1 <= 1'b0;
      write1  <= 1'b0;
      table1  <= 1'b0;
      addr1   <= '0;
      wdata1  <= '0;
    end else begin
      access1 <= mem_req;
      if (mem_req) begin
        write1 <= mem_write;
        table1 <= mem_table;
        addr1  <= mem_addr;
        wdata1 <= mem_wdata;
      end
    end
  end

  // Follow the access to the row or table register and the read data
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      access2   <= 1'b0;
      read2     <= 1'b0;
      table2    <= 1'b0;
      select2   <= '0;
      access3   <= 1'b0;
      read3     <= 1'b0;
      table3    <= 1'b0;
      select3   <= '0;
      mem_ack   <= 1'b0;
      mem_rdata <= '0;
    end else begin
      access2 <= access1;
      read2   <= !write1;
      table2  <= table1;
      select2 <= table1 ? {2'd0, addr1[11:10]} : addr1[5:2];
      access3 <= access2;
      read3   <= read2;
      table3  <= table2;
      select3 <= select2;
      mem_ack <= access3;
      if (access3 && read3) begin
        mem_rdata <= rdata_next;
      end
    end
  end

  // Share the weight SRAM port with the schedule
  assign weights1       = access1 && !table1;
  assign bank_wen       = weights1 && write1;
  assign bank_ren       = row_read || (weights1 && !write1);
  assign bank_addr      = weights1 ? addr1[14:6] : row_addr;
  assign bank_din       = {wdata1, wdata1};
  assign bank_bm        = addr1[2] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
  assign bank_row0_load = row0_load || (access2 && read2 && !table2);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_men[b] = row_read || (weights1 && addr1[5:3] == 3'(b));
    end
  end

  // Address the tables
  assign tanh_access[0] = access1 && table1 && addr1[11:10] == 2'd0;
  assign tanh_access[1] = access1 && table1 && addr1[11:10] == 2'd1;
  assign recip_access   = access1 && table1 && addr1[11:10] == 2'd2;
  assign table_write    = write1;
  assign table_entry    = addr1[9:2];
  assign table_wdata    = wdata1[15:0];
  assign tanh_capture[0] = access2 && read2 && table2 && select2 == 4'd0;
  assign tanh_capture[1] = access2 && read2 && table2 && select2 == 4'd1;
  assign recip_capture   = access2 && read2 && table2 && select2 == 4'd2;

  // Select the read data
  always_comb begin
    if (table3) begin
      case (select3[1:0])
        2'd0:    rdata_next = {16'd0, tanh_rdata[0]};
        2'd1:    rdata_next = {16'd0, tanh_rdata[1]};
        2'd2:    rdata_next = {16'd0, recip_rdata};
        default: rdata_next = '0;
      endcase
    end else begin
      rdata_next = row0[select3[3:1]][32*select3[0] +: 32];
    end
  end

endmodule
