// MAC lane

module m2l_mac_lane #(
  parameter int PH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic [2*PH-1:0][15:0]   factor_slots,
  input  logic [2*PH-1:0]         factor_select,
  input  logic                    factor_load,
  input  logic [15:0]             operand,
  input  logic                    product_load,
  input  logic                    acc_load,
  input  logic                    acc_first,
  input  logic                    drain_load,
  input  logic                    drain_shift,
  input  logic                    drain_double,
  input  logic [39:0]             drain_next,
  input  logic [39:0]             drain_after,
  output logic [39:0]             acc_value,
  output logic [39:0]             drain_value
);

  logic        factor_clk;
  logic        product_clk;
  logic        acc_clk;
  logic        drain_clk;
  logic [15:0] factor_pick;
  logic [15:0] factor_q;
  logic [23:0] product_low_q;
  logic [23:0] product_high_q;
  logic [39:0] acc_q;
  logic [39:0] acc_base;
  logic [39:0] acc_sum;

  // Clock gates
  m2l_clock_gate u_factor_gate (
    .clk     (clk),
    .en      (factor_load),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  m2l_clock_gate u_product_gate (
    .clk     (clk),
    .en      (product_load),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  m2l_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (acc_load),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  m2l_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_load | drain_shift),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (drain_clk)
  );

  // Pick the factor of this cycle from the bank words
  always_comb begin
    factor_pick = '0;
    for (int slot = 0; slot < 2 * PH; slot++) begin
      factor_pick = factor_pick | (factor_slots[slot] & {16{factor_select[slot]}});
    end
  end

  always_ff @(posedge factor_clk) begin
    factor_q <= factor_pick;
  end

  // Split the product into two 16 x 8 halves so that the multiplier fits one cycle
  always_ff @(posedge product_clk) begin
    product_low_q <= 24'($signed(factor_q) * $signed({1'b0, operand[7:0]}));
    product_high_q <= 24'($signed(factor_q) * $signed(operand[15:8]));
  end

  // Accumulate
  assign acc_base = acc_first ? '0 : acc_q;
  assign acc_sum = acc_base + {{16{product_low_q[23]}}, product_low_q} + {{8{product_high_q[23]}}, product_high_q, 8'h00};

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_sum;
  end

  assign acc_value = acc_q;

  // Drain register, shifted towards lane 0
  always_ff @(posedge drain_clk) begin
    if (drain_load) begin
      drain_value <= acc_q;
    end
    else if (drain_double) begin
      drain_value <= drain_after;
    end
    else begin
      drain_value <= drain_next;
    end
  end

endmodule
