module snapshot #(
  parameter int RESIDUALS = 16
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_enable,
  input  logic [8*RESIDUALS+1015:0]    history,
  input  logic                         history_new,
  input  logic                         history_full,
  input  logic [8*RESIDUALS-1:0]       residuals,
  input  logic                         sweep_start,
  output logic                         word_ready,
  output logic [8*RESIDUALS+23:0]      window,
  output logic [8*RESIDUALS-1:0]       bank_residuals,
  output logic [10*RESIDUALS-1:0]      bank_triples,
  output logic [13:0]                  level_offset
);

  localparam int SNAPSHOT_BITS = 8 * RESIDUALS + 1016;
  localparam int WINDOW_BITS = 8 * RESIDUALS + 24;
  localparam int WIDTH = 14;

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_after(input int levels);
    int count;
    count = RESIDUALS;
    for (int level = 0; level < levels; level++)
      count = reduced(count);
    return count;
  endfunction

  function automatic int levels_to_four();
    int count;
    int levels;
    count = RESIDUALS;
    levels = 0;
    while (count > 4) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_four();

  // word since the last snapshot
  logic fresh;

  always_ff @(posedge clock) begin
    if (reset)
      fresh <= 1'b0;
    else if (sweep_start)
      fresh <= 1'b0;
    else if (history_new)
      fresh <= 1'b1;
  end

  assign word_ready = fresh & history_full;

  // snapshot load and shift
  logic [4:0] shifts_left;
  logic       snapshot_enable;
  logic       snapshot_clock;

  always_ff @(posedge clock) begin
    if (reset)
      shifts_left <= '0;
    else if (sweep_start)
      shifts_left <= 5'd31;
    else if (shifts_left != '0)
      shifts_left <= shifts_left - 5'd1;
  end

  assign snapshot_enable = sweep_start | (shifts_left != '0);

  clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (snapshot_enable),
    .scan_enable (scan_enable),
    .gated_clock (snapshot_clock)
  );

  // Symbols move 16 places toward the window each cycle, so a fixed tap at
  // position p sees symbol p - 16c in sweep cycle c. Only symbols -519 to
  // 4*RESIDUALS-12 are ever correlated, and the others are not kept.
  logic [SNAPSHOT_BITS-1:0] symbols;

  always_ff @(posedge snapshot_clock) begin
    if (sweep_start)
      symbols <= history;
    else
      symbols <= {symbols[SNAPSHOT_BITS-33:0], 32'b0};
  end

  // window taps, four stages to meet the residual bank
  logic [WINDOW_BITS-1:0] window_stage [4];

  always_ff @(posedge clock) begin
    window_stage[0] <= symbols[SNAPSHOT_BITS-1 -: WINDOW_BITS];
    for (int stage = 1; stage < 4; stage++)
      window_stage[stage] <= window_stage[stage-1];
  end

  assign window = window_stage[3];

  // residual bank loads four cycles after the snapshot
  logic [3:0] start_delay;
  logic       residual_load;
  logic       bank_clock;

  always_ff @(posedge clock) begin
    if (reset)
      start_delay <= '0;
    else
      start_delay <= {start_delay[2:0], sweep_start};
  end

  assign residual_load = start_delay[3];

  clock_gate u_bank_gate (
    .clock       (clock),
    .enable      (residual_load),
    .scan_enable (scan_enable),
    .gated_clock (bank_clock)
  );

  logic [9:0] triples [RESIDUALS];

  for (genvar j = 0; j < RESIDUALS; j++) begin : g_triple
    logic [7:0] residual;
    assign residual = residuals[8*j +: 8];
    assign triples[j] = {{2{residual[7]}}, residual} + {residual[7], residual, 1'b0};
  end

  always_ff @(posedge bank_clock) begin
    bank_residuals <= residuals;
    for (int j = 0; j < RESIDUALS; j++)
      bank_triples[10*j +: 10] <= triples[j];
  end

  // The correlator forms products from decision codes instead of levels
  // (level = 2 code - 3), which leaves -3 times the sum of the residuals to
  // every lag. That offset is built here in two stages: the inverted triples
  // are reduced with the bank load, and the last adder runs in the next cycle.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [WIDTH-1:0] row [ROWS];
    if (level == 0) begin : g_inverted
      for (genvar j = 0; j < RESIDUALS; j++) begin : g_operand
        assign row[j] = ~WIDTH'(signed'(triples[j]));
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  logic [WIDTH-1:0] offset_rows [4];

  always_ff @(posedge bank_clock) begin
    for (int i = 0; i < 4; i++)
      offset_rows[i] <= g_level[LEVELS].row[i];
  end

  // each inverted triple is one short of its negative
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(RESIDUALS);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] third_sum;
  logic [WIDTH-1:0] third_carry;

  always_comb begin
    first_sum = offset_rows[0] ^ offset_rows[1] ^ offset_rows[2];
    first_carry = ((offset_rows[0] & offset_rows[1]) | (offset_rows[0] & offset_rows[2]) | (offset_rows[1] & offset_rows[2])) << 1;
    second_sum = first_sum ^ first_carry ^ offset_rows[3];
    second_carry = ((first_sum & first_carry) | (first_sum & offset_rows[3]) | (first_carry & offset_rows[3])) << 1;
    third_sum = second_sum ^ second_carry ^ CORRECTION;
    third_carry = ((second_sum & second_carry) | (second_sum & CORRECTION) | (second_carry & CORRECTION)) << 1;
  end

  always_ff @(posedge clock) begin
    level_offset <= third_sum + third_carry;
  end

endmodule
