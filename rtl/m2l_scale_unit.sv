// Scale unit

module m2l_scale_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             phase,

  // Weighting of the next pair
  input  logic             weigh_start,
  input  logic             weigh_tag,
  input  logic [2:0]       weigh_slot,
  output logic             wq_ready,
  output logic             weigh_busy,
  output logic             charges_read,

  // Scaling of the current pair
  input  logic             scale_restart,
  input  logic             scale_tag,
  input  logic [4:0]       scale_rank_m1,
  input  logic [4:0]       scale_v_shift,
  input  logic [4:0]       scale_s_shift,
  input  logic             v_drain_load,
  input  logic [2:0]       v_drain_shape,
  input  logic [3:0][39:0] acc_taps,
  input  logic [3:0][39:0] acc_taps_b,
  input  logic [3:0][39:0] drain_taps,
  input  logic [3:0][39:0] drain_taps_b,
  output logic             drain_take,

  // Operand reads for the lane groups
  input  logic             op_read,
  input  logic             op_stage_u,
  input  logic [2:0]       op_shape,
  input  logic [5:0]       op_index,
  output logic [15:0][15:0] operand,

  // Scale memory and charge queue, read in even cycles
  output logic             scale_rd_en,
  output logic [7:0]       scale_rd_addr,
  input  logic [31:0]      scale_rd_data,
  output logic             chg_rd_en,
  output logic [2:0]       chg_rd_slot,
  output logic [3:0]       chg_rd_word,
  input  logic [63:0]      chg_rd_data
);

  localparam logic [2:0] SHAPE_QUARTER = 3'd0;
  localparam logic [2:0] SHAPE_HALF = 3'd1;
  localparam logic [2:0] SHAPE_FULL = 3'd2;
  localparam logic [2:0] SHAPE_EIGHTH = 3'd3;
  localparam logic [2:0] SHAPE_SIXTEENTH = 3'd4;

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

  // Ranks of a V pass shape
  function automatic logic [4:0] shape_ranks(input logic [2:0] shape);
    case (shape)
      SHAPE_FULL:    shape_ranks = 5'd16;
      SHAPE_HALF:    shape_ranks = 5'd8;
      SHAPE_QUARTER: shape_ranks = 5'd4;
      SHAPE_EIGHTH:  shape_ranks = 5'd2;
      default:       shape_ranks = 5'd1;
    endcase
  endfunction

  logic                 mask_clk;
  logic [29:0]          v_mask;
  logic                 v_shift_zero;
  logic [24:0]          v_range;
  logic [29:0]          s_mask;
  logic                 s_shift_zero;
  logic [24:0]          s_range;

  logic                 read_sigma;
  logic                 read_weight;
  logic                 read_clk;
  logic                 pending_sigma;
  logic                 pending_weight;
  logic                 arrive_sigma;
  logic                 arrive_weight;
  logic                 arrive_high;
  logic                 scaling;
  logic [5:0]           sigma_fetch;
  logic                 sigma_left;
  logic [2:0]           sigma_count;
  logic [1:0]           sigma_flight;
  logic [15:0]          sigma_head;
  logic                 weigh_active;
  logic                 weigh_buffer;
  logic [2:0]           weigh_vector;
  logic [5:0]           weigh_fetch;
  logic [2:0]           weight_count;
  logic [1:0]           weight_flight;
  logic [31:0]          weight_head;

  logic [5:0]           scale_index;
  logic [4:0]           items_left;
  logic [4:0]           new_items;
  logic                 split;
  logic [4:0]           items_available;
  logic                 take;
  logic [2:0]           take_shape;
  logic                 shape_clk;
  logic [2:0]           drain_shape;
  logic                 load_small;
  logic                 drain_small;
  logic [3:0][39:0]     taps_a;
  logic [3:0][39:0]     taps_b;
  logic [39:0]          tap_sum_a;
  logic [39:0]          tap_sum_b;

  logic                 sum_valid;
  logic                 sum_clk;
  logic [39:0]          sum_a;
  logic [39:0]          sum_b;
  logic                 sum_split;
  logic                 t_join;
  logic [39:0]          partial;
  logic [39:0]          partial_in;
  logic [39:0]          bias;
  logic [39:0]          t_total;
  logic [39:0]          t_plain;
  logic [39:0]          t_plus;
  logic [15:0]          sum_sigma;
  logic [5:0]           sum_index;
  logic                 t_valid;
  logic                 t_clk;
  logic [39:0]          t_biased;
  logic [15:0]          t_sigma;
  logic [5:0]           t_index;

  logic                 weigh_issue;
  logic [6:0]           weigh_element;
  logic                 element_valid;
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
  logic [32:0]          p2_mask;
  logic                 p2_carry;
  logic                 product_clk;
  logic [32:0]          product;
  logic                 p3_valid;
  logic                 p3_scale;
  logic [5:0]           p3_index;
  logic [4:0]           p3_shift;
  logic [24:0]          p3_range;
  logic [15:0]          result;

  logic [63:0]          stage_clk;
  logic [63:0][15:0]    wq_stage;
  logic [63:0][15:0]    wq_hold;
  logic [63:0][15:0]    wq_buffer;
  logic [31:0]          s_clk;
  logic [31:0][15:0]    s_buffer;
  logic [6:0]           stage_count;
  logic                 stage_copy;
  logic                 stage_parity;
  logic                 hold_valid;
  logic [5:0]           s_count;
  logic [4:0]           u_index;
  logic [5:0]           v_index;
  logic                 bypass;
  logic [15:0]          s_value;
  logic                 operand_clk;
  logic                 member_clk;
  logic [3:0][15:0]     group_operand;
  logic [3:0][2:0][15:0] member_operand;
  logic                 member_read;
  logic [2:0]           member_index;
  logic [3:0][15:0]     group_value;
  logic [3:0][15:0]     member1_value;
  logic [3:0][15:0]     member2_value;
  logic [3:0][15:0]     member3_value;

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

  // Choose the read of the next even cycle
  // Singular values go first. A queue takes a read only while it can hold
  // the two values of that read and of the one still in flight.
  assign sigma_left = scaling && sigma_fetch <= {1'b0, scale_rank_m1};
  assign read_sigma = phase && !scale_restart && sigma_left && 4'(sigma_count) + 4'({sigma_flight, 1'b0}) <= 4'd4;
  assign read_weight = phase && !read_sigma && weigh_active && 4'(weight_count) + 4'({weight_flight, 1'b0}) <= 4'd4;
  assign sigma_flight = {1'b0, pending_sigma} + {1'b0, arrive_sigma};
  assign weight_flight = {1'b0, pending_weight} + {1'b0, arrive_weight};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      sigma_fetch <= '0;
      weigh_active <= 1'b0;
      weigh_fetch <= '0;
    end
    else begin
      if (scale_restart) begin
        scaling <= 1'b1;
        sigma_fetch <= '0;
      end
      else if (read_sigma) begin
        sigma_fetch <= sigma_fetch + 6'd2;
      end

      if (weigh_start) begin
        weigh_active <= 1'b1;
        weigh_fetch <= '0;
      end
      else if (read_weight) begin
        weigh_active <= weigh_fetch != 6'd62;
        weigh_fetch <= weigh_fetch + 6'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weigh_start) begin
      weigh_buffer <= weigh_tag;
      weigh_vector <= weigh_slot;
    end
  end

  // Drive the memories in the even cycle and catch the data in the odd one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_rd_en <= 1'b0;
      chg_rd_en <= 1'b0;
      charges_read <= 1'b0;
      pending_sigma <= 1'b0;
      pending_weight <= 1'b0;
      arrive_sigma <= 1'b0;
      arrive_weight <= 1'b0;
    end
    else begin
      scale_rd_en <= read_sigma | read_weight;
      chg_rd_en <= read_weight && weigh_fetch[1:0] == 2'd0;
      charges_read <= read_weight && weigh_fetch == 6'd60;
      pending_sigma <= read_sigma;
      pending_weight <= read_weight;
      arrive_sigma <= pending_sigma && !scale_restart;
      arrive_weight <= pending_weight;
    end
  end

  m2l_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_sigma | read_weight | pending_weight),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_sigma) begin
      scale_rd_addr <= {scale_tag, 3'b000, sigma_fetch[4:1]};
    end
    else if (read_weight) begin
      scale_rd_addr <= {weigh_buffer, 7'd16 + 7'(weigh_fetch[5:1])};
      chg_rd_slot <= weigh_vector;
      chg_rd_word <= weigh_fetch[5:2];
    end
    if (pending_weight) begin
      arrive_high <= scale_rd_addr[0];
    end
  end

  // Queues of singular values and of weights with their charges
  m2l_operand_queue #(
    .WIDTH (16)
  ) u_sigma_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .flush       (scale_restart),
    .push        (arrive_sigma),
    .push_first  (scale_rd_data[15:0]),
    .push_second (scale_rd_data[31:16]),
    .pop         (take),
    .head        (sigma_head),
    .count       (sigma_count)
  );

  m2l_operand_queue #(
    .WIDTH (32)
  ) u_weight_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .flush       (1'b0),
    .push        (arrive_weight),
    .push_first  ({chg_rd_data[32*arrive_high +: 16], scale_rd_data[15:0]}),
    .push_second ({chg_rd_data[32*arrive_high + 16 +: 16], scale_rd_data[31:16]}),
    .pop         (weigh_issue),
    .head        (weight_head),
    .count       (weight_count)
  );

  // Take one rank a cycle from the drain
  // The first rank of a pass comes straight from the accumulators in the
  // cycle in which the drain loads, the others from the drain registers as
  // the drain shifts. A sixteenth pass gives half its rank in each of those
  // two cycles, so its rank is taken in the second.
  assign split = v_drain_load && v_drain_shape == SHAPE_SIXTEENTH;
  assign new_items = shape_ranks(v_drain_shape);
  assign items_available = v_drain_load ? new_items : items_left;
  assign take = items_available != '0 && !split;
  assign take_shape = v_drain_load ? v_drain_shape : drain_shape;
  // Feed the adders only in the cycles that take from the drain, so that the accumulators'
  // changes do not ripple through them in every other cycle. Only the eighth and
  // sixteenth shapes use the B taps.
  assign load_small = v_drain_shape == SHAPE_EIGHTH || v_drain_shape == SHAPE_SIXTEENTH;
  assign drain_small = drain_shape == SHAPE_EIGHTH || drain_shape == SHAPE_SIXTEENTH;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      taps_a[group] = (acc_taps[group] & {40{v_drain_load}}) | (drain_taps[group] & {40{drain_take}});
      taps_b[group] = (acc_taps_b[group] & {40{v_drain_load && load_small}}) | (drain_taps_b[group] & {40{drain_take && drain_small}});
    end
  end
  assign drain_take = take && !v_drain_load;

  // Add the partial sums of each tap set
  always_comb begin
    case (take_shape)
      SHAPE_FULL: begin
        tap_sum_a = taps_a[0];
        tap_sum_b = '0;
      end
      SHAPE_HALF: begin
        tap_sum_a = taps_a[0] + taps_a[2];
        tap_sum_b = '0;
      end
      SHAPE_QUARTER: begin
        tap_sum_a = taps_a[0] + taps_a[1] + taps_a[2] + taps_a[3];
        tap_sum_b = '0;
      end
      default: begin
        tap_sum_a = taps_a[0] + taps_a[1] + taps_a[2] + taps_a[3];
        tap_sum_b = taps_b[0] + taps_b[1] + taps_b[2] + taps_b[3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      items_left <= '0;
      scale_index <= '0;
      sum_valid <= 1'b0;
      sum_split <= 1'b0;
      t_join <= 1'b0;
      t_valid <= 1'b0;
    end
    else begin
      items_left <= items_available - {4'd0, take};
      if (scale_restart) begin
        scale_index <= '0;
      end
      else if (take) begin
        scale_index <= scale_index + 6'd1;
      end
      sum_valid <= take;
      sum_split <= split;
      t_join <= sum_split;
      t_valid <= sum_valid;
    end
  end

  m2l_clock_gate u_shape_gate (
    .clk     (clk),
    .en      (v_drain_load),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    drain_shape <= v_drain_shape;
  end

  m2l_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (take | split),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_a <= tap_sum_a;
    sum_b <= tap_sum_b;
    sum_sigma <= sigma_head;
    sum_index <= scale_index;
  end

  // Join the two sums, the first half of a sixteenth pass and the rounding offset
  // The offset takes one more for a total that is not negative, so both
  // biased sums are formed and the total's sign picks one.
  assign partial_in = t_join ? partial : '0;
  assign bias = v_shift_zero ? '1 : {10'd0, v_mask};
  assign t_total = sum_a + sum_b + partial_in;
  assign t_plain = sum_a + sum_b + partial_in + bias;
  assign t_plus = sum_a + sum_b + partial_in + bias + 40'd1;

  m2l_clock_gate u_t_gate (
    .clk     (clk),
    .en      (sum_valid | sum_split),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (t_clk)
  );

  always_ff @(posedge t_clk) begin
    if (sum_split) begin
      partial <= t_total;
    end
    else begin
      t_biased <= (t_total[39] && !v_shift_zero) ? t_plain : t_plus;
      t_sigma <= sum_sigma;
      t_index <= sum_index;
    end
  end

  // Multiplier operands: a scaling when t is ready, else a weighting
  // A weighting whose staging buffer still waits for the holding buffer stops
  assign weigh_issue = !t_valid && weight_count != '0 && (weigh_element[6] == stage_parity || !hold_valid);
  assign element_valid = t_valid || weigh_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weigh_element <= '0;
    end
    else if (weigh_issue) begin
      weigh_element <= weigh_element + 7'd1;
    end
  end

  m2l_clock_gate u_factor_gate (
    .clk     (clk),
    .en      (element_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (t_valid) begin
      factor_a <= t_sigma;
      factor_b <= shift_saturate(t_biased, scale_v_shift, v_range);
      p1_index <= t_index;
      p1_shift <= scale_s_shift;
    end
    else begin
      factor_a <= weight_head[15:0];
      factor_b <= weight_head[31:16];
      p1_index <= weigh_element[5:0];
      p1_shift <= 5'd15;
    end
    p1_scale <= t_valid;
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

  // Narrow and write the staging or s buffer
  assign p3_range = p3_scale ? s_range : range_mask(5'd15);
  assign result = shift_saturate({{7{product[32]}}, product}, p3_shift, p3_range);

  for (genvar entry = 0; entry < 64; entry++) begin : stage_entries
    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (p3_valid && !p3_scale && p3_index == 6'(entry)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (stage_clk[entry])
    );

    logic [15:0] value;

    always_ff @(posedge stage_clk[entry]) begin
      value <= result;
    end

    assign wq_stage[entry] = value;
  end

  // Move a complete staging buffer into the holding buffer once that is free
  assign stage_copy = stage_count == 7'd64 && (!hold_valid || scale_restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_parity <= 1'b0;
      hold_valid <= 1'b0;
    end
    else begin
      stage_count <= (stage_copy ? 7'd0 : stage_count) + {6'd0, p3_valid && !p3_scale};
      if (stage_copy) begin
        stage_parity <= ~stage_parity;
        hold_valid <= 1'b1;
      end
      else if (scale_restart) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Gate the holding and operand buffers by four entries, close to the staging buffer's
  // gates by entry, so that the copies of an entry see nearly the same clock arrival and
  // the direct copies need little hold padding.
  for (genvar quad = 0; quad < 16; quad++) begin : hold_entries
    logic gated_clk;
    logic [3:0][15:0] value;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_copy),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= wq_stage[4 * quad +: 4];
    end

    assign wq_hold[4 * quad +: 4] = value;
  end

  assign wq_ready = hold_valid;
  assign weigh_busy = weigh_active;

  // Copy the holding buffer into the operand buffer as the pair starts
  for (genvar quad = 0; quad < 16; quad++) begin : buffer_entries
    logic gated_clk;
    logic [3:0][15:0] value;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (scale_restart),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= wq_hold[4 * quad +: 4];
    end

    assign wq_buffer[4 * quad +: 4] = value;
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


  // Operands of the lanes
  // A U read of the value that the multiplier finishes in the same cycle
  // takes it before it reaches the s buffer. In the full, half and quarter
  // shapes the members of a group share the group's node, and in the eighth
  // and sixteenth shapes members 1 to 3 take nodes of their own.
  // Hold each stage's read index at 0 in the other stage's passes
  // The s buffer's multiplexers then rest in V passes and the wq buffer's in U
  // passes. The wq index follows op_index in reset, because the member registers
  // load through their open clock gate there and keep what they took.
  assign u_index = op_stage_u ? op_index[4:0] : 5'd0;
  assign v_index = (op_stage_u && rst_n) ? 6'd0 : op_index;
  assign bypass = op_stage_u && p3_valid && p3_scale && p3_index[4:0] == u_index;
  assign s_value = bypass ? result : s_buffer[u_index];

  // Read the members' own nodes only in the eighth and sixteenth shapes
  // Their index stays at 0 and their registers keep their value otherwise, so that
  // neither their multiplexers nor their buses toggle in the other passes.
  assign member_read = !op_stage_u && (op_shape == SHAPE_EIGHTH || op_shape == SHAPE_SIXTEENTH);
  assign member_index = member_read ? op_index[2:0] : 3'd0;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      case (op_shape)
        SHAPE_FULL: group_value[group] = wq_buffer[v_index];
        SHAPE_HALF: group_value[group] = wq_buffer[{group[1], v_index[4:0]}];
        default:    group_value[group] = wq_buffer[{group[1:0], v_index[3:0]}];
      endcase
      member1_value[group] = op_shape == SHAPE_SIXTEENTH ? wq_buffer[{group[1:0], 2'b01, member_index[1:0]}] : group_value[group];
      member2_value[group] = wq_buffer[{group[1:0], 1'b1, member_index}];
      member3_value[group] = op_shape == SHAPE_SIXTEENTH ? wq_buffer[{group[1:0], 2'b11, member_index[1:0]}] : member2_value[group];
    end
  end

  m2l_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (op_read),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  m2l_clock_gate u_member_gate (
    .clk     (clk),
    .en      (op_read && member_read),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (member_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_operand[group] <= op_stage_u ? s_value : group_value[group];
    end
  end

  always_ff @(posedge member_clk) begin
    for (int group = 0; group < 4; group++) begin
      member_operand[group] <= {member3_value[group], member2_value[group], member1_value[group]};
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      operand[4 * group] = group_operand[group];
      operand[4 * group + 1] = member_operand[group][0];
      operand[4 * group + 2] = member_operand[group][1];
      operand[4 * group + 3] = member_operand[group][2];
    end
  end

  // Check the schedule
  // Every s[k] is written or bypassed before the U stage reads it, a V
  // drain is scaled before the next one lands, and the queue holds the
  // singular value of each rank taken.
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
      assert (!(op_read && op_stage_u && op_index >= s_count && !bypass));
      assert (!(v_drain_load && items_left != '0));
      assert (!(take && sigma_count == '0));
    end
  end

endmodule
