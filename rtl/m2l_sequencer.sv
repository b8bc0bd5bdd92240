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
  input  logic                     weigh_busy,
  input  logic                     charges_read,
  output logic                     scale_restart,
  output logic                     scale_tag,
  output logic [4:0]               scale_rank_m1,
  output logic [4:0]               scale_v_shift,
  output logic [4:0]               scale_s_shift,
  output logic                     op_read,
  output logic                     op_stage_u,
  output logic [2:0]               op_shape,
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
  output logic [2:0]               mac_shape,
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

  localparam logic [2:0] SHAPE_QUARTER = 3'd0;
  localparam logic [2:0] SHAPE_HALF = 3'd1;
  localparam logic [2:0] SHAPE_FULL = 3'd2;
  localparam logic [2:0] SHAPE_EIGHTH = 3'd3;
  localparam logic [2:0] SHAPE_SIXTEENTH = 3'd4;

  // Lead of the scale unit over the U stage
  // The first rank of the last V pass leaves the multiplier 10 cycles after
  // that pass's last issue (11 after a sixteenth pass), when the operand of
  // U cycle 8 is read, so a last pass that starts below rank 8 (9) makes the
  // first U pass wait.
  localparam int SCALE_LEAD = 8;

  // V passes of a pair
  // The blocks of four ranks take full, half and quarter passes, larger
  // first, and the ranks left over an eighth pass for two and a sixteenth
  // pass for one. Rank 25 takes two quarter passes, because a sixteenth pass
  // is too short to follow the drain of a half pass.
  function automatic logic [2:0] block_passes(input logic [5:0] rank);
    case (rank[5:2])
      4'd0:             block_passes = 3'd0;
      4'd1:             block_passes = 3'd1;
      4'd4, 4'd7:       block_passes = 3'd3;
      4'd6:             block_passes = rank[1:0] == 2'd1 ? 3'd3 : 3'd2;
      default:          block_passes = 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] pass_shape(input logic [5:0] rank, input logic [2:0] pass);
    if (pass < block_passes(rank)) begin
      case (rank[5:2])
        4'd3, 4'd4: pass_shape = pass == 3'd0 ? SHAPE_HALF : SHAPE_QUARTER;
        4'd5:       pass_shape = pass == 3'd0 ? SHAPE_FULL : SHAPE_QUARTER;
        4'd6:       pass_shape = pass == 3'd0 ? SHAPE_FULL : rank[1:0] == 2'd1 ? SHAPE_QUARTER : SHAPE_HALF;
        4'd7:       pass_shape = pass == 3'd0 ? SHAPE_FULL : pass == 3'd1 ? SHAPE_HALF : SHAPE_QUARTER;
        4'd8:       pass_shape = SHAPE_FULL;
        default:    pass_shape = SHAPE_QUARTER;
      endcase
    end
    else if (rank[1:0] == 2'd1 || pass != block_passes(rank)) begin
      pass_shape = SHAPE_SIXTEENTH;
    end
    else begin
      pass_shape = SHAPE_EIGHTH;
    end
  endfunction

  function automatic logic [4:0] shape_ranks(input logic [2:0] shape);
    case (shape)
      SHAPE_FULL:      shape_ranks = 5'd16;
      SHAPE_HALF:      shape_ranks = 5'd8;
      SHAPE_QUARTER:   shape_ranks = 5'd4;
      SHAPE_EIGHTH:    shape_ranks = 5'd2;
      default:         shape_ranks = 5'd1;
    endcase
  endfunction

  // Pairs ahead of the MAC array, oldest in slot 0
  logic [1:0]       ahead_valid;
  logic [1:0][15:0] ahead_tid;
  logic [1:0]       ahead_tag;
  logic [1:0]       ahead_last;
  logic [1:0][4:0]  ahead_rank_m1;
  logic [1:0][4:0]  ahead_v_shift;
  logic [1:0][4:0]  ahead_s_shift;
  logic [1:0][4:0]  ahead_o_shift;
  logic [1:0]       ahead_clk;
  logic             pop_slot;
  logic             charges_pending;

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
  logic [5:0]  current_rank;

  // Pass being issued
  logic        issuing;
  logic [5:0]  count;
  logic [4:0]  pass_first;
  logic [6:0]  u_position;
  logic [3:0]  wait_count;
  logic [1:0]  drain_tail;
  logic [4:0]  reserved;

  logic [1:0]  retired;
  logic [1:0]  release_pending;

  logic [2:0]  v_shape;
  logic [4:0]  v_ranks;
  logic        v_last;
  logic [5:0]  v_length_m1;
  logic [5:0]  u_length_m1;
  logic [5:0]  length_m1;
  logic        pass_ending;
  logic        idle_slot;
  logic        final_pass;
  logic        have_more;
  logic        next_is_u;
  logic [2:0]  next_pass;
  logic [4:0]  scale_lead;
  logic [3:0]  gap_after;
  logic        gap_ok;
  logic        credit_ok;
  logic        start_pass;
  logic        start_u;
  logic        pair_done;
  logic        tail_wait;
  logic        promote;
  logic        bank_read;
  logic        bank_last_read;
  logic [5:0]  read_address;

  logic        head_ready;
  logic        pop_pair;
  logic        pop_release;
  logic        current_clk;
  logic        issue_clk;
  logic        info_clk;
  logic [1:0]  pending_use;
  logic [1:0]  release_free;
  logic [1:0]  pair_free;

  // Pass geometry of the current pair
  assign current_rank = {1'b0, current_rank_m1} + 6'd1;
  assign v_shape = pass_shape(current_rank, current_pass);
  assign v_ranks = shape_ranks(v_shape);
  assign v_last = {1'b0, pass_first} + {1'b0, v_ranks} == current_rank;
  assign v_length_m1 = 6'({v_ranks, 2'b00} - 7'd1);
  assign u_length_m1 = {1'b0, current_rank_m1};
  assign length_m1 = current_stage_u ? u_length_m1 : v_length_m1;
  assign pass_ending = issuing && count == length_m1;
  assign idle_slot = !issuing || pass_ending;
  assign final_pass = current_stage_u && current_pass == 3'(U_PASSES - 1);
  assign have_more = current_valid && !final_pass;
  assign next_is_u = current_stage_u || v_last;
  assign next_pass = (next_is_u && !current_stage_u) ? 3'd0 : current_pass + 3'd1;

  // Idle cycles after the pass now issued
  // The first U pass waits for s of the last V drain, and a short U pass
  // waits for the drain of the one before it.
  assign scale_lead = v_shape == SHAPE_SIXTEENTH ? 5'(SCALE_LEAD + 1) : 5'(SCALE_LEAD);

  always_comb begin
    gap_after = '0;
    if (!current_stage_u && v_last && pass_first < scale_lead) begin
      gap_after = 4'(scale_lead - pass_first);
    end
    else if (current_stage_u && u_length_m1 < 6'(BEATS - 1)) begin
      gap_after = 4'(6'(BEATS - 1) - u_length_m1);
    end
  end

  // Start a pair of rank 1 only when the last U drain has left
  // Its sixteenth pass drains 9 cycles after it starts, within the 8 beats
  // of the U drain of the pair before.
  assign tail_wait = ahead_rank_m1[0] == '0 && (pair_done || drain_tail != '0);

  assign gap_ok = pass_ending ? gap_after == '0 : wait_count <= 4'd1;
  assign credit_ok = 6'(fifo_count) + 6'(reserved) + 6'(BEATS) <= 6'(FIFO_DEPTH);
  assign start_pass = idle_slot && have_more && gap_ok && (!next_is_u || credit_ok);
  assign start_u = start_pass && next_is_u;
  assign pair_done = pass_ending && final_pass;
  assign promote = ahead_valid[0] && wq_ready && (!current_valid || pair_done) && !tail_wait;

  // Start a pair or release at the head of the queue
  // A pair is taken once the weight reads of the pair before it are issued
  // and fewer than two pairs wait. A release waits while the charges of a
  // pair are still being read, so that charge slots are freed in the order
  // of their descriptors.
  assign head_ready = desc_valid && buf_ready[desc_tag] && !retired[desc_tag];
  assign pop_pair = head_ready && !desc_release && !ahead_valid[1] && !weigh_busy;
  assign pop_release = head_ready && desc_release && !charges_pending;
  assign desc_pop = pop_pair | pop_release;
  assign weigh_start = pop_pair;
  assign weigh_tag = desc_tag;
  assign weigh_slot = desc_slot;
  assign pop_slot = ahead_valid[0] && !promote;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= '0;
      charges_pending <= 1'b0;
    end
    else begin
      ahead_valid[0] <= promote ? ahead_valid[1] | pop_pair : ahead_valid[0] | pop_pair;
      ahead_valid[1] <= promote ? 1'b0 : ahead_valid[1] | (pop_pair && ahead_valid[0]);

      if (pop_pair) begin
        charges_pending <= 1'b1;
      end
      else if (charges_read) begin
        charges_pending <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : ahead_slots
    logic load;
    logic shift;

    assign load = pop_pair && pop_slot == 1'(slot);
    assign shift = slot == 0 && promote && ahead_valid[1];

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (load | shift),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (ahead_clk[slot])
    );

    always_ff @(posedge ahead_clk[slot]) begin
      if (shift) begin
        ahead_tid[slot] <= ahead_tid[1];
        ahead_tag[slot] <= ahead_tag[1];
        ahead_last[slot] <= ahead_last[1];
        ahead_rank_m1[slot] <= ahead_rank_m1[1];
        ahead_v_shift[slot] <= ahead_v_shift[1];
        ahead_s_shift[slot] <= ahead_s_shift[1];
        ahead_o_shift[slot] <= ahead_o_shift[1];
      end
      else begin
        ahead_tid[slot] <= desc_tid;
        ahead_tag[slot] <= desc_tag;
        ahead_last[slot] <= desc_last;
        ahead_rank_m1[slot] <= buf_rank_m1[desc_tag];
        ahead_v_shift[slot] <= buf_v_shift[desc_tag];
        ahead_s_shift[slot] <= buf_s_shift[desc_tag];
        ahead_o_shift[slot] <= buf_o_shift[desc_tag];
      end
    end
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
      pass_first <= '0;
      u_position <= '0;
      wait_count <= '0;
      drain_tail <= '0;
    end
    else begin
      if (promote) begin
        current_valid <= 1'b1;
        current_parity <= ~current_parity;
        current_stage_u <= 1'b0;
        current_pass <= '0;
        current_banks_done <= 1'b0;
        pass_first <= '0;
        u_position <= '0;
      end
      else begin
        if (pair_done) begin
          current_valid <= 1'b0;
        end
        if (start_pass) begin
          current_stage_u <= next_is_u;
          current_pass <= next_pass;
        end
        if (start_pass && !next_is_u) begin
          pass_first <= pass_first + v_ranks;
        end
        if (issuing && current_stage_u) begin
          u_position <= u_position + 7'd1;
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

      if (pair_done) begin
        drain_tail <= 2'd3;
      end
      else if (drain_tail != '0) begin
        drain_tail <= drain_tail - 2'd1;
      end
    end
  end

  m2l_clock_gate u_current_gate (
    .clk     (clk),
    .en      (promote),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_tag <= ahead_tag[0];
    current_last <= ahead_last[0];
    current_rank_m1 <= ahead_rank_m1[0];
    current_v_shift <= ahead_v_shift[0];
    current_s_shift <= ahead_s_shift[0];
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
  // U position s = u r + k sits in cycle s mod 4 of word 32 + s / 4, so a U
  // pass can start inside a word that the pass before it has read.
  assign bank_read = issuing && (current_stage_u ? u_position[1:0] == '0 : count[1:0] == '0);
  assign bank_last_read = bank_read && current_stage_u && u_position[6:2] == current_rank_m1;

  always_comb begin
    if (current_stage_u) begin
      read_address = {1'b1, u_position[6:2]};
    end
    else begin
      read_address = {1'b0, pass_first} + {2'b00, count[5:2]};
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
      bank_rd_en <= {4{bank_read}};
      op_read <= issuing;
      mac_valid <= issuing;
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
    mac_phase <= current_stage_u ? u_position[1:0] : count[1:0];
    mac_tag <= current_tag;
    mac_stage_u <= current_stage_u;
    mac_shape <= v_shape;
    mac_last_pass <= final_pass;
    mac_parity <= current_parity;
  end

  // Track retirement, releases and frees of the buffers
  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      pending_use[tag] = (ahead_valid[0] && ahead_tag[0] == 1'(tag)) || (ahead_valid[1] && ahead_tag[1] == 1'(tag))
                         || (current_valid && !current_banks_done && current_tag == 1'(tag));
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
      pair_busy <= current_valid || ahead_valid != '0 || reserved != '0;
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
    info_tid <= ahead_tid[0];
    info_o_shift <= ahead_o_shift[0];
  end

  // Queue order and credit checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_pop && !desc_valid));
      assert (6'(fifo_count) + 6'(reserved) <= 6'(FIFO_DEPTH));
      assert (!(promote && !idle_slot));
    end
  end

  // Pass rule 4
  // Beats leave in order and the pair before has reserved all of its beats when
  // a pair enters, so fewer unread beats than one pair holds mean that every
  // beat of the pair two before has left. The check is stricter by one beat
  // than the rule, since it cannot see the formatter's output register.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(promote && 6'(fifo_count) + 6'(reserved) >= 6'(BEATS * U_PASSES)));
    end
  end

endmodule
