module sign_vote (
  input  logic [15:0] residual_positive,
  input  logic [15:0] residual_negative,
  input  logic [15:0] decision_positive,
  output logic        increase,
  output logic        decrease
);

  logic [15:0] agree;
  logic [15:0] disagree;
  logic [4:0]  agree_count;
  logic [4:0]  disagree_count;

  assign agree = (residual_positive & decision_positive) | (residual_negative & ~decision_positive);
  assign disagree = (residual_positive & ~decision_positive) | (residual_negative & decision_positive);

  always_comb begin
    agree_count = '0;
    disagree_count = '0;
    for (int j = 0; j < 16; j++) begin
      agree_count = agree_count + {4'd0, agree[j]};
      disagree_count = disagree_count + {4'd0, disagree[j]};
    end
  end

  assign increase = agree_count > disagree_count;
  assign decrease = disagree_count > agree_count;

endmodule
