// Network engine

module nnt_engine #(
  parameter int LANES = 144
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,

  // launch register
  input  logic         launch_full,
  input  logic [269:0] launch_features,
  input  logic [8:0]   launch_hit,
  input  logic [4:0]   launch_expert,
  input  logic [6:0]   launch_id,
  output logic         launch_take,

  // settings
  input  logic [27:0]  shifts,
  output logic         in_flight,

  // memory access
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_table,
  input  logic [14:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  output logic         mem_ack,
  output logic [31:0]  mem_rdata,

  // SRAM BIST
  input  logic         bist_en,
  input  logic         bist_big_men,
  input  logic         bist_big_wen,
  input  logic         bist_big_ren,
  input  logic [8:0]   bist_big_addr,
  input  logic [63:0]  bist_big_din,
  input  logic [63:0]  bist_big_bm,
  input  logic         bist_small_men,
  input  logic         bist_small_wen,
  input  logic         bist_small_ren,
  input  logic [7:0]   bist_small_addr,
  input  logic [15:0]  bist_small_din,
  input  logic [15:0]  bist_small_bm,
  output logic [511:0] bist_big_dout,
  output logic [47:0]  bist_small_dout,

  // results
  output logic         res_valid,
  output logic [11:0]  res_z,
  output logic [9:0]   res_theta,
  output logic [7:0]   res_fake,
  output logic [6:0]   res_track_id,
  output logic [4:0]   res_expert
);

  localparam int GROUPS  = 8;
  localparam int COLUMNS = 18;

  // Reject lane counts without a schedule
  if (LANES != GROUPS * COLUMNS) begin : g_unsupported_lanes
    $error("nnt_engine has a schedule for 144 lanes only");
  end

  // sequencer
  logic                   row_read;
  logic [8:0]             row_addr;
  logic                   row0_load;
  logic                   row1_load;
  logic [7:0]             slot_select;
  logic [7:0]             group_enable;
  logic [7:0][17:0]       weight_load;
  logic [7:0][17:0]       act_load;
  logic [7:0][17:0]       acc_load;
  logic [2:0]             weight_select_a;
  logic [2:0]             act_select_a;
  logic [2:0]             weight_select_b;
  logic [2:0]             act_select_b;
  logic                   first_a;
  logic                   first_b;
  logic                   init_b;
  logic [7:0][3:0]        shift_a;
  logic [7:0]             narrow_a;
  logic                   bias_a;
  logic [3:0]             shift_b;
  logic                   bias_b;
  logic [2:0]             feature_select;
  logic [7:0]             embed_select;
  logic [8:0]             embed_write;
  logic [3:0]             key_select;
  logic [8:0]             key_write;
  logic [8:0]             value_write;
  logic                   value_rotate;
  logic [8:0]             attend_capture;
  logic                   pool_first;
  logic                   pool_add;
  logic                   product_load;
  logic [3:0]             pool_count;
  logic                   pooled_load;
  logic [3:0]             pooled_select;
  logic [8:0]             score_write;
  logic                   query_valid;
  logic [3:0]             query;
  logic [8:0]             key_hit;
  logic [4:0]             attend_step;
  logic                   bias_copy;
  logic                   weight_copy0;
  logic                   weight_copy1;
  logic                   hidden_write;
  logic                   tanh_read;
  logic [3:0]             tanh_pair;
  logic                   tanh_capture;
  logic                   y_load;
  logic                   head_mac;
  logic                   head_first;
  logic                   head_sum;
  logic                   result_load;
  logic [6:0]             result_id;
  logic [4:0]             result_expert;

  // memory port
  logic [7:0]             bank_men;
  logic                   bank_wen;
  logic                   bank_ren;
  logic [8:0]             bank_addr;
  logic [63:0]            bank_din;
  logic [63:0]            bank_bm;
  logic                   bank_row0_load;
  logic [1:0]             tanh_access;
  logic                   recip_access;
  logic                   table_write;
  logic [7:0]             table_entry;
  logic [15:0]            table_wdata;
  logic [1:0]             tanh_table_capture;
  logic                   recip_table_capture;
  logic [1:0][15:0]       tanh_rdata;
  logic [15:0]            recip_rdata;

  // banks and lanes
  logic [7:0][63:0]       row0;
  logic [7:0][63:0]       row1;
  logic [7:0][7:0]        row_slot;
  logic [7:0]             group_clk;
  logic [7:0][17:0][23:0] acc;
  logic [7:0][17:0][11:0] result;

  // activation store and softmax
  logic [8:0][11:0]       feature_bus;
  logic [8:0][11:0]       embed_bus;
  logic [8:0][7:0]        query_bus;
  logic [8:0][11:0]       key_bus;
  logic [8:0][7:0][11:0]  embed;
  logic [8:0][7:0][11:0]  value;
  logic [1:0][11:0]       pooled_bus;
  logic [8:0][7:0]        prob_bus;

  // head
  logic [1:0][15:0]       tanh_bist_dout;
  logic [11:0]            head_z;
  logic [9:0]             head_theta;
  logic [7:0]             head_fake;

  nnt_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .sram_rst_n     (sram_rst_n),
    .test_enable    (scan_en),
    .launch_full    (launch_full),
    .launch_hit     (launch_hit),
    .launch_expert  (launch_expert),
    .launch_id      (launch_id),
    .launch_take    (launch_take),
    .in_flight      (in_flight),
    .shifts         (shifts[23:0]),
    .row_read       (row_read),
    .row_addr       (row_addr),
    .row0_load      (row0_load),
    .row1_load      (row1_load),
    .slot_select    (slot_select),
    .group_enable   (group_enable),
    .weight_load    (weight_load),
    .act_load       (act_load),
    .acc_load       (acc_load),
    .weight_select_a(weight_select_a),
    .act_select_a   (act_select_a),
    .weight_select_b(weight_select_b),
    .act_select_b   (act_select_b),
    .first_a        (first_a),
    .first_b        (first_b),
    .init_b         (init_b),
    .shift_a        (shift_a),
    .narrow_a       (narrow_a),
    .bias_a         (bias_a),
    .shift_b        (shift_b),
    .bias_b         (bias_b),
    .feature_select (feature_select),
    .embed_select   (embed_select),
    .embed_write    (embed_write),
    .key_select     (key_select),
    .key_write      (key_write),
    .value_write    (value_write),
    .value_rotate   (value_rotate),
    .attend_capture (attend_capture),
    .pool_first     (pool_first),
    .pool_add       (pool_add),
    .product_load   (product_load),
    .pool_count     (pool_count),
    .pooled_load    (pooled_load),
    .pooled_select  (pooled_select),
    .score_write    (score_write),
    .query_valid    (query_valid),
    .query          (query),
    .key_hit        (key_hit),
    .attend_step    (attend_step),
    .bias_copy      (bias_copy),
    .weight_copy0   (weight_copy0),
    .weight_copy1   (weight_copy1),
    .hidden_write   (hidden_write),
    .tanh_read      (tanh_read),
    .tanh_pair      (tanh_pair),
    .tanh_capture   (tanh_capture),
    .y_load         (y_load),
    .head_mac       (head_mac),
    .head_first     (head_first),
    .head_sum       (head_sum),
    .result_load    (result_load),
    .result_id      (result_id),
    .result_expert  (result_expert)
  );

  nnt_mem_port u_mem_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .sram_rst_n    (sram_rst_n),
    .test_enable   (scan_en),
    .mem_req       (mem_req),
    .mem_write     (mem_write),
    .mem_table     (mem_table),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata),
    .row_read      (row_read),
    .row_addr      (row_addr),
    .row0_load     (row0_load),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_ren      (bank_ren),
    .bank_addr     (bank_addr),
    .bank_din      (bank_din),
    .bank_bm       (bank_bm),
    .bank_row0_load(bank_row0_load),
    .row0          (row0),
    .tanh_access   (tanh_access),
    .recip_access  (recip_access),
    .table_write   (table_write),
    .table_entry   (table_entry),
    .table_wdata   (table_wdata),
    .tanh_capture  (tanh_table_capture),
    .recip_capture (recip_table_capture),
    .tanh_rdata    (tanh_rdata),
    .recip_rdata   (recip_rdata)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    nnt_weight_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(scan_en),
      .men        (bank_men[g]),
      .wen        (bank_wen),
      .ren        (bank_ren),
      .addr       (bank_addr),
      .din        (bank_din),
      .bm         (bank_bm),
      .bist_en    (bist_en),
      .bist_men   (bist_big_men),
      .bist_wen   (bist_big_wen),
      .bist_ren   (bist_big_ren),
      .bist_addr  (bist_big_addr),
      .bist_din   (bist_big_din),
      .bist_bm    (bist_big_bm),
      .bist_dout  (bist_big_dout[64*g +: 64]),
      .row0_load  (bank_row0_load),
      .row1_load  (row1_load),
      .slot_select(slot_select),
      .row0       (row0[g]),
      .row1       (row1[g]),
      .row_slot   (row_slot[g])
    );

    // Gate the whole group at the root of its lane gates
    nnt_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (group_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (group_clk[g])
    );

    // Columns 0 to 8: token lanes for embedding, queries, keys, values and scores
    for (genvar t = 0; t < 9; t++) begin : g_token_lane
      localparam int PAIR = 8 * t + g;

      logic [2:0][7:0]  weight_in;
      logic [2:0][11:0] act_in;

      assign weight_in[0] = row_slot[g];

      // Take the bias of token t from row 0 slot 3+t or row 1 slot t-5
      if (t < 5) begin : g_bias_row0
        assign weight_in[1] = row0[g][8*(3+t) +: 8];
      end else begin : g_bias_row1
        assign weight_in[1] = row1[g][8*(t-5) +: 8];
      end

      assign weight_in[2] = PAIR <= 80 ? query_bus[PAIR/9] : '0;
      assign act_in[0]    = feature_bus[t];
      assign act_in[1]    = embed_bus[t];
      assign act_in[2]    = PAIR <= 80 ? key_bus[PAIR%9] : '0;

      nnt_lane #(
        .NARROW (g < 4),
        .INIT   (1'b0),
        .PARTNER(1'b0)
      ) u_lane (
        .clk          (group_clk[g]),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .weight_load  (weight_load[g][t]),
        .weight_select(weight_select_a),
        .weight_in    (weight_in),
        .act_load     (act_load[g][t]),
        .act_select   (act_select_a),
        .act_in       (act_in),
        .acc_load     (acc_load[g][t]),
        .acc_first    (first_a),
        .acc_init     (1'b0),
        .init_value   (12'd0),
        .fin_shift    (shift_a[g]),
        .fin_narrow   (narrow_a[g]),
        .fin_bias     (bias_a),
        .fin_partner  (1'b0),
        .partner_acc  (24'd0),
        .acc          (acc[g][t]),
        .result       (result[g][t])
      );
    end

    // Columns 9 to 17: attention query lanes, which also take the hidden layer and the last scores
    for (genvar j = 0; j < 9; j++) begin : g_query_lane
      localparam int PAIR = 8 * (9 + j) + g;

      logic [2:0][7:0]  weight_in;
      logic [2:0][11:0] act_in;
      logic [23:0]      partner_acc;

      assign weight_in[0] = prob_bus[j];
      assign weight_in[1] = j < 8 ? row1[g][8*(j%8) +: 8] : '0;
      assign weight_in[2] = PAIR <= 80 ? query_bus[(PAIR/9)%9] : '0;
      assign act_in[0]    = value[(9-j)%9][g];
      assign act_in[1]    = j < 8 ? pooled_bus[(j/4)%2] : '0;
      assign act_in[2]    = PAIR <= 80 ? key_bus[PAIR%9] : '0;
      assign partner_acc  = j < 4 ? acc[g][(13+j)%18] : '0;

      nnt_lane #(
        .NARROW (1'b0),
        .INIT   (1'b1),
        .PARTNER(j < 4)
      ) u_lane (
        .clk          (group_clk[g]),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .weight_load  (weight_load[g][9+j]),
        .weight_select(weight_select_b),
        .weight_in    (weight_in),
        .act_load     (act_load[g][9+j]),
        .act_select   (act_select_b),
        .act_in       (act_in),
        .acc_load     (acc_load[g][9+j]),
        .acc_first    (first_b),
        .acc_init     (init_b),
        .init_value   (embed[j][g]),
        .fin_shift    (shift_b),
        .fin_narrow   (1'b0),
        .fin_bias     (bias_b),
        .fin_partner  (bias_b),
        .partner_acc  (partner_acc),
        .acc          (acc[g][9+j]),
        .result       (result[g][9+j])
      );
    end
  end

  nnt_act_store u_act_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .launch_take    (launch_take),
    .launch_features(launch_features),
    .launch_hit     (launch_hit),
    .result         (result),
    .feature_select (feature_select),
    .embed_select   (embed_select),
    .embed_write    (embed_write),
    .key_select     (key_select),
    .key_write      (key_write),
    .value_write    (value_write),
    .value_rotate   (value_rotate),
    .attend_capture (attend_capture),
    .pool_first     (pool_first),
    .pool_add       (pool_add),
    .product_load   (product_load),
    .pool_count     (pool_count),
    .pooled_load    (pooled_load),
    .pooled_select  (pooled_select),
    .feature_bus    (feature_bus),
    .embed_bus      (embed_bus),
    .query_bus      (query_bus),
    .key_bus        (key_bus),
    .embed          (embed),
    .value          (value),
    .pooled_bus     (pooled_bus)
  );

  nnt_softmax u_softmax (
    .clk          (clk),
    .rst_n        (rst_n),
    .sram_rst_n   (sram_rst_n),
    .test_enable  (scan_en),
    .result       (result),
    .score_write  (score_write),
    .query_valid  (query_valid),
    .query        (query),
    .key_hit      (key_hit),
    .attend_step  (attend_step),
    .table_access (recip_access),
    .table_write  (table_write),
    .table_entry  (table_entry),
    .table_wdata  (table_wdata),
    .table_capture(recip_table_capture),
    .table_rdata  (recip_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_small_men),
    .bist_wen     (bist_small_wen),
    .bist_ren     (bist_small_ren),
    .bist_addr    (bist_small_addr),
    .bist_din     (bist_small_din),
    .bist_bm      (bist_small_bm),
    .bist_dout    (bist_small_dout[47:32]),
    .prob_bus     (prob_bus)
  );

  nnt_head u_head (
    .clk          (clk),
    .rst_n        (rst_n),
    .sram_rst_n   (sram_rst_n),
    .test_enable  (scan_en),
    .result       (result),
    .hidden_write (hidden_write),
    .row1         (row1),
    .bias_copy    (bias_copy),
    .weight_copy0 (weight_copy0),
    .weight_copy1 (weight_copy1),
    .out_shift    (shifts[27:24]),
    .tanh_read    (tanh_read),
    .tanh_pair    (tanh_pair),
    .tanh_capture (tanh_capture),
    .y_load       (y_load),
    .head_mac     (head_mac),
    .head_first   (head_first),
    .head_sum     (head_sum),
    .table_access (tanh_access),
    .table_write  (table_write),
    .table_entry  (table_entry),
    .table_wdata  (table_wdata),
    .table_capture(tanh_table_capture),
    .table_rdata  (tanh_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_small_men),
    .bist_wen     (bist_small_wen),
    .bist_ren     (bist_small_ren),
    .bist_addr    (bist_small_addr),
    .bist_din     (bist_small_din),
    .bist_bm      (bist_small_bm),
    .bist_dout    (tanh_bist_dout),
    .z            (head_z),
    .theta        (head_theta),
    .fake         (head_fake)
  );

  assign bist_small_dout[31:0] = {tanh_bist_dout[1], tanh_bist_dout[0]};

  nnt_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .result_load (result_load),
    .z           (head_z),
    .theta       (head_theta),
    .fake        (head_fake),
    .track_id    (result_id),
    .expert      (result_expert),
    .res_valid   (res_valid),
    .res_z       (res_z),
    .res_theta   (res_theta),
    .res_fake    (res_fake),
    .res_track_id(res_track_id),
    .res_expert  (res_expert)
  );

endmodule
