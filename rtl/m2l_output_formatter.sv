// Output formatter

module m2l_output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // U drain, two lanes a beat
  input  logic        drain_u_load,
  input  logic        drain_load_parity,
  input  logic        drain_u_valid,
  input  logic        drain_u_last,
  input  logic [39:0] drain_head0,
  input  logic [39:0] drain_head1,

  // Pair details from the sequencer
  input  logic        info_write,
  input  logic        info_parity,
  input  logic [15:0] info_tid,
  input  logic [4:0]  info_o_shift,
  input  logic [1:0]  buf_free,

  // Credit to the sequencer
  output logic [4:0]  fifo_count,
  output logic        beat_written,

  // Result port
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [15:0] res_tid,
  output logic        res_last,
  input  logic        res_ready,
  output logic [1:0]  res_free,

  // Status and events
  output logic        result_waiting,
  output logic        evt_pair_done
);

  localparam int DEPTH = 24;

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
  // Marks the bits from 31 up that land in the 32-bit result or above it.
  // The value is in range when all of them match its sign.
  function automatic logic [8:0] range_mask(input logic [4:0] shift);
    for (int index = 0; index < 9; index++) begin
      range_mask[index] = 5'(index) >= shift;
    end
  endfunction

  // Shift right, then saturate to 32 bits
  function automatic logic [31:0] shift_saturate(input logic [39:0] value, input logic [4:0] shift, input logic [8:0] range);
    logic [31:0] shifted;
    shifted = 32'($signed(value) >>> shift);
    if (((value[39:31] ^ {9{value[39]}}) & range) == '0) begin
      shift_saturate = shifted;
    end
    else if (value[39]) begin
      shift_saturate = 32'h8000_0000;
    end
    else begin
      shift_saturate = 32'h7FFF_FFFF;
    end
  endfunction

  logic [1:0]            info_clk;
  logic [1:0][15:0]      tid_table;
  logic [1:0][4:0]       shift_table;
  logic [1:0][29:0]      mask_table;
  logic [1:0]            zero_table;

  logic                  pick_clk;
  logic                  pick_valid;
  logic                  pick_last;
  logic                  pick_parity;
  logic                  drain_clk;
  logic                  drain_parity;
  logic [4:0]            drain_shift;
  logic [39:0]           drain_offset;
  logic                  drain_zero;
  logic [39:0]           pick_low;
  logic [39:0]           pick_high;
  logic [4:0]            pick_shift;
  logic [8:0]            drain_range;
  logic [8:0]            pick_range;

  logic [DEPTH-1:0]      entry_clk;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]      entry_last;
  logic [DEPTH-1:0]      entry_parity;
  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [63:0]           read_data;
  logic                  read_last;
  logic                  read_parity;
  logic [63:0]           narrowed;
  logic                  pop;
  logic                  out_clk;

  // Target ID and output shift of the two newest pairs
  for (genvar parity = 0; parity < 2; parity++) begin : tables
    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (info_write && info_parity == 1'(parity)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (info_clk[parity])
    );

    logic [15:0] tid;
    logic [4:0]  shift;
    logic [29:0] mask;
    logic        zero;

    always_ff @(posedge info_clk[parity]) begin
      tid <= info_tid;
      shift <= info_o_shift;
      mask <= round_mask(info_o_shift);
      zero <= info_o_shift == 5'd0;
    end

    assign tid_table[parity] = tid;
    assign shift_table[parity] = shift;
    assign mask_table[parity] = mask;
    assign zero_table[parity] = zero;
  end

  // Rounding offset of the drain, set up when it loads
  m2l_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_u_load),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_parity <= drain_load_parity;
    drain_shift <= shift_table[drain_load_parity];
    drain_zero <= zero_table[drain_load_parity];
    drain_range <= range_mask(shift_table[drain_load_parity]);
    drain_offset <= zero_table[drain_load_parity] ? '1 : {10'd0, mask_table[drain_load_parity]};
  end

  // Take two lanes from the drain, adding the rounding offset
  m2l_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (drain_u_valid),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_last <= drain_u_last;
    pick_parity <= drain_parity;
    pick_low <= drain_head0 + drain_offset + {39'd0, !drain_head0[39] || drain_zero};
    pick_high <= drain_head1 + drain_offset + {39'd0, !drain_head1[39] || drain_zero};
    pick_shift <= drain_shift;
    pick_range <= drain_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end
    else begin
      pick_valid <= drain_u_valid;
    end
  end

  // Narrow and write the FIFO
  assign narrowed = {shift_saturate(pick_high, pick_shift, pick_range), shift_saturate(pick_low, pick_shift, pick_range)};
  assign beat_written = pick_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (pick_valid && write_pointer == 5'(entry)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (entry_clk[entry])
    );

    logic [63:0] data;
    logic        last;
    logic        parity;

    always_ff @(posedge entry_clk[entry]) begin
      data <= narrowed;
      last <= pick_last;
      parity <= pick_parity;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
    assign entry_parity[entry] = parity;
  end

  // Select the entry at the read pointer
  // The pointer counts to 23 only, and a pointer past the last entry selects nothing.
  always_comb begin
    read_data = '0;
    read_last = 1'b0;
    read_parity = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 5'(entry)) begin
        read_data = entry_data[entry];
        read_last = entry_last[entry];
        read_parity = entry_parity[entry];
      end
    end
  end

  // FIFO pointers
  assign pop = fifo_count != '0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end
    else begin
      if (pick_valid) begin
        write_pointer <= write_pointer == 5'(DEPTH - 1) ? '0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 5'(DEPTH - 1) ? '0 : read_pointer + 5'd1;
      end
      fifo_count <= fifo_count + {4'd0, pick_valid} - {4'd0, pop};
    end
  end

  // Output register
  m2l_clock_gate u_out_gate (
    .clk     (clk),
    .en      (pop),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data <= read_data;
    res_tid <= tid_table[read_parity];
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end
    else begin
      res_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_free <= '0;
      evt_pair_done <= 1'b0;
    end
    else begin
      if (pop) begin
        res_valid <= 1'b1;
      end
      else if (res_ready) begin
        res_valid <= 1'b0;
      end
      res_free <= buf_free;
      evt_pair_done <= res_valid && res_ready && res_last;
    end
  end

  assign result_waiting = fifo_count != '0 || res_valid;

  // The sequencer reserves room for every beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && fifo_count == 5'(DEPTH)));
    end
  end

endmodule
