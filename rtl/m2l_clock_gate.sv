// Clock gate

module m2l_clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // Open during reset so that synchronous resets reach the gated flops
  assign enable = en | (OPEN_IN_RESET & ~rst_n);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
