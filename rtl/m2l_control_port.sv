// Control port and register file

module m2l_control_port #(
  parameter int LANES = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             cfg_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             cfg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             test_en,
  input  logic             ctl_req,
  input  logic             ctl_we,
  input  logic [11:0]      ctl_addr,
  input  logic [31:0]      ctl_wdata,
  output logic             ctl_ack,
  output logic [31:0]      ctl_rdata,
  input  logic [1:0][31:0] table_word,
  input  logic [1:0][31:0] shift_word,
  input  logic             pair_busy,
  input  logic [3:0]       desc_count,
  input  logic             result_waiting,
  input  logic [6:0]       err_set,
  input  logic             evt_pair_done,
  input  logic             evt_beat_written,
  input  logic             evt_beat_dropped,
  output logic             fwd_off
);

  localparam logic [31:0] IDENTITY = 32'h4D32_4C00 + 32'(LANES);
  localparam logic [31:0] WORD_FORMAT = 32'd1;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_ERROR = 12'h002;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h003;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h005;
  localparam logic [11:0] ADDRESS_FORMAT = 12'h006;
  localparam logic [11:0] ADDRESS_PAIRS = 12'h008;
  localparam logic [11:0] ADDRESS_BEATS = 12'h009;
  localparam logic [11:0] ADDRESS_DROPS = 12'h00A;
  localparam logic [11:0] ADDRESS_TABLE0 = 12'h010;
  localparam logic [11:0] ADDRESS_TABLE1 = 12'h011;
  localparam logic [11:0] ADDRESS_SHIFT0 = 12'h012;
  localparam logic [11:0] ADDRESS_SHIFT1 = 12'h013;

  logic        request_input;
  logic        request_level;
  logic        served;
  logic [1:0]  settle;
  logic        acknowledge_seen;
  logic        acknowledge_level;
  logic        request_seen;
  logic [11:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  // Cfg side

  // Request input register
  always_ff @(posedge cfg_clk)
    if (!cfg_rst_n)
      request_input <= 1'b0;
    else
      request_input <= ctl_req;

  // Acknowledge from the core
  m2l_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // Handshake steps
  logic start;
  logic acknowledge_set;
  logic finish;

  // Wait two cycles after reset, until the synchronized acknowledge is true
  assign start = request_input && !request_level && !acknowledge_seen && settle[1] && cfg_rst_n;
  assign acknowledge_set = request_level && !served && acknowledge_seen;

  // Hold the request level until an acknowledge, redone after a core reset, has come
  assign finish = served && acknowledge_seen && (!ctl_ack || !request_input);

  always_ff @(posedge cfg_clk)
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
      served <= 1'b0;
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
      if (start) begin
        request_level <= 1'b1;
        served <= 1'b0;
      end else if (acknowledge_set) begin
        served <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
        served <= 1'b0;
      end
    end

  // Acknowledge port register
  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      ctl_ack <= 1'b0;
    else if (acknowledge_set)
      ctl_ack <= 1'b1;
    else if (!request_input)
      ctl_ack <= 1'b0;

  // Held request, never reset, so that a cfg reset leaves what the core may be sampling
  logic hold_clock;

  m2l_clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_hold_gate (
    .clk     (cfg_clk),
    .en      (start),
    .rst_n   (cfg_rst_n),
    .test_en (test_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_address <= ctl_addr;
    hold_write <= ctl_we;
    hold_wdata <= ctl_wdata;
  end

  // Read data port register
  logic rdata_clock;

  m2l_clock_gate u_rdata_gate (
    .clk     (cfg_clk),
    .en      (acknowledge_set),
    .rst_n   (cfg_rst_n),
    .test_en (test_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock)
    if (!cfg_rst_n)
      ctl_rdata <= 32'd0;
    else
      ctl_rdata <= hold_rdata;

  // Core side

  // Request from the cfg side
  m2l_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Carry out one access for each request level
  logic access;
  logic write_access;

  assign access = request_seen && !acknowledge_level && core_rst_n;
  assign write_access = access && hold_write;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      acknowledge_level <= 1'b0;
    else if (access)
      acknowledge_level <= 1'b1;
    else if (!request_seen)
      acknowledge_level <= 1'b0;

  // Error bits, write 1 to clear, a new error wins
  logic       error_clock;
  logic       error_write;
  logic [6:0] error;

  assign error_write = write_access && hold_address == ADDRESS_ERROR;

  m2l_clock_gate u_error_gate (
    .clk     (core_clk),
    .en      (error_write || err_set != 7'd0),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .gclk    (error_clock)
  );

  always_ff @(posedge error_clock)
    if (!core_rst_n)
      error <= 7'd0;
    else
      error <= (error & ~(error_write ? hold_wdata[6:0] : 7'd0)) | err_set;

  // Scratch register
  logic        scratch_clock;
  logic        scratch_write;
  logic [31:0] scratch;

  assign scratch_write = write_access && hold_address == ADDRESS_SCRATCH;

  m2l_clock_gate u_scratch_gate (
    .clk     (core_clk),
    .en      (scratch_write),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .gclk    (scratch_clock)
  );

  always_ff @(posedge scratch_clock)
    if (!core_rst_n)
      scratch <= 32'd0;
    else
      scratch <= hold_wdata;

  // Control register, added in release 1.2: FWD_OFF in bit 0
  // A plain register on core_clk with a synchronous reset, with no clock gate of its own
  logic control_write;

  assign control_write = write_access && hold_address == ADDRESS_CONTROL;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      fwd_off <= 1'b0;
    else if (control_write)
      fwd_off <= hold_wdata[0];

  // Event counters, a clear wins over an event
  logic [2:0]       counter_clear;
  logic [2:0]       counter_event;
  logic [2:0][31:0] counter;

  assign counter_clear = write_access && hold_address == ADDRESS_CLEAR ? hold_wdata[2:0] : 3'd0;
  assign counter_event = {evt_beat_dropped, evt_beat_written, evt_pair_done};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    m2l_clock_gate u_gate (
      .clk     (core_clk),
      .en      (counter_event[index] || counter_clear[index]),
      .rst_n   (core_rst_n),
      .test_en (test_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock)
      if (!core_rst_n || counter_clear[index])
        count <= 32'd0;
      else
        count <= count + 32'd1;

    assign counter[index] = count;
  end

  // Read multiplexer
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {19'd0, result_waiting, desc_count, 3'd0, pair_busy, table_word[1][1:0], table_word[0][1:0]};

  always_comb
    case (hold_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ERROR: read_value = {25'd0, error};
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_CONTROL: read_value = {31'd0, fwd_off};
      ADDRESS_FORMAT: read_value = WORD_FORMAT;
      ADDRESS_PAIRS: read_value = counter[0];
      ADDRESS_BEATS: read_value = counter[1];
      ADDRESS_DROPS: read_value = counter[2];
      ADDRESS_TABLE0: read_value = table_word[0];
      ADDRESS_TABLE1: read_value = table_word[1];
      ADDRESS_SHIFT0: read_value = shift_word[0];
      ADDRESS_SHIFT1: read_value = shift_word[1];
      default: read_value = 32'd0;
    endcase

  // Held read data, never reset, so that a core reset leaves what the cfg side may be sampling
  logic read_clock;

  m2l_clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_read_gate (
    .clk     (core_clk),
    .en      (access),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock)
    hold_rdata <= read_value;

endmodule
