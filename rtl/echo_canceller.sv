module echo_canceller (
  input  logic          clock,
  input  logic          datapath_reset,
  input  logic          scan_enable,
  input  logic          word_valid,
  input  logic [95:0]   word_errors,
  input  logic [1167:0] history,
  input  logic          history_new,
  input  logic [3:0]    step,
  input  logic          place_valid,
  input  logic [1:0]    place_group,
  input  logic [9:0]    place_lag,
  input  logic          group_write,
  input  logic [1:0]    group_index,
  input  logic [9:0]    group_write_lag,
  input  logic          group_write_placed,
  input  logic          coef_write,
  input  logic [2:0]    coef_index,
  input  logic [9:0]    coef_write_value,
  output logic [127:0]  residuals,
  output logic [39:0]   group_lag,
  output logic [3:0]    group_placed,
  output logic [79:0]   coefficients
);

  logic [79:0] active_coefficients;
  logic [95:0] active_triples;
  logic        group_change;
  logic        coefficient_change;
  logic        lms_update;

  // errors, cycles t to t+2
  logic        error_clock;
  logic [95:0] errors_0;
  logic [95:0] errors_1;
  logic [95:0] errors_2;

  clock_gate u_error_gate (
    .clock      (clock),
    .enable     (word_valid),
    .scan_enable(scan_enable),
    .gated_clock(error_clock)
  );

  always_ff @(posedge error_clock) begin
    errors_0 <= word_errors;
  end

  always_ff @(posedge clock) begin
    errors_1 <= errors_0;
    errors_2 <= errors_1;
  end

  // word tracking
  // A word is fresh only if no group changed while its lags were selected
  // (t and t+1) and no coefficient changed after its products (t+2 to t+4).
  // An LMS update is itself a change, so updates come at most every 4 cycles.
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic fresh_1;
  logic fresh_2;
  logic fresh_3;
  logic fresh_4;
  logic fresh_5;

  assign group_change = place_valid | group_write;
  assign coefficient_change = group_change | coef_write | lms_update;
  assign lms_update = fresh_5 & (step != 4'd0) & (group_placed != 4'd0);

  always_ff @(posedge clock) begin
    if (datapath_reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      fresh_1 <= 1'b0;
      fresh_2 <= 1'b0;
      fresh_3 <= 1'b0;
      fresh_4 <= 1'b0;
      fresh_5 <= 1'b0;
    end else begin
      valid_1 <= history_new;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      fresh_1 <= history_new & ~group_change;
      fresh_2 <= fresh_1 & ~group_change;
      fresh_3 <= fresh_2 & ~coefficient_change;
      fresh_4 <= fresh_3 & ~coefficient_change;
      fresh_5 <= fresh_4 & ~coefficient_change;
    end
  end

  // lag selection, decisions visible in t+2
  logic [31:0] first_tap [4];
  logic [31:0] second_tap [4];

  for (genvar g = 0; g < 4; g++) begin : g_selector
    lag_selector u_selector (
      .clock     (clock),
      .history   (history),
      .lag       (group_lag[10*g +: 10]),
      .first_tap (first_tap[g]),
      .second_tap(second_tap[g])
    );
  end

  // estimates and residuals, t+2 and t+3
  logic [127:0] next_residuals;
  logic [15:0]  decision_positive_3 [8];
  logic [15:0]  decision_positive_4 [8];

  for (genvar j = 0; j < 16; j++) begin : g_residual
    logic [15:0] decisions;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign decisions[4*g +: 2] = first_tap[g][2*j +: 2];
      assign decisions[4*g+2 +: 2] = second_tap[g][2*j +: 2];
    end

    canceller_residual u_residual (
      .clock       (clock),
      .error       (errors_2[6*j +: 6]),
      .decisions   (decisions),
      .coefficients(active_coefficients),
      .triples     (active_triples),
      .residual    (next_residuals[8*j +: 8])
    );
  end

  logic residual_clock;

  clock_gate u_residual_gate (
    .clock      (clock),
    .enable     (valid_3),
    .scan_enable(scan_enable),
    .gated_clock(residual_clock)
  );

  // not reset, because no sweep reads them before ten new words have passed
  always_ff @(posedge residual_clock) begin
    residuals <= next_residuals;
  end

  // decision signs travel with the word to its votes
  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 16; j++) begin
        decision_positive_3[2*g][j] <= first_tap[g][2*j+1];
        decision_positive_3[2*g+1][j] <= second_tap[g][2*j+1];
      end
    end
    for (int k = 0; k < 8; k++)
      decision_positive_4[k] <= decision_positive_3[k];
  end

  // sign votes, t+4
  logic [15:0] residual_positive;
  logic [15:0] residual_negative;
  logic [7:0]  increase;
  logic [7:0]  decrease;
  logic [7:0]  vote_increase;
  logic [7:0]  vote_decrease;

  for (genvar j = 0; j < 16; j++) begin : g_residual_sign
    assign residual_negative[j] = residuals[8*j+7];
    assign residual_positive[j] = ~residuals[8*j+7] & (residuals[8*j +: 7] != 7'd0);
  end

  for (genvar k = 0; k < 8; k++) begin : g_vote
    sign_vote u_vote (
      .residual_positive(residual_positive),
      .residual_negative(residual_negative),
      .decision_positive(decision_positive_4[k]),
      .increase         (increase[k]),
      .decrease         (decrease[k])
    );
  end

  always_ff @(posedge clock) begin
    vote_increase <= increase;
    vote_decrease <= decrease;
  end

  // group table
  // A placement wins over a GROUP write of the same group in the same cycle.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [9:0] lag;
    logic       placed;

    always_ff @(posedge clock) begin
      if (datapath_reset) begin
        lag <= '0;
        placed <= 1'b0;
      end else if (place_valid && place_group == 2'(g)) begin
        lag <= place_lag;
        placed <= 1'b1;
      end else if (group_write && group_index == 2'(g)) begin
        lag <= group_write_placed ? group_write_lag : 10'd0;
        placed <= group_write_placed;
      end
    end

    assign group_lag[10*g +: 10] = lag;
    assign group_placed[g] = placed;
  end

  // coefficients, updated in t+5
  // A placement or GROUP write clears the pair even against a COEF write in
  // the same cycle, and a COEF write wins over the LMS update.
  for (genvar k = 0; k < 8; k++) begin : g_coefficient
    logic [9:0]  coefficient;
    logic [11:0] triple;
    logic        cleared;
    logic        written;
    logic        adapted;
    logic [10:0] raised;
    logic [10:0] lowered;
    logic [9:0]  raised_value;
    logic [9:0]  lowered_value;
    logic [9:0]  adapted_value;
    logic [9:0]  next_value;
    logic [11:0] next_triple;

    assign cleared = (place_valid && place_group == 2'(k/2)) || (group_write && group_index == 2'(k/2));
    assign written = coef_write && coef_index == 3'(k);
    assign adapted = lms_update && group_placed[k/2];

    assign raised = {coefficient[9], coefficient} + {7'd0, step};
    assign lowered = {coefficient[9], coefficient} - {7'd0, step};

    assign raised_value = (raised[10:9] == 2'b01) ? 10'h1ff : raised[9:0];
    assign lowered_value = (lowered[10:9] == 2'b10) ? 10'h200 : lowered[9:0];
    assign adapted_value = vote_increase[k] ? raised_value : (vote_decrease[k] ? lowered_value : coefficient);

    assign next_value = written ? coef_write_value : adapted_value;
    assign next_triple = {{2{next_value[9]}}, next_value} + {next_value[9], next_value, 1'b0};

    always_ff @(posedge clock) begin
      if (datapath_reset || cleared) begin
        coefficient <= '0;
        triple <= '0;
      end else if (written || adapted) begin
        coefficient <= next_value;
        triple <= next_triple;
      end
    end

    assign coefficients[10*k +: 10] = coefficient;

    // gated once here rather than in all 16 residual units
    assign active_coefficients[10*k +: 10] = group_placed[k/2] ? coefficient : 10'd0;
    assign active_triples[12*k +: 12] = group_placed[k/2] ? triple : 12'd0;
  end

endmodule
