// Reset synchronizer

module m2l_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic scan_mode_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end

  // Pass the reset input straight through in shift mode
  // Build the multiplexer from library cells that synthesis keeps, because an inferred one brings
  // back a consensus term (OA222) through which the timer sees a path from the raw reset in func mode.
  INVx1_ASAP7_75t_L u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OA22x2_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (second_stage),
    .B1 (scan_mode_n),
    .B2 (rst_in_n),
    .Y  (rst_n)
  );

endmodule
