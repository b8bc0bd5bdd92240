// Stimulus drivers

// Inputs change at the falling edge of their clock and the monitors sample
// at the rising edge.
longint cycle = 0;
always @(posedge core_clk) cycle <= cycle + 1;

// Traffic state of drivers and monitors
bit traffic_abort = 1'b0;
int chg_jobs [$];
bit chg_busy = 1'b0;
int exp_queue [$];
int free_expected [2] = '{0, 0};
int free_seen [2] = '{0, 0};
int loads_issued [2] = '{0, 0};
int pairs_taken = 0;
int beats_accepted_total = 0;
int results_taken = 0;
longint free_cycle [2][$];

// Wait for core_clk falling edges
task automatic core_cycles(int n);
  repeat (n) @(negedge core_clk);
endtask

task automatic cfg_cycles(int n);
  repeat (n) @(negedge cfg_clk);
endtask

//--------------------------------------------------------------------------
// Factor stream

bit stream_busy = 1'b0;
bit stream_noise = 1'b0;
int stream_gap_pct = 0;
int order [m2l_lib::NBEATS];

task automatic stream_lock();
  while (stream_busy) @(negedge core_clk);
  stream_busy = 1'b1;
endtask

task automatic stream_unlock();
  stream_busy = 1'b0;
endtask

// Drive one beat in the next cycle; the caller ends with stream_idle
task automatic stream_beat(int beat, bit tag, logic [255:0] data);
  @(negedge core_clk);
  fac_in_valid = 1'b1;
  fac_in_beat = 9'(beat);
  fac_in_tag = tag;
  fac_in_data = data;
endtask

task automatic stream_idle(int cycles);
  repeat (cycles) begin
    @(negedge core_clk);
    fac_in_valid = 1'b0;
    if (stream_noise) begin
      fac_in_beat = 9'(m2l_lib::rand32(m2l_lib::RNG_STREAM));
      fac_in_tag = m2l_lib::rand32(m2l_lib::RNG_STREAM) & 1;
      fac_in_data = m2l_lib::rand256(m2l_lib::RNG_STREAM);
    end
  end
endtask

// Beat order of one load: bank beats with the six scale beats placed
// spacing or more list positions apart, header last.
function automatic void make_order(bit shuffle, int spacing);
  int bank [256];
  int scale [6];
  int scale_pos [6];
  int pos, nb, ns, tmp, r;
  for (int b = 0; b < 256; b++) bank[b] = b;
  for (int s = 0; s < 6; s++) scale[s] = 256 + s;
  if (shuffle) begin
    for (int b = 255; b > 0; b--) begin
      r = m2l_lib::rand_range(m2l_lib::RNG_STREAM, 0, b);
      tmp = bank[b]; bank[b] = bank[r]; bank[r] = tmp;
    end
    for (int s = 5; s > 0; s--) begin
      r = m2l_lib::rand_range(m2l_lib::RNG_STREAM, 0, s);
      tmp = scale[s]; scale[s] = scale[r]; scale[r] = tmp;
    end
    scale_pos[0] = m2l_lib::rand_range(m2l_lib::RNG_STREAM, 0, 40);
    for (int s = 1; s < 6; s++)
      scale_pos[s] = scale_pos[s-1] + spacing + m2l_lib::rand_range(m2l_lib::RNG_STREAM, 0, 20);
  end else begin
    for (int s = 0; s < 6; s++) scale_pos[s] = spacing * s;
  end
  nb = 0;
  ns = 0;
  for (pos = 0; pos < 262; pos++) begin
    if (ns < 6 && pos == scale_pos[ns]) begin
      order[pos] = scale[ns];
      ns++;
    end else begin
      order[pos] = bank[nb];
      nb++;
    end
  end
  order[262] = 262;
endfunction

// Send a whole load of library entry e into buffer tag
task automatic send_load(int e, bit tag, bit shuffle);
  stream_lock();
  make_order(shuffle, 16);
  for (int n = 0; n < m2l_lib::NBEATS && !traffic_abort; n++) begin
    if (stream_gap_pct > 0 && m2l_lib::rand_pct(m2l_lib::RNG_STREAM, stream_gap_pct))
      stream_idle(m2l_lib::rand_range(m2l_lib::RNG_STREAM, 1, 4));
    stream_beat(order[n], tag, m2l_lib::lib_beat[m2l_lib::NBEATS*e + order[n]]);
  end
  stream_idle(1);
  stream_unlock();
endtask

//--------------------------------------------------------------------------
// Charge port

int chg_gap_pct = 0;
int chg_gap_max = 0;
int chg_pos = 0;
int chg_current = -1;
int chg_stall_run = 0;
int chg_stall_max = 0;

// Book-keeping for an accepted beat n of job p
function automatic void charge_accepted(int p, int n);
  beats_accepted_total++;
  case (m2l_lib::pr_kind[p])
    m2l_lib::KIND_PAIR: if (n == 15) begin
      exp_queue.push_back(p);
      if (m2l_lib::pr_last[p]) free_expected[m2l_lib::pr_tag[p]]++;
    end
    m2l_lib::KIND_RELEASE: free_expected[m2l_lib::pr_tag[p]]++;
    default: ;
  endcase
endfunction

// Drive job p from the current falling edge; returns at a falling edge
// with chg_valid low.
task automatic send_job(int p);
  int nb;
  nb = m2l_lib::pr_nbeats[p];
  for (int n = 0; n < nb; n++) begin
    chg_valid = 1'b1;
    chg_first = (m2l_lib::pr_kind[p] != m2l_lib::KIND_STRAY) && (n == 0);
    if (m2l_lib::pr_kind[p] == m2l_lib::KIND_RELEASE || m2l_lib::pr_kind[p] == m2l_lib::KIND_STRAY) chg_data = {m2l_lib::rand32(m2l_lib::RNG_CHARGE), m2l_lib::rand32(m2l_lib::RNG_CHARGE)};
    else chg_data = m2l_lib::pr_chg[16*p + n];
    if (n == 0 && m2l_lib::pr_kind[p] != m2l_lib::KIND_STRAY) begin
      chg_desc = m2l_lib::pair_desc(p);
      if (m2l_lib::pr_kind[p] == m2l_lib::KIND_RELEASE) chg_desc[17] = m2l_lib::rand32(m2l_lib::RNG_CHARGE) & 1;
    end else begin
      chg_desc = 19'(m2l_lib::rand32(m2l_lib::RNG_CHARGE));
    end
    forever begin
      @(posedge core_clk);
      if (traffic_abort) break;
      if (chg_ready === 1'b1) break;
      chg_stall_run++;
      if (chg_stall_run > chg_stall_max) chg_stall_max = chg_stall_run;
    end
    chg_stall_run = 0;
    if (traffic_abort) break;
    charge_accepted(p, n);
    chg_pos = n;
    @(negedge core_clk);
    chg_valid = 1'b0;
    if (chg_gap_pct > 0 && m2l_lib::rand_pct(m2l_lib::RNG_CHARGE, chg_gap_pct))
      core_cycles(m2l_lib::rand_range(m2l_lib::RNG_CHARGE, 1, chg_gap_max));
  end
  if (traffic_abort) begin
    @(negedge core_clk);
    chg_valid = 1'b0;
  end
endtask

initial begin : charge_driver
  @(negedge core_clk);
  forever begin
    if (chg_jobs.size() != 0 && !traffic_abort) begin
      chg_busy = 1'b1;
      chg_current = chg_jobs.pop_front();
      chg_pos = -1;
      send_job(chg_current);
      chg_busy = 1'b0;
    end else begin
      chg_valid = 1'b0;
      chg_first = 1'b0;
      @(negedge core_clk);
    end
  end
end

function automatic void queue_job(int p);
  chg_jobs.push_back(p);
endfunction

//--------------------------------------------------------------------------
// Result port

int res_ready_pct = 100;
longint res_low_until = 0;
bit res_hold_low = 1'b0;

initial begin : result_sink
  forever begin
    @(negedge core_clk);
    if (res_hold_low || cycle < res_low_until) res_ready = 1'b0;
    else if (res_ready_pct >= 100) res_ready = 1'b1;
    else res_ready = m2l_lib::rand_pct(m2l_lib::RNG_RESULT, res_ready_pct);
  end
end

//--------------------------------------------------------------------------
// Control port

bit ctl_busy = 1'b0;
bit ctl_bounded = 1'b1;
int ctl_rise_cycles = 0;
int ctl_fall_cycles = 0;
bit ctl_aborted = 1'b0;
bit ctl_ack_was_seen = 1'b0;
bit ctl_immediate = 1'b0;
int ctl_hold_cycles = 0;
realtime ctl_ack_seen_time = 0;
realtime ctl_req_time = 0;

// Control requests are served by one process; ctl_access posts a request
// and waits for it.
bit ctl_job_we = 1'b0;
logic [11:0] ctl_job_addr = '0;
logic [31:0] ctl_job_wdata = '0;
logic [31:0] ctl_job_rdata = '0;
int ctl_job_posted = 0;
int ctl_job_done = 0;

task automatic ctl_access(bit we, logic [11:0] addr, logic [31:0] wdata,
                          output logic [31:0] rdata);
  while (ctl_busy) @(negedge cfg_clk);
  ctl_busy = 1'b1;
  ctl_job_we = we;
  ctl_job_addr = addr;
  ctl_job_wdata = wdata;
  ctl_job_posted++;
  wait (ctl_job_done == ctl_job_posted);
  rdata = ctl_job_rdata;
  ctl_busy = 1'b0;
endtask

// Four-phase access. A cfg reset ends the access with ctl_aborted set, and
// lowers the request, because the requester shares that reset.
initial begin : control_server
  int n;
  logic [31:0] first_rdata;
  forever begin
    wait (ctl_job_posted != ctl_job_done);
    ctl_aborted = 1'b0;
    ctl_ack_was_seen = 1'b0;
    ctl_job_rdata = 'x;
    if (!ctl_immediate) @(negedge cfg_clk);
    ctl_immediate = 1'b0;
    ctl_addr = ctl_job_addr;
    ctl_we = ctl_job_we;
    ctl_wdata = ctl_job_wdata;
    ctl_req = 1'b1;
    ctl_req_time = $realtime;

    // Wait for the acknowledge
    n = 0;
    forever begin
      @(posedge cfg_clk);
      n++;
      if (cfg_rst_n !== 1'b1) break;
      if (ctl_ack === 1'b1) break;
      if (n > 4000) break;
    end
    ctl_rise_cycles = n;
    if (cfg_rst_n !== 1'b1) begin
      ctl_aborted = 1'b1;
    end else if (n > 4000) begin
      fail("interface specification, Control port", $sformatf("no ctl_ack for address %h", ctl_job_addr));
      ctl_aborted = 1'b1;
    end else begin
      ctl_ack_seen_time = $realtime;
      ctl_ack_was_seen = 1'b1;
      ctl_job_rdata = ctl_rdata;
      first_rdata = ctl_rdata;
      if (ctl_bounded && n > 12)
        fail("interface specification, Control port", $sformatf("ctl_ack rose %0d cfg cycles after ctl_req", n));
      if (!ctl_job_we && $isunknown(ctl_rdata))
        fail("interface specification, Control port", $sformatf("ctl_rdata unknown for address %h", ctl_job_addr));
    end

    // Keep the request high after the acknowledge when a test asks for it
    if (!ctl_aborted) begin
      for (n = 0; n < ctl_hold_cycles; n++) begin
        @(posedge cfg_clk);
        if (cfg_rst_n !== 1'b1) begin
          ctl_aborted = 1'b1;
          break;
        end
        if (ctl_ack !== 1'b1)
          fail("interface specification, Control port", $sformatf("ctl_ack fell %0d cfg cycles into a held request",
                                                                  n + 1));
        if (!ctl_job_we && ctl_rdata !== first_rdata)
          fail("interface specification, Control port", "ctl_rdata changed while ctl_req was held high");
      end
    end

    // Lower the request and wait for the acknowledge to fall
    @(negedge cfg_clk);
    ctl_req = 1'b0;
    ctl_addr = 12'(m2l_lib::rand32(m2l_lib::RNG_STIM));
    ctl_wdata = m2l_lib::rand32(m2l_lib::RNG_STIM);
    ctl_we = m2l_lib::rand32(m2l_lib::RNG_STIM) & 1;
    if (!ctl_aborted) begin
      n = 0;
      forever begin
        @(posedge cfg_clk);
        n++;
        if (cfg_rst_n !== 1'b1) break;
        if (ctl_ack !== 1'b1) break;
        if (!ctl_job_we && ctl_rdata !== first_rdata)
          fail("interface specification, Control port", "ctl_rdata changed while ctl_ack was high");
        if (n > 4000) break;
      end
      ctl_fall_cycles = n;
      if (cfg_rst_n !== 1'b1) ctl_aborted = 1'b1;
      else if (n > 4000) fail("interface specification, Control port", "ctl_ack did not fall");
      else if (ctl_bounded && n > 12)
        fail("interface specification, Control port", $sformatf("ctl_ack fell %0d cfg cycles after ctl_req", n));
    end
    ctl_job_done++;
  end
end

task automatic ctl_read(logic [11:0] addr, output logic [31:0] data);
  ctl_access(1'b0, addr, m2l_lib::rand32(m2l_lib::RNG_STIM), data);
endtask

task automatic ctl_write(logic [11:0] addr, logic [31:0] data);
  logic [31:0] unused;
  ctl_access(1'b1, addr, data, unused);
endtask

// Read a register and compare the bits of mask
task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string rule,
                          string what);
  logic [31:0] data;
  ctl_read(addr, data);
  if ((data & mask) !== (value & mask))
    fail(rule, $sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data,
                         value, mask));
endtask

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_STATUS = 12'h001;
localparam logic [11:0] REG_ERROR = 12'h002;
localparam logic [11:0] REG_SCRATCH = 12'h003;
localparam logic [11:0] REG_CLEAR = 12'h004;
localparam logic [11:0] REG_CONTROL = 12'h005;
localparam logic [11:0] REG_FORMAT = 12'h006;
localparam logic [11:0] REG_PAIRS = 12'h008;
localparam logic [11:0] REG_BEATS = 12'h009;
localparam logic [11:0] REG_DROPS = 12'h00A;
localparam logic [11:0] REG_TABLE0 = 12'h010;
localparam logic [11:0] REG_TABLE1 = 12'h011;
localparam logic [11:0] REG_SHIFT0 = 12'h012;
localparam logic [11:0] REG_SHIFT1 = 12'h013;

localparam logic [31:0] FORMAT_VALUE = 32'h1;

localparam logic [6:0] ERR_DROP0 = 7'h01;
localparam logic [6:0] ERR_DROP1 = 7'h02;
localparam logic [6:0] ERR_SHORT0 = 7'h04;
localparam logic [6:0] ERR_SHORT1 = 7'h08;
localparam logic [6:0] ERR_SPACING = 7'h10;
localparam logic [6:0] ERR_INDEX = 7'h20;
localparam logic [6:0] ERR_FRAME = 7'h40;

//--------------------------------------------------------------------------
// Resets

bit xcheck_armed = 1'b0;
bit skip_core_reset = 1'b0;

// Stop all traffic, then forget what was in flight
task automatic flush_traffic();
  traffic_abort = 1'b1;
  while (chg_busy || stream_busy) @(negedge core_clk);
  chg_jobs.delete();
  exp_queue.delete();
  for (int t = 0; t < 2; t++) begin
    free_expected[t] = 0;
    free_seen[t] = 0;
    loads_issued[t] = 0;
    free_cycle[t].delete();
  end
  fac_in_valid = 1'b0;
  chg_valid = 1'b0;
endtask

// Core reset of the given length, asserted at the current time
task automatic core_reset_now(int cycles);
  core_rst_n = 1'b0;
  core_cycles(cycles);
  core_rst_n = 1'b1;
endtask

task automatic cfg_reset_now(int cycles);
  cfg_rst_n = 1'b0;
  cfg_cycles(cycles);
  cfg_rst_n = 1'b1;
endtask

// Power-on reset of both domains
// The resets start high and fall before the first clock edge, so that the
// asynchronous assertion reaches the synchronizers whatever their start state.
task automatic power_on_reset();
  #0.05;
  if (!$test$plusargs("skip_core_reset")) begin
    core_rst_n = 1'b0;
  end else begin
    skip_core_reset = 1'b1;
    core_rst_n = 1'b1;
    $display("core reset left unasserted (+skip_core_reset)");
  end
  cfg_rst_n = 1'b0;
  fork
    begin
      core_cycles(12);
      core_rst_n = 1'b1;
    end
    begin
      cfg_cycles(10);
      cfg_rst_n = 1'b1;
    end
  join
  core_cycles(4);
  cfg_cycles(2);
  xcheck_armed = 1'b1;
endtask
