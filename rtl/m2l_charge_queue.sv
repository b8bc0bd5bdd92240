// Charge queue

module m2l_charge_queue (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_en,
  input  logic        phase,
  input  logic        chg_valid,
  input  logic        chg_first,
  input  logic [63:0] chg_data,
  input  logic [18:0] chg_desc,
  output logic        chg_ready,
  output logic        desc_valid,
  output logic [15:0] desc_tid,
  output logic        desc_tag,
  output logic        desc_last,
  output logic        desc_release,
  output logic [2:0]  desc_slot,
  input  logic        desc_pop,
  input  logic        chg_rd_en,
  input  logic [2:0]  chg_rd_slot,
  input  logic [3:0]  chg_rd_word,
  output logic [63:0] chg_rd_data,
  input  logic        slot_free,
  output logic [3:0]  desc_count,
  output logic        err_frame
);

  localparam int DEPTH = 3;
  localparam int SLOTS = 8;

  logic             open;
  logic [3:0]       open_word;
  logic [2:0]       write_slot;
  logic [3:0]       slot_count;
  logic [1:0]       entry_count;
  logic [DEPTH-1:0] entry_write_select;
  logic [DEPTH-1:0] entry_read_select;
  logic [3:0]       waiting;
  logic [2:0]       head_slot;

  // Take beats straight into the skid entries, with no framing on the port path
  logic take;

  assign take = chg_valid && chg_ready;

  logic [DEPTH-1:0][83:0] entry_read;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic        first;
    logic [63:0] data;
    logic [18:0] desc;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      (take && entry_write_select[entry]),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      first <= chg_first;
      data <= chg_data;
      desc <= chg_desc;
    end

    assign entry_read[entry] = entry_read_select[entry] ? {first, desc, data} : 84'd0;
  end

  // Frame the oldest beat in an odd cycle, when its charge word can be written
  logic [83:0] head;
  logic        head_first;
  logic [63:0] head_data;
  logic [18:0] head_desc;
  logic        blocked;
  logic        pop;
  logic        take_vector;
  logic        take_release;
  logic        take_next;
  logic        take_stray;
  logic        discard;
  logic        allocate;
  logic        vector_end;
  logic        complete;

  // Select the oldest entry with its one-hot pointer
  always_comb begin
    head = 84'd0;
    for (int entry = 0; entry < DEPTH; entry++)
      head = head | entry_read[entry];
  end

  assign {head_first, head_desc, head_data} = head;

  // A new vector or release waits for a free slot
  assign blocked = head_first && !open && slot_count == 4'(SLOTS);
  assign pop = phase && entry_count != 2'd0 && !blocked;
  assign take_vector = pop && head_first && !head_desc[18];
  assign take_release = pop && head_first && head_desc[18];
  assign take_next = pop && !head_first && open;
  assign take_stray = pop && !head_first && !open;
  assign discard = pop && head_first && open;
  assign allocate = pop && head_first && !open;
  assign vector_end = take_next && open_word == 4'd15;
  assign complete = take_release || vector_end;

  // Charge memory port, writes in odd cycles and reads in even ones
  logic       memory_write;
  logic       memory_enable;
  logic [6:0] memory_address;

  assign memory_write = take_vector || take_next;
  assign memory_enable = memory_write || chg_rd_en;
  assign memory_address = memory_write ? {write_slot, take_vector ? 4'd0 : open_word} : {chg_rd_slot, chg_rd_word};

  m2l_sram_charge u_charge_mem (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (head_data),
    .rdata (chg_rd_data)
  );

  // Descriptors, one for each slot
  logic [SLOTS-1:0][18:0] descriptor;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_descriptor
    logic        descriptor_clock;
    logic [18:0] fields;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .en      ((take_vector || take_release) && write_slot == 3'(slot)),
      .rst_n   (rst_n),
      .test_en (test_en),
      .gclk    (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock)
      fields <= head_desc;

    assign descriptor[slot] = fields;
  end

  assign desc_valid = waiting != 4'd0;
  assign desc_tid = descriptor[head_slot][15:0];
  assign desc_tag = descriptor[head_slot][16];
  assign desc_last = descriptor[head_slot][17];
  assign desc_release = descriptor[head_slot][18];
  assign desc_slot = head_slot;
  assign desc_count = waiting;

  // Next queue state
  logic       open_next;
  logic [3:0] slot_count_next;
  logic [1:0] entry_count_next;
  logic [1:0] entry_bound;

  assign open_next = take_vector || (open && !take_release && !vector_end);
  assign slot_count_next = slot_count + {3'd0, allocate} - {3'd0, slot_free};
  assign entry_count_next = entry_count + {1'b0, take} - {1'b0, pop};

  // Count a beat in every cycle with ready high, so that ready needs no port input
  assign entry_bound = entry_count + {1'b0, chg_ready} - {1'b0, pop};

  // Queue state
  logic control_clock;

  m2l_clock_gate u_control_gate (
    .clk     (clk),
    .en      (take || pop || desc_pop || slot_free || err_frame),
    .rst_n   (rst_n),
    .test_en (test_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock)
    if (!rst_n) begin
      open <= 1'b0;
      open_word <= 4'd0;
      write_slot <= 3'd0;
      slot_count <= 4'd0;
      entry_count <= 2'd0;
      entry_write_select <= DEPTH'(1);
      entry_read_select <= DEPTH'(1);
      waiting <= 4'd0;
      head_slot <= 3'd0;
      err_frame <= 1'b0;
    end else begin
      open <= open_next;
      open_word <= take_vector ? 4'd1 : open_word + {3'd0, take_next};
      write_slot <= write_slot + {2'd0, complete};
      slot_count <= slot_count_next;
      entry_count <= entry_count_next;
      if (take)
        entry_write_select <= {entry_write_select[DEPTH-2:0], entry_write_select[DEPTH-1]};
      if (pop)
        entry_read_select <= {entry_read_select[DEPTH-2:0], entry_read_select[DEPTH-1]};
      waiting <= waiting + {3'd0, complete} - {3'd0, desc_pop};
      head_slot <= head_slot + {2'd0, desc_pop};
      err_frame <= discard || take_stray;
    end

  // Ready for the next cycle: skid room, and a slot unless a vector is open
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      chg_ready <= 1'b0;
    else
      chg_ready <= entry_bound != 2'(DEPTH) && (open_next || slot_count_next != 4'(SLOTS));

endmodule
