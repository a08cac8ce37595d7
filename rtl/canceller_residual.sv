module canceller_residual (
  input  logic        clock,
  input  logic [5:0]  error,
  input  logic [15:0] decisions,
  input  logic [79:0] coefficients,
  input  logic [95:0] triples,
  output logic [7:0]  residual
);

  localparam int WIDTH = 15;

  // 16e - est + 8 is formed modulo 2^15, which holds its full range of
  // -12800 to 12792, so the compressor drops every carry out of bit 14.
  logic [WIDTH-1:0] term [8];
  logic [7:0]       negate;
  logic [WIDTH-1:0] error_term;

  // products
  for (genvar k = 0; k < 8; k++) begin : g_term
    logic [1:0]  code;
    logic [9:0]  single;
    logic [11:0] triple;
    logic [11:0] magnitude;
    logic [11:0] product;

    assign code = decisions[2*k +: 2];
    assign single = coefficients[10*k +: 10];
    assign triple = triples[12*k +: 12];
    assign magnitude = (code[1] ~^ code[0]) ? triple : {{2{single[9]}}, single};

    // A positive decision subtracts, so the product is inverted here and its
    // +1 goes into bit 0 of the error term or of a carry vector, which are
    // otherwise zero. An unplaced group arrives with zero coefficients, and
    // its inverted zero plus 1 sums to zero.
    assign negate[k] = code[1];
    assign product = magnitude ^ {12{negate[k]}};

    // Products enter as 12-bit offset binary (sign bit inverted) instead of
    // being sign-extended. The eight offsets of -2048 add to 2^14 modulo
    // 2^15, which is taken up by inverting bit 14 of the error term.
    assign term[k] = {3'b000, ~product[11], product[10:0]};
  end

  assign error_term = {~error[5], {4{error[5]}}, error, 3'b100, negate[0]};

  // carry-save reduction, nine operands to two
  logic [WIDTH-1:0] sum_1a;
  logic [WIDTH-1:0] carry_1a;
  logic [WIDTH-1:0] sum_1b;
  logic [WIDTH-1:0] carry_1b;
  logic [WIDTH-1:0] sum_1c;
  logic [WIDTH-1:0] carry_1c;
  logic [WIDTH-1:0] sum_2a;
  logic [WIDTH-1:0] carry_2a;
  logic [WIDTH-1:0] sum_2b;
  logic [WIDTH-1:0] carry_2b;
  logic [WIDTH-1:0] sum_3;
  logic [WIDTH-1:0] carry_3;
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;

  assign sum_1a = term[0] ^ term[1] ^ term[2];
  assign carry_1a = {(term[0][13:0] & term[1][13:0]) | (term[0][13:0] & term[2][13:0]) | (term[1][13:0] & term[2][13:0]), negate[1]};
  assign sum_1b = term[3] ^ term[4] ^ term[5];
  assign carry_1b = {(term[3][13:0] & term[4][13:0]) | (term[3][13:0] & term[5][13:0]) | (term[4][13:0] & term[5][13:0]), negate[2]};
  assign sum_1c = term[6] ^ term[7] ^ error_term;
  assign carry_1c = {(term[6][13:0] & term[7][13:0]) | (term[6][13:0] & error_term[13:0]) | (term[7][13:0] & error_term[13:0]), negate[3]};

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = {(sum_1a[13:0] & carry_1a[13:0]) | (sum_1a[13:0] & sum_1b[13:0]) | (carry_1a[13:0] & sum_1b[13:0]), negate[4]};
  assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  assign carry_2b = {(carry_1b[13:0] & sum_1c[13:0]) | (carry_1b[13:0] & carry_1c[13:0]) | (sum_1c[13:0] & carry_1c[13:0]), negate[5]};

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = {(sum_2a[13:0] & carry_2a[13:0]) | (sum_2a[13:0] & sum_2b[13:0]) | (carry_2a[13:0] & sum_2b[13:0]), negate[6]};

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4 = {(sum_3[13:0] & carry_3[13:0]) | (sum_3[13:0] & carry_2b[13:0]) | (carry_3[13:0] & carry_2b[13:0]), negate[7]};

  logic [WIDTH-1:0] sum_registered;
  logic [WIDTH-1:0] carry_registered;

  always_ff @(posedge clock) begin
    sum_registered <= sum_4;
    carry_registered <= carry_4;
  end

  // final adder, divide by 16 and saturation
  logic [10:0] total;
  logic        overflow;

  assign total = 11'((sum_registered + carry_registered) >> 4);
  assign overflow = total[10:7] != {4{total[10]}};
  assign residual = overflow ? {total[10], {7{~total[10]}}} : total[7:0];

endmodule
