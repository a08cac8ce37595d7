module lag_selector (
  input  logic          clock,
  input  logic [1167:0] history,
  input  logic [9:0]    lag,
  output logic [31:0]   first_tap,
  output logic [31:0]   second_tap
);

  // Arrays are indexed by symbol position p relative to the newest word, and
  // from the phase stage on by the pair (m, i) that stands for position
  // 4m - i. Every stage keeps only the positions that can still reach
  // 4j - L - i.
  logic [1:0] symbol [-520:63];
  logic [1:0] stage_256 [-256:60];
  logic [1:0] stage_64 [-64:60];
  logic [1:0] stage_phase [-15:15][2];
  logic [1:0] stage_16 [-3:15][2];
  logic [1:0] window [-3:15][2];
  logic [1:0] window_lag;
  logic [1:0] stage_4 [0:15][2];

  // One-hot selects, two lag bits each. lag[9:8] is never 3, because no
  // lag exceeds 518.
  logic [2:0] select_256;
  logic [3:0] select_64;
  logic [3:0] select_phase;
  logic [3:0] select_16;
  logic [3:0] select_4;

  assign select_256 = {lag[9], lag[8], ~lag[9] & ~lag[8]};

  for (genvar n = 0; n < 4; n++) begin : g_select
    assign select_64[n] = lag[7:6] == 2'(n);
    assign select_phase[n] = lag[1:0] == 2'(n);
    assign select_16[n] = lag[5:4] == 2'(n);
    assign select_4[n] = window_lag == 2'(n);
  end

  for (genvar p = -520; p <= 63; p++) begin : g_symbol
    assign symbol[p] = history[2*(p+520) +: 2];
  end

  // shifts by multiples of 256 and 64
  for (genvar p = -256; p <= 60; p++) begin : g_stage_256
    if (p - 512 >= -520) begin : g_three
      assign stage_256[p] = ({2{select_256[0]}} & symbol[p]) | ({2{select_256[1]}} & symbol[p-256]) | ({2{select_256[2]}} & symbol[p-512]);
    end else begin : g_two
      assign stage_256[p] = ({2{select_256[0]}} & symbol[p]) | ({2{select_256[1]}} & symbol[p-256]);
    end
  end

  for (genvar p = -64; p <= 60; p++) begin : g_stage_64
    assign stage_64[p] = ({2{select_64[0]}} & stage_256[p]) | ({2{select_64[1]}} & stage_256[p-64]) | ({2{select_64[2]}} & stage_256[p-128]) | ({2{select_64[3]}} & stage_256[p-192]);
  end

  // The phase (lag modulo 4) is taken before the shifts by 16 to 48 and 4 to
  // 12, because those move whole groups of four symbols. This keeps the window
  // that is registered between the two cycles at 19 pairs of symbols.
  for (genvar m = -15; m <= 15; m++) begin : g_stage_phase
    for (genvar i = 0; i < 2; i++) begin : g_tap
      assign stage_phase[m][i] = ({2{select_phase[0]}} & stage_64[4*m-i]) | ({2{select_phase[1]}} & stage_64[4*m-i-1]) | ({2{select_phase[2]}} & stage_64[4*m-i-2]) | ({2{select_phase[3]}} & stage_64[4*m-i-3]);
    end
  end

  for (genvar m = -3; m <= 15; m++) begin : g_stage_16
    for (genvar i = 0; i < 2; i++) begin : g_tap
      assign stage_16[m][i] = ({2{select_16[0]}} & stage_phase[m][i]) | ({2{select_16[1]}} & stage_phase[m-4][i]) | ({2{select_16[2]}} & stage_phase[m-8][i]) | ({2{select_16[3]}} & stage_phase[m-12][i]);
    end
  end

  // lag[3:2] travels with the window, so a lag written between the two
  // cycles never mixes two lags in one word
  always_ff @(posedge clock) begin
    for (int m = -3; m <= 15; m++) begin
      window[m][0] <= stage_16[m][0];
      window[m][1] <= stage_16[m][1];
    end
    window_lag <= lag[3:2];
  end

  // shifts by 4 to 12, second cycle
  for (genvar m = 0; m <= 15; m++) begin : g_stage_4
    for (genvar i = 0; i < 2; i++) begin : g_tap
      assign stage_4[m][i] = ({2{select_4[0]}} & window[m][i]) | ({2{select_4[1]}} & window[m-1][i]) | ({2{select_4[2]}} & window[m-2][i]) | ({2{select_4[3]}} & window[m-3][i]);
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 16; j++) begin
      first_tap[2*j +: 2] <= stage_4[j][0];
      second_tap[2*j +: 2] <= stage_4[j][1];
    end
  end

endmodule
