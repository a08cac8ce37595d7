module correlator #(
  parameter int RESIDUALS = 16
) (
  input  logic                      clock,
  input  logic [8*RESIDUALS+23:0]   window,
  input  logic [8*RESIDUALS-1:0]    bank_residuals,
  input  logic [10*RESIDUALS-1:0]   bank_triples,
  input  logic [13:0]               level_offset,
  output logic [223:0]              sums
);

  // Slot k works on lag 8 + 16c + k. Residual j meets symbol 4j - 8 - k,
  // which is window symbol 4j + 15 - k.
  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic [2*RESIDUALS-1:0] codes;

    for (genvar j = 0; j < RESIDUALS; j++) begin : g_tap
      assign codes[2*j +: 2] = window[2*(4*j+15-k) +: 2];
    end

    correlator_slot #(
      .RESIDUALS (RESIDUALS)
    ) u_slot (
      .clock          (clock),
      .codes          (codes),
      .bank_residuals (bank_residuals),
      .bank_triples   (bank_triples),
      .level_offset   (level_offset),
      .sum            (sums[14*k +: 14])
    );
  end

endmodule
