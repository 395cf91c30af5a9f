// Latch-based clock gate, kept open during reset and in scan shift
module ede_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic enable_or_reset;

  // The gated registers reset synchronously, so the gate must pass clocks while rst_n is low.
  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(enable_or_reset),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(clk_gated)
  );

endmodule
