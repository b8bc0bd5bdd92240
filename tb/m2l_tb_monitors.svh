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
// Forward path: fac_out equals fac_in of three edges before

typedef struct packed {
  logic         valid;
  logic         maybe;
  logic [8:0]   beat;
  logic         tag;
  logic [255:0] data;
} fwd_t;

fwd_t fwd_pipe [3];
longint fwd_checked = 0;

initial for (int n = 0; n < 3; n++) fwd_pipe[n] = '0;

function automatic void check_forward(bit in_reset);
  fwd_t want;
  want = fwd_pipe[2];
  // A register may clear as soon as reset arrives, so the beat due at the
  // edge that first sees reset is not required.
  if (in_reset) want.maybe = 1'b1;
  if (xcheck_armed && !skip_core_reset) begin
    if (want.valid && !want.maybe) begin
      fwd_checked++;
      if (fac_out_valid !== 1'b1)
        fail("interface specification, Factor stream", $sformatf("beat %0d tag %0d not forwarded after 3 cycles",
                                                    want.beat, want.tag));
      else if (fac_out_beat !== want.beat || fac_out_tag !== want.tag || fac_out_data !== want.data)
        fail("interface specification, Factor stream",
             $sformatf("forwarded beat differs: beat %0d/%0d tag %0d/%0d data %0s", fac_out_beat,
                       want.beat, fac_out_tag, want.tag,
                       (fac_out_data === want.data) ? "equal" : "differs"));
    end else if (want.valid && want.maybe) begin
      if (fac_out_valid === 1'b1 && (fac_out_beat !== want.beat || fac_out_tag !== want.tag ||
                                     fac_out_data !== want.data))
        fail("interface specification, Factor stream", "beat offered next to a reset forwarded wrongly");
    end else if (fac_out_valid !== 1'b0 && !in_reset) begin
      fail("interface specification, Factor stream",
           $sformatf("fac_out_valid high with no beat 3 cycles before (beat %0d)", fac_out_beat));
    end
  end
  fwd_pipe[2] = fwd_pipe[1];
  fwd_pipe[1] = fwd_pipe[0];
  fwd_pipe[0].valid = (fac_in_valid === 1'b1) && !in_reset;
  fwd_pipe[0].maybe = (rise_edges <= 3);
  fwd_pipe[0].beat = fac_in_beat;
  fwd_pipe[0].tag = fac_in_tag;
  fwd_pipe[0].data = fac_in_data;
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
