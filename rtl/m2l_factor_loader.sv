// Factor loader

module m2l_factor_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             scan_mode,
  input  logic             fwd_off,
  input  logic             phase,
  input  logic             fac_in_valid,
  input  logic [8:0]       fac_in_beat,
  input  logic             fac_in_tag,
  input  logic [255:0]     fac_in_data,
  output logic             fac_out_valid,
  output logic [8:0]       fac_out_beat,
  output logic             fac_out_tag,
  output logic [255:0]     fac_out_data,
  output logic             bank_wr_en,
  output logic             bank_wr_tag,
  output logic [1:0]       bank_wr_bank,
  output logic [5:0]       bank_wr_addr,
  output logic [255:0]     bank_wr_data,
  output logic             scale_wr_en,
  output logic [7:0]       scale_wr_addr,
  output logic [31:0]      scale_wr_data,
  output logic [1:0]       buf_ready,
  output logic [1:0]       buf_loaded,
  output logic [1:0][4:0]  buf_rank_m1,
  output logic [1:0][4:0]  buf_v_shift,
  output logic [1:0][4:0]  buf_s_shift,
  output logic [1:0][4:0]  buf_o_shift,
  input  logic [1:0]       buf_start,
  input  logic [1:0]       buf_free,
  input  logic [1:0]       buf_retired,
  output logic [1:0][31:0] table_word,
  output logic [1:0][31:0] shift_word,
  output logic             evt_beat_written,
  output logic             evt_beat_dropped,
  output logic [5:0]       err_set
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;
  localparam logic [8:0] HEADER = 9'd262;
  localparam logic [8:0] FULL_LOAD = 9'd263;
  localparam int SLICE = 64;
  localparam int SLICES = 256 / SLICE;

  logic         west_valid;
  logic [8:0]   west_beat;
  logic         west_tag;
  logic [255:0] west_data;
  logic         centre_valid;
  logic [8:0]   centre_beat;
  logic         centre_tag;
  logic [255:0] centre_data;
  logic         east_valid;
  logic [8:0]   east_beat;
  logic         east_tag;
  logic [255:0] east_data;

  logic [1:0][1:0] state;
  logic [1:0]      closing;
  logic [1:0]      short_load;
  logic [1:0][8:0] beat_count;
  logic [1:0]      finish;

  logic         staging_busy;
  logic [3:0]   staging_age;
  logic         staging_tag;
  logic [2:0]   staging_index;
  logic [255:0] staging_data;

  // The east stage takes a beat unless forwarding is off, which scan mode overrides
  logic east_take;

  assign east_take = centre_valid && !(fwd_off && !scan_mode);

  // Forward valid bits
  always_ff @(posedge clk)
    if (!rst_n) begin
      west_valid <= 1'b0;
      centre_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= fac_in_valid;
      centre_valid <= west_valid;
      east_valid <= east_take;
    end

  // Forward stages, each slice on its own gate
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_forward
    logic             west_clock;
    logic             centre_clock;
    logic             east_clock;
    logic [SLICE-1:0] west_slice;
    logic [SLICE-1:0] centre_slice;
    logic [SLICE-1:0] east_slice;

    m2l_clock_gate u_west_gate (
      .clk     (clk),
      .en      (fac_in_valid),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (west_clock)
    );

    m2l_clock_gate u_centre_gate (
      .clk     (clk),
      .en      (west_valid),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (centre_clock)
    );

    m2l_clock_gate u_east_gate (
      .clk     (clk),
      .en      (east_take),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (east_clock)
    );

    always_ff @(posedge west_clock)
      west_slice <= fac_in_data[slice*SLICE +: SLICE];

    always_ff @(posedge centre_clock)
      centre_slice <= west_slice;

    always_ff @(posedge east_clock)
      east_slice <= centre_slice;

    assign west_data[slice*SLICE +: SLICE] = west_slice;
    assign centre_data[slice*SLICE +: SLICE] = centre_slice;
    assign east_data[slice*SLICE +: SLICE] = east_slice;

    // Beat index and tag ride with the first slice
    if (slice == 0) begin : g_index
      always_ff @(posedge west_clock) begin
        west_beat <= fac_in_beat;
        west_tag <= fac_in_tag;
      end

      always_ff @(posedge centre_clock) begin
        centre_beat <= west_beat;
        centre_tag <= west_tag;
      end

      always_ff @(posedge east_clock) begin
        east_beat <= centre_beat;
        east_tag <= centre_tag;
      end
    end
  end

  assign fac_out_valid = east_valid;
  assign fac_out_beat = east_beat;
  assign fac_out_tag = east_tag;
  assign fac_out_data = east_data;

  // Classify the west beat
  logic index_valid;
  logic bank_beat;
  logic scale_beat;
  logic header_beat;

  assign index_valid = west_beat <= HEADER;
  assign bank_beat = !west_beat[8];
  assign scale_beat = west_beat[8] && west_beat[7:3] == 5'd0 && west_beat[2:1] != 2'b11;
  assign header_beat = west_beat == HEADER;

  // Look up the entry of its buffer
  logic [1:0] target_state;
  logic       target_open;
  logic       target_first;
  logic [8:0] target_base;
  logic [8:0] target_count;
  logic       target_short;

  assign target_state = state[west_tag];
  assign target_open = target_state == FREE || (target_state == FILLING && !closing[west_tag]);
  assign target_first = target_state == FREE;
  assign target_base = target_first ? 9'd0 : beat_count[west_tag];
  assign target_count = target_base == 9'd511 ? 9'd511 : target_base + 9'd1;

  // Decide accept, drop and write
  logic accept;
  logic staging_done;
  logic spacing_miss;
  logic staging_load;
  logic bank_write;
  logic written;

  assign accept = west_valid && index_valid && target_open;
  assign staging_done = !staging_busy || staging_age == 4'd15;
  assign spacing_miss = accept && scale_beat && !staging_done;
  assign staging_load = accept && scale_beat && staging_done;
  assign bank_write = accept && bank_beat;
  assign written = accept && !spacing_miss;

  // Mark the load short at its header or at a spacing miss
  assign target_short = (!target_first && short_load[west_tag]) || spacing_miss || (header_beat && target_count != FULL_LOAD);

  // Offset table entries
  for (genvar t = 0; t < 2; t++) begin : g_entry
    logic        hit;
    logic        update;
    logic        entry_clock;
    logic [1:0]  entry_state;
    logic        entry_closing;
    logic        entry_short;
    logic [8:0]  entry_count;
    logic [4:0]  entry_rank_m1;
    logic [15:0] entry_offset;
    logic [4:0]  entry_v_shift;
    logic [4:0]  entry_s_shift;
    logic [4:0]  entry_o_shift;

    assign hit = accept && west_tag == t;
    assign finish[t] = entry_closing && staging_done;
    assign update = hit || finish[t] || buf_start[t] || buf_free[t];

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (update),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock)
      if (!rst_n) begin
        entry_state <= FREE;
        entry_closing <= 1'b0;
        entry_short <= 1'b0;
        entry_count <= 9'd0;
        entry_rank_m1 <= 5'd0;
        entry_offset <= 16'd0;
        entry_v_shift <= 5'd0;
        entry_s_shift <= 5'd0;
        entry_o_shift <= 5'd0;
      end else if (hit) begin
        entry_state <= FILLING;
        entry_count <= target_count;
        entry_short <= target_short;
        if (header_beat) begin
          entry_closing <= 1'b1;
          entry_offset <= west_data[15:0];
          entry_rank_m1 <= west_data[20:16];
          entry_v_shift <= west_data[28:24];
          entry_s_shift <= west_data[36:32];
          entry_o_shift <= west_data[44:40];
        end else if (target_first) begin
          entry_offset <= 16'd0;
          entry_rank_m1 <= 5'd0;
          entry_v_shift <= 5'd0;
          entry_s_shift <= 5'd0;
          entry_o_shift <= 5'd0;
        end
      end else if (finish[t]) begin
        entry_state <= READY;
        entry_closing <= 1'b0;
      end else if (buf_free[t] && entry_state[1]) begin
        entry_state <= FREE;
      end else if (buf_start[t] && entry_state == READY) begin
        entry_state <= IN_USE;
      end

    assign state[t] = entry_state;
    assign closing[t] = entry_closing;
    assign short_load[t] = entry_short;
    assign beat_count[t] = entry_count;
    assign buf_rank_m1[t] = entry_rank_m1;
    assign buf_v_shift[t] = entry_v_shift;
    assign buf_s_shift[t] = entry_s_shift;
    assign buf_o_shift[t] = entry_o_shift;
    assign buf_ready[t] = entry_state[1];

    // Offset code keeps bits 17..16, so only the low rank bits show
    assign table_word[t] = {entry_offset, 3'd0, entry_count, buf_retired[t], entry_short, entry_state};
    assign shift_word[t] = {3'd0, entry_rank_m1, 3'd0, entry_o_shift, 3'd0, entry_s_shift, 3'd0, entry_v_shift};
  end

  // Staging register
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_staging
    logic             staging_clock;
    logic [SLICE-1:0] staging_slice;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (staging_load),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (staging_clock)
    );

    always_ff @(posedge staging_clock)
      staging_slice <= west_data[slice*SLICE +: SLICE];

    assign staging_data[slice*SLICE +: SLICE] = staging_slice;

    if (slice == 0) begin : g_index
      always_ff @(posedge staging_clock) begin
        staging_tag <= west_tag;
        staging_index <= west_beat[2:0];
      end
    end
  end

  // Staging sequence, sixteen cycles from each load
  logic staging_count_clock;

  m2l_clock_gate u_staging_count_gate (
    .clk     (clk),
    .en      (staging_load || staging_busy),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (staging_count_clock)
  );

  always_ff @(posedge staging_count_clock)
    if (!rst_n) begin
      staging_busy <= 1'b0;
      staging_age <= 4'd0;
    end else if (staging_load) begin
      staging_busy <= 1'b1;
      staging_age <= 4'd0;
    end else begin
      staging_busy <= staging_age != 4'd15;
      staging_age <= staging_age + 4'd1;
    end

  // Pick one word in each even cycle, for a write in the odd cycle after it
  logic       scale_pick;
  logic       scale_clock;
  logic [2:0] scale_word;

  assign scale_pick = staging_busy && !phase;
  assign scale_word = staging_age[3:1];

  m2l_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (scale_pick),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_wr_addr <= {staging_tag, 1'b0, staging_index, scale_word};
    scale_wr_data <= staging_data[scale_word*32 +: 32];
  end

  // Write strobes
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_wr_en <= 1'b0;
      scale_wr_en <= 1'b0;
    end else begin
      bank_wr_en <= bank_write;
      scale_wr_en <= scale_pick;
    end

  // Bank writes take the centre stage, one cycle after the decision
  assign bank_wr_tag = centre_tag;
  assign bank_wr_bank = centre_beat[7:6];
  assign bank_wr_addr = centre_beat[5:0];
  assign bank_wr_data = centre_data;

  // Events and errors
  logic [5:0] error_next;
  logic       event_clock;
  logic       event_active;

  assign error_next[0] = west_valid && index_valid && !target_open && !west_tag;
  assign error_next[1] = west_valid && index_valid && !target_open && west_tag;
  assign error_next[2] = accept && header_beat && target_short && !west_tag;
  assign error_next[3] = accept && header_beat && target_short && west_tag;
  assign error_next[4] = spacing_miss;
  assign error_next[5] = west_valid && !index_valid;

  assign event_active = west_valid || finish != 2'd0 || evt_beat_written || evt_beat_dropped || err_set != 6'd0 || buf_loaded != 2'd0;

  m2l_clock_gate u_event_gate (
    .clk     (clk),
    .en      (event_active),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (event_clock)
  );

  always_ff @(posedge event_clock)
    if (!rst_n) begin
      evt_beat_written <= 1'b0;
      evt_beat_dropped <= 1'b0;
      err_set <= 6'd0;
      buf_loaded <= 2'd0;
    end else begin
      evt_beat_written <= written;
      evt_beat_dropped <= west_valid && !written;
      err_set <= error_next;
      buf_loaded <= finish;
    end

endmodule
