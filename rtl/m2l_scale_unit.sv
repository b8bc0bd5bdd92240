// Scale unit

module m2l_scale_unit #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        phase,

  // Weighting of the next pair
  input  logic        weigh_start,
  input  logic        weigh_tag,
  input  logic [2:0]  weigh_slot,
  output logic        wq_ready,
  output logic        charges_read,

  // Scaling of the current pair
  input  logic        scale_restart,
  input  logic        scale_tag,
  input  logic [4:0]  scale_rank_m1,
  input  logic [4:0]  scale_v_shift,
  input  logic [4:0]  scale_s_shift,
  input  logic        v_drain_load,
  input  logic [39:0] drain_head,
  output logic        drain_take,

  // Operand reads for the lanes
  input  logic        op_read,
  input  logic        op_stage_u,
  input  logic [5:0]  op_index,
  output logic [15:0] operand,

  // Scale memory and charge queue, read in even cycles
  output logic        scale_rd_en,
  output logic [7:0]  scale_rd_addr,
  input  logic [31:0] scale_rd_data,
  output logic        chg_rd_en,
  output logic [2:0]  chg_rd_slot,
  output logic [3:0]  chg_rd_word,
  input  logic [63:0] chg_rd_data
);

  localparam int ITEM_BITS = $clog2(LANES + 1);

  // Rounding offset
  // Adding 2^(shift-1) - 1, and one more for a value that is not negative,
  // before an arithmetic shift right rounds half away from zero. A shift of
  // 0 takes all ones and the carry, which adds nothing.
  function automatic logic [29:0] round_mask(input logic [4:0] shift);
    for (int index = 0; index < 30; index++) begin
      round_mask[index] = 6'(index + 2) <= {1'b0, shift};
    end
  endfunction

  // Saturation mask
  // Marks the bits from 15 up that land in the 16-bit result or above it.
  // The value is in range when all of them match its sign.
  function automatic logic [24:0] range_mask(input logic [4:0] shift);
    for (int index = 0; index < 25; index++) begin
      range_mask[index] = 5'(index) >= shift;
    end
  endfunction

  // Shift right, then saturate to 16 bits
  function automatic logic [15:0] shift_saturate(input logic [39:0] value, input logic [4:0] shift, input logic [24:0] range);
    logic [15:0] shifted;
    shifted = 16'($signed(value) >>> shift);
    if (((value[39:15] ^ {25{value[39]}}) & range) == '0) begin
      shift_saturate = shifted;
    end
    else if (value[39]) begin
      shift_saturate = 16'h8000;
    end
    else begin
      shift_saturate = 16'h7FFF;
    end
  endfunction

  logic                 weigh_active;
  logic                 weigh_buffer;
  logic [2:0]           weigh_vector;
  logic [5:0]           weigh_index;
  logic [6:0]           weigh_count;

  logic [5:0]           scale_index;
  logic [ITEM_BITS-1:0] items_left;
  logic [5:0]           rank_left;
  logic [ITEM_BITS-1:0] new_items;
  logic [ITEM_BITS-1:0] items_available;
  logic                 start_scale;
  logic                 start_weigh;
  logic                 take_two;

  logic                 slot_valid;
  logic                 slot_scale;
  logic                 slot_two;
  logic [5:0]           slot_index;
  logic                 held_valid;
  logic                 held_scale;
  logic                 held_two;
  logic [5:0]           held_index;

  logic                 mask_clk;
  logic [29:0]          v_mask;
  logic                 v_shift_zero;
  logic [24:0]          v_range;
  logic [29:0]          s_mask;
  logic                 s_shift_zero;
  logic [24:0]          s_range;
  logic [24:0]          p3_range;
  logic                 t_clk;
  logic [39:0]          t_biased;
  logic [32:0]          p2_mask;
  logic                 p2_carry;
  logic                 element_valid;
  logic                 element_second;
  logic [15:0]          element_a;
  logic [15:0]          element_b;
  logic                 factor_clk;
  logic [15:0]          factor_a;
  logic [15:0]          factor_b;
  logic                 p1_valid;
  logic                 p1_scale;
  logic [5:0]           p1_index;
  logic [4:0]           p1_shift;
  logic                 p1_negative;
  logic                 partial_clk;
  logic [23:0]          partial_low;
  logic [23:0]          partial_high;
  logic                 p2_valid;
  logic                 p2_scale;
  logic [5:0]           p2_index;
  logic [4:0]           p2_shift;
  logic                 p2_negative;
  logic                 product_clk;
  logic [32:0]          product;
  logic                 p3_valid;
  logic                 p3_scale;
  logic [5:0]           p3_index;
  logic [4:0]           p3_shift;
  logic [15:0]          result;

  logic [63:0]          wq_clk;
  logic [63:0][15:0]    wq_buffer;
  logic [31:0]          s_clk;
  logic [31:0][15:0]    s_buffer;
  logic                 operand_clk;
  logic [5:0]           s_count;

  // Items of the V drain still to scale
  assign rank_left = {1'b0, scale_rank_m1} + 6'd1 - scale_index;
  assign new_items = (rank_left > 6'(LANES)) ? ITEM_BITS'(LANES) : ITEM_BITS'(rank_left);
  assign items_available = v_drain_load ? new_items : items_left;

  // Choose the work of the next slot
  // Scaling goes first, because the first U pass reads s[k] in a fixed cycle.
  assign start_scale = phase && items_available != '0;
  assign start_weigh = phase && !start_scale && weigh_active;
  assign take_two = items_available > ITEM_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      items_left <= '0;
      scale_index <= '0;
    end
    else begin
      if (start_scale) begin
        items_left <= items_available - (take_two ? ITEM_BITS'(2) : ITEM_BITS'(1));
      end
      else begin
        items_left <= items_available;
      end

      if (scale_restart) begin
        scale_index <= '0;
      end
      else if (start_scale) begin
        scale_index <= scale_index + (take_two ? 6'd2 : 6'd1);
      end
    end
  end

  // Weighting job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weigh_active <= 1'b0;
      weigh_index <= '0;
    end
    else if (weigh_start) begin
      weigh_active <= 1'b1;
      weigh_index <= '0;
    end
    else if (start_weigh) begin
      weigh_active <= weigh_index != 6'd62;
      weigh_index <= weigh_index + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (weigh_start) begin
      weigh_buffer <= weigh_tag;
      weigh_vector <= weigh_slot;
    end
  end

  // Drive the slot's memory reads in the even cycle that follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      scale_rd_en <= 1'b0;
      chg_rd_en <= 1'b0;
      charges_read <= 1'b0;
    end
    else begin
      slot_valid <= start_scale | start_weigh;
      scale_rd_en <= start_scale | start_weigh;
      chg_rd_en <= start_weigh && weigh_index[1:0] == 2'd0;
      charges_read <= start_weigh && weigh_index == 6'd60;
    end
  end

  always_ff @(posedge clk) begin
    if (start_scale) begin
      slot_scale <= 1'b1;
      slot_two <= take_two;
      slot_index <= scale_index;
      scale_rd_addr <= {scale_tag, 3'b000, scale_index[4:1]};
    end
    else if (start_weigh) begin
      slot_scale <= 1'b0;
      slot_two <= 1'b1;
      slot_index <= weigh_index;
      scale_rd_addr <= {weigh_buffer, 7'd16 + 7'(weigh_index[5:1])};
      chg_rd_slot <= weigh_vector;
      chg_rd_word <= weigh_index[5:2];
    end
  end

  // Hold the slot for the two cycles after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end
    else if (!phase) begin
      held_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      held_scale <= slot_scale;
      held_two <= slot_two;
      held_index <= slot_index;
    end
  end

  // Rounding masks of the pair's shifts
  m2l_clock_gate u_mask_gate (
    .clk     (clk),
    .en      (scale_restart),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    v_mask <= round_mask(scale_v_shift);
    v_shift_zero <= scale_v_shift == 5'd0;
    v_range <= range_mask(scale_v_shift);
    s_mask <= round_mask(scale_s_shift);
    s_shift_zero <= scale_s_shift == 5'd0;
    s_range <= range_mask(scale_s_shift);
  end

  // Take t values from the drain
  // One value is taken for each scaling element, with the rounding offset of
  // the narrowing already added.
  assign drain_take = phase ? (held_valid && held_scale && held_two) : (slot_valid && slot_scale);

  m2l_clock_gate u_t_gate (
    .clk     (clk),
    .en      (drain_take),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_biased <= drain_head + (v_shift_zero ? '1 : {10'd0, v_mask}) + {39'd0, !drain_head[39] || v_shift_zero};
  end

  // Select the operands of element 0 in the odd cycle and of element 1 in the even one
  assign element_second = held_valid && !phase;
  assign element_valid = held_valid && (phase || held_two);
  assign element_a = element_second ? scale_rd_data[31:16] : scale_rd_data[15:0];
  assign element_b = held_scale ? shift_saturate(t_biased, scale_v_shift, v_range) : chg_rd_data[16*{held_index[1], element_second} +: 16];

  m2l_clock_gate u_factor_gate (
    .clk     (clk),
    .en      (element_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_a <= element_a;
    factor_b <= element_b;
    p1_scale <= held_scale;
    p1_index <= held_index + {5'd0, element_second};
    p1_shift <= held_scale ? scale_s_shift : 5'd15;
  end

  // The product is negative when the signs differ and neither factor is 0
  assign p1_negative = (factor_a[15] ^ factor_b[15]) && factor_a != '0 && factor_b != '0;

  // Rounding offset of the product: shift 15 for weighting, s_shift for scaling
  assign p2_mask = p2_scale ? (s_shift_zero ? '1 : {3'd0, s_mask}) : 33'h3FFF;
  assign p2_carry = !p2_negative || (p2_scale && s_shift_zero);

  // Multiply as two 16 x 8 partial products, then add them with the rounding offset
  m2l_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (p1_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= 24'($signed(factor_a) * $signed({1'b0, factor_b[7:0]}));
    partial_high <= 24'($signed(factor_a) * $signed(factor_b[15:8]));
    p2_scale <= p1_scale;
    p2_index <= p1_index;
    p2_shift <= p1_shift;
    p2_negative <= p1_negative;
  end

  m2l_clock_gate u_product_gate (
    .clk     (clk),
    .en      (p2_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {{9{partial_low[23]}}, partial_low} + {partial_high[23], partial_high, 8'h00} + p2_mask + {32'd0, p2_carry};
    p3_scale <= p2_scale;
    p3_index <= p2_index;
    p3_shift <= p2_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end
    else begin
      p1_valid <= element_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // Narrow and write the wq or s buffer
  assign p3_range = p3_scale ? s_range : range_mask(5'd15);
  assign result = shift_saturate({{7{product[32]}}, product}, p3_shift, p3_range);

  for (genvar entry = 0; entry < 64; entry++) begin : wq_entries
    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (p3_valid && !p3_scale && p3_index == 6'(entry)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (wq_clk[entry])
    );

    logic [15:0] value;

    always_ff @(posedge wq_clk[entry]) begin
      value <= result;
    end

    assign wq_buffer[entry] = value;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : s_entries
    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (p3_valid && p3_scale && p3_index[4:0] == 5'(entry)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (s_clk[entry])
    );

    logic [15:0] value;

    always_ff @(posedge s_clk[entry]) begin
      value <= result;
    end

    assign s_buffer[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || weigh_start) begin
      weigh_count <= '0;
    end
    else if (p3_valid && !p3_scale) begin
      weigh_count <= weigh_count + 7'd1;
    end
  end

  assign wq_ready = weigh_count == 7'd64;

  // Operand for the lane groups
  m2l_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (op_read),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= op_stage_u ? s_buffer[op_index[4:0]] : wq_buffer[op_index];
  end

  // Check the schedule
  // s[k] is written before the U pass reads it, and a V drain is scaled
  // before the next one lands.
  always_ff @(posedge clk) begin
    if (!rst_n || scale_restart) begin
      s_count <= '0;
    end
    else if (p3_valid && p3_scale) begin
      s_count <= s_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_read && op_stage_u && op_index >= s_count));
      assert (!(v_drain_load && items_left != '0));
    end
  end

endmodule
