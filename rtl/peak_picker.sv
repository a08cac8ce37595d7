module peak_picker (
  input  logic         clock,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         scan_enable,
  input  logic         watch_valid,
  input  logic [4:0]   watch_cycle,
  input  logic [511:0] watch_values,
  input  logic [39:0]  group_lag,
  input  logic [3:0]   group_placed,
  input  logic         group_write,
  input  logic [1:0]   group_index,
  input  logic         group_write_placed,
  input  logic [9:0]   group_write_lag,
  input  logic [19:0]  dwell_length,
  input  logic         tap_ready,
  output logic         tap_valid,
  output logic [63:0]  tap_data,
  output logic         place_valid,
  output logic [1:0]   place_group,
  output logic [9:0]   place_lag,
  output logic         offered,
  output logic         removal_queued,
  output logic [3:0]   removal_pending,
  output logic         pick_done
);

  // first stage: magnitudes and exclusions
  logic [15:0] excluded;

  // Lags L-1 to L+2 of every placed group are left out. No group update is
  // offered or waiting during a last sweep, and a removal is for a group that
  // is no longer placed, so the placed groups are enough. A group placed
  // after its lags have passed is caught when the update is issued.
  always_comb begin
    excluded = '0;
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 4; offset++) begin
        logic [9:0] index;
        index = group_lag[10*group +: 10] - 10'd9 + 10'(offset);
        if (group_placed[group] && index[9:4] == {1'b0, watch_cycle})
          excluded[index[3:0]] = 1'b1;
      end
    end
  end

  // stage clocks
  // Each stage is clocked only in the cycles that carry a last sweep, about
  // 2% of the workload. A stage reads the one before it only in a valid
  // cycle, and a last sweep is 32 cycles in a row from cycle 0, so the
  // values that cross from one sweep cycle to the next (previous_top and
  // magnitude_14, read with the next cycle's keys, and key[0], read with the
  // previous cycle's quarters) are always loaded in the cycle before they
  // are read.
  logic        key_valid;
  logic        quarter_valid;
  logic        key_clock;
  logic        quarter_clock;
  logic        best_clock;

  clock_gate u_key_gate (
    .clock       (clock),
    .enable      (watch_valid),
    .scan_enable (scan_enable),
    .gated_clock (key_clock)
  );

  clock_gate u_quarter_gate (
    .clock       (clock),
    .enable      (key_valid),
    .scan_enable (scan_enable),
    .gated_clock (quarter_clock)
  );

  clock_gate u_best_gate (
    .clock       (clock),
    .enable      (quarter_valid),
    .scan_enable (scan_enable),
    .gated_clock (best_clock)
  );

  // The key is the magnitude with a valid bit on top, so an excluded lag
  // loses to every other lag.
  logic [32:0] key [16];
  logic        negative [16];
  logic [4:0]  key_cycle;

  for (genvar k = 0; k < 16; k++) begin : g_key
    logic [31:0] value;
    assign value = watch_values[32*k +: 32];

    always_ff @(posedge key_clock) begin
      key[k] <= {!excluded[k], value[31] ? -value : value};
      negative[k] <= value[31];
    end
  end

  always_ff @(posedge key_clock) begin
    key_cycle <= watch_cycle;
  end

  // Second stage: neighbour rule and the best lag of each quarter. Slot 0
  // takes its lower neighbour from the previous cycle. Slot 15 needs slot 0
  // of the next cycle, so its rule is settled in the third stage.
  logic [31:0] previous_top;
  logic [31:0] magnitude_14;
  logic        lower_bigger [16];

  for (genvar k = 0; k < 16; k++) begin : g_neighbours
    if (k == 0) begin : g_first
      assign lower_bigger[k] = key_cycle != '0 && previous_top > key[1][31:0];
    end else if (k == 15) begin : g_last
      assign lower_bigger[k] = 1'b0;
    end else begin : g_middle
      assign lower_bigger[k] = key[k-1][31:0] > key[k+1][31:0];
    end
  end

  always_ff @(posedge quarter_clock) begin
    previous_top <= key[15][31:0];
    magnitude_14 <= key[14][31:0];
  end

  // All comparisons within a group run in parallel, so that every stage
  // holds one comparator level. The first of the largest keys wins, which
  // is the lowest lag.
  logic [32:0] quarter_key [4];
  logic        quarter_negative [4];
  logic [3:0]  quarter_slot [4];
  logic        quarter_lower_bigger [4];
  logic [4:0]  quarter_cycle;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0] select;

    for (genvar i = 0; i < 4; i++) begin : g_select
      logic [3:0] wins;
      for (genvar j = 0; j < 4; j++) begin : g_against
        if (j < i) begin : g_lower
          assign wins[j] = key[4*q+i] > key[4*q+j];
        end else if (j > i) begin : g_upper
          assign wins[j] = !(key[4*q+j] > key[4*q+i]);
        end else begin : g_self
          assign wins[j] = 1'b1;
        end
      end
      assign select[i] = &wins;
    end

    logic [32:0] chosen_key;
    logic        chosen_negative;
    logic [3:0]  chosen_slot;
    logic        chosen_lower_bigger;

    always_comb begin
      chosen_key = '0;
      chosen_negative = 1'b0;
      chosen_slot = '0;
      chosen_lower_bigger = 1'b0;
      for (int i = 0; i < 4; i++) begin
        chosen_key = chosen_key | ({33{select[i]}} & key[4*q+i]);
        chosen_negative = chosen_negative | (select[i] & negative[4*q+i]);
        chosen_slot = chosen_slot | ({4{select[i]}} & 4'(4 * q + i));
        chosen_lower_bigger = chosen_lower_bigger | (select[i] & lower_bigger[4*q+i]);
      end
    end

    always_ff @(posedge quarter_clock) begin
      quarter_key[q] <= chosen_key;
      quarter_negative[q] <= chosen_negative;
      quarter_slot[q] <= chosen_slot;
      quarter_lower_bigger[q] <= chosen_lower_bigger;
    end
  end

  always_ff @(posedge quarter_clock) begin
    quarter_cycle <= key_cycle;
  end

  // third stage: the quarters against the best so far, which has lower lags
  logic        top_lower_bigger;
  logic [32:0] contender_key [5];
  logic [4:0]  eligible;
  logic [4:0]  select;
  logic [32:0] best_key;
  logic        best_negative;
  logic [3:0]  best_slot;
  logic        best_lower_bigger;
  logic [4:0]  best_cycle;
  logic        picked;

  assign top_lower_bigger = quarter_cycle == 5'd31 || magnitude_14 > key[0][31:0];

  assign contender_key[0] = best_key;
  for (genvar q = 0; q < 4; q++) begin : g_contender
    assign contender_key[q+1] = quarter_key[q];
  end

  // the best so far is ignored in the first cycle of a sweep
  assign eligible = {4'b1111, quarter_cycle != '0};

  for (genvar i = 0; i < 5; i++) begin : g_final
    logic [4:0] wins;
    for (genvar j = 0; j < 5; j++) begin : g_against
      if (j < i) begin : g_lower
        assign wins[j] = !eligible[j] || contender_key[i] > contender_key[j];
      end else if (j > i) begin : g_upper
        assign wins[j] = !eligible[j] || !(contender_key[j] > contender_key[i]);
      end else begin : g_self
        assign wins[j] = eligible[j];
      end
    end
    assign select[i] = &wins;
  end

  // slot 15 can only be in the last quarter
  logic        last_lower_bigger;
  logic [32:0] next_key;
  logic        next_negative;
  logic [3:0]  next_slot;
  logic        next_lower_bigger;

  assign last_lower_bigger = (quarter_slot[3] == 4'd15) ? top_lower_bigger : quarter_lower_bigger[3];

  always_comb begin
    next_key = {33{select[0]}} & best_key;
    next_negative = select[0] & best_negative;
    next_slot = {4{select[0]}} & best_slot;
    next_lower_bigger = select[0] & best_lower_bigger;
    for (int q = 0; q < 4; q++) begin
      next_key = next_key | ({33{select[q+1]}} & quarter_key[q]);
      next_negative = next_negative | (select[q+1] & quarter_negative[q]);
      next_slot = next_slot | ({4{select[q+1]}} & quarter_slot[q]);
    end
    for (int q = 0; q < 3; q++)
      next_lower_bigger = next_lower_bigger | (select[q+1] & quarter_lower_bigger[q]);
    next_lower_bigger = next_lower_bigger | (select[4] & last_lower_bigger);
  end

  always_ff @(posedge best_clock) begin
    best_key <= next_key;
    best_negative <= next_negative;
    best_slot <= next_slot;
    best_lower_bigger <= next_lower_bigger;
    if (!select[0])
      best_cycle <= quarter_cycle;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      key_valid <= 1'b0;
      quarter_valid <= 1'b0;
      picked <= 1'b0;
    end else begin
      key_valid <= watch_valid;
      quarter_valid <= key_valid;
      picked <= quarter_valid && quarter_cycle == 5'd31;
    end
  end

  // The group's first tap is one below the peak when the lower neighbour is
  // larger or the peak is lag 519, which always sets lower_bigger.
  logic [9:0]  peak_lag;
  logic [9:0]  tap_lag;
  logic [31:0] peak_value;
  logic        group_free;
  logic [1:0]  free_group;

  assign peak_lag = {1'b0, best_cycle, best_slot} + 10'd8;
  assign tap_lag = peak_lag - 10'(best_lower_bigger);
  assign peak_value = best_negative ? -best_key[31:0] : best_key[31:0];

  always_comb begin
    group_free = 1'b0;
    free_group = '0;
    for (int group = 3; group >= 0; group--) begin
      if (!group_placed[group]) begin
        group_free = 1'b1;
        free_group = 2'(group);
      end
    end
  end

  // A group placed after its lags were compared, or by a write in the issue
  // cycle, may hold the peak, so the update is dropped as when no group is
  // free.
  logic [4:0] near;
  logic       overlap;
  logic [9:0] write_distance;

  assign write_distance = peak_lag + 10'd1 - group_write_lag;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [9:0] distance;
      distance = peak_lag + 10'd1 - group_lag[10*group +: 10];
      near[group] = group_placed[group] && distance < 10'd4;
    end
    near[4] = group_write && group_write_placed && write_distance < 10'd4;
  end

  assign overlap = |near;

  // removal queue
  // A GROUP write that clears a placed group queues its removal. A group
  // that is at the port or already queued is left alone, so its removal is
  // sent once.
  logic       offer_valid;
  logic       offer_removal;
  logic       clearing;
  logic [3:0] at_port;
  logic [3:0] removal_request;
  logic [3:0] queued;
  logic [1:0] removal_group;

  assign clearing = group_write & ~group_write_placed;

  always_comb begin
    for (int group = 0; group < 4; group++)
      at_port[group] = offer_valid && tap_data[1:0] == 2'(group);
  end

  always_ff @(posedge clock) begin
    for (int group = 0; group < 4; group++) begin
      if (reset)
        removal_request[group] <= 1'b0;
      else
        removal_request[group] <= clearing && group_index == 2'(group) && group_placed[group] && !queued[group] && !at_port[group];
    end
  end

  always_comb begin
    removal_group = '0;
    for (int group = 3; group >= 0; group--) begin
      if (queued[group])
        removal_group = 2'(group);
    end
  end

  // tap-update port
  // Queued removals go first, one at a time. The pick waits behind them, and
  // pick_done holds off the next last sweep until the pick has left. A
  // removal requested in the previous cycle is not queued yet, but it holds
  // the update back too, so that its group is never offered ahead of it.
  logic port_free;
  logic removal_issue;
  logic update_waiting;
  logic update_turn;
  logic update_issue;
  logic update_drop;
  logic accepted;

  assign port_free = !offer_valid;
  assign removal_issue = port_free && queued != 4'd0;
  assign update_turn = port_free && queued == 4'd0 && removal_request == 4'd0 && update_waiting;
  assign update_issue = update_turn && group_free && !overlap;
  assign update_drop = update_turn && !(group_free && !overlap);

  always_ff @(posedge clock) begin
    if (reset) begin
      queued <= 4'b1111;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (removal_issue && removal_group == 2'(group))
          queued[group] <= 1'b0;
        else if (removal_request[group])
          queued[group] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_removal <= 1'b0;
      update_waiting <= 1'b0;
      pick_done <= 1'b0;
    end else begin
      pick_done <= update_issue || update_drop;
      if (removal_issue || update_issue)
        offer_valid <= 1'b1;
      else if (accepted)
        offer_valid <= 1'b0;
      if (removal_issue)
        offer_removal <= 1'b1;
      else if (update_issue)
        offer_removal <= 1'b0;
      if (picked)
        update_waiting <= 1'b1;
      else if (update_turn)
        update_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      tap_data <= '0;
    else if (removal_issue)
      tap_data <= {62'd0, removal_group};
    else if (update_issue)
      tap_data <= {dwell_length, peak_value, tap_lag, free_group};
  end

  // tap_valid drops as soon as the core reset asserts, a cycle before the
  // datapath reset, so no update is taken at an edge in reset. A removal is
  // never placed, and the update flag is formed from registers alone, so
  // tap_ready still passes one gate to place_valid.
  logic update_offered;

  assign tap_valid = offer_valid & !reset & !core_reset;
  assign update_offered = offer_valid & !offer_removal & !reset & !core_reset;
  assign accepted = tap_valid & tap_ready;
  assign place_valid = update_offered & tap_ready;
  assign place_group = tap_data[1:0];
  assign place_lag = tap_data[11:2];
  assign offered = tap_valid;
  assign removal_queued = queued != 4'd0;

  // A group whose removal is requested, queued or at the port cannot be
  // placed by a GROUP write, because the equalizer would drop it afterwards.
  assign removal_pending = queued | removal_request | (at_port & {4{offer_removal}});

endmodule
