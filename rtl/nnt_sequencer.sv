// Engine sequencer

module nnt_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sram_rst_n,
  input  logic             test_enable,

  // launch register
  input  logic             launch_full,
  input  logic [8:0]       launch_hit,
  input  logic [4:0]       launch_expert,
  input  logic [6:0]       launch_id,
  output logic             launch_take,
  output logic             in_flight,
  input  logic [23:0]      shifts,

  // weight rows
  output logic             row_read,
  output logic [8:0]       row_addr,
  output logic             row0_load,
  output logic             row1_load,
  output logic [7:0]       slot_select,

  // lanes
  output logic [7:0]       group_enable,
  output logic [7:0][17:0] weight_load,
  output logic [7:0][17:0] act_load,
  output logic [7:0][17:0] acc_load,
  output logic [2:0]       weight_select_a,
  output logic [2:0]       act_select_a,
  output logic [2:0]       weight_select_b,
  output logic [2:0]       act_select_b,
  output logic             first_a,
  output logic             first_b,
  output logic             init_b,
  output logic [7:0][3:0]  shift_a,
  output logic [7:0]       narrow_a,
  output logic             bias_a,
  output logic [3:0]       shift_b,
  output logic             bias_b,

  // activation store
  output logic [2:0]       feature_select,
  output logic [7:0]       embed_select,
  output logic [8:0]       embed_write,
  output logic [3:0]       key_select,
  output logic [8:0]       key_write,
  output logic [8:0]       value_write,
  output logic             value_rotate,
  output logic [8:0]       attend_capture,
  output logic             pool_first,
  output logic             pool_add,
  output logic             product_load,
  output logic [3:0]       pool_count,
  output logic             pooled_load,
  output logic [3:0]       pooled_select,

  // softmax
  output logic [8:0]       score_write,
  output logic             query_valid,
  output logic [3:0]       query,
  output logic [8:0]       key_hit,
  output logic [4:0]       attend_step,

  // head
  output logic             bias_copy,
  output logic             weight_copy0,
  output logic             weight_copy1,
  output logic             hidden_write,
  output logic             tanh_read,
  output logic [3:0]       tanh_pair,
  output logic             tanh_capture,
  output logic             y_load,
  output logic             head_mac,
  output logic             head_first,
  output logic             head_sum,

  // result
  output logic             result_load,
  output logic [6:0]       result_id,
  output logic [4:0]       result_expert
);

  typedef struct packed {
    logic       valid;
    logic [4:0] expert;
    logic [6:0] id;
    logic [8:0] hit;
  } track_t;

  logic [4:0] slot;
  logic [4:0] ns;
  logic       active;
  logic       control_clk;

  track_t entry;
  track_t stage0;
  track_t stage1;
  track_t stage2;
  track_t entry_next;
  track_t stage0_next;
  track_t stage1_next;
  track_t stage2_next;

  logic [8:0] entry_hit;
  logic [8:0] hit0;
  logic [8:0] hit1;
  logic       live0;
  logic       live1;
  logic       live2;
  logic [8:0] attend_hit;
  logic [5:0] attend_offset;

  logic [7:0][17:0] pair_hit;
  logic [7:0][17:0] weight_load_next;
  logic [7:0][17:0] act_load_next;
  logic [7:0][17:0] acc_load_next;
  logic [7:0]       group_enable_next;

  logic [8:0] class_a_load;
  logic [8:0] class_a_bias;
  logic [8:0] class_a_acc;
  logic       score_load_window;
  logic       score_acc_window;
  logic [8:0] attend_zero;
  logic [8:0] attend_init;
  logic [8:0] attend_load;
  logic [8:0] attend_acc;
  logic [8:0] hidden_load;
  logic [8:0] hidden_bias;
  logic [8:0] hidden_acc;

  logic             row_read_next;
  logic [8:0]       row_addr_next;
  logic             row0_load_next;
  logic             row1_load_next;
  logic [7:0]       slot_select_next;
  logic [2:0]       weight_select_a_next;
  logic [2:0]       act_select_a_next;
  logic [2:0]       weight_select_b_next;
  logic [2:0]       act_select_b_next;
  logic             first_a_next;
  logic             first_b_next;
  logic             init_b_next;
  logic [7:0][3:0]  shift_a_next;
  logic [7:0]       narrow_a_next;
  logic             bias_a_next;
  logic [3:0]       shift_b_next;
  logic             bias_b_next;
  logic [2:0]       feature_select_next;
  logic [7:0]       embed_select_next;
  logic [8:0]       embed_write_next;
  logic [3:0]       key_select_next;
  logic [8:0]       key_write_next;
  logic [8:0]       value_write_next;
  logic             value_rotate_next;
  logic [8:0]       attend_capture_next;
  logic             pool_first_next;
  logic             pool_add_next;
  logic             product_load_next;
  logic [3:0]       pool_count_next;
  logic             pooled_load_next;
  logic [3:0]       pooled_select_next;
  logic [8:0]       score_write_next;
  logic             query_valid_next;
  logic [3:0]       query_next;
  logic [8:0]       key_hit_next;
  logic [4:0]       attend_step_next;
  logic             bias_copy_next;
  logic             weight_copy0_next;
  logic             weight_copy1_next;
  logic             hidden_write_next;
  logic             tanh_read_next;
  logic [3:0]       tanh_pair_next;
  logic             tanh_capture_next;
  logic             y_load_next;
  logic             head_mac_next;
  logic             head_first_next;
  logic             head_sum_next;
  logic             result_load_next;
  logic [6:0]       result_id_next;
  logic [4:0]       result_expert_next;

  // Count slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  assign ns          = slot + 5'd1;
  assign launch_take = launch_full && slot == 5'd28;
  assign in_flight   = entry.valid || stage0.valid || stage1.valid || stage2.valid;
  assign active      = in_flight || launch_take;

  // Stop the control registers while no track is in the engine
  nnt_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  // Move tracks through the three intervals
  // A track enters at the edge that starts slot 29 and moves to stage 0 at the next slot 0, so stage k holds
  // offsets 32k to 32k+31. Stage 2 retires once its result is loaded.
  always_comb begin
    entry_next  = entry;
    stage0_next = stage0;
    stage1_next = stage1;
    stage2_next = stage2;
    if (slot == 5'd28) begin
      entry_next = '{valid: launch_take, expert: launch_expert, id: launch_id, hit: launch_hit};
    end
    if (slot == 5'd31) begin
      entry_next  = '0;
      stage0_next = entry;
      stage1_next = stage0;
      stage2_next = stage1;
    end
    if (slot == 5'd12) begin
      stage2_next.valid = 1'b0;
    end
  end

  // Take the hit masks of the next cycle
  assign entry_hit = entry_next.valid ? entry_next.hit : '0;
  assign hit0      = stage0_next.valid ? stage0_next.hit : '0;
  assign hit1      = stage1_next.valid ? stage1_next.hit : '0;
  assign live0     = stage0_next.valid;
  assign live1     = stage1_next.valid;
  assign live2     = stage2_next.valid;

  // Map score pairs onto lanes
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int l = 0; l < 18; l++) begin
        if (8 * l + g <= 80) begin
          pair_hit[g][l] = hit0[(8 * l + g) / 9] && hit0[(8 * l + g) % 9];
        end else begin
          pair_hit[g][l] = 1'b0;
        end
      end
    end
  end

  // Decode the lane work of columns 0 to 8
  always_comb begin
    class_a_load      = '0;
    class_a_bias      = '0;
    class_a_acc       = '0;
    score_load_window = ns >= 5'd14 && ns <= 5'd17;
    score_acc_window  = ns >= 5'd15 && ns <= 5'd18;
    if (ns == 5'd31) begin
      class_a_load = entry_hit;
    end
    if (ns <= 5'd1 || (ns >= 5'd4 && ns <= 5'd11) || (ns >= 5'd18 && ns <= 5'd25)) begin
      class_a_load = hit0;
    end
    if (ns == 5'd2) begin
      class_a_bias = hit0;
    end
    if (ns <= 5'd2 || (ns >= 5'd5 && ns <= 5'd12) || (ns >= 5'd19 && ns <= 5'd26)) begin
      class_a_acc = hit0;
    end
  end

  // Decode the lane work of columns 9 to 17
  // Query t of the attention starts from e << 7 at offset 28 and takes key u at offset 29+t+u. Keys and
  // queries without a hit leave the lane idle.
  always_comb begin
    attend_offset = ns >= 5'd27 ? {1'b0, ns} : {1'b0, ns} + 6'd32;
    if (ns >= 5'd27) begin
      attend_hit = hit0;
    end else if (ns <= 5'd14) begin
      attend_hit = hit1;
    end else begin
      attend_hit = '0;
    end
    attend_load = '0;
    attend_acc  = '0;
    for (int t = 0; t < 9; t++) begin
      attend_zero[t] = ns == 5'd27 && attend_hit[t];
      attend_init[t] = ns == 5'd28 && attend_hit[t];
      for (int u = 0; u < 9; u++) begin
        if (attend_offset == 6'(28 + t + u) && attend_hit[t] && attend_hit[u]) begin
          attend_load[t] = 1'b1;
        end
        if (attend_offset == 6'(29 + t + u) && attend_hit[t] && attend_hit[u]) begin
          attend_acc[t] = 1'b1;
        end
      end
      hidden_load[t] = ns >= 5'd18 && ns <= 5'd21 && live1 && t < 8;
      hidden_bias[t] = ns == 5'd22 && live1 && t < 4;
      hidden_acc[t]  = ns >= 5'd19 && ns <= 5'd22 && live1 && t < 8;
    end
  end

  // Combine the work of every lane
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int l = 0; l < 9; l++) begin
        weight_load_next[g][l]  = class_a_load[l] || class_a_bias[l] || (score_load_window && pair_hit[g][l]);
        act_load_next[g][l]     = class_a_load[l] || (score_load_window && pair_hit[g][l]);
        acc_load_next[g][l]     = class_a_acc[l] || (score_acc_window && pair_hit[g][l]);
        weight_load_next[g][9+l] = attend_zero[l] || attend_load[l] || hidden_load[l] || hidden_bias[l]
                                   || (score_load_window && pair_hit[g][9+l]);
        act_load_next[g][9+l]    = attend_load[l] || hidden_load[l] || (score_load_window && pair_hit[g][9+l]);
        acc_load_next[g][9+l]    = attend_init[l] || attend_acc[l] || hidden_acc[l]
                                   || (score_acc_window && pair_hit[g][9+l]);
      end
      group_enable_next[g] = |{weight_load_next[g], act_load_next[g], acc_load_next[g]};
    end
  end

  // Select operands by slot
  always_comb begin
    weight_select_a_next = '0;
    act_select_a_next    = '0;
    weight_select_b_next = '0;
    act_select_b_next    = '0;
    slot_select_next     = '0;
    feature_select_next  = '0;
    embed_select_next    = '0;
    key_select_next      = '0;
    pooled_select_next   = '0;

    if (ns == 5'd31 || ns <= 5'd1) begin
      weight_select_a_next[0]             = 1'b1;
      act_select_a_next[0]                = 1'b1;
      slot_select_next[3'(ns + 5'd1)]     = 1'b1;
      feature_select_next[2'(ns + 5'd1)]  = 1'b1;
    end
    if (ns == 5'd2) begin
      weight_select_a_next[1] = 1'b1;
    end
    if (ns >= 5'd4 && ns <= 5'd11) begin
      weight_select_a_next[0]          = 1'b1;
      act_select_a_next[1]             = 1'b1;
      slot_select_next[3'(ns - 5'd4)]  = 1'b1;
      embed_select_next[3'(ns - 5'd4)] = 1'b1;
    end
    if (ns >= 5'd14 && ns <= 5'd17) begin
      weight_select_a_next[2]         = 1'b1;
      act_select_a_next[2]            = 1'b1;
      weight_select_b_next[2]         = 1'b1;
      act_select_b_next[2]            = 1'b1;
      key_select_next[2'(ns - 5'd14)] = 1'b1;
    end
    if (ns >= 5'd18 && ns <= 5'd25) begin
      weight_select_a_next[0]           = 1'b1;
      act_select_a_next[1]              = 1'b1;
      slot_select_next[3'(ns - 5'd18)]  = 1'b1;
      embed_select_next[3'(ns - 5'd18)] = 1'b1;
    end
    if (ns >= 5'd18 && ns <= 5'd22) begin
      weight_select_b_next[1] = 1'b1;
    end
    if (ns >= 5'd18 && ns <= 5'd21) begin
      act_select_b_next[1]               = 1'b1;
      pooled_select_next[2'(ns - 5'd18)] = 1'b1;
    end
    if (ns >= 5'd28 || ns <= 5'd12) begin
      weight_select_b_next[0] = 1'b1;
      act_select_b_next[0]    = 1'b1;
    end

    first_a_next = ns == 5'd0 || ns == 5'd5 || ns == 5'd15 || ns == 5'd19;
    first_b_next = ns == 5'd28 || ns == 5'd15 || ns == 5'd19;
    init_b_next  = ns == 5'd28;
  end

  // Set the layer-boundary function for each out
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      shift_a_next[g]  = shift_a[g];
      narrow_a_next[g] = narrow_a[g];
      if (ns == 5'd3) begin
        shift_a_next[g]  = shifts[3:0];
        narrow_a_next[g] = 1'b0;
      end
      if (ns == 5'd13) begin
        shift_a_next[g]  = g < 4 ? shifts[7:4] : shifts[11:8];
        narrow_a_next[g] = g < 4;
      end
      if (ns == 5'd19) begin
        shift_a_next[g]  = shifts[19:16];
        narrow_a_next[g] = 1'b0;
      end
      if (ns == 5'd27) begin
        shift_a_next[g]  = shifts[15:12];
        narrow_a_next[g] = 1'b0;
      end
    end
    bias_a_next = ns == 5'd3;

    shift_b_next = shift_b;
    if (ns == 5'd19) begin
      shift_b_next = shifts[19:16];
    end
    if (ns >= 5'd6 && ns <= 5'd14) begin
      shift_b_next = 4'd7;
    end
    if (ns == 5'd23) begin
      shift_b_next = shifts[23:20];
    end
    bias_b_next = ns == 5'd23;
  end

  // Write the activation store
  always_comb begin
    embed_write_next  = ns == 5'd3 ? hit0 : '0;
    key_write_next    = ns == 5'd13 ? hit0 : '0;
    score_write_next  = ns == 5'd19 ? hit0 : '0;
    value_write_next  = ns == 5'd27 ? hit0 : '0;
    value_rotate_next = (ns >= 5'd28 && live0) || (ns <= 5'd11 && live1);
    for (int t = 0; t < 9; t++) begin
      attend_capture_next[t] = ns == 5'(6 + t) && hit1[t];
    end
    pool_first_next   = ns == 5'd7 && live1;
    pool_add_next     = 1'b0;
    for (int t = 0; t < 9; t++) begin
      if (ns == 5'(7 + t) && hit1[t]) begin
        pool_add_next = 1'b1;
      end
    end
    product_load_next = ns == 5'd16 && live1;
    pool_count_next   = pool_count;
    if (ns == 5'd16) begin
      pool_count_next = '0;
      for (int t = 0; t < 9; t++) begin
        pool_count_next = pool_count_next + 4'(hit1[t]);
      end
    end
    pooled_load_next = ns == 5'd17 && live1;
  end

  // Feed the softmax one query a clock
  always_comb begin
    query_valid_next = 1'b0;
    for (int t = 0; t < 9; t++) begin
      if (ns == 5'(20 + t) && hit0[t]) begin
        query_valid_next = 1'b1;
      end
    end
    query_next       = 4'(ns - 5'd20);
    key_hit_next     = ns == 5'd20 ? hit0 : key_hit;
    attend_step_next = attend_step;
    if (ns >= 5'd28 || ns <= 5'd12) begin
      attend_step_next = 5'(attend_offset - 6'd28);
    end
  end

  // Drive the head
  always_comb begin
    bias_copy_next     = ns == 5'd22 && live1;
    weight_copy0_next  = ns == 5'd23 && live1;
    weight_copy1_next  = ns == 5'd24 && live1;
    hidden_write_next  = ns == 5'd23 && live1;
    tanh_read_next     = (ns >= 5'd24 && live1) || (ns <= 5'd7 && live2);
    tanh_pair_next     = 4'(ns - 5'd24);
    tanh_capture_next  = (ns >= 5'd25 && live1) || (ns <= 5'd8 && live2);
    y_load_next        = (ns >= 5'd26 && live1) || (ns <= 5'd9 && live2);
    head_mac_next      = (ns >= 5'd27 && live1) || (ns <= 5'd10 && live2);
    head_first_next    = ns == 5'd27 && live1;
    head_sum_next      = ns == 5'd11 && live2;
    result_load_next   = ns == 5'd12 && live2;
    result_id_next     = result_load_next ? stage2_next.id : result_id;
    result_expert_next = result_load_next ? stage2_next.expert : result_expert;
  end

  // Read the rows of each track
  always_comb begin
    row_read_next  = 1'b0;
    row_addr_next  = row_addr;
    row0_load_next = 1'b0;
    row1_load_next = 1'b0;
    if (ns == 5'd29 || ns == 5'd30) begin
      row_read_next = entry_next.valid;
      row_addr_next = {entry_next.expert, ns == 5'd29 ? 4'd0 : 4'd1};
    end
    if (ns == 5'd2 || ns == 5'd12) begin
      row_read_next = live0;
      row_addr_next = {stage0_next.expert, ns == 5'd2 ? 4'd2 : 4'd3};
    end
    if (ns >= 5'd16 && ns <= 5'd22) begin
      row_read_next = live1;
      row_addr_next = {stage1_next.expert, 4'(ns - 5'd12)};
    end
    if (ns == 5'd30 || ns == 5'd31) begin
      row0_load_next = ns == 5'd30 && entry_next.valid;
      row1_load_next = ns == 5'd31 && entry_next.valid;
    end
    if (ns == 5'd3 || ns == 5'd13) begin
      row0_load_next = live0;
    end
    if (ns >= 5'd17 && ns <= 5'd23) begin
      row1_load_next = live1;
    end
  end

  // Register the SRAM reads
  // These flops drive SRAM pins without a register, so the core reset clears them only at a clk_core edge
  always_ff @(posedge control_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      row_read  <= 1'b0;
      row_addr  <= '0;
      tanh_read <= 1'b0;
      tanh_pair <= '0;
    end else begin
      row_read  <= row_read_next;
      row_addr  <= row_addr_next;
      tanh_read <= tanh_read_next;
      tanh_pair <= tanh_pair_next;
    end
  end

  // Register the tracks and every other control
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry           <= '0;
      stage0          <= '0;
      stage1          <= '0;
      stage2          <= '0;
      row0_load       <= 1'b0;
      row1_load       <= 1'b0;
      slot_select     <= '0;
      group_enable    <= '0;
      weight_load     <= '0;
      act_load        <= '0;
      acc_load        <= '0;
      weight_select_a <= '0;
      act_select_a    <= '0;
      weight_select_b <= '0;
      act_select_b    <= '0;
      first_a         <= 1'b0;
      first_b         <= 1'b0;
      init_b          <= 1'b0;
      shift_a         <= '0;
      narrow_a        <= '0;
      bias_a          <= 1'b0;
      shift_b         <= '0;
      bias_b          <= 1'b0;
      feature_select  <= '0;
      embed_select    <= '0;
      embed_write     <= '0;
      key_select      <= '0;
      key_write       <= '0;
      value_write     <= '0;
      value_rotate    <= 1'b0;
      attend_capture  <= '0;
      pool_first      <= 1'b0;
      pool_add        <= 1'b0;
      product_load    <= 1'b0;
      pool_count      <= '0;
      pooled_load     <= 1'b0;
      pooled_select   <= '0;
      score_write     <= '0;
      query_valid     <= 1'b0;
      query           <= '0;
      key_hit         <= '0;
      attend_step     <= '0;
      bias_copy       <= 1'b0;
      weight_copy0    <= 1'b0;
      weight_copy1    <= 1'b0;
      hidden_write    <= 1'b0;
      tanh_capture    <= 1'b0;
      y_load          <= 1'b0;
      head_mac        <= 1'b0;
      head_first      <= 1'b0;
      head_sum        <= 1'b0;
      result_load     <= 1'b0;
      result_id       <= '0;
      result_expert   <= '0;
    end else begin
      entry           <= entry_next;
      stage0          <= stage0_next;
      stage1          <= stage1_next;
      stage2          <= stage2_next;
      row0_load       <= row0_load_next;
      row1_load       <= row1_load_next;
      slot_select     <= slot_select_next;
      group_enable    <= group_enable_next;
      weight_load     <= weight_load_next;
      act_load        <= act_load_next;
      acc_load        <= acc_load_next;
      weight_select_a <= weight_select_a_next;
      act_select_a    <= act_select_a_next;
      weight_select_b <= weight_select_b_next;
      act_select_b    <= act_select_b_next;
      first_a         <= first_a_next;
      first_b         <= first_b_next;
      init_b          <= init_b_next;
      shift_a         <= shift_a_next;
      narrow_a        <= narrow_a_next;
      bias_a          <= bias_a_next;
      shift_b         <= shift_b_next;
      bias_b          <= bias_b_next;
      feature_select  <= feature_select_next;
      embed_select    <= embed_select_next;
      embed_write     <= embed_write_next;
      key_select      <= key_select_next;
      key_write       <= key_write_next;
      value_write     <= value_write_next;
      value_rotate    <= value_rotate_next;
      attend_capture  <= attend_capture_next;
      pool_first      <= pool_first_next;
      pool_add        <= pool_add_next;
      product_load    <= product_load_next;
      pool_count      <= pool_count_next;
      pooled_load     <= pooled_load_next;
      pooled_select   <= pooled_select_next;
      score_write     <= score_write_next;
      query_valid     <= query_valid_next;
      query           <= query_next;
      key_hit         <= key_hit_next;
      attend_step     <= attend_step_next;
      bias_copy       <= bias_copy_next;
      weight_copy0    <= weight_copy0_next;
      weight_copy1    <= weight_copy1_next;
      hidden_write    <= hidden_write_next;
      tanh_capture    <= tanh_capture_next;
      y_load          <= y_load_next;
      head_mac        <= head_mac_next;
      head_first      <= head_first_next;
      head_sum        <= head_sum_next;
      result_load     <= result_load_next;
      result_id       <= result_id_next;
      result_expert   <= result_expert_next;
    end
  end

endmodule
