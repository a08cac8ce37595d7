module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      reset_out <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset_out <= first_stage;
    end
  end

endmodule
