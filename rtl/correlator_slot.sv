module correlator_slot #(
  parameter int RESIDUALS = 16
) (
  input  logic                     clock,
  input  logic [2*RESIDUALS-1:0]   codes,
  input  logic [8*RESIDUALS-1:0]   bank_residuals,
  input  logic [10*RESIDUALS-1:0]  bank_triples,
  input  logic [13:0]              level_offset,
  output logic [13:0]              sum
);

  // The first stage sums code times r, which is half of (level + 3) times r.
  // Only its low 13 bits matter, because the second stage doubles it modulo
  // 2^14 and the true sum always fits in 14 bits.
  localparam int WIDTH = 13;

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

  // products and carry-save levels of the first stage
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [WIDTH-1:0] row [ROWS];
    if (level == 0) begin : g_products
      for (genvar j = 0; j < RESIDUALS; j++) begin : g_product
        logic [1:0] code;
        logic [7:0] residual;
        logic [9:0] triple;
        assign code = codes[2*j +: 2];
        assign residual = bank_residuals[8*j +: 8];
        assign triple = bank_triples[10*j +: 10];
        always_comb begin
          case (code)
            2'd1:    row[j] = WIDTH'(signed'(residual));
            2'd2:    row[j] = WIDTH'(signed'({residual, 1'b0}));
            2'd3:    row[j] = WIDTH'(signed'(triple));
            default: row[j] = '0;
          endcase
        end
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

  logic [WIDTH-1:0] partial [4];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++)
      partial[i] <= g_level[LEVELS].row[i];
  end

  // second stage: doubled rows and the offset, three levels and the adder
  logic [13:0] operand [5];
  logic [13:0] first_sum;
  logic [13:0] first_carry;
  logic [13:0] second_sum;
  logic [13:0] second_carry;
  logic [13:0] third_sum;
  logic [13:0] third_carry;

  always_comb begin
    for (int i = 0; i < 4; i++)
      operand[i] = {partial[i], 1'b0};
    operand[4] = level_offset;
    first_sum = operand[0] ^ operand[1] ^ operand[2];
    first_carry = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    second_sum = first_sum ^ first_carry ^ operand[3];
    second_carry = ((first_sum & first_carry) | (first_sum & operand[3]) | (first_carry & operand[3])) << 1;
    third_sum = second_sum ^ second_carry ^ operand[4];
    third_carry = ((second_sum & second_carry) | (second_sum & operand[4]) | (second_carry & operand[4])) << 1;
  end

  always_ff @(posedge clock) begin
    sum <= third_sum + third_carry;
  end

endmodule
