module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  logic enable_latched;

  // transparent while the clock is low, as in the kit's integrated gate
  always_latch begin
    if (!clock)
      enable_latched = enable | scan_enable;
  end

  assign gated_clock = clock & enable_latched;

endmodule
