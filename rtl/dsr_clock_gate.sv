module dsr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's gate with a test input has a clock pin that no stacked via
  // reaches from the track grid, so the gate without one is used and the
  // test enable joins the enable ahead of its latch, as in the other.
  logic gate_enable;

  assign gate_enable = enable | test_enable;

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .GCLK (gated_clk)
  );

endmodule
