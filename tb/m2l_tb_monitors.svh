// Port monitors and checks

// Core reset as seen at each rising edge
// rst_edge is set when core_rst_n is low at the edge or fell since the last
// one, rise_edges counts the edges since it rose.
bit core_rst_fell = 1'b0;
bit rst_edge = 1'b1;
bit rst_prev_edge = 1'b1;
int rise_edges = 0;

always @(negedge core_rst_n) core_rst_fell = 1'b1;

// Outputs that reset clears at once
always @(negedge core_rst_n) begin
  #0.001;
  if (chg_ready !== 1'b0 && xcheck_armed)
    fail("interface specification, Core reset alone", "chg_ready not low at once when core_rst_n fell");
end

always @(negedge cfg_rst_n) begin
  #0.001;
  if (ctl_ack !== 1'b0 && xcheck_armed)
    fail("interface specification, Config reset alone", "ctl_ack not low at once when cfg_rst_n fell");
end

//--------------------------------------------------------------------------
// Forward path: fac_out equals fac_in of three edges before, unless FWD_OFF
// holds the beat back

// How a beat is to leave, decided when it arrives
localparam logic [1:0] FWD_LEAVE = 2'd0;
localparam logic [1:0] FWD_HELD = 2'd1;
localparam logic [1:0] FWD_SWITCH = 2'd2;
localparam logic [1:0] FWD_EITHER = 2'd3;

typedef struct packed {
  logic         valid;
  logic         maybe;
  logic [1:0]   mode;
  logic         old_off;
  logic         new_off;
  int           window;
  logic [8:0]   beat;
  logic         tag;
  logic [255:0] data;
} fwd_t;

fwd_t fwd_pipe [3];
longint fwd_checked = 0;
longint fwd_held = 0;
int fwd_switch_count = 0;

initial for (int n = 0; n < 3; n++) fwd_pipe[n] = '0;

// FWD_OFF as written at the control port
// A write to CONTROL opens a window from the edge that first sees ctl_req
// high to the one that first sees ctl_ack high. The beats that arrive in it
// may switch from the old value to the new one once, in arrival order.
bit fwd_off_model = 1'b0;
bit fwd_off_known = 1'b1;
bit fwd_window_open = 1'b0;
bit fwd_old_off = 1'b0;
bit fwd_old_known = 1'b1;
bit fwd_new_off = 1'b0;
bit fwd_switched = 1'b0;
int fwd_window = 0;
bit ctl_request_served = 1'b0;
bit ctl_ack_prev = 1'b0;

function automatic void open_forward_window(bit new_off);
  fwd_window++;
  fwd_window_open = 1'b1;
  fwd_old_off = fwd_off_model;
  fwd_old_known = fwd_off_known;
  fwd_new_off = new_off;
  fwd_switched = 1'b0;
endfunction

function automatic void track_control(bit in_reset);
  bit control_write, control_read, ack_rose;
  control_write = ctl_req === 1'b1 && ctl_we === 1'b1 && ctl_addr === REG_CONTROL;
  control_read = ctl_req === 1'b1 && ctl_we === 1'b0 && ctl_addr === REG_CONTROL;
  ack_rose = ctl_ack === 1'b1 && !ctl_ack_prev;
  ctl_ack_prev = ctl_ack === 1'b1;

  // Clear FWD_OFF in core reset, and keep a write held through it open,
  // because the engine carries it out again
  if (in_reset) begin
    fwd_off_model = 1'b0;
    fwd_off_known = 1'b1;
    ctl_request_served = 1'b0;
    if (!control_write) begin
      fwd_window_open = 1'b0;
    end else if (!fwd_window_open) begin
      open_forward_window(ctl_wdata[0]);
    end else begin
      fwd_old_off = 1'b0;
      fwd_old_known = 1'b1;
      fwd_switched = 1'b0;
    end
    return;
  end

  // Forget FWD_OFF when a write is withdrawn before its acknowledge (cfg
  // reset), since it may or may not have been carried out; a read settles it
  if (ctl_req !== 1'b1) begin
    if (fwd_window_open) fwd_off_known = 1'b0;
    fwd_window_open = 1'b0;
    ctl_request_served = 1'b0;
    return;
  end

  if (control_write && !fwd_window_open && !ctl_request_served && ctl_ack !== 1'b1)
    open_forward_window(ctl_wdata[0]);
  if (!ack_rose || ctl_request_served) return;
  ctl_request_served = 1'b1;

  // Close the window
  if (fwd_window_open) begin
    fwd_window_open = 1'b0;
    fwd_off_model = fwd_new_off;
    fwd_off_known = 1'b1;
    return;
  end

  // Compare every read of CONTROL
  if (control_read && xcheck_armed && !skip_core_reset) begin
    if (ctl_rdata[31:1] !== 31'd0 || $isunknown(ctl_rdata[0]))
      fail("interface specification, Register map (CONTROL)", $sformatf("CONTROL reads %h", ctl_rdata));
    else if (!fwd_off_known) begin
      fwd_off_model = ctl_rdata[0];
      fwd_off_known = 1'b1;
    end else if (ctl_rdata[0] !== fwd_off_model)
      fail("interface specification, Register map (CONTROL)",
           $sformatf("CONTROL reads %h, FWD_OFF was written %0d", ctl_rdata, fwd_off_model));
  end
endfunction

// Mode of a beat that arrives now
function automatic void classify_arrival(inout fwd_t slot);
  slot.old_off = fwd_old_off;
  slot.new_off = fwd_new_off;
  slot.window = fwd_window;
  if (fwd_window_open) begin
    if (!fwd_old_known) slot.mode = FWD_EITHER;
    else if (fwd_old_off == fwd_new_off) slot.mode = fwd_new_off ? FWD_HELD : FWD_LEAVE;
    else slot.mode = FWD_SWITCH;
  end else if (!fwd_off_known) begin
    slot.mode = FWD_EITHER;
  end else begin
    slot.mode = fwd_off_model ? FWD_HELD : FWD_LEAVE;
  end
endfunction

// Last beat that left
bit hold_known = 1'b0;
logic [8:0]   hold_beat;
logic         hold_tag;
logic [255:0] hold_data;
logic [8:0]   prev_out_beat;
logic         prev_out_tag;
logic [255:0] prev_out_data;

function automatic void check_hold(string what);
  logic [8:0] beat;
  logic tag;
  logic [255:0] data;
  beat = hold_known ? hold_beat : prev_out_beat;
  tag = hold_known ? hold_tag : prev_out_tag;
  data = hold_known ? hold_data : prev_out_data;
  if (fac_out_valid !== 1'b0)
    fail("interface specification, Forward-off control", $sformatf("%s, but fac_out_valid is high (beat %0d)",
                                                                  what, fac_out_beat));
  else if (fac_out_beat !== beat || fac_out_tag !== tag || fac_out_data !== data)
    fail("interface specification, Forward-off control",
         $sformatf("%s, but fac_out does not hold the last beat that left: beat %0d/%0d tag %0d/%0d data %0s",
                   what, fac_out_beat, beat, fac_out_tag, tag, (fac_out_data === data) ? "equal" : "differs"));
endfunction

function automatic void check_left(fwd_t want);
  if (fac_out_valid !== 1'b1)
    fail("interface specification, Factor stream", $sformatf("beat %0d tag %0d not forwarded after 3 cycles",
                                                want.beat, want.tag));
  else if (fac_out_beat !== want.beat || fac_out_tag !== want.tag || fac_out_data !== want.data)
    fail("interface specification, Factor stream",
         $sformatf("forwarded beat differs: beat %0d/%0d tag %0d/%0d data %0s", fac_out_beat,
                   want.beat, fac_out_tag, want.tag,
                   (fac_out_data === want.data) ? "equal" : "differs"));
endfunction

function automatic void check_forward(bit in_reset);
  fwd_t want;
  int off;
  bit left;
  want = fwd_pipe[2];
  // A register may clear as soon as reset arrives, so the beat due at the
  // edge that first sees reset is not required.
  if (in_reset) want.maybe = 1'b1;

  // Resolve the beat's mode: 0 leaves, 1 held, 2 either
  case (want.mode)
    FWD_LEAVE: off = 0;
    FWD_HELD: off = 1;
    FWD_SWITCH: off = (want.window == fwd_window && fwd_switched) ? int'(want.new_off) : 2;
    default: off = 2;
  endcase
  if (scan_mode === 1'b1) off = 0;

  if (xcheck_armed && !skip_core_reset) begin
    if (want.valid && !want.maybe) begin
      case (off)
        0: begin
          fwd_checked++;
          if (want.mode == FWD_SWITCH && fac_out_valid !== 1'b1 && scan_mode !== 1'b1)
            fail("interface specification, Forward-off control",
                 $sformatf("beat %0d tag %0d held back after an earlier beat was forwarded under the new FWD_OFF",
                           want.beat, want.tag));
          else check_left(want);
        end
        1: begin
          fwd_held++;
          if (want.mode == FWD_SWITCH && fac_out_valid === 1'b1)
            fail("interface specification, Forward-off control",
                 $sformatf("beat %0d tag %0d forwarded after an earlier beat was held back under the new FWD_OFF",
                           want.beat, want.tag));
          else check_hold($sformatf("beat %0d tag %0d arrived with FWD_OFF at 1", want.beat, want.tag));
        end
        default: begin
          // Take the first beat that follows the new value as the switch point
          left = fac_out_valid === 1'b1;
          if (left) begin
            fwd_checked++;
            check_left(want);
          end else begin
            fwd_held++;
            check_hold($sformatf("beat %0d tag %0d held back", want.beat, want.tag));
          end
          if (want.mode == FWD_SWITCH && want.window == fwd_window && left == !want.new_off) begin
            fwd_switched = 1'b1;
            fwd_switch_count++;
          end
        end
      endcase
    end else if (want.valid && want.maybe) begin
      if (fac_out_valid === 1'b1 && (fac_out_beat !== want.beat || fac_out_tag !== want.tag ||
                                     fac_out_data !== want.data))
        fail("interface specification, Factor stream", "beat offered next to a reset forwarded wrongly");
    end else if (fac_out_valid !== 1'b0 && !in_reset) begin
      fail("interface specification, Factor stream",
           $sformatf("fac_out_valid high with no beat 3 cycles before (beat %0d)", fac_out_beat));
    end else if (off == 1 && !in_reset && !want.maybe) begin
      check_hold("no beat with FWD_OFF at 1");
    end
  end

  // Last beat that left
  if (in_reset) begin
    hold_known = 1'b0;
  end else if (fac_out_valid === 1'b1) begin
    hold_known = 1'b1;
    hold_beat = fac_out_beat;
    hold_tag = fac_out_tag;
    hold_data = fac_out_data;
  end
  prev_out_beat = fac_out_beat;
  prev_out_tag = fac_out_tag;
  prev_out_data = fac_out_data;

  // Shift the path and take the beat that arrives now
  track_control(in_reset);
  fwd_pipe[2] = fwd_pipe[1];
  fwd_pipe[1] = fwd_pipe[0];
  fwd_pipe[0].valid = (fac_in_valid === 1'b1) && !in_reset;
  fwd_pipe[0].maybe = (rise_edges <= 3);
  fwd_pipe[0].beat = fac_in_beat;
  fwd_pipe[0].tag = fac_in_tag;
  fwd_pipe[0].data = fac_in_data;
  classify_arrival(fwd_pipe[0]);
  if (in_reset) for (int n = 0; n < 3; n++) fwd_pipe[n] = '0;
endfunction

//--------------------------------------------------------------------------
// Result port

bit res_pending = 1'b0;
logic [63:0] res_pending_data;
logic [15:0] res_pending_tid;
logic res_pending_last;
int res_beat_index = 0;
longint last_done_cycle = -1;
longint res_stall_cycles = 0;
int tid_checked = 0;

function automatic void check_results();
  int p;
  // Stability of an offered beat
  if (res_pending && !rst_prev_edge && !rst_edge) begin
    if (res_valid !== 1'b1)
      fail("interface specification, Result port", "res_valid fell before the beat was taken");
    else if (res_data !== res_pending_data || res_tid !== res_pending_tid ||
             res_last !== res_pending_last)
      fail("interface specification, Result port", "result beat changed before it was taken");
  end
  res_pending = (res_valid === 1'b1) && (res_ready !== 1'b1);
  res_pending_data = res_data;
  res_pending_tid = res_tid;
  res_pending_last = res_last;

  if (rst_edge || traffic_abort) begin
    res_beat_index = 0;
    return;
  end
  if (res_valid === 1'b1 && res_ready !== 1'b1) res_stall_cycles++;
  if (res_valid === 1'b1 && res_ready === 1'b1) begin
    results_taken++;
    if (exp_queue.size() == 0) begin
      fail("interface specification, Result port", $sformatf("result beat with no pair expected (tid %h)", res_tid));
      return;
    end
    p = exp_queue[0];
    tid_checked++;
    if (res_tid !== m2l_lib::pr_tid[p])
      fail("interface specification, Result port", $sformatf("pair %0d beat %0d: res_tid %h, expected %h", p,
                                                res_beat_index, res_tid, m2l_lib::pr_tid[p]));
    if (res_data !== m2l_lib::pr_exp[32*p + res_beat_index])
      fail("specification, Computation", $sformatf("pair %0d (rank %0d) beat %0d: res_data %h, expected %h",
                                               p, m2l_lib::hdr_rank(m2l_lib::pr_entry[p]), res_beat_index, res_data,
                                               m2l_lib::pr_exp[32*p + res_beat_index]));
    if (res_last !== (res_beat_index == 31))
      fail("interface specification, Result port", $sformatf("pair %0d: res_last %b on beat %0d", p, res_last,
                                                res_beat_index));
    res_beat_index++;
    if (res_beat_index == 32 || res_last === 1'b1) begin
      m2l_lib::pr_done_cycle[p] = cycle;
      m2l_lib::pr_done_time[p] = $realtime;
      last_done_cycle = cycle;
      void'(exp_queue.pop_front());
      pairs_taken++;
      res_beat_index = 0;
    end
  end
endfunction

//--------------------------------------------------------------------------
// Buffer credits

logic [1:0] free_prev = 2'b00;

function automatic void check_frees();
  for (int t = 0; t < 2; t++) begin
    if (res_free[t] === 1'b1 && !rst_edge && !traffic_abort) begin
      if (free_prev[t])
        fail("interface specification, Factor buffers rule 7", $sformatf("res_free[%0d] high for more than one cycle", t));
      free_seen[t]++;
      free_cycle[t].push_back(cycle);
      if (free_seen[t] > free_expected[t])
        fail("interface specification, Factor buffers rule 7",
             $sformatf("res_free[%0d] pulse %0d with only %0d last-use pairs and releases taken", t,
                       free_seen[t], free_expected[t]));
    end
  end
  free_prev = {res_free[1] === 1'b1, res_free[0] === 1'b1};
endfunction

//--------------------------------------------------------------------------
// Reset behaviour of the core outputs

function automatic void check_core_reset_outputs();
  if (skip_core_reset) return;
  if (rst_edge && xcheck_armed && chg_ready !== 1'b0)
    fail("interface specification, Core reset alone", "chg_ready high during core reset");
  if (rst_prev_edge && xcheck_armed) begin
    if (res_valid !== 1'b0) fail("interface specification, Core reset alone", "res_valid not low in core reset");
    if (res_free !== 2'b00) fail("interface specification, Core reset alone", "res_free not low in core reset");
    if (fac_out_valid !== 1'b0)
      fail("interface specification, Core reset alone", "fac_out_valid not low in core reset");
  end
  if (!rst_edge && rise_edges >= 1 && rise_edges <= 2 && xcheck_armed && chg_ready !== 1'b0)
    fail("interface specification, Core reset alone",
         $sformatf("chg_ready high at edge %0d after core_rst_n rose", rise_edges));
endfunction

//--------------------------------------------------------------------------
// Unknown outputs, checked after the first reset

function automatic void check_known_core();
  if (!xcheck_armed) return;
  if ($isunknown(chg_ready)) fail("design review R7, outputs known after reset", "chg_ready unknown");
  if ($isunknown(res_valid)) fail("design review R7, outputs known after reset", "res_valid unknown");
  if ($isunknown(res_last)) fail("design review R7, outputs known after reset", "res_last unknown");
  if ($isunknown(res_free)) fail("design review R7, outputs known after reset", "res_free unknown");
  if ($isunknown(fac_out_valid)) fail("design review R7, outputs known after reset", "fac_out_valid unknown");
  if ($isunknown(scan_out)) fail("design review R7, outputs known after reset", "scan_out unknown");
  if (res_valid === 1'b1 && ($isunknown(res_data) || $isunknown(res_tid)))
    fail("design review R7, outputs known after reset", "res_data or res_tid unknown while res_valid is high");
  if (fac_out_valid === 1'b1 && ($isunknown(fac_out_beat) || $isunknown(fac_out_tag) ||
                                 $isunknown(fac_out_data)))
    fail("design review R7, outputs known after reset", "fac_out beat unknown while fac_out_valid is high");
endfunction

always @(posedge cfg_clk) begin
  if (xcheck_armed && cfg_rst_n === 1'b1 && $isunknown(ctl_ack))
    fail("design review R7, outputs known after reset", "ctl_ack unknown");
  if (xcheck_armed && cfg_rst_n === 1'b0 && ctl_ack !== 1'b0)
    fail("interface specification, Config reset alone", "ctl_ack high during cfg reset");
end

//--------------------------------------------------------------------------
// Rising-edge sampler

always @(posedge core_clk) begin
  rst_prev_edge = rst_edge;
  rst_edge = (core_rst_n !== 1'b1) || core_rst_fell;
  core_rst_fell = 1'b0;
  if (rst_edge) rise_edges = 0;
  else if (rise_edges < 1000) rise_edges++;

  check_known_core();
  check_core_reset_outputs();
  check_forward(rst_edge);
  check_results();
  check_frees();
end
