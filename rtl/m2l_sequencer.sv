// Pair and pass sequencer

module m2l_sequencer (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  // Charge queue
  input  logic                     desc_valid,
  input  logic [15:0]              desc_tid,
  input  logic                     desc_tag,
  input  logic                     desc_last,
  input  logic                     desc_release,
  input  logic [2:0]               desc_slot,
  output logic                     desc_pop,
  output logic                     slot_free,

  // Factor loader
  input  logic [1:0]               buf_ready,
  input  logic [1:0]               buf_loaded,
  input  logic [1:0][4:0]          buf_rank_m1,
  input  logic [1:0][4:0]          buf_v_shift,
  input  logic [1:0][4:0]          buf_s_shift,
  input  logic [1:0][4:0]          buf_o_shift,
  output logic [1:0]               buf_start,
  output logic [1:0]               buf_free,
  output logic [1:0]               buf_retired,

  // Scale unit
  output logic                     weigh_start,
  output logic                     weigh_tag,
  output logic [2:0]               weigh_slot,
  input  logic                     wq_ready,
  input  logic                     charges_read,
  output logic                     scale_restart,
  output logic                     scale_tag,
  output logic [4:0]               scale_rank_m1,
  output logic [4:0]               scale_v_shift,
  output logic [4:0]               scale_s_shift,
  output logic                     op_read,
  output logic                     op_stage_u,
  output logic [1:0]               op_shape,
  output logic [5:0]               op_index,

  // Factor banks of the active buffer
  output logic [3:0]               bank_rd_en,
  output logic                     bank_rd_tag,
  output logic [5:0]               bank_rd_addr,

  // MAC array
  output logic                     mac_valid,
  output logic                     mac_first,
  output logic                     mac_last,
  output logic [1:0]               mac_phase,
  output logic                     mac_tag,
  output logic                     mac_stage_u,
  output logic [1:0]               mac_shape,
  output logic [3:0]               mac_groups,
  output logic                     mac_last_pass,
  output logic                     mac_parity,

  // Output formatter
  input  logic [4:0]               fifo_count,
  input  logic                     beat_written,
  output logic                     info_write,
  output logic                     info_parity,
  output logic [15:0]              info_tid,
  output logic [4:0]               info_o_shift,

  output logic                     pair_busy
);

  localparam int BEATS = 8;
  localparam int U_PASSES = 4;
  localparam int FIFO_DEPTH = 24;

  localparam logic [1:0] SHAPE_QUARTER = 2'd0;
  localparam logic [1:0] SHAPE_HALF = 2'd1;
  localparam logic [1:0] SHAPE_FULL = 2'd2;

  // Lead of the scale unit over the U stage
  // The first rank of the last V pass leaves the multiplier 10 cycles after
  // that pass's last issue, when the operand of U cycle 8 is read, so a last
  // pass that starts below rank 8 makes the first U pass wait.
  localparam int SCALE_LEAD = 8;

  // V passes of a pair by blocks of four ranks
  // Larger passes go first and the last pass is short, so that its ranks are
  // the last ones that the U stage reads.
  function automatic logic [1:0] pass_shape(input logic [2:0] blocks_m1, input logic [2:0] pass);
    case (blocks_m1)
      3'd0, 3'd1: pass_shape = SHAPE_QUARTER;
      3'd2, 3'd3: pass_shape = pass == 3'd0 ? SHAPE_HALF : SHAPE_QUARTER;
      3'd4:       pass_shape = pass == 3'd0 ? SHAPE_FULL : SHAPE_QUARTER;
      3'd5:       pass_shape = pass == 3'd0 ? SHAPE_FULL : SHAPE_HALF;
      3'd6:       pass_shape = pass == 3'd0 ? SHAPE_FULL : pass == 3'd1 ? SHAPE_HALF : SHAPE_QUARTER;
      default:    pass_shape = SHAPE_FULL;
    endcase
  endfunction

  function automatic logic [2:0] pass_block(input logic [2:0] blocks_m1, input logic [2:0] pass);
    case (blocks_m1)
      3'd0, 3'd1: pass_block = pass;
      3'd2, 3'd3: pass_block = pass == 3'd0 ? 3'd0 : pass + 3'd1;
      3'd6:       pass_block = pass == 3'd0 ? 3'd0 : pass == 3'd1 ? 3'd4 : 3'd6;
      default:    pass_block = pass == 3'd0 ? 3'd0 : 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] last_v_pass(input logic [2:0] blocks_m1);
    case (blocks_m1)
      3'd0:       last_v_pass = 3'd0;
      3'd3, 3'd6: last_v_pass = 3'd2;
      default:    last_v_pass = 3'd1;
    endcase
  endfunction

  // Active lane groups of a V pass
  // A group is active when the first rank that it holds is below the rank.
  function automatic logic [3:0] v_groups(input logic [4:0] rank_m1, input logic [2:0] pass);
    logic [1:0] shape;
    logic [2:0] block;
    shape = pass_shape(rank_m1[4:2], pass);
    block = pass_block(rank_m1[4:2], pass);
    for (int group = 0; group < 4; group++) begin
      case (shape)
        SHAPE_FULL: v_groups[group] = block + 3'(group) <= rank_m1[4:2];
        SHAPE_HALF: v_groups[group] = block + 3'(group % 2) <= rank_m1[4:2];
        default:    v_groups[group] = 1'b1;
      endcase
    end
  endfunction

  // Next pair, weighting or weighted
  logic        next_valid;
  logic [15:0] next_tid;
  logic        next_tag;
  logic        next_last;
  logic [4:0]  next_rank_m1;
  logic [4:0]  next_v_shift;
  logic [4:0]  next_s_shift;
  logic [4:0]  next_o_shift;
  logic        charges_pending;

  // Current pair, in the MAC array
  logic        current_valid;
  logic        current_tag;
  logic        current_last;
  logic [4:0]  current_rank_m1;
  logic [4:0]  current_v_shift;
  logic [4:0]  current_s_shift;
  logic        current_parity;
  logic        current_stage_u;
  logic [2:0]  current_pass;
  logic        current_banks_done;

  // Pass being issued
  logic        issuing;
  logic [5:0]  count;
  logic [3:0]  pass_groups;
  logic [3:0]  wait_count;
  logic [4:0]  reserved;

  logic [1:0]  retired;
  logic [1:0]  release_pending;

  logic [2:0]  v_last_pass;
  logic [1:0]  v_shape;
  logic [2:0]  v_block;
  logic [5:0]  v_length_m1;
  logic [5:0]  u_length_m1;
  logic [5:0]  length_m1;
  logic        pass_ending;
  logic        idle_slot;
  logic        final_pass;
  logic        have_more;
  logic        next_is_u;
  logic [2:0]  next_pass;
  logic [4:0]  last_v_base;
  logic [3:0]  gap_after;
  logic        gap_ok;
  logic        credit_ok;
  logic        start_pass;
  logic        start_u;
  logic        pair_done;
  logic        promote;
  logic        bank_read;
  logic        bank_last_read;
  logic        element_valid;
  logic [5:0]  read_address;

  logic        head_ready;
  logic        pop_pair;
  logic        pop_release;
  logic        next_clk;
  logic        current_clk;
  logic        issue_clk;
  logic        info_clk;
  logic [1:0]  pending_use;
  logic [1:0]  release_free;
  logic [1:0]  pair_free;

  // Pass geometry of the current pair
  assign v_last_pass = last_v_pass(current_rank_m1[4:2]);
  assign v_shape = pass_shape(current_rank_m1[4:2], current_pass);
  assign v_block = pass_block(current_rank_m1[4:2], current_pass);
  assign v_length_m1 = v_shape == SHAPE_FULL ? 6'd63 : v_shape == SHAPE_HALF ? 6'd31 : 6'd15;
  assign u_length_m1 = {1'b0, current_rank_m1[4:2], 2'b11};
  assign length_m1 = current_stage_u ? u_length_m1 : v_length_m1;
  assign pass_ending = issuing && count == length_m1;
  assign idle_slot = !issuing || pass_ending;
  assign final_pass = current_stage_u && current_pass == 3'(U_PASSES - 1);
  assign have_more = current_valid && !final_pass;
  assign next_is_u = current_stage_u || current_pass == v_last_pass;
  assign next_pass = (next_is_u && !current_stage_u) ? 3'd0 : current_pass + 3'd1;

  // Idle cycles after the pass now issued
  // The first U pass waits for s of the last V drain, and a short U pass
  // waits for the drain of the one before it.
  assign last_v_base = {v_block, 2'b00};

  always_comb begin
    gap_after = '0;
    if (!current_stage_u && current_pass == v_last_pass && last_v_base < 5'(SCALE_LEAD)) begin
      gap_after = 4'(5'(SCALE_LEAD) - last_v_base);
    end
    else if (current_stage_u && u_length_m1 < 6'(BEATS - 1)) begin
      gap_after = 4'(6'(BEATS - 1) - u_length_m1);
    end
  end

  assign gap_ok = pass_ending ? gap_after == '0 : wait_count <= 4'd1;
  assign credit_ok = 6'(fifo_count) + 6'(reserved) + 6'(BEATS) <= 6'(FIFO_DEPTH);
  assign start_pass = idle_slot && have_more && gap_ok && (!next_is_u || credit_ok);
  assign start_u = start_pass && next_is_u;
  assign pair_done = pass_ending && final_pass;
  assign promote = next_valid && wq_ready && (!current_valid || pair_done);

  // Start a pair or release at the head of the queue
  // A release waits while the charges of a pair are still being read, so that
  // charge slots are freed in the order of their descriptors.
  assign head_ready = desc_valid && buf_ready[desc_tag] && !retired[desc_tag];
  assign pop_pair = head_ready && !desc_release && !next_valid;
  assign pop_release = head_ready && desc_release && !charges_pending;
  assign desc_pop = pop_pair | pop_release;
  assign weigh_start = pop_pair;
  assign weigh_tag = desc_tag;
  assign weigh_slot = desc_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      charges_pending <= 1'b0;
    end
    else begin
      if (pop_pair) begin
        next_valid <= 1'b1;
      end
      else if (promote) begin
        next_valid <= 1'b0;
      end

      if (pop_pair) begin
        charges_pending <= 1'b1;
      end
      else if (charges_read) begin
        charges_pending <= 1'b0;
      end
    end
  end

  m2l_clock_gate u_next_gate (
    .clk     (clk),
    .en      (pop_pair),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_tid <= desc_tid;
    next_tag <= desc_tag;
    next_last <= desc_last;
    next_rank_m1 <= buf_rank_m1[desc_tag];
    next_v_shift <= buf_v_shift[desc_tag];
    next_s_shift <= buf_s_shift[desc_tag];
    next_o_shift <= buf_o_shift[desc_tag];
  end

  // Current pair and pass schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_parity <= 1'b0;
      current_stage_u <= 1'b0;
      current_pass <= '0;
      current_banks_done <= 1'b0;
      issuing <= 1'b0;
      count <= '0;
      wait_count <= '0;
    end
    else begin
      if (promote) begin
        current_valid <= 1'b1;
        current_parity <= ~current_parity;
        current_stage_u <= 1'b0;
        current_pass <= '0;
        current_banks_done <= 1'b0;
      end
      else begin
        if (pair_done) begin
          current_valid <= 1'b0;
        end
        if (start_pass) begin
          current_stage_u <= next_is_u;
          current_pass <= next_pass;
        end
        if (bank_last_read) begin
          current_banks_done <= 1'b1;
        end
      end

      if (promote || start_pass) begin
        issuing <= 1'b1;
        count <= '0;
      end
      else if (pass_ending) begin
        issuing <= 1'b0;
      end
      else if (issuing) begin
        count <= count + 6'd1;
      end

      if (pass_ending) begin
        wait_count <= gap_after;
      end
      else if (wait_count != '0) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  m2l_clock_gate u_current_gate (
    .clk     (clk),
    .en      (promote | start_pass),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (promote) begin
      current_tag <= next_tag;
      current_last <= next_last;
      current_rank_m1 <= next_rank_m1;
      current_v_shift <= next_v_shift;
      current_s_shift <= next_s_shift;
      pass_groups <= v_groups(next_rank_m1, 3'd0);
    end
    else begin
      pass_groups <= next_is_u ? 4'hF : v_groups(current_rank_m1, next_pass);
    end
  end

  // Reserve result FIFO room for each U pass until its beats are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + (start_u ? 5'(BEATS) : 5'd0) - {4'd0, beat_written};
    end
  end

  // Issue one element to the banks, the scale unit and the lanes
  assign bank_read = issuing && count[1:0] == '0;
  assign bank_last_read = bank_read && final_pass && count[5:2] == u_length_m1[5:2];
  assign element_valid = issuing && (!current_stage_u || count <= {1'b0, current_rank_m1});

  always_comb begin
    if (current_stage_u) begin
      read_address = {1'b1, current_pass[1:0], count[4:2]};
    end
    else begin
      read_address = {1'b0, v_block, 2'b00} + {2'b00, count[5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      op_read <= 1'b0;
      mac_valid <= 1'b0;
      mac_last <= 1'b0;
    end
    else begin
      bank_rd_en <= bank_read ? pass_groups : 4'd0;
      op_read <= element_valid;
      mac_valid <= element_valid;
      mac_last <= pass_ending;
    end
  end

  m2l_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issuing),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (bank_read) begin
      bank_rd_tag <= current_tag;
      bank_rd_addr <= read_address;
    end
    op_stage_u <= current_stage_u;
    op_shape <= v_shape;
    op_index <= count;
    mac_first <= count == '0;
    mac_phase <= count[1:0];
    mac_tag <= current_tag;
    mac_stage_u <= current_stage_u;
    mac_shape <= v_shape;
    mac_groups <= pass_groups;
    mac_last_pass <= final_pass;
    mac_parity <= current_parity;
  end

  // Track retirement, releases and frees of the buffers
  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      pending_use[tag] = (next_valid && next_tag == 1'(tag)) || (current_valid && !current_banks_done && current_tag == 1'(tag));
      release_free[tag] = release_pending[tag] && !pending_use[tag];
      pair_free[tag] = bank_last_read && current_last && current_tag == 1'(tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= '0;
      release_pending <= '0;
      buf_start <= '0;
      buf_free <= '0;
      slot_free <= 1'b0;
    end
    else begin
      for (int tag = 0; tag < 2; tag++) begin
        if ((pop_pair && desc_last || pop_release) && desc_tag == 1'(tag)) begin
          retired[tag] <= 1'b1;
        end
        else if (buf_loaded[tag]) begin
          retired[tag] <= 1'b0;
        end

        if (pop_release && desc_tag == 1'(tag)) begin
          release_pending[tag] <= 1'b1;
        end
        else if (release_free[tag]) begin
          release_pending[tag] <= 1'b0;
        end

        buf_start[tag] <= pop_pair && desc_tag == 1'(tag);
      end
      buf_free <= release_free | pair_free;
      slot_free <= charges_read | pop_release;
    end
  end

  assign buf_retired = retired;

  // Scale unit and formatter follow the current pair
  assign scale_tag = current_tag;
  assign scale_rank_m1 = current_rank_m1;
  assign scale_v_shift = current_v_shift;
  assign scale_s_shift = current_s_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_restart <= 1'b0;
      info_write <= 1'b0;
      pair_busy <= 1'b0;
    end
    else begin
      scale_restart <= promote;
      info_write <= promote;
      pair_busy <= current_valid || next_valid || reserved != '0;
    end
  end

  m2l_clock_gate u_info_gate (
    .clk     (clk),
    .en      (promote),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_parity <= ~current_parity;
    info_tid <= next_tid;
    info_o_shift <= next_o_shift;
  end

  // Queue order and credit checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_pop && !desc_valid));
      assert (6'(fifo_count) + 6'(reserved) <= 6'(FIFO_DEPTH));
      assert (!(promote && !idle_slot));
    end
  end

endmodule
