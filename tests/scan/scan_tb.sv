`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  int chain_length [CHAINS];
  int chain_parity [CHAINS];

  `include "chains.svh"

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         tap_valid;
  wire  [63:0] tap_data;
  wire  [3:0]  ring_out;

  // shift mode, every clock at 100 MHz in phase
  reflection_profiler dut (
    .lane_clk0  (clock),
    .lane_clk1  (clock),
    .lane_clk2  (clock),
    .lane_clk3  (clock),
    .lane0_data (56'd0),
    .lane1_data (56'd0),
    .lane2_data (56'd0),
    .lane3_data (56'd0),
    .lane0_valid(1'b0),
    .lane1_valid(1'b0),
    .lane2_valid(1'b0),
    .lane3_valid(1'b0),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_ready  (1'b0),
    .ring_clk   (clock),
    .ring_in    (4'd0),
    .ring_out   (ring_out),
    .core_clk   (clock),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every chain first shifts zeros for the longest chain's length, which
  // leaves it flushed, then a single one, then a block of pseudo-random bits,
  // then zeros until the last bit has left the longest chain.
  int flush;
  int total;

  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned mixed;
    if (cycle < flush)
      return 1'b0;
    if (cycle == flush)
      return 1'b1;
    if (cycle > flush + RANDOM_BITS)
      return 1'b0;
    mixed = cycle * 32'h9e3779b1 + (chain + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int wrong [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];
  int emerged [CHAINS];
  logic flushed [CHAINS];
  logic expected;
  int failures;

  initial begin
    load_chains();
    flush = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > flush)
        flush = chain_length[chain];
      wrong[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
      emerged[chain] = -1;
    end
    total = 2 * flush + RANDOM_BITS + 2;

    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(HALF_PERIOD - 1.0);

      // scan_out in this cycle carries what entered chain_length cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern_bit(chain, cycle - chain_length[chain]) ^ chain_parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        // the one shows as the first change after the flush
        if (cycle == flush)
          flushed[chain] = scan_out[chain];
        else if (cycle > flush && emerged[chain] < 0 && scan_out[chain] !== flushed[chain])
          emerged[chain] = cycle - flush;
      end

      #1.0 clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && emerged[chain] == chain_length[chain]) begin
        $display("chain %0d PASS length %0d parity %0s: the one emerged after %0d cycles, %0d bits checked",
                 chain, chain_length[chain], chain_parity[chain] ? "odd" : "even", emerged[chain], checked[chain]);
      end else begin
        failures++;
        $display("chain %0d FAIL length %0d parity %0s: the one emerged after %0d cycles, %0d of %0d bits wrong, first in cycle %0d",
                 chain, chain_length[chain], chain_parity[chain] ? "odd" : "even", emerged[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    $display("shift cycles %0d at 100 MHz", total);
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d chains", failures);
    $finish;
  end

endmodule
