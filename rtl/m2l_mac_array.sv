// MAC array

module m2l_mac_array (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  // Issue from the sequencer
  input  logic                     mac_valid,
  input  logic                     mac_first,
  input  logic                     mac_last,
  input  logic [1:0]               mac_phase,
  input  logic                     mac_tag,
  input  logic                     mac_stage_u,
  input  logic [2:0]               mac_shape,
  input  logic                     mac_last_pass,
  input  logic                     mac_parity,

  // Operands
  input  logic [15:0][15:0]        operand,
  input  logic [1:0][3:0][255:0]   bank_rd_data,

  // Drain
  input  logic                     drain_take,
  output logic [39:0]              drain_head0,
  output logic [39:0]              drain_head1,
  output logic [3:0][39:0]         acc_taps,
  output logic [3:0][39:0]         acc_taps_b,
  output logic [3:0][39:0]         drain_taps,
  output logic [3:0][39:0]         drain_taps_b,
  output logic                     v_drain_load,
  output logic [2:0]               v_drain_shape,
  output logic                     drain_u_load,
  output logic                     drain_load_parity,
  output logic                     drain_u_valid,
  output logic                     drain_u_last
);

  localparam int LANES = 16;
  localparam int PH = 4;
  localparam int LB = 4;
  localparam int BEATS = 8;
  localparam int COUNT_BITS = 4;

  localparam logic [2:0] SHAPE_EIGHTH = 3'd3;
  localparam logic [2:0] SHAPE_SIXTEENTH = 3'd4;

  logic                     select_clk;
  logic [3:0][2*PH-1:0]     select_q;
  logic [2*PH-1:0]          select_next;
  logic [15:0][15:0]        operand_q;
  logic [3:0]               operand_clk;

  logic                     f_valid;
  logic                     f_first;
  logic                     f_last;
  logic                     f_stage_u;
  logic [2:0]               f_shape;
  logic                     f_last_pass;
  logic                     f_parity;
  logic                     m_valid;
  logic                     m_first;
  logic                     m_last;
  logic                     m_stage_u;
  logic [2:0]               m_shape;
  logic                     m_last_pass;
  logic                     m_parity;
  logic                     a_valid;
  logic                     a_first;
  logic                     a_last;
  logic                     a_stage_u;
  logic [2:0]               a_shape;
  logic                     a_last_pass;
  logic                     a_parity;
  logic                     d_last;
  logic                     d_stage_u;
  logic [2:0]               d_shape;
  logic                     d_last_pass;
  logic                     d_parity;

  logic                     f_member;
  logic [COUNT_BITS-1:0]    u_count;
  logic                     u_last_pass;
  logic                     drain_shift;
  logic                     drain_double;
  logic [LANES+1:0][39:0]   drain;
  logic [LANES-1:0][39:0]   acc;

  // Control pipeline
  // Stage F loads the factor and operand, M the partial products, A the
  // accumulator, and D copies the accumulators into the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_last <= 1'b0;
      m_valid <= 1'b0;
      m_last <= 1'b0;
      a_valid <= 1'b0;
      a_last <= 1'b0;
      d_last <= 1'b0;
    end
    else begin
      f_valid <= mac_valid;
      f_last <= mac_last;
      m_valid <= f_valid;
      m_last <= f_last;
      a_valid <= m_valid;
      a_last <= m_last;
      d_last <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    f_first <= mac_first;
    f_stage_u <= mac_stage_u;
    f_shape <= mac_shape;
    f_last_pass <= mac_last_pass;
    f_parity <= mac_parity;
    m_first <= f_first;
    m_stage_u <= f_stage_u;
    m_shape <= f_shape;
    m_last_pass <= f_last_pass;
    m_parity <= f_parity;
    a_first <= m_first;
    a_stage_u <= m_stage_u;
    a_shape <= m_shape;
    a_last_pass <= m_last_pass;
    a_parity <= m_parity;
    d_stage_u <= a_stage_u;
    d_shape <= a_shape;
    d_last_pass <= a_last_pass;
    d_parity <= a_parity;
  end

  // Factor select, one-hot over buffer and phase, one copy per group
  always_comb begin
    select_next = '0;
    select_next[{mac_tag, mac_phase}] = 1'b1;
  end

  m2l_clock_gate u_select_gate (
    .clk     (clk),
    .en      (mac_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int group = 0; group < 4; group++) begin
      select_q[group] <= select_next;
    end
  end

  assign f_member = !f_stage_u && (f_shape == SHAPE_EIGHTH || f_shape == SHAPE_SIXTEENTH);

  // Operand registers of each group, one for each lane
  // The eighth and sixteenth shapes take a second tap set from lanes 3 and
  // 2 of each group.
  for (genvar group = 0; group < 4; group++) begin : groups
    m2l_clock_gate u_operand_gate (
      .clk     (clk),
      .en      (f_valid),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (operand_clk[group])
    );

    logic [LB-1:0][15:0] values;

    // Members 1 to 3 take their own operand only in the eighth and sixteenth shapes,
    // and the group's otherwise, whose bus alone toggles then.
    always_ff @(posedge operand_clk[group]) begin
      values[0] <= operand[LB * group];
      for (int member = 1; member < LB; member++) begin
        values[member] <= f_member ? operand[LB * group + member] : operand[LB * group];
      end
    end

    assign operand_q[LB * group +: LB] = values;

    assign acc_taps[group] = acc[LB * group];
    assign acc_taps_b[group] = acc[LB * group + 3];
    assign drain_taps[group] = drain[LB * group + 1];
    assign drain_taps_b[group] = drain[LB * group + 2];
  end

  // Lanes
  assign drain[LANES] = '0;
  assign drain[LANES+1] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int GROUP = lane / LB;
    localparam int MEMBER = lane % LB;

    logic [2*PH-1:0][15:0] factor_slots;

    for (genvar cycle = 0; cycle < PH; cycle++) begin : slots
      assign factor_slots[cycle] = bank_rd_data[0][GROUP][16*(LB*cycle + MEMBER) +: 16];
      assign factor_slots[PH + cycle] = bank_rd_data[1][GROUP][16*(LB*cycle + MEMBER) +: 16];
    end

    m2l_mac_lane #(
      .PH (PH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_en       (test_en),
      .factor_slots  (factor_slots),
      .factor_select (select_q[GROUP]),
      .factor_load   (f_valid),
      .operand       (operand_q[lane]),
      .product_load  (m_valid),
      .acc_load      (a_valid),
      .acc_first     (a_first),
      .drain_load    (d_last),
      .drain_shift   (drain_shift),
      .drain_double  (drain_double),
      .drain_next    (drain[lane+1]),
      .drain_after   (drain[lane+2]),
      .acc_value     (acc[lane]),
      .drain_value   (drain[lane])
    );
  end

  // Drain control
  // A U drain leaves two lanes a cycle without a stop, because the sequencer
  // reserved room for it. A V drain moves one lane for each t value taken.
  assign drain_double = u_count != '0;
  assign drain_shift = drain_double | drain_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_count <= '0;
    end
    else if (d_last && d_stage_u) begin
      u_count <= COUNT_BITS'(BEATS);
    end
    else if (u_count != '0) begin
      u_count <= u_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (d_last) begin
      u_last_pass <= d_last_pass;
    end
  end

  assign v_drain_load = d_last & ~d_stage_u;
  assign v_drain_shape = d_shape;
  assign drain_u_load = d_last & d_stage_u;
  assign drain_load_parity = d_parity;
  assign drain_head0 = drain[0];
  assign drain_head1 = drain[1];
  assign drain_u_valid = u_count != '0;
  assign drain_u_last = u_last_pass && u_count == COUNT_BITS'(1);

  // Drains never overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_take && u_count != '0));
      assert (!(d_last && u_count > COUNT_BITS'(1)));
    end
  end

endmodule
