// Test sequences

//--------------------------------------------------------------------------
// Load plan and completion

int plan_entry [$];
int plan_tag [$];
int plan_delay [$];
bit loader_done = 1'b1;
bit load_shuffle = 1'b0;
int stream_load_count = 0;
int load_hold = 0;
int load_lag_min = 0;
int load_lag_max = -1;

// Hold a load this many cycles after its credit, so that its header arrives
// about 290 cycles after the release, as with the credits of eight engines
localparam int ROW_LOAD_HOLD = 26;

function automatic void plan_load(int e, bit tag, int delay);
  plan_entry.push_back(e);
  plan_tag.push_back(tag);
  plan_delay.push_back(delay);
endfunction

// Send the planned loads in order, each one once every earlier load of its
// buffer has been freed.
task automatic loader();
  int e, t, d, lag;
  bit waited;
  longint credit;
  loader_done = 1'b0;
  while (plan_entry.size() != 0 && !traffic_abort) begin
    e = plan_entry.pop_front();
    t = plan_tag.pop_front();
    d = plan_delay.pop_front();
    waited = free_seen[t] < loads_issued[t];
    while (free_seen[t] < loads_issued[t] && !traffic_abort) @(negedge core_clk);
    if (traffic_abort) break;
    credit = -1;
    if (waited && free_cycle[t].size() >= loads_issued[t]) credit = free_cycle[t][loads_issued[t] - 1];
    if (d > 0) core_cycles(d);
    loads_issued[t]++;
    send_load(e, t, load_shuffle);
    stream_load_count++;

    // Cycles from the awaited credit to the header, which the last rising edge took
    if (credit >= 0 && !traffic_abort) begin
      lag = int'(cycle - 1 - credit);
      if (load_lag_max < 0 || lag < load_lag_min) load_lag_min = lag;
      if (lag > load_lag_max) load_lag_max = lag;
    end
  end
  plan_entry.delete();
  plan_tag.delete();
  plan_delay.delete();
  loader_done = 1'b1;
endtask

task automatic start_loader();
  loader_done = 1'b0;
  fork
    loader();
  join_none
  @(negedge core_clk);
endtask

// Wait until every queued job, load, result and credit has been seen
task automatic wait_done(int timeout_cycles, string what);
  longint start;
  logic [31:0] status, table0, table1;
  start = cycle;
  forever begin
    if (loader_done && chg_jobs.size() == 0 && !chg_busy && exp_queue.size() == 0 &&
        free_seen[0] >= free_expected[0] && free_seen[1] >= free_expected[1])
      break;
    if (cycle - start > timeout_cycles) begin
      fail("interface specification, Factor buffers", $sformatf(
           "%s did not complete in %0d cycles: %0d jobs to send, %0d pairs awaited, frees %0d/%0d and %0d/%0d",
           what, timeout_cycles, chg_jobs.size(), exp_queue.size(), free_seen[0], free_expected[0],
           free_seen[1], free_expected[1]));
      ctl_read(REG_STATUS, status);
      ctl_read(REG_TABLE0, table0);
      ctl_read(REG_TABLE1, table1);
      $display("  STATUS %h TABLE0 %h TABLE1 %h", status, table0, table1);
      recover_row();
      return;
    end
    @(negedge core_clk);
  end
  core_cycles(8);
  $display("%s done at %0.1f ns, %0d pairs checked so far", what, $realtime, pairs_taken);
endtask

// Restart the row after a hang: stop traffic and reset the core
task automatic recover_row();
  $display("  restarting the row with a core reset");
  flush_traffic();
  while (!loader_done) @(negedge core_clk);
  core_reset_now(10);
  core_cycles(4);
  traffic_abort = 1'b0;
endtask

//--------------------------------------------------------------------------
// Sequences of offsets on alternating buffers

int seq_entry [$];
int seq_count [$];
bit seq_release [$];
int seq_pairs [$];

function automatic void seq_clear();
  seq_entry.delete();
  seq_count.delete();
  seq_release.delete();
  seq_pairs.delete();
endfunction

function automatic void seq_offset(int e, bit release_only);
  seq_entry.push_back(e);
  seq_count.push_back(0);
  seq_release.push_back(release_only);
endfunction

function automatic void seq_pair(int p);
  seq_pairs.push_back(p);
  seq_count[seq_count.size() - 1]++;
endfunction

// Plan the loads and queue the jobs of the sequence, starting with buffer
// first_tag. The last pair of each offset carries the last-use bit, or a
// release follows it.
function automatic void seq_queue(bit first_tag);
  int n, p, t;
  n = 0;
  for (int s = 0; s < seq_entry.size(); s++) begin
    t = (first_tag + s) % 2;
    plan_load(seq_entry[s], t, load_hold);
    for (int k = 0; k < seq_count[s]; k++) begin
      p = seq_pairs[n];
      n++;
      m2l_lib::pr_tag[p] = t;
      m2l_lib::pr_last[p] = !seq_release[s] && (k == seq_count[s] - 1);
      queue_job(p);
    end
    if (seq_release[s]) queue_job(m2l_lib::new_release(t));
  end
endfunction

task automatic seq_run(bit first_tag, int timeout_cycles, string what);
  seq_queue(first_tag);
  start_loader();
  wait_done(timeout_cycles, what);
endtask

// Pairs of a case offset, reused in turn
function automatic int case_pair_of(int offset, int k);
  int found, first;
  found = 0;
  first = -1;
  for (int n = 0; n < m2l_lib::case_pairs; n++) begin
    if (m2l_lib::case_pair_offset[n] == offset) begin
      if (first < 0) first = n;
      found++;
    end
  end
  if (found == 0) return -1;
  for (int n = 0; n < m2l_lib::case_pairs; n++) begin
    if (m2l_lib::case_pair_offset[n] == offset) begin
      if (k % found == 0) return m2l_lib::case_base_pair + n;
      k--;
    end
  end
  return m2l_lib::case_base_pair + first;
endfunction

// Queue every offset of the case just loaded, each with count pairs
function automatic void seq_case(int count);
  for (int o = 0; o < m2l_lib::case_offsets; o++) begin
    if (case_pair_of(o, 0) < 0) continue;
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    for (int k = 0; k < count; k++) seq_pair(m2l_lib::copy_pair(case_pair_of(o, k)));
  end
endfunction

// Table "Pair interval with 16 lanes" of the BILBY-M2L specification:
// interval at most, pairs per offset for hidden loads and expected interval,
// by rank
localparam int PAIR_TABLE [32][3] = '{
  '{ 76, 6,  66},   // rank 1
  '{ 76, 6,  68},   // rank 2
  '{ 80, 6,  70},   // rank 3
  '{ 80, 6,  72},   // rank 4
  '{ 84, 6,  74},   // rank 5
  '{ 85, 5,  76},   // rank 6
  '{ 86, 5,  78},   // rank 7
  '{ 87, 5,  80},   // rank 8
  '{ 96, 5,  82},   // rank 9
  '{ 80, 5,  80},   // rank 10
  '{ 88, 5,  88},   // rank 11
  '{ 96, 4,  96},   // rank 12
  '{104, 4, 104},   // rank 13
  '{112, 4, 112},   // rank 14
  '{120, 4, 120},   // rank 15
  '{128, 3, 128},   // rank 16
  '{136, 3, 136},   // rank 17
  '{144, 3, 144},   // rank 18
  '{152, 3, 152},   // rank 19
  '{160, 3, 160},   // rank 20
  '{168, 3, 168},   // rank 21
  '{176, 3, 176},   // rank 22
  '{184, 3, 184},   // rank 23
  '{192, 3, 192},   // rank 24
  '{200, 2, 200},   // rank 25
  '{208, 2, 208},   // rank 26
  '{216, 2, 216},   // rank 27
  '{224, 2, 224},   // rank 28
  '{232, 2, 232},   // rank 29
  '{240, 2, 240},   // rank 30
  '{248, 2, 248},   // rank 31
  '{256, 2, 256}    // rank 32
};

function automatic int interval_bound(int rank);
  if (rank < 1 || rank > 32) begin
    fail("testbench", $sformatf("no interval bound for rank %0d", rank));
    return 0;
  end
  return PAIR_TABLE[rank - 1][0];
endfunction

function automatic int hidden_load_pairs(int rank);
  if (rank < 1 || rank > 32) begin
    fail("testbench", $sformatf("no pairs per offset for rank %0d", rank));
    return 1;
  end
  return PAIR_TABLE[rank - 1][1];
endfunction

function automatic int expected_interval(int rank);
  if (rank < 1 || rank > 32) begin
    fail("testbench", $sformatf("no expected interval for rank %0d", rank));
    return 0;
  end
  return PAIR_TABLE[rank - 1][2];
endfunction

// MAC cycles of a pair, 8 cycles per unit of rank
function automatic int mac_cycles(int rank);
  return 8 * rank;
endfunction

// Position of the first pair of offset s in seq_pairs
function automatic int seq_first(int s);
  int n;
  n = 0;
  for (int r = 0; r < s; r++) n += seq_count[r];
  return n;
endfunction

// Cycles between the completions of two pairs, or -1 if either is missing
function automatic int pair_gap(int p, int q);
  if (m2l_lib::pr_done_cycle[p] < 0 || m2l_lib::pr_done_cycle[q] < 0) return -1;
  return int'(m2l_lib::pr_done_cycle[q] - m2l_lib::pr_done_cycle[p]);
endfunction

// Largest interval between consecutive pairs of offset s of the last sequence
function automatic int seq_interval(int s);
  int n, worst, gap;
  n = seq_first(s);
  worst = -1;
  for (int k = 1; k < seq_count[s]; k++) begin
    gap = pair_gap(seq_pairs[n + k - 1], seq_pairs[n + k]);
    if (gap < 0) return -1;
    if (gap > worst) worst = gap;
  end
  return worst;
endfunction

// Smallest interval between consecutive pairs of offset s
function automatic int seq_interval_min(int s);
  int n, best, gap;
  n = seq_first(s);
  best = -1;
  for (int k = 1; k < seq_count[s]; k++) begin
    gap = pair_gap(seq_pairs[n + k - 1], seq_pairs[n + k]);
    if (gap < 0) return -1;
    if (best < 0 || gap < best) best = gap;
  end
  return best;
endfunction

// Interval from the last pair of offset s - 1 to the first pair of offset s
function automatic int seq_boundary(int s);
  int n;
  if (s < 1 || seq_count[s] == 0 || seq_count[s - 1] == 0) return -1;
  n = seq_first(s);
  return pair_gap(seq_pairs[n - 1], seq_pairs[n]);
endfunction

// Check that the pairs of offsets first to last of the last sequence come
// the given number of cycles apart within each offset. Returns the largest
// step into the offsets after the first.
function automatic int check_exact_intervals(int first, int last, int cycles, string what);
  int n, gap, across;
  across = -1;
  for (int s = first; s <= last; s++) begin
    n = seq_first(s);
    for (int k = 1; k < seq_count[s]; k++) begin
      gap = pair_gap(seq_pairs[n + k - 1], seq_pairs[n + k]);
      if (gap != cycles)
        fail("specification, Pair interval", $sformatf("%s: pairs %0d and %0d of offset %0d (rank %0d) %0d cycles apart, %0d expected",
                                                   what, k - 1, k, s, m2l_lib::hdr_rank(seq_entry[s]), gap, cycles));
    end
    if (s > first && seq_boundary(s) > across) across = seq_boundary(s);
  end
  return across;
endfunction

// Pairs with the same charges
function automatic bit same_charges(int p, int q);
  for (int n = 0; n < 16; n++)
    if (m2l_lib::pr_chg[16*p + n] !== m2l_lib::pr_chg[16*q + n]) return 1'b0;
  return 1'b1;
endfunction

// Pair k of a run on case offset o. The case's own pairs are taken in turn,
// and a random one stands in where the case would repeat the previous pair.
function automatic int case_pair_distinct(int o, int k, int previous);
  int p;
  p = case_pair_of(o, k);
  if (previous >= 0 && same_charges(p, previous)) return m2l_lib::new_random_pair(m2l_lib::pr_entry[p]);
  return m2l_lib::copy_pair(p);
endfunction

// Library entry of the case offset with the given rank, or -1
function automatic int case_offset_of_rank(int rank);
  for (int o = 0; o < m2l_lib::case_offsets; o++)
    if (m2l_lib::hdr_rank(m2l_lib::case_base_entry + o) == rank && case_pair_of(o, 0) >= 0) return o;
  return -1;
endfunction

// Load a case unless it is the one loaded last, to save library entries
function automatic void use_case(string name);
  if (m2l_lib::case_name != name) m2l_lib::load_case(name);
endfunction

// Ranks of the last V pass whose s values are the same in pairs p and q
function automatic int last_pass_matches(int p, int q);
  int rank, same;
  rank = m2l_lib::hdr_rank(m2l_lib::pr_entry[p]);
  m2l_lib::scale_pair(p, m2l_lib::pr_entry[p]);
  m2l_lib::scale_pair(q, m2l_lib::pr_entry[q]);
  same = 0;
  for (int k = m2l_lib::last_pass_rank(rank); k < rank; k++)
    if (m2l_lib::pr_scaled[32*p + k] == m2l_lib::pr_scaled[32*q + k]) same++;
  return same;
endfunction

//--------------------------------------------------------------------------
// Test end

longint watchdog_ns = 200000;

task automatic finish_test();
  core_cycles(50);
  if (exp_queue.size() != 0)
    fail("interface specification, Result port", $sformatf("%0d pairs gave no results", exp_queue.size()));
  for (int t = 0; t < 2; t++)
    if (free_seen[t] != free_expected[t])
      fail("interface specification, Factor buffers rule 7", $sformatf("res_free[%0d]: %0d pulses, %0d expected", t,
                                                 free_seen[t], free_expected[t]));
  if (fwd_window != 0 || fwd_held != 0)
    $display("forward-off: %0d writes to CONTROL, %0d beats held back, %0d switch points seen", fwd_window,
             fwd_held, fwd_switch_count);
  $display("summary: %0d pairs checked, %0d result beats, %0d forwarded beats checked, %0d failures",
           pairs_taken, results_taken, fwd_checked, fail_count);
  if (fail_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d check failures", fail_count);
  $finish;
endtask

initial begin : watchdog
  #1;
  void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
  #(watchdog_ns * 1.0);
  $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
  $finish;
end

function automatic longint test_limit_ns(string name);
  case (name)
    "workload": return 40000;
    "workload_fwd_off": return 40000;
    "idle":     return 20000;
    "ranks":    return 300000;
    "random":   return 200000;
    "resets":   return 300000;
    "control":  return 100000;
    "errors":   return 100000;
    "review":   return 300000;
    "xcheck":   return 20000;
    default:    return 10000;
  endcase
endfunction

task automatic run_test(string name);
  watchdog_ns = test_limit_ns(name);
  case (name)
    "workload": test_workload();
    "workload_fwd_off": test_workload_fwd_off();
    "idle":     test_idle();
    "ranks":    test_ranks();
    "random":   test_random();
    "resets":   test_resets();
    "control":  test_control();
    "errors":   test_errors();
    "review":   test_review();
    "xcheck":   test_xcheck();
    default: begin
      $display("BENCH FAIL unknown test %s", name);
      $finish;
    end
  endcase
  finish_test();
endtask

//--------------------------------------------------------------------------
// workload: sustained rank-32 traffic

// Run fourteen rank-32 offsets with two pairs each, and measure the steady
// state from the fourth pair to the last
task automatic workload_traffic(string what, output int worst, output realtime start_ns, output realtime end_ns);
  int offsets, best, sum, gap;
  m2l_lib::load_case("rank32");
  offsets = 14;
  seq_clear();
  for (int s = 0; s < offsets; s++) begin
    seq_offset(m2l_lib::case_base_entry + s % m2l_lib::case_offsets, 1'b0);
    seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 0)));
    seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 1)));
  end
  seq_run(1'b0, 20000, what);

  worst = 0;
  best = 1 << 30;
  sum = 0;
  for (int n = 4; n < seq_pairs.size(); n++) begin
    gap = int'(m2l_lib::pr_done_cycle[seq_pairs[n]] - m2l_lib::pr_done_cycle[seq_pairs[n-1]]);
    if (gap > worst) worst = gap;
    if (gap < best) best = gap;
    sum += gap;
    if (gap != 4096 / LANES_TB)
      fail("specification, Lanes and schedule",
           $sformatf("pairs %0d and %0d completed %0d cycles apart", n - 1, n, gap));
  end
  $display("pair intervals over %0d pairs: min %0d max %0d mean %0.2f", seq_pairs.size() - 4, best,
           worst, real'(sum) / (seq_pairs.size() - 4));
  start_ns = m2l_lib::pr_done_time[seq_pairs[3]];
  end_ns = m2l_lib::pr_done_time[seq_pairs[seq_pairs.size() - 1]];
endtask

task automatic test_workload();
  logic [31:0] id;
  int worst;
  realtime start_ns, end_ns;
  power_on_reset();
  ctl_read(REG_ID, id);
  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
  $display("FIGURE lanes %0d", id[7:0]);

  workload_traffic("workload", worst, start_ns, end_ns);
  $display("FIGURE pair_cycles %0d", worst);
  $display("FIGURE cycles %0d", worst);
  $display("FIGURE workload_start_ns %0.3f", start_ns);
  $display("FIGURE workload_end_ns %0.3f", end_ns);
endtask

//--------------------------------------------------------------------------
// workload_fwd_off: the same traffic with the east stage stopped

bit count_out_valid = 1'b0;
longint out_valid_edges = 0;

always @(posedge core_clk)
  if (count_out_valid && fac_out_valid !== 1'b0) out_valid_edges++;

task automatic test_workload_fwd_off();
  logic [31:0] id;
  int worst;
  realtime start_ns, end_ns;
  longint left_before, held_before;
  power_on_reset();
  ctl_read(REG_ID, id);
  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));

  // Stop the east stage before any traffic
  ctl_write(REG_CONTROL, 32'h1);
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)",
             "FWD_OFF before the workload");
  left_before = fwd_checked;
  held_before = fwd_held;
  count_out_valid = 1'b1;

  workload_traffic("workload with FWD_OFF at 1", worst, start_ns, end_ns);
  count_out_valid = 1'b0;
  $display("fac_out_valid high at %0d edges, %0d beats held back, %0d forwarded", out_valid_edges,
           fwd_held - held_before, fwd_checked - left_before);
  if (out_valid_edges != 0)
    fail("interface specification, Forward-off control",
         $sformatf("fac_out_valid high at %0d edges of the workload with FWD_OFF at 1", out_valid_edges));
  if (fwd_held - held_before != 14 * m2l_lib::NBEATS || fwd_checked != left_before)
    fail("interface specification, Forward-off control",
         $sformatf("%0d beats held back and %0d forwarded, %0d and none expected", fwd_held - held_before,
                   fwd_checked - left_before, 14 * m2l_lib::NBEATS));
  $display("FIGURE fwd_off_pair_cycles %0d", worst);
  $display("FIGURE workload_fwd_off_start_ns %0.3f", start_ns);
  $display("FIGURE workload_fwd_off_end_ns %0.3f", end_ns);
endtask

//--------------------------------------------------------------------------
// idle: clocks only

task automatic test_idle();
  logic [31:0] id;
  realtime start;
  power_on_reset();
  ctl_read(REG_ID, id);
  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
  core_cycles(20);
  start = $realtime;
  #4000;
  $display("FIGURE idle_start_ns %0.3f", start);
  $display("FIGURE idle_end_ns %0.3f", $realtime);
  if (results_taken != 0 || free_seen[0] != 0 || free_seen[1] != 0)
    fail("interface specification, Result port", "results or credits while idle");
endtask

function automatic void check_case_reference();
  int bad;
  bad = m2l_lib::cross_check_case();
  if (bad != 0)
    fail("specification, Computation (reference against model)",
         $sformatf("case %s: %0d result beats differ", m2l_lib::case_name, bad));
endfunction

//--------------------------------------------------------------------------
// ranks: every rank against the model, with the interval bounds

task automatic test_ranks();
  int rank, o, pairs, previous, steady, across, worst, gap, rank20, failures_before;
  int steady_at [32];
  bit missing;
  string names [5];
  string label;
  power_on_reset();

  // Bank word layout of every rank
  for (rank = 1; rank <= 32; rank++)
    if (m2l_lib::check_word_map(rank) != 0)
      fail("interface specification, Bank words", $sformatf("rank %0d: factor slots placed twice or outside their words", rank));
  $display("bank word layout checked at ranks 1 to 32");

  // Reference against the model on every case
  names = '{"edges", "rank16", "rank20", "rank32", "random"};
  foreach (names[n]) begin
    m2l_lib::load_case(names[n]);
    check_case_reference();
  end

  // Every rank on four loads of its case offset, alternating buffers. The
  // pairs of the first offset start from an idle engine, so the intervals
  // count from the second offset on.
  m2l_lib::load_case("ranks");
  check_case_reference();
  load_hold = ROW_LOAD_HOLD;
  load_lag_max = -1;
  for (rank = 1; rank <= 32; rank++) begin
    steady_at[rank - 1] = -1;
    o = case_offset_of_rank(rank);
    if (o < 0) begin
      fail("testbench", $sformatf("case ranks has no offset of rank %0d", rank));
      continue;
    end
    pairs = hidden_load_pairs(rank);
    seq_clear();
    previous = -1;
    for (int s = 0; s < 4; s++) begin
      seq_offset(m2l_lib::case_base_entry + o, 1'b0);
      for (int k = 0; k < pairs; k++) begin
        previous = case_pair_distinct(o, s * pairs + k, previous);
        seq_pair(previous);
      end
    end
    failures_before = fail_count;
    seq_run(rank % 2, 20000, $sformatf("rank %0d", rank));

    // Largest intervals within and across offsets
    steady = -1;
    across = -1;
    missing = 1'b0;
    for (int s = 1; s < seq_entry.size(); s++) begin
      gap = seq_interval(s);
      if (gap < 0 && pairs > 1) missing = 1'b1;
      if (gap > steady) steady = gap;
      gap = seq_boundary(s);
      if (gap < 0) missing = 1'b1;
      if (gap > across) across = gap;
    end
    steady_at[rank - 1] = steady;
    worst = (steady > across) ? steady : across;
    label = (rank == 10 || rank == 11) ? "T1 " : "";
    $display("%srank %0d: %0d pairs per offset, within offsets %0d cycles, across offsets %0d cycles, expected %0d, at most %0d",
             label, rank, pairs, steady, across, expected_interval(rank), interval_bound(rank));
    if (missing) begin
      fail("specification, Pair interval", $sformatf("%srank %0d: pairs without results, no interval", label, rank));
    end else if (rank >= 10) begin
      // Check every step within the offsets after the first against 8r
      void'(check_exact_intervals(1, seq_entry.size() - 1, mac_cycles(rank), $sformatf("%srank %0d", label, rank)));
      if (across > interval_bound(rank))
        fail("specification, Pair interval",
             $sformatf("%srank %0d: %0d cycles across offsets with %0d pairs per offset, at most %0d", label, rank,
                       across, pairs, interval_bound(rank)));
    end else if (worst > interval_bound(rank)) begin
      fail("specification, Pair interval",
           $sformatf("rank %0d: %0d cycles between pairs with %0d pairs per offset, at most %0d", rank, worst,
                     pairs, interval_bound(rank)));
    end
    if (fail_count == failures_before) $display("%srank %0d: pass", label, rank);
    else $display("%srank %0d: FAIL, %0d check failures", label, rank, fail_count - failures_before);
  end
  $display("loads that waited for a credit: header %0d to %0d cycles after it", load_lag_min, load_lag_max);
  load_hold = 0;
  for (rank = 1; rank <= 32; rank++) $display("FIGURE rank%0d_pair_cycles %0d", rank, steady_at[rank - 1]);

  // Ranks 1 to 32 back to back in one queue, three pairs each
  seq_clear();
  for (int o = 0; o < m2l_lib::case_offsets; o++) begin
    if (case_pair_of(o, 0) < 0) continue;
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    previous = -1;
    for (int k = 0; k < 3; k++) begin
      previous = case_pair_distinct(o, k, previous);
      seq_pair(previous);
    end
  end
  seq_run(1'b0, 40000, "ranks 1 to 32 in one queue");
  for (int s = 0; s < seq_entry.size(); s++) begin
    rank = m2l_lib::hdr_rank(seq_entry[s]);
    gap = seq_interval(s);
    label = (rank == 10 || rank == 11) ? "T1 " : "";
    $display("%srank %0d in one queue: interval %0d cycles, bound %0d", label, rank, gap, interval_bound(rank));
    if (gap < 0 || gap > interval_bound(rank))
      fail("specification, Pair interval",
           $sformatf("%srank %0d in one queue: %0d cycles between pairs, at most %0d", label, rank, gap,
                     interval_bound(rank)));
  end

  // Rank 20 with four pairs on one offset
  m2l_lib::load_case("rank20");
  seq_clear();
  seq_case(4);
  seq_run(1'b1, 10000, "rank 20");
  rank20 = seq_interval(0);
  $display("rank 20 with four pairs on one offset: interval %0d cycles, bound %0d", rank20, interval_bound(20));
  if (rank20 < 0 || rank20 > interval_bound(20))
    fail("specification, Pair interval", $sformatf("rank 20: %0d cycles", rank20));

  // Saturation and rounding corners
  m2l_lib::load_case("edges");
  seq_clear();
  seq_case(2);
  seq_run(1'b0, 20000, "edges");
endtask

//--------------------------------------------------------------------------
// random: backpressure on both ports, bit-exact against the reference

task automatic test_random();
  int offsets, rank, count, e, hold_at;
  power_on_reset();
  chg_gap_pct = 30;
  chg_gap_max = 6;
  res_ready_pct = 70;
  stream_gap_pct = 4;
  stream_noise = 1'b1;
  load_shuffle = 1'b1;

  // Model's random case first
  m2l_lib::load_case("random");
  seq_clear();
  seq_case(2);
  seq_run(1'b1, 30000, "random case");

  // Random offsets, ranks 1 to 7 included
  offsets = 16;
  seq_clear();
  for (int s = 0; s < offsets; s++) begin
    if (s < 4 || m2l_lib::rand_pct(m2l_lib::RNG_STIM, 30)) rank = m2l_lib::rand_range(m2l_lib::RNG_STIM, 1, 7);
    else rank = m2l_lib::rand_range(m2l_lib::RNG_STIM, 8, 32);
    e = m2l_lib::new_random_offset(rank);
    count = m2l_lib::rand_range(m2l_lib::RNG_STIM, 1, 4);
    seq_offset(e, m2l_lib::rand_pct(m2l_lib::RNG_STIM, 25));
    for (int k = 0; k < count; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_queue(1'b0);
  start_loader();

  // Hold res_ready low for 1,000 cycles in mid-workload
  hold_at = pairs_taken + 12;
  while (pairs_taken < hold_at && !loader_done) @(negedge core_clk);
  $display("res_ready held low for 1000 cycles from %0.1f ns", $realtime);
  res_low_until = cycle + 1000;
  wait_done(60000, "random offsets");

  // Full rate on both ports with random ranks
  res_ready_pct = 100;
  chg_gap_pct = 0;
  seq_clear();
  for (int s = 0; s < 6; s++) begin
    e = m2l_lib::new_random_offset(m2l_lib::rand_range(m2l_lib::RNG_STIM, 1, 32));
    seq_offset(e, 1'b0);
    for (int k = 0; k < 2; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_run(1'b1, 20000, "random offsets at full rate");
endtask

//--------------------------------------------------------------------------
// review: the directed cases of the design review

task automatic test_review();
  int a, b, c, d, e, p1, p2, rel, frees_before, failures_before;
  power_on_reset();

  // R2: back-to-back pairs at ranks 32 and 16
  seq_clear();
  m2l_lib::load_case("rank32");
  seq_case(2);
  m2l_lib::load_case("rank16");
  seq_case(2);
  seq_run(1'b0, 20000, "R2 ranks 32 and 16");

  // R3: ranks 1 to 7 with res_ready low for 1,000 cycles
  seq_clear();
  for (int r = 1; r <= 7; r++) begin
    e = m2l_lib::new_random_offset(r);
    seq_offset(e, 1'b0);
    for (int k = 0; k < 3; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  res_low_until = cycle + 1000;
  seq_run(1'b0, 20000, "R3 ranks 1 to 7 behind res_ready");
  res_ready_pct = 60;
  seq_clear();
  for (int r = 7; r >= 1; r--) begin
    e = m2l_lib::new_random_offset(r);
    seq_offset(e, 1'b0);
    for (int k = 0; k < 2; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_run(1'b1, 20000, "R3 ranks 1 to 7 with random res_ready");
  res_ready_pct = 100;

  // R4: last pair of A on buffer 0, then a pair of C on buffer 0
  a = m2l_lib::new_random_offset(32);
  b = m2l_lib::new_random_offset(24);
  c = m2l_lib::new_random_offset(32);
  plan_load(a, 1'b0, 0);
  plan_load(b, 1'b1, 0);
  plan_load(c, 1'b0, 0);
  p1 = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p1] = 0; queue_job(p1);
  p1 = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p1] = 0; m2l_lib::pr_last[p1] = 1; queue_job(p1);
  p1 = m2l_lib::new_random_pair(c); m2l_lib::pr_tag[p1] = 0; queue_job(p1);
  p1 = m2l_lib::new_random_pair(c); m2l_lib::pr_tag[p1] = 0; m2l_lib::pr_last[p1] = 1; queue_job(p1);
  p1 = m2l_lib::new_random_pair(b); m2l_lib::pr_tag[p1] = 1; queue_job(p1);
  p1 = m2l_lib::new_random_pair(b); m2l_lib::pr_tag[p1] = 1; m2l_lib::pr_last[p1] = 1; queue_job(p1);
  start_loader();
  wait_done(20000, "R4 A then C on buffer 0");

  // R5: an offset freed by a release, with and without pairs of its own
  seq_clear();
  d = m2l_lib::new_random_offset(20);
  seq_offset(d, 1'b1);
  seq_pair(m2l_lib::new_random_pair(d));
  e = m2l_lib::new_random_offset(9);
  seq_offset(e, 1'b1);
  d = m2l_lib::new_random_offset(32);
  seq_offset(d, 1'b0);
  seq_pair(m2l_lib::new_random_pair(d));
  e = m2l_lib::new_random_offset(12);
  seq_offset(e, 1'b0);
  seq_pair(m2l_lib::new_random_pair(e));
  seq_run(1'b1, 20000, "R5 release-only descriptors");

  // S1: P1 (tag 0, last use), release of tag 1, P2 (tag 0, next load)
  a = m2l_lib::new_random_offset(32);
  b = m2l_lib::new_random_offset(16);
  c = m2l_lib::new_random_offset(32);
  plan_load(a, 1'b0, 0);
  plan_load(b, 1'b1, 0);
  plan_load(c, 1'b0, 300);
  p1 = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p1] = 0; m2l_lib::pr_last[p1] = 1;
  rel = m2l_lib::new_release(1'b1);
  p2 = m2l_lib::new_random_pair(c); m2l_lib::pr_tag[p2] = 0; m2l_lib::pr_last[p2] = 1;
  start_loader();
  while (loads_issued[1] == 0) @(negedge core_clk);
  while (stream_busy) @(negedge core_clk);
  queue_job(p1);
  queue_job(rel);
  queue_job(p2);
  wait_done(20000, "S1 pair for the next load");

  // A credit does not wait for res_ready: hold res_ready low once the last
  // U pass of a last-use pair has given its first beat.
  a = m2l_lib::new_random_offset(32);
  plan_load(a, 1'b0, 0);
  p1 = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p1] = 0; queue_job(p1);
  p2 = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p2] = 0; m2l_lib::pr_last[p2] = 1; queue_job(p2);
  frees_before = free_seen[0];
  start_loader();
  while (!(exp_queue.size() != 0 && exp_queue[0] == p2 && res_beat_index >= 25)) @(negedge core_clk);
  res_hold_low = 1'b1;
  core_cycles(200);
  if (free_seen[0] != frees_before + 1)
    fail("interface specification, Result port", "res_free waited for res_ready");
  res_hold_low = 1'b0;
  wait_done(5000, "credit behind res_ready");

  // S2: rank 4 from an empty result FIFO with res_ready high
  seq_clear();
  e = m2l_lib::new_random_offset(4);
  seq_offset(e, 1'b0);
  for (int k = 0; k < 6; k++) seq_pair(m2l_lib::new_random_pair(e));
  e = m2l_lib::new_random_offset(4);
  seq_offset(e, 1'b0);
  for (int k = 0; k < 6; k++) seq_pair(m2l_lib::new_random_pair(e));
  seq_run(1'b0, 20000, "S2 rank 4 drain");

  // Sliced V passes
  failures_before = fail_count;
  review_last_pass();
  review_verdict("C1", failures_before);
  review_u_backpressure();
  review_verdict("C2", failures_before);
  review_eight_per_rank();
  review_verdict("C3", failures_before);
  review_two_pairs_rank20();
  review_verdict("C4", failures_before);
  review_mixed_ranks();
  review_verdict("rank changes", failures_before);

  // Ranks 10 to 32 and results that wait behind res_ready
  review_high_rank_changes();
  review_verdict("T2", failures_before);
  review_results_wait();
  review_verdict("T3", failures_before);

  // Forward-off control
  review_loads_forward_off();
  review_verdict("E1", failures_before);
  review_switch_in_load();
  review_verdict("E2", failures_before);
endtask

// Report the failures of one directed case and start counting the next
function automatic void review_verdict(string what, inout int failures_before);
  if (fail_count == failures_before) $display("%s: pass", what);
  else $display("%s: FAIL, %0d check failures", what, fail_count - failures_before);
  failures_before = fail_count;
endfunction

// Print the intervals of every offset of the last sequence
function automatic void show_intervals(string what);
  for (int s = 0; s < seq_entry.size(); s++)
    $display("%s: offset %0d, rank %0d, %0d pairs, within %0d to %0d cycles, from the offset before %0d cycles",
             what, s, m2l_lib::hdr_rank(seq_entry[s]), seq_count[s], seq_interval_min(s), seq_interval(s),
             seq_boundary(s));
endfunction

// Pair k on case offset o whose s values of the last V pass all differ
// from those of pair previous
function automatic int last_pass_pair(int o, int k, int previous);
  int p, tries;
  p = case_pair_distinct(o, k, previous);
  tries = 0;
  while (previous >= 0 && last_pass_matches(p, previous) != 0 && tries < 40) begin
    p = m2l_lib::new_random_pair(m2l_lib::case_base_entry + o);
    tries++;
  end
  if (previous >= 0 && last_pass_matches(p, previous) != 0)
    fail("testbench", $sformatf("no pair found whose last V pass differs from pair %0d", previous));
  return p;
endfunction

// C1: a late s of the last V pass would give the previous pair's value, so
// every pair differs from the one before in each s of that pass.
task automatic review_last_pass();
  int o, p, previous;
  $display("C1: four pairs on one offset at each of ranks 12 to 16, res_ready high, s of the last V pass");
  $display("C1: differing from pair to pair; 8 cycles per unit of rank, 96 to 128 cycles, bit-exact");
  m2l_lib::load_case("ranks");
  seq_clear();
  for (int rank = 12; rank <= 16; rank++) begin
    o = case_offset_of_rank(rank);
    if (o < 0) begin
      fail("testbench", $sformatf("case ranks has no offset of rank %0d", rank));
      continue;
    end
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    previous = -1;
    for (int k = 0; k < 4; k++) begin
      p = last_pass_pair(o, k, previous);
      seq_pair(p);
      previous = p;
    end
  end
  seq_run(1'b0, 20000, "C1 ranks 12 to 16");
  show_intervals("C1");
  for (int s = 0; s < seq_entry.size(); s++)
    void'(check_exact_intervals(s, s, mac_cycles(m2l_lib::hdr_rank(seq_entry[s])), "C1"));
endtask

// Lower res_ready at cycles after the first beat of pair p is taken
task automatic drop_results(int p, int points [$], int lengths [$]);
  longint start, limit;
  limit = cycle + 20000;
  while (!(exp_queue.size() != 0 && exp_queue[0] == p && res_beat_index >= 1) &&
         m2l_lib::pr_done_cycle[p] < 0 && cycle < limit)
    @(negedge core_clk);
  if (m2l_lib::pr_done_cycle[p] >= 0 || cycle >= limit) begin
    fail("testbench", $sformatf("pair %0d gave no first beat to hold back", p));
    return;
  end
  start = cycle;
  foreach (points[n]) begin
    while (cycle < start + points[n]) @(negedge core_clk);
    res_low_until = cycle + lengths[n];
    while (cycle < res_low_until) @(negedge core_clk);
  end
endtask

// C2: rank 12 at 96 cycles, and res_ready low inside the U stage at ranks 4, 12 and 16
task automatic review_u_backpressure();
  int e, taken_before, pairs_before;
  longint stalls_before;
  int ranks [3];
  $display("C2: rank 12 at 96 cycles with res_ready high");
  seq_clear();
  e = m2l_lib::new_random_offset(12);
  seq_offset(e, 1'b0);
  for (int k = 0; k < 4; k++) seq_pair(m2l_lib::new_random_pair(e));
  seq_run(1'b1, 10000, "C2 rank 12");
  show_intervals("C2");
  void'(check_exact_intervals(0, 0, 96, "C2"));

  ranks = '{4, 12, 16};
  foreach (ranks[r]) begin
    $display("C2: rank %0d with res_ready low 3, 20 and 41 cycles after a pair's first beat: bit-exact, no beat lost or repeated, beat held",
             ranks[r]);
    seq_clear();
    e = m2l_lib::new_random_offset(ranks[r]);
    seq_offset(e, 1'b0);
    for (int k = 0; k < 4; k++) seq_pair(m2l_lib::new_random_pair(e));
    taken_before = results_taken;
    pairs_before = pairs_taken;
    stalls_before = res_stall_cycles;
    seq_queue(1'b0);
    start_loader();
    fork
      begin
        drop_results(seq_pairs[0], '{3}, '{24});
        drop_results(seq_pairs[1], '{20}, '{30});
        drop_results(seq_pairs[2], '{41}, '{20});
        drop_results(seq_pairs[3], '{3, 20, 41}, '{10, 12, 20});
      end
      wait_done(20000, $sformatf("C2 rank %0d behind res_ready", ranks[r]));
    join
    $display("C2: rank %0d: %0d cycles with a beat waiting behind res_ready, %0d beats and %0d pairs taken",
             ranks[r], res_stall_cycles - stalls_before, results_taken - taken_before, pairs_taken - pairs_before);
    if (results_taken - taken_before != 128 || pairs_taken - pairs_before != 4)
      fail("interface specification, Result port",
           $sformatf("rank %0d: %0d beats in %0d pairs taken, 128 in 4 expected", ranks[r],
                     results_taken - taken_before, pairs_taken - pairs_before));
    if (res_stall_cycles == stalls_before)
      fail("testbench", $sformatf("rank %0d: res_ready never held a beat back", ranks[r]));
  end
endtask

// C3: 8 cycles per unit of rank at ranks 12, 20 and 28
task automatic review_eight_per_rank();
  int e;
  int ranks [3];
  $display("C3: three pairs on one offset at each of ranks 12, 20 and 28, 96, 160 and 224 cycles apart, bit-exact");
  ranks = '{12, 20, 28};
  seq_clear();
  foreach (ranks[r]) begin
    e = m2l_lib::new_random_offset(ranks[r]);
    seq_offset(e, 1'b0);
    for (int k = 0; k < 3; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_run(1'b0, 20000, "C3 ranks 12, 20 and 28");
  show_intervals("C3");
  for (int s = 0; s < seq_entry.size(); s++)
    void'(check_exact_intervals(s, s, 8 * ranks[s], "C3"));
endtask

// C4: two pairs per offset at rank 20, where the table asks for three
task automatic review_two_pairs_rank20();
  int o, previous, across;
  $display("C4: two pairs per offset at rank 20 over four offsets: 160 cycles within offsets, and the step across offsets");
  m2l_lib::load_case("rank20");
  o = case_offset_of_rank(20);
  if (o < 0) begin
    fail("testbench", "case rank20 has no offset of rank 20");
    return;
  end
  seq_clear();
  previous = -1;
  for (int s = 0; s < 4; s++) begin
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    for (int k = 0; k < 2; k++) begin
      previous = case_pair_distinct(o, 2 * s + k, previous);
      seq_pair(previous);
    end
  end
  load_hold = ROW_LOAD_HOLD;
  seq_run(1'b1, 20000, "C4 rank 20, two pairs per offset");
  load_hold = 0;
  show_intervals("C4");
  across = check_exact_intervals(0, 3, interval_bound(20), "C4");
  $display("rank 20 with two pairs per offset: %0d cycles across offsets", across);
  if (across > interval_bound(20))
    $display("C4: larger than %0d, as the specification states for fewer than %0d pairs per offset at rank 20",
             interval_bound(20), hidden_load_pairs(20));
  else
    $display("C4: NOTE not larger than %0d, so two pairs per offset hide the load at rank 20, where the specification asks for %0d",
             interval_bound(20), hidden_load_pairs(20));
endtask

// Rank 4 and rank 8 between rank 32 and rank 12 offsets in one queue
task automatic review_mixed_ranks();
  int e;
  int ranks [8];
  $display("rank changes: offsets of ranks 4, 32, 8, 12, 4, 8, 32 and 12 in one queue, bit-exact");
  ranks = '{4, 32, 8, 12, 4, 8, 32, 12};
  seq_clear();
  foreach (ranks[r]) begin
    e = m2l_lib::new_random_offset(ranks[r]);
    seq_offset(e, 1'b0);
    for (int k = 0; k < 2; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_run(1'b0, 20000, "ranks 4 and 8 among ranks 32 and 12");
  show_intervals("rank changes");
endtask

// T2: every rank from 10 to 32 once in one queue, low and high ranks in
// turn, with one pair more per offset than the table asks for. The loads
// are then hidden with a pair to spare, so each pair starts right after the
// U stage of the pair before it, across offsets as well.
task automatic review_high_rank_changes();
  int o, previous, pairs, rank;
  int ranks [$];
  string order;
  for (int n = 0; n < 12; n++) begin
    ranks.push_back(10 + n);
    if (32 - n > 10 + n) ranks.push_back(32 - n);
  end
  order = "";
  foreach (ranks[n]) order = {order, (n == 0) ? "" : " ", $sformatf("%0d", ranks[n])};
  $display("T2: offsets of ranks 10 to 32 in one queue, in the order %s, bit-exact against the model", order);
  $display("T2: 8 cycles per unit of rank between the pairs of each offset and into each offset after the first");
  use_case("ranks");
  seq_clear();
  foreach (ranks[n]) begin
    o = case_offset_of_rank(ranks[n]);
    if (o < 0) begin
      fail("testbench", $sformatf("case ranks has no offset of rank %0d", ranks[n]));
      continue;
    end
    pairs = hidden_load_pairs(ranks[n]) + 1;
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    previous = -1;
    for (int k = 0; k < pairs; k++) begin
      previous = case_pair_distinct(o, k, previous);
      seq_pair(previous);
    end
  end
  load_hold = ROW_LOAD_HOLD;
  seq_run(1'b0, 40000, "T2 ranks 10 to 32 in one queue");
  load_hold = 0;
  show_intervals("T2");

  // The first offset starts from an idle engine
  for (int s = 1; s < seq_entry.size(); s++) begin
    rank = m2l_lib::hdr_rank(seq_entry[s]);
    void'(check_exact_intervals(s, s, mac_cycles(rank), "T2"));
    if (seq_boundary(s) != mac_cycles(rank))
      fail("specification, Pair interval",
           $sformatf("T2: first pair of offset %0d (rank %0d after rank %0d) %0d cycles after the pair before, %0d expected",
                     s, rank, m2l_lib::hdr_rank(seq_entry[s - 1]), seq_boundary(s), mac_cycles(rank)));
  end
endtask

// Hold res_ready low for the given cycles once the given number of beats of
// pair p have been taken. The count is read just after the rising edge at
// which the monitor takes a beat, so that the result sink lowers res_ready
// at the next falling edge, before another beat can go.
task automatic hold_results_at_beat(int p, int beats, int length);
  longint limit;
  limit = cycle + 20000;
  forever begin
    @(posedge core_clk);
    #0.01;
    if (exp_queue.size() != 0 && exp_queue[0] == p && res_beat_index >= beats) break;
    if (m2l_lib::pr_done_cycle[p] >= 0 || cycle >= limit) break;
  end
  if (m2l_lib::pr_done_cycle[p] >= 0 || cycle >= limit) begin
    fail("testbench", $sformatf("T3: pair %0d passed beat %0d before res_ready could be lowered", p, beats));
    return;
  end
  res_low_until = cycle + length;
  while (cycle < res_low_until) @(negedge core_clk);
endtask

// T3: at rank 10 the last beats of pair p wait behind res_ready while pair
// p + 1 runs as far as the result FIFO lets it and pair p + 2 is weighted.
// Pairs p and p + 2 share a target ID slot of the output formatter, so every
// beat is checked for its target ID as well as its data.
task automatic review_results_wait();
  int o, previous, taken_before, pairs_before, checked_before;
  longint stalls_before;
  int ranks [2];
  int counts [2];
  int burst [11];
  int taken_at_end, most;
  longint limit;
  int hold_beats [$];
  int hold_lengths [$];
  $display("T3: rank 10 with res_ready low from beat 8 to 31 of a pair for 40 to 300 cycles, across U(p+1),");
  $display("T3: then rank 11; target ID and data of every beat against the model, no beat lost or repeated");
  use_case("ranks");
  seq_clear();
  previous = -1;
  ranks = '{10, 11};
  counts = '{10, 5};
  foreach (ranks[r]) begin
    o = case_offset_of_rank(ranks[r]);
    if (o < 0) begin
      fail("testbench", $sformatf("case ranks has no offset of rank %0d", ranks[r]));
      return;
    end
    seq_offset(m2l_lib::case_base_entry + o, 1'b0);
    for (int k = 0; k < counts[r]; k++) begin
      previous = case_pair_distinct(o, k, previous);
      seq_pair(previous);
    end
  end

  // Give every pair its own target ID, with the parities mixed
  foreach (seq_pairs[n]) m2l_lib::pr_tid[seq_pairs[n]] = 16'hA500 ^ 16'(n * 16'h0111);

  hold_beats = '{16, 20, 24, 28, 31, 24, 30, 8, 26, 28, 12};
  hold_lengths = '{60, 100, 150, 200, 300, 40, 80, 120, 250, 150, 90};
  taken_before = results_taken;
  pairs_before = pairs_taken;
  checked_before = tid_checked;
  stalls_before = res_stall_cycles;
  seq_queue(1'b0);
  start_loader();
  fork
    foreach (hold_beats[n]) hold_results_at_beat(seq_pairs[n + 1], hold_beats[n], hold_lengths[n]);
    wait_done(30000, "T3 results behind res_ready at ranks 10 and 11");

    // Count the beats of the next pair that leave in the 16 cycles after
    // each held pair, which are those that U(p+1) wrote during the hold
    foreach (hold_beats[n]) begin
      limit = cycle + 20000;
      while (m2l_lib::pr_done_cycle[seq_pairs[n + 1]] < 0 && cycle < limit) @(negedge core_clk);
      taken_at_end = results_taken;
      core_cycles(16);
      burst[n] = results_taken - taken_at_end;
    end
  join
  show_intervals("T3");
  most = 0;
  foreach (hold_beats[n]) begin
    $display("T3: pair %0d held at beat %0d for %0d cycles, then %0d beats of pair %0d in the next 16 cycles", n + 1,
             hold_beats[n], hold_lengths[n], burst[n], n + 2);
    if (burst[n] > most) most = burst[n];
  end
  if (most < 16)
    fail("testbench", $sformatf("T3: at most %0d beats of pair p + 1 were waiting when pair p ended, 16 expected after its first two U passes",
                                most));
  $display("T3: %0d beats taken with target ID and data checked, %0d cycles with a beat held back, %0d pairs",
           tid_checked - checked_before, res_stall_cycles - stalls_before, pairs_taken - pairs_before);
  if (results_taken - taken_before != 32 * seq_pairs.size() || pairs_taken - pairs_before != seq_pairs.size() ||
      tid_checked - checked_before != 32 * seq_pairs.size())
    fail("interface specification, Result port",
         $sformatf("T3: %0d beats in %0d pairs taken and %0d target IDs checked, %0d in %0d expected",
                   results_taken - taken_before, pairs_taken - pairs_before, tid_checked - checked_before,
                   32 * seq_pairs.size(), seq_pairs.size()));
  if (res_stall_cycles == stalls_before) fail("testbench", "T3: res_ready never held a beat back");
endtask

//--------------------------------------------------------------------------
// Forward-off control as the east neighbour sees it

typedef struct packed {
  longint       cycle;
  logic [8:0]   beat;
  logic         tag;
  logic [255:0] data;
} stream_beat_t;

bit watch_stream = 1'b0;
stream_beat_t west_seen [$];
stream_beat_t east_seen [$];
longint watch_req_cycle = -1;
longint watch_ack_cycle = -1;

// Record arrivals, departures and the edges that first see ctl_req and ctl_ack of a write to CONTROL
always @(posedge core_clk) begin
  if (watch_stream && core_rst_n === 1'b1) begin
    if (fac_in_valid === 1'b1) west_seen.push_back('{cycle, fac_in_beat, fac_in_tag, fac_in_data});
    if (fac_out_valid === 1'b1) east_seen.push_back('{cycle, fac_out_beat, fac_out_tag, fac_out_data});
    if (watch_req_cycle < 0 && ctl_req === 1'b1 && ctl_we === 1'b1 && ctl_addr === REG_CONTROL)
      watch_req_cycle = cycle;
    if (watch_req_cycle >= 0 && watch_ack_cycle < 0 && ctl_ack === 1'b1) watch_ack_cycle = cycle;
  end
end

function automatic void watch_start();
  west_seen.delete();
  east_seen.delete();
  watch_req_cycle = -1;
  watch_ack_cycle = -1;
  watch_stream = 1'b1;
endfunction

// Match every beat that left to the beat that arrived three cycles before;
// left[n] tells whether arrival n left. Returns 0 on a mismatch.
function automatic bit match_departures(string what, output bit left [$]);
  int n;
  bit good;
  left.delete();
  foreach (west_seen[k]) left.push_back(1'b0);
  n = 0;
  good = 1'b1;
  foreach (east_seen[k]) begin
    while (n < west_seen.size() && west_seen[n].cycle < east_seen[k].cycle - 3) n++;
    if (n >= west_seen.size() || west_seen[n].cycle != east_seen[k].cycle - 3) begin
      fail("interface specification, Factor stream",
           $sformatf("%s: beat %0d left at cycle %0d with no beat arriving 3 cycles before", what,
                     east_seen[k].beat, east_seen[k].cycle));
      good = 1'b0;
      continue;
    end
    if (east_seen[k].beat !== west_seen[n].beat || east_seen[k].tag !== west_seen[n].tag ||
        east_seen[k].data !== west_seen[n].data) begin
      fail("interface specification, Factor stream",
           $sformatf("%s: beat %0d left 3 cycles after beat %0d arrived", what, east_seen[k].beat,
                     west_seen[n].beat));
      good = 1'b0;
    end
    left[n] = 1'b1;
    n++;
  end
  return good;
endfunction

// Check that every beat since watch_start left three cycles after it arrived
function automatic void check_all_forwarded(string what);
  bit left [$];
  int missing;
  void'(match_departures(what, left));
  missing = 0;
  foreach (left[n]) if (!left[n]) missing++;
  $display("%s: %0d beats arrived, %0d left, each 3 cycles after it arrived", what, west_seen.size(),
           east_seen.size());
  if (missing != 0 || west_seen.size() == 0)
    fail("interface specification, Factor stream",
         $sformatf("%s: %0d of %0d beats not forwarded with FWD_OFF at 0", what, missing, west_seen.size()));
endfunction

// Check a continuous stream across one write of FWD_OFF against the take-effect
// rule, and the load that the east neighbour receives
function automatic void check_switch_view(bit new_off, string what);
  bit left [$];
  int switches, switch_at, req_at, ack_at, headers;
  if (watch_req_cycle < 0 || watch_ack_cycle < 0) begin
    fail("testbench", $sformatf("%s: write to CONTROL not seen during the load", what));
    return;
  end
  void'(match_departures(what, left));

  // Check that the stream covers the transfer without a gap
  for (int n = 1; n < west_seen.size(); n++)
    if (west_seen[n].cycle != west_seen[n - 1].cycle + 1)
      fail("testbench", $sformatf("%s: gap in the stream at cycle %0d", what, west_seen[n].cycle));
  if (west_seen.size() == 0 || west_seen[0].cycle >= watch_req_cycle - 2 ||
      west_seen[west_seen.size() - 1].cycle <= watch_ack_cycle + 2)
    fail("testbench", $sformatf("%s: the stream does not span the control transfer", what));

  switches = 0;
  switch_at = -1;
  req_at = -1;
  ack_at = -1;
  foreach (left[n]) begin
    if (req_at < 0 && west_seen[n].cycle >= watch_req_cycle) req_at = n;
    if (ack_at < 0 && west_seen[n].cycle >= watch_ack_cycle) ack_at = n;
    if (west_seen[n].cycle < watch_req_cycle && left[n] != new_off)
      fail("interface specification, Forward-off control",
           $sformatf("%s: beat %0d arrived %0d cycles before ctl_req rose and did not follow the old FWD_OFF",
                     what, west_seen[n].beat, watch_req_cycle - west_seen[n].cycle));
    if (west_seen[n].cycle >= watch_ack_cycle && left[n] == new_off)
      fail("interface specification, Forward-off control",
           $sformatf("%s: beat %0d arrived %0d cycles after ctl_ack rose and did not follow the new FWD_OFF",
                     what, west_seen[n].beat, west_seen[n].cycle - watch_ack_cycle));
    if (n > 0 && left[n] != left[n - 1]) begin
      switches++;
      if (switch_at < 0) switch_at = n;
    end
  end
  $display("%s: %0d beats, ctl_req seen at beat %0d, ctl_ack at beat %0d, switch at beat %0d, %0d beats left",
           what, west_seen.size(), req_at, ack_at, switch_at, east_seen.size());
  if (switches != 1)
    fail("interface specification, Forward-off control",
         $sformatf("%s: the stream switched %0d times, once expected", what, switches));

  // Check the load that the east neighbour receives
  headers = 0;
  foreach (east_seen[k]) if (east_seen[k].beat == 9'd262) headers++;
  if (new_off) begin
    if (east_seen.size() == 0 || headers != 0 || left[0] != 1'b1)
      fail("interface specification, Forward-off control",
           $sformatf("%s: the neighbour got %0d beats with %0d headers, a load cut before its header expected",
                     what, east_seen.size(), headers));
  end else begin
    if (east_seen.size() == 0 || east_seen.size() >= m2l_lib::NBEATS ||
        east_seen[east_seen.size() - 1].beat != 9'd262 || headers != 1)
      fail("interface specification, Forward-off control",
           $sformatf("%s: the neighbour got %0d beats with %0d headers, a short load closed by its header expected",
                     what, east_seen.size(), headers));
  end
endfunction

// Load entry e into buffer tag and write FWD_OFF after the given number of beats
task automatic switch_in_load(int e, bit tag, bit value, int after, string what);
  watch_start();
  fork
    load_now(e, tag);
    begin
      while (west_seen.size() < after) @(negedge core_clk);
      ctl_write(REG_CONTROL, 32'(value));
    end
  join
  core_cycles(4);
  watch_stream = 1'b0;
  check_switch_view(value, what);
endtask

// E1: both buffers loaded with FWD_OFF at 1, and pairs on them bit-exact,
// since the bank writes take their beats from the west and centre stages
task automatic review_loads_forward_off();
  logic [31:0] beats_before, errors_before;
  longint held_before, left_before;
  int loads;
  $display("E1: FWD_OFF set while idle, a load of each buffer with two pairs on each, bit-exact, then cleared while idle");
  ctl_write(REG_CONTROL, 32'h1);
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)", "FWD_OFF set while idle");
  ctl_read(REG_BEATS, beats_before);
  ctl_read(REG_ERROR, errors_before);
  held_before = fwd_held;
  left_before = fwd_checked;

  // Rewrite the value that FWD_OFF holds in mid-load, which changes nothing
  seq_clear();
  m2l_lib::load_case("rank32");
  seq_case(2);
  m2l_lib::load_case("rank16");
  seq_case(2);
  seq_queue(1'b0);
  start_loader();
  while (!stream_busy) @(negedge core_clk);
  core_cycles(100);
  ctl_write(REG_CONTROL, 32'h1);
  wait_done(20000, "E1 loads with FWD_OFF at 1");
  loads = seq_entry.size();
  expect_reg(REG_BEATS, beats_before + loads * m2l_lib::NBEATS, 32'hFFFF_FFFF,
             "interface specification, Forward-off control", "BEATS after loads with FWD_OFF at 1");
  expect_reg(REG_ERROR, errors_before, 32'hFFFF_FFFF, "interface specification, Forward-off control",
             "ERROR after loads with FWD_OFF at 1");
  $display("E1: %0d loads, %0d beats held back, %0d forwarded", loads, fwd_held - held_before,
           fwd_checked - left_before);
  if (fwd_held - held_before != loads * m2l_lib::NBEATS || fwd_checked != left_before)
    fail("interface specification, Forward-off control",
         $sformatf("E1: %0d beats held back and %0d forwarded, %0d and none expected", fwd_held - held_before,
                   fwd_checked - left_before, loads * m2l_lib::NBEATS));

  // Clear while idle, then write 0 again in mid-load
  ctl_write(REG_CONTROL, 32'h0);
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)", "FWD_OFF cleared while idle");
  watch_start();
  seq_clear();
  seq_case(1);
  seq_queue(1'b1);
  start_loader();
  while (!stream_busy) @(negedge core_clk);
  core_cycles(100);
  ctl_write(REG_CONTROL, 32'h0);
  wait_done(20000, "E1 loads after FWD_OFF was cleared");
  watch_stream = 1'b0;
  check_all_forwarded("E1 loads after FWD_OFF was cleared");
endtask

// E2: FWD_OFF set and cleared in mid-load, at eight phases of the transfer
task automatic review_switch_in_load();
  int o, p;
  bit tag, value;
  string action;
  $display("E2: FWD_OFF set and cleared in mid-load on a continuous stream, with a last-use pair on each load, bit-exact");
  m2l_lib::load_case("rank32");
  for (int point = 0; point < 8; point++) begin
    o = point % m2l_lib::case_offsets;
    tag = point[1];
    value = !point[0];
    action = value ? "set" : "cleared";
    switch_in_load(m2l_lib::case_base_entry + o, tag, value, 40 + 3 * point,
                   $sformatf("E2 %s in a load of buffer %0d", action, tag));
    p = m2l_lib::copy_pair(case_pair_of(o, point));
    m2l_lib::pr_tag[p] = tag;
    m2l_lib::pr_last[p] = 1'b1;
    queue_job(p);
    wait_done(5000, $sformatf("E2 pair on load %0d", point));
  end

  // Check the latency again after the last clear
  watch_start();
  o = 0;
  load_now(m2l_lib::case_base_entry + o, 1'b0);
  core_cycles(4);
  watch_stream = 1'b0;
  check_all_forwarded("E2 load after FWD_OFF was cleared");
  p = m2l_lib::copy_pair(case_pair_of(o, 0));
  m2l_lib::pr_tag[p] = 1'b0;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  wait_done(5000, "E2 pair after FWD_OFF was cleared");
endtask

//--------------------------------------------------------------------------
// control: the register map

task automatic test_control();
  logic [31:0] data, scratch, table_word, status;
  logic [11:0] addr;
  logic [11:0] probes [$];
  logic [11:0] read_only [$];
  int a, b, c, p, injected, outcome, prev_outcome, flips;
  int beats_expected, pairs_before;
  power_on_reset();

  // Values after reset
  for (int n = 0; n < 32; n++) probes.push_back(12'(n));
  probes.push_back(12'h020);
  probes.push_back(12'h040);
  probes.push_back(12'h080);
  probes.push_back(12'h100);
  probes.push_back(12'h200);
  probes.push_back(12'h400);
  probes.push_back(12'h800);
  probes.push_back(12'hFFF);
  foreach (probes[n])
    expect_reg(probes[n], reset_value(probes[n]), 32'hFFFF_FFFF, "interface specification, Register map",
               "after reset");
  $display("reset values checked");

  // SCRATCH
  for (int n = 0; n < 32; n++) begin
    ctl_write(REG_SCRATCH, 32'h1 << n);
    expect_reg(REG_SCRATCH, 32'h1 << n, 32'hFFFF_FFFF, "interface specification, Register map", "SCRATCH walking one");
  end
  for (int n = 0; n < 8; n++) begin
    data = (n < 4) ? (n[0] ? 32'hA5A5_5A5A : 32'hFFFF_FFFF) : m2l_lib::rand32(m2l_lib::RNG_STIM);
    if (n == 2) data = 32'h0;
    ctl_write(REG_SCRATCH, data);
    expect_reg(REG_SCRATCH, data, 32'hFFFF_FFFF, "interface specification, Register map", "SCRATCH pattern");
  end
  scratch = 32'h3C5A_96E1;
  ctl_write(REG_SCRATCH, scratch);

  // Writes to read-only and unmapped addresses
  read_only = '{REG_ID, REG_STATUS, REG_FORMAT, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
                REG_SHIFT0, REG_SHIFT1, 12'h007, 12'h00B, 12'h00C, 12'h00F,
                12'h014, 12'h01F, 12'h103, 12'h802, 12'h204, 12'hFFF, 12'h00D, 12'h015, 12'h105,
                12'h805};
  foreach (read_only[n]) ctl_write(read_only[n], 32'hFFFF_FFFF);
  ctl_write(REG_ERROR, 32'hFFFF_FFFF);
  ctl_write(REG_CLEAR, 32'hFFFF_FFFF);
  foreach (probes[n])
    expect_reg(probes[n], (probes[n] == REG_SCRATCH) ? scratch : reset_value(probes[n]), 32'hFFFF_FFFF,
               "interface specification, Register map", "after writes to read-only and unmapped addresses");
  $display("read-only and unmapped writes checked");
  check_control_register();
  check_format_register();

  // Offset table while a load fills and after it
  a = m2l_lib::new_random_offset(7);
  b = m2l_lib::new_random_offset(27);
  load_now(a, 1'b0);
  core_cycles(30);
  expect_table(0, a, 2'd2, 1'b0, 1'b0, 263, "buffer 0 loaded");
  expect_reg(REG_TABLE1, 0, 32'hFFFF_FFFF, "interface specification, Register map", "TABLE1 before any load");
  expect_reg(REG_SHIFT1, 0, 32'hFFFF_FFFF, "interface specification, Register map", "SHIFT1 before any load");
  expect_reg(REG_STATUS, 32'h2, 32'h1FFF, "interface specification, Register map", "STATUS with buffer 0 ready");
  expect_reg(REG_BEATS, 263, 32'hFFFF_FFFF, "interface specification, Register map", "BEATS after one load");

  // Three pairs wait for buffer 1, which is still free. The queue has room,
  // so it must take a beat at least every second cycle.
  res_hold_low = 1'b1;
  chg_stall_max = 0;
  for (int k = 0; k < 3; k++) begin
    p = m2l_lib::new_random_pair(b);
    m2l_lib::pr_tag[p] = 1'b1;
    queue_job(p);
  end
  while (chg_jobs.size() != 0 || chg_busy) @(negedge core_clk);
  if (chg_stall_max > 1)
    fail("interface specification, Charge port", $sformatf("chg_ready low for %0d cycles with room in the queue",
                                             chg_stall_max));
  core_cycles(10);
  expect_reg(REG_STATUS, 32'h302, 32'h1FFF, "interface specification, Register map", "STATUS with three pairs queued");

  // Table of buffer 1 in the middle of its load
  loads_issued[1]++;
  fork
    send_load(b, 1'b1, 1'b0);
  join_none
  core_cycles(60);
  ctl_read(REG_TABLE1, table_word);
  if (table_word[1:0] !== 2'd1 || table_word[2] !== 1'b0 || table_word[12:4] == 0 ||
      table_word[12:4] >= 263 || table_word[31:13] !== 0)
    fail("interface specification, Factor buffers rule 1", $sformatf("TABLE1 in mid-load reads %h", table_word));
  expect_reg(REG_SHIFT1, 0, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 1", "SHIFT1 in mid-load");
  while (stream_busy) @(negedge core_clk);
  core_cycles(400);

  // Results wait behind res_ready. Pair 0 holds the MAC array and pairs 1
  // and 2 are weighted ahead of it, so no descriptor is left in the queue.
  ctl_read(REG_STATUS, status);
  if (status[3:0] !== 4'b1110 || status[12] !== 1'b1 || status[4] !== 1'b1 || status[11:8] !== 4'd0)
    fail("interface specification, Register map", $sformatf("STATUS with results held reads %h", status));
  expect_reg(REG_PAIRS, 0, 32'hFFFF_FFFF, "interface specification, Register map", "PAIRS before any beat is taken");
  expect_table(1, b, 2'd3, 1'b0, 1'b0, 263, "buffer 1 in use");
  res_hold_low = 1'b0;
  wait_done(10000, "three pairs on buffer 1");
  expect_reg(REG_PAIRS, 3, 32'hFFFF_FFFF, "interface specification, Register map", "PAIRS after three pairs");
  expect_reg(REG_STATUS, 32'hE, 32'h1FFF, "interface specification, Register map", "STATUS when idle");

  // Last use of buffer 1: freed, retired, load values kept
  p = m2l_lib::new_random_pair(b);
  m2l_lib::pr_tag[p] = 1'b1;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  wait_done(5000, "last use of buffer 1");
  expect_table(1, b, 2'd0, 1'b0, 1'b1, 263, "buffer 1 freed");
  expect_reg(REG_SHIFT1, m2l_lib::hdr_shift_reg(b), 32'hFFFF_FFFF, "interface specification, Register map", "SHIFT1 kept after free");
  expect_reg(REG_PAIRS, 4, 32'hFFFF_FFFF, "interface specification, Register map", "PAIRS after four pairs");

  // Retired while in use, then ready again after the next load
  res_hold_low = 1'b1;
  p = m2l_lib::new_random_pair(a);
  m2l_lib::pr_tag[p] = 1'b0;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  core_cycles(300);
  expect_table(0, a, 2'd3, 1'b0, 1'b1, 263, "buffer 0 in use by its last pair");
  res_hold_low = 1'b0;
  wait_done(5000, "last use of buffer 0");
  expect_table(0, a, 2'd0, 1'b0, 1'b1, 263, "buffer 0 freed");
  c = m2l_lib::new_random_offset(18);
  load_now(c, 1'b0);
  core_cycles(30);
  expect_table(0, c, 2'd2, 1'b0, 1'b0, 263, "buffer 0 reloaded");
  expect_reg(REG_SHIFT0, m2l_lib::hdr_shift_reg(c), 32'hFFFF_FFFF, "interface specification, Register map", "SHIFT0");
  beats_expected = 3 * 263;
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Register map", "BEATS after three loads");

  // ERROR: write 1 to clear
  stream_lock();
  stream_beat(5, 1'b0, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_beat(300, 1'b1, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_idle(1);
  stream_unlock();
  core_cycles(5);
  expect_reg(REG_ERROR, 32'h21, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "DROP0 and INDEX");
  expect_reg(REG_DROPS, 2, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS after two drops");
  ctl_write(REG_ERROR, 32'h20);
  expect_reg(REG_ERROR, 32'h01, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after clearing INDEX");
  ctl_write(REG_ERROR, 32'h0);
  expect_reg(REG_ERROR, 32'h01, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after writing 0");
  ctl_write(REG_ERROR, 32'hFFFF_FFFE);
  expect_reg(REG_ERROR, 32'h01, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after writing 1 to other bits");
  ctl_write(REG_ERROR, 32'h1);
  expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after clearing DROP0");

  // CLEAR of each counter
  pairs_before = pairs_taken;
  ctl_write(REG_CLEAR, 32'h1);
  expect_reg(REG_PAIRS, 0, 32'hFFFF_FFFF, "interface specification, Register map", "PAIRS after CLEAR bit 0");
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Register map", "BEATS after CLEAR bit 0");
  expect_reg(REG_DROPS, 2, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS after CLEAR bit 0");
  ctl_write(REG_CLEAR, 32'h2);
  expect_reg(REG_BEATS, 0, 32'hFFFF_FFFF, "interface specification, Register map", "BEATS after CLEAR bit 1");
  expect_reg(REG_DROPS, 2, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS after CLEAR bit 1");
  ctl_write(REG_CLEAR, 32'h4);
  expect_reg(REG_DROPS, 0, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS after CLEAR bit 2");
  expect_reg(REG_CLEAR, 0, 32'hFFFF_FFFF, "interface specification, Register map", "CLEAR reads 0");

  // Counters count again after a clear
  p = m2l_lib::new_random_pair(c);
  m2l_lib::pr_tag[p] = 1'b0;
  queue_job(p);
  wait_done(5000, "pair after CLEAR");
  expect_reg(REG_PAIRS, 1, 32'hFFFF_FFFF, "interface specification, Register map", "PAIRS counts after CLEAR");

  // A lone error beat at each cycle around a write 1 to clear
  prev_outcome = 0;
  flips = 0;
  for (int d = 0; d < 70; d += 2) begin
    fork
      ctl_write(REG_ERROR, 32'h20);
      begin
        while (ctl_req !== 1'b1) @(negedge core_clk);
        core_cycles(d);
        stream_lock();
        stream_beat(400, 1'b0, '0);
        stream_idle(1);
        stream_unlock();
      end
    join
    core_cycles(4);
    ctl_read(REG_ERROR, data);
    outcome = data[5];
    if (data[6:0] !== {1'b0, 1'(outcome), 5'b0})
      fail("interface specification, Register map (ERROR)", $sformatf("ERROR reads %h during the clear sweep", data));
    if (outcome != prev_outcome) flips++;
    prev_outcome = outcome;
    ctl_write(REG_ERROR, 32'h20);
  end
  if (flips != 1)
    fail("interface specification, Register map (ERROR)", $sformatf("clear sweep: INDEX changed outcome %0d times", flips));
  expect_reg(REG_DROPS, 35, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS after the clear sweep");

  // Requests held high long after ctl_ack
  held_clear_during_load();
  held_error_clear();

  // Free buffer 0 for the end of the test
  p = m2l_lib::new_random_pair(c);
  m2l_lib::pr_tag[p] = 1'b0;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  wait_done(5000, "last use of buffer 0");
  expect_reg(REG_STATUS, 32'h0, 32'h1FFF, "interface specification, Register map", "STATUS at the end");

  forward_off_in_scan_mode();

  // FORMAT after a core reset of minimum length
  core_reset_now(8);
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, "interface specification, Register map (FORMAT)",
             "after a core reset");
  expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "interface specification, Register map", "ID after a core reset");
endtask

// Value of a register after reset, before any load or write
function automatic logic [31:0] reset_value(logic [11:0] addr);
  if (addr == REG_ID) return ID_VALUE;
  if (addr == REG_FORMAT) return FORMAT_VALUE;
  return 32'h0;
endfunction

// FORMAT: 1 for the bank word format of release 3.0, read-only
task automatic check_format_register();
  logic [31:0] value;
  logic [11:0] aliases [$];
  string rule;
  rule = "interface specification, Register map (FORMAT)";
  aliases = '{12'h00E, 12'h016, 12'h026, 12'h046, 12'h086, 12'h106, 12'h206, 12'h406, 12'h806};
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, rule, "before any write");
  for (int n = -1; n < 32; n++) begin
    value = (n < 0) ? 32'h0 : (32'h1 << n);
    ctl_write(REG_FORMAT, value);
    expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, rule, $sformatf("after writing %h", value));
  end
  ctl_write(REG_FORMAT, 32'hFFFF_FFFE);
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, rule, "after writing all ones but bit 0");
  foreach (aliases[n]) begin
    ctl_write(aliases[n], 32'hFFFF_FFFF);
    expect_reg(aliases[n], 32'h0, 32'hFFFF_FFFF, "interface specification, Register map",
               "unmapped address next to FORMAT");
  end
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, rule, "after writes to unmapped addresses");
  expect_reg(REG_SCRATCH, 32'h3C5A_96E1, 32'hFFFF_FFFF, rule, "SCRATCH after writes to FORMAT");
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "CONTROL after writes to FORMAT");
  $display("FORMAT checked");
endtask

// CONTROL: FWD_OFF in bit 0, bits 31..1 read 0 and ignore writes
task automatic check_control_register();
  logic [31:0] value;
  logic [11:0] aliases [$];
  string rule;
  rule = "interface specification, Register map (CONTROL)";
  aliases = '{12'h00D, 12'h015, 12'h025, 12'h045, 12'h085, 12'h105, 12'h205, 12'h405, 12'h805};
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after reset");
  ctl_write(REG_CONTROL, 32'h1);
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing 1");
  ctl_write(REG_CONTROL, 32'h1);
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing 1 again");
  ctl_write(REG_CONTROL, 32'h0);
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after writing 0");
  ctl_write(REG_CONTROL, 32'hFFFF_FFFF);
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing all ones");
  foreach (aliases[n])
    expect_reg(aliases[n], 32'h0, 32'hFFFF_FFFF, "interface specification, Register map",
               "unmapped address with FWD_OFF at 1");
  ctl_write(REG_CONTROL, 32'hFFFF_FFFE);
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after writing all ones but bit 0");

  // Each upper bit alone, with bit 0 alternating
  for (int n = 1; n < 32; n++) begin
    value = (32'h1 << n) | 32'(n % 2);
    ctl_write(REG_CONTROL, value);
    expect_reg(REG_CONTROL, 32'(n % 2), 32'hFFFF_FFFF, rule, $sformatf("after writing %h", value));
  end
  ctl_write(REG_CONTROL, 32'h0);
  expect_reg(REG_SCRATCH, 32'h3C5A_96E1, 32'hFFFF_FFFF, rule, "SCRATCH after writes to CONTROL");
  $display("CONTROL checked");
endtask

// FWD_OFF with scan_mode at 1. Keep scan_en at 0 so that the engine runs
// as in func mode, and assert no reset, which scan_mode would pass straight through.
task automatic forward_off_in_scan_mode();
  longint held_before, left_before;
  $display("FWD_OFF at 1 with scan_mode at 1 and scan_en at 0: every beat forwarded, pairs bit-exact");
  ctl_write(REG_CONTROL, 32'h1);
  core_cycles(4);
  scan_mode = 1'b1;
  left_before = fwd_checked;
  held_before = fwd_held;
  watch_start();
  make_sequence(2, 1, 0);
  seq_run(1'b0, 10000, "loads in scan mode with FWD_OFF at 1");
  watch_stream = 1'b0;
  check_all_forwarded("loads in scan mode with FWD_OFF at 1");
  if (fwd_held != held_before)
    fail("interface specification, Forward-off control", "beats held back while scan_mode was 1");

  // Return to func mode, where the east stage stops again
  scan_mode = 1'b0;
  make_sequence(2, 1, 0);
  seq_run(1'b1, 10000, "loads after scan mode with FWD_OFF at 1");
  $display("scan mode: %0d beats forwarded with scan_mode at 1, %0d held back after it", fwd_checked - left_before,
           fwd_held - held_before);
  if (fwd_held - held_before != 2 * m2l_lib::NBEATS)
    fail("interface specification, Forward-off control",
         $sformatf("%0d beats held back after scan mode, %0d expected", fwd_held - held_before,
                   2 * m2l_lib::NBEATS));
  ctl_write(REG_CONTROL, 32'h0);
endtask

// Clear BEATS with ctl_req held for 80 cfg cycles after ctl_ack, while a
// whole load of buffer 1 is accepted. Every beat of the load comes after the
// acknowledge, so a clear that is carried out again loses some of them.
task automatic held_clear_during_load();
  int e, p;
  realtime load_end;
  e = m2l_lib::new_random_offset(9);
  ctl_hold_cycles = 80;
  fork
    ctl_write(REG_CLEAR, 32'h2);
    begin
      while (ctl_req !== 1'b1) @(negedge core_clk);
      while (ctl_ack !== 1'b1) @(negedge core_clk);
      load_now(e, 1'b1);
      load_end = $realtime;
      if (ctl_req !== 1'b1)
        fail("testbench", "held ctl_req fell before the load ended");
    end
  join
  ctl_hold_cycles = 0;
  $display("CLEAR of BEATS held for 80 cfg cycles, load ended %0.1f ns before ctl_req fell",
           ctl_ack_seen_time + 80 * CFG_PERIOD_NS - load_end);
  core_cycles(30);
  expect_table(1, e, 2'd2, 1'b0, 1'b0, 263, "buffer 1 loaded under a held CLEAR");
  expect_reg(REG_BEATS, 263, 32'hFFFF_FFFF, "interface specification, Control port",
             "BEATS after a load under a held CLEAR");

  // Free buffer 1 again
  p = m2l_lib::new_random_pair(e);
  m2l_lib::pr_tag[p] = 1'b1;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  wait_done(5000, "last use of the load under a held CLEAR");
endtask

// Clear INDEX with ctl_req held for 60 cfg cycles after ctl_ack, and raise
// INDEX again a few cycles after the acknowledge
task automatic held_error_clear();
  logic [31:0] drops;
  ctl_read(REG_DROPS, drops);
  ctl_hold_cycles = 60;
  fork
    ctl_write(REG_ERROR, ERR_INDEX);
    begin
      while (ctl_req !== 1'b1) @(negedge core_clk);
      while (ctl_ack !== 1'b1) @(negedge core_clk);
      core_cycles(4);
      stream_lock();
      stream_beat(400, 1'b0, '0);
      stream_idle(1);
      stream_unlock();
    end
  join
  ctl_hold_cycles = 0;
  expect_reg(REG_ERROR, ERR_INDEX, 32'hFFFF_FFFF, "interface specification, Control port",
             "INDEX raised after the acknowledge of a held clear");
  expect_reg(REG_DROPS, drops + 1, 32'hFFFF_FFFF, "interface specification, Control port",
             "DROPS after a held clear of INDEX");
  ctl_write(REG_ERROR, ERR_INDEX);
endtask

// Load entry e into buffer t now, outside a plan
task automatic load_now(int e, bit t);
  loads_issued[t]++;
  send_load(e, t, 1'b0);
endtask

task automatic expect_table(int t, int e, logic [1:0] state, bit short_load, bit retired, int count,
                            string what);
  logic [31:0] want;
  want = '0;
  want[1:0] = state;
  want[2] = short_load;
  want[3] = retired;
  want[12:4] = 9'(count);
  want[31:16] = 16'(m2l_lib::hdr_code(e));
  expect_reg(t ? REG_TABLE1 : REG_TABLE0, want, 32'hFFFF_FFFF, "interface specification, Register map (TABLE0, TABLE1)", what);
endtask

//--------------------------------------------------------------------------
// errors: every error of the interface

task automatic test_errors();
  int a, b, c, d, e, f, p, k, missing;
  int beats_expected, drops_expected;
  logic [255:0] saved;
  power_on_reset();
  beats_expected = 0;
  drops_expected = 0;

  // Clean loads first, so that later short loads have known contents
  a = m2l_lib::new_random_offset(8);
  b = m2l_lib::new_random_offset(12);
  load_now(a, 1'b0);
  beats_expected += 263;
  core_cycles(30);
  expect_table(0, a, 2'd2, 1'b0, 1'b0, 263, "buffer 0 loaded");

  // DROP0: a beat for a READY buffer
  stream_lock();
  stream_beat(5, 1'b0, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_idle(1);
  stream_unlock();
  drops_expected++;
  core_cycles(5);
  expect_reg(REG_ERROR, ERR_DROP0, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 2", "beat for a READY buffer");
  expect_reg(REG_DROPS, drops_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 2", "DROPS");
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 2", "BEATS");
  expect_table(0, a, 2'd2, 1'b0, 1'b0, 263, "buffer 0 after a dropped beat");
  ctl_write(REG_ERROR, ERR_DROP0);

  // DROP1: beats for an IN_USE buffer
  load_now(b, 1'b1);
  beats_expected += 263;
  res_hold_low = 1'b1;
  p = m2l_lib::new_random_pair(b); m2l_lib::pr_tag[p] = 1; queue_job(p);
  core_cycles(200);
  expect_table(1, b, 2'd3, 1'b0, 1'b0, 263, "buffer 1 in use");
  stream_lock();
  stream_beat(262, 1'b1, m2l_lib::make_header(16'h1234, 3, 1, 1, 1, 1'b0));
  stream_beat(m2l_lib::vt_beat(m2l_lib::hdr_rank(b), 0, 0), 1'b1, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_idle(1);
  stream_unlock();
  drops_expected += 2;
  core_cycles(5);
  expect_reg(REG_ERROR, ERR_DROP1, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 2", "beats for an IN_USE buffer");
  expect_table(1, b, 2'd3, 1'b0, 1'b0, 263, "buffer 1 after dropped beats");
  p = m2l_lib::new_random_pair(b); m2l_lib::pr_tag[p] = 1; m2l_lib::pr_last[p] = 1; queue_job(p);
  p = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p] = 0; m2l_lib::pr_last[p] = 1; queue_job(p);
  res_hold_low = 1'b0;
  wait_done(5000, "pairs around dropped beats");
  expect_reg(REG_DROPS, drops_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 2", "DROPS");
  ctl_write(REG_ERROR, ERR_DROP1);

  // SHORT0: a load with a missing bank beat still runs and frees
  c = m2l_lib::new_random_offset(6);
  d = m2l_lib::lib_alloc();
  missing = m2l_lib::vt_beat(m2l_lib::hdr_rank(c), 0, 0);
  for (int n = 0; n < m2l_lib::NBEATS; n++) m2l_lib::lib_beat[m2l_lib::NBEATS*d + n] = m2l_lib::lib_beat[m2l_lib::NBEATS*c + n];
  m2l_lib::lib_beat[m2l_lib::NBEATS*d + missing] = m2l_lib::lib_beat[m2l_lib::NBEATS*a + missing];
  loads_issued[0]++;
  stream_lock();
  make_order(1'b0, 16);
  for (int n = 0; n < m2l_lib::NBEATS; n++)
    if (order[n] != missing) stream_beat(order[n], 1'b0, m2l_lib::lib_beat[m2l_lib::NBEATS*c + order[n]]);
    else stream_idle(1);
  stream_idle(1);
  stream_unlock();
  beats_expected += 262;
  core_cycles(30);
  expect_table(0, c, 2'd2, 1'b1, 1'b0, 262, "short load of buffer 0");
  expect_reg(REG_ERROR, ERR_SHORT0, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 4", "load with a missing beat");
  p = m2l_lib::new_random_pair(d); m2l_lib::pr_tag[p] = 0; m2l_lib::pr_last[p] = 1; queue_job(p);
  wait_done(5000, "pair on a short load");
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Register map", "BEATS");
  ctl_write(REG_ERROR, ERR_SHORT0);

  // SPACING and SHORT1: two scale beats 10 cycles apart
  e = m2l_lib::new_random_offset(10);
  f = m2l_lib::lib_alloc();
  for (int n = 0; n < m2l_lib::NBEATS; n++) m2l_lib::lib_beat[m2l_lib::NBEATS*f + n] = m2l_lib::lib_beat[m2l_lib::NBEATS*e + n];
  m2l_lib::lib_beat[m2l_lib::NBEATS*f + 258] = m2l_lib::lib_beat[m2l_lib::NBEATS*b + 258];
  for (int n = 0; n < 256; n++) order[n] = n;
  loads_issued[1]++;
  stream_lock();
  k = 0;
  for (int n = 0; n < 262; n++) begin
    case (n)
      20: stream_beat(256, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 256]);
      30: stream_beat(258, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 258]);
      46: stream_beat(257, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 257]);
      62: stream_beat(259, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 259]);
      78: stream_beat(260, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 260]);
      94: stream_beat(261, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 261]);
      default: begin
        stream_beat(k, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + k]);
        k++;
      end
    endcase
  end
  stream_beat(262, 1'b1, m2l_lib::lib_beat[m2l_lib::NBEATS*e + 262]);
  stream_idle(1);
  stream_unlock();
  beats_expected += 262;
  drops_expected += 1;
  core_cycles(30);
  expect_table(1, e, 2'd2, 1'b1, 1'b0, 263, "load with a spacing error");
  expect_reg(REG_ERROR, ERR_SPACING | ERR_SHORT1, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 3",
             "scale beats 10 cycles apart");
  expect_reg(REG_DROPS, drops_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 3", "DROPS");
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 3", "BEATS");
  p = m2l_lib::new_random_pair(f); m2l_lib::pr_tag[p] = 1; m2l_lib::pr_last[p] = 1; queue_job(p);
  wait_done(5000, "pair on a load with a spacing error");
  ctl_write(REG_ERROR, ERR_SPACING | ERR_SHORT1);

  // INDEX: beats 263 and 511 for a FREE buffer
  stream_lock();
  stream_beat(263, 1'b0, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_beat(511, 1'b0, m2l_lib::rand256(m2l_lib::RNG_STIM));
  stream_idle(1);
  stream_unlock();
  drops_expected += 2;
  core_cycles(5);
  expect_reg(REG_ERROR, ERR_INDEX, 32'hFFFF_FFFF, "interface specification, Factor stream", "beat index 263 and 511");
  expect_reg(REG_DROPS, drops_expected, 32'hFFFF_FFFF, "interface specification, Factor stream", "DROPS");
  expect_table(0, c, 2'd0, 1'b1, 1'b1, 262, "buffer 0 after invalid beats");
  ctl_write(REG_ERROR, ERR_INDEX);

  // A load of 520 beats: the count stops at 511 and the load is short
  a = m2l_lib::new_random_offset(15);
  loads_issued[0]++;
  stream_lock();
  make_order(1'b0, 16);
  for (int n = 0; n < 262; n++) stream_beat(order[n], 1'b0, m2l_lib::lib_beat[m2l_lib::NBEATS*a + order[n]]);
  for (int n = 0; n < 257; n++) stream_beat(n % 256, 1'b0, m2l_lib::lib_beat[m2l_lib::NBEATS*a + n % 256]);
  stream_idle(20);
  stream_beat(262, 1'b0, m2l_lib::lib_beat[m2l_lib::NBEATS*a + 262]);
  stream_idle(1);
  stream_unlock();
  beats_expected += 520;
  core_cycles(30);
  expect_table(0, a, 2'd2, 1'b1, 1'b0, 511, "load of 520 beats");
  expect_reg(REG_ERROR, ERR_SHORT0, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 4", "load of 520 beats");
  expect_reg(REG_BEATS, beats_expected, 32'hFFFF_FFFF, "interface specification, Factor buffers rule 1", "BEATS");
  ctl_write(REG_ERROR, ERR_SHORT0);

  // FRAME: a beat outside a vector, and a new vector inside one
  p = m2l_lib::pair_alloc(m2l_lib::KIND_STRAY);
  queue_job(p);
  while (chg_jobs.size() != 0 || chg_busy) @(negedge core_clk);
  core_cycles(5);
  expect_reg(REG_ERROR, ERR_FRAME, 32'hFFFF_FFFF, "interface specification, Charge port", "beat outside a vector");
  expect_reg(REG_STATUS, 32'h2, 32'h1FFF, "interface specification, Charge port", "STATUS after a stray beat");
  ctl_write(REG_ERROR, ERR_FRAME);
  p = m2l_lib::new_random_pair(a);
  m2l_lib::pr_kind[p] = m2l_lib::KIND_PARTIAL;
  m2l_lib::pr_nbeats[p] = 9;
  m2l_lib::pr_tag[p] = 1'b0;
  m2l_lib::pr_last[p] = 1'b1;
  queue_job(p);
  p = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p] = 0; queue_job(p);
  p = m2l_lib::new_random_pair(a);
  m2l_lib::pr_kind[p] = m2l_lib::KIND_PARTIAL;
  m2l_lib::pr_nbeats[p] = 1;
  m2l_lib::pr_tag[p] = 1'b1;
  queue_job(p);
  p = m2l_lib::new_random_pair(a); m2l_lib::pr_tag[p] = 0; m2l_lib::pr_last[p] = 1; queue_job(p);
  wait_done(5000, "vectors after framing errors");
  expect_reg(REG_ERROR, ERR_FRAME, 32'hFFFF_FFFF, "interface specification, Charge port", "new vector inside a vector");
  ctl_write(REG_ERROR, ERR_FRAME);
  expect_reg(REG_ERROR, 0, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after clearing all");
  expect_reg(REG_DROPS, drops_expected, 32'hFFFF_FFFF, "interface specification, Register map", "DROPS at the end");

  // The engine keeps working
  seq_clear();
  for (int s = 0; s < 4; s++) begin
    e = m2l_lib::new_random_offset(m2l_lib::rand_range(m2l_lib::RNG_STIM, 1, 32));
    seq_offset(e, 1'b0);
    for (int k = 0; k < 2; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
  seq_run(1'b0, 10000, "traffic after errors");
  expect_reg(REG_ERROR, 0, 32'hFFFF_FFFF, "interface specification, Register map (ERROR)", "after clean traffic");
endtask

//--------------------------------------------------------------------------
// resets

// Registers after a core reset
task automatic expect_core_cleared(string what);
  logic [11:0] regs [$];
  regs = '{REG_STATUS, REG_ERROR, REG_SCRATCH, REG_CONTROL, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
           REG_SHIFT0, REG_SHIFT1};
  foreach (regs[n]) expect_reg(regs[n], 0, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
  expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, "interface specification, Register map (FORMAT)", what);
endtask

// Build a short sequence of fresh offsets
task automatic make_sequence(int offsets, int pairs, int rank);
  int e;
  seq_clear();
  for (int s = 0; s < offsets; s++) begin
    e = m2l_lib::new_random_offset(rank > 0 ? rank : m2l_lib::rand_range(m2l_lib::RNG_STIM, 1, 32));
    seq_offset(e, 1'b0);
    for (int k = 0; k < pairs; k++) seq_pair(m2l_lib::new_random_pair(e));
  end
endtask

// Core reset in the middle of traffic, then the row restarts. The restart
// offers its first charge beat while reset is still asserted, so that it is
// waiting in the first cycle after reset ends.
task automatic core_reset_mid_traffic(string where);
  $display("core reset %s at %0.1f ns", where, $realtime);
  core_rst_n = 1'b0;
  flush_traffic();
  while (!loader_done) @(negedge core_clk);
  core_cycles(6);
  res_hold_low = 1'b0;
  make_sequence(3, 2, 0);
  traffic_abort = 1'b0;
  seq_queue(1'b0);
  core_cycles(3);
  core_rst_n = 1'b1;
  core_cycles(4);
  start_loader();
  wait_done(15000, {"restart after core reset ", where});
  expect_reg(REG_PAIRS, 6, 32'hFFFF_FFFF, "interface specification, Core reset alone", "PAIRS after the restart");
endtask

int sweep_value = 0;

// One control access with a reset asserted d core cycles after ctl_req
// rises. kind: 0 core reset, 1 cfg reset, 2 both.
task automatic reset_sweep_point(int kind, bit we, int d, output int outcome);
  logic [31:0] rdata, after1, after2, old_value, value;
  realtime t_fall, t_rise;
  bit seen_before, seen_after, aborted;
  sweep_value++;
  value = 32'hC0DE_0000 | 32'(sweep_value);
  old_value = 32'h0A0A_0000 | 32'(sweep_value);
  ctl_write(REG_SCRATCH, old_value);
  ctl_bounded = 1'b0;
  fork
    ctl_access(we, we ? REG_SCRATCH : REG_ID, value, rdata);
    begin
      while (ctl_req !== 1'b1) @(negedge core_clk);
      core_cycles(d);
      t_fall = $realtime;
      if (kind != 1) core_rst_n = 1'b0;
      if (kind != 0) begin
        cfg_rst_n = 1'b0;
        ctl_req = 1'b0;
      end
      fork
        if (kind != 1) begin
          core_cycles(8);
          core_rst_n = 1'b1;
        end
        if (kind != 0) begin
          cfg_cycles(8);
          cfg_rst_n = 1'b1;
        end
      join
      t_rise = $realtime;
    end
  join
  ctl_bounded = 1'b1;
  aborted = ctl_aborted;
  seen_before = ctl_ack_was_seen && ctl_ack_seen_time < t_fall;
  seen_after = ctl_ack_was_seen && ctl_ack_seen_time > t_rise + 3 * CFG_PERIOD_NS;

  // Read in the first cfg cycle after the reset, and again later
  if (kind != 0) begin
    ctl_bounded = 1'b0;
    ctl_immediate = 1'b1;
  end
  ctl_read(REG_SCRATCH, after1);
  ctl_bounded = 1'b1;
  if (kind != 0 && ctl_rise_cycles > 24)
    fail("interface specification, Config reset alone",
         $sformatf("first request after cfg reset took %0d cycles", ctl_rise_cycles));
  cfg_cycles(40);
  ctl_read(REG_SCRATCH, after2);
  if (after2 !== after1)
    fail("interface specification, Resets", $sformatf("SCRATCH changed from %h to %h after the reset (d=%0d)",
                                        after1, after2, d));
  outcome = (after1 === value) ? 1 : 0;

  if (!we) begin
    if (!aborted && rdata !== ID_VALUE)
      fail("interface specification, Resets", $sformatf("read of ID returned %h with reset kind %0d at d=%0d",
                                          rdata, kind, d));
    if (kind == 1 && after1 !== old_value)
      fail("interface specification, Config reset alone",
           $sformatf("SCRATCH %h after cfg reset, %h expected", after1, old_value));
    if (kind != 1 && after1 !== 0)
      fail("interface specification, Core reset alone", $sformatf("SCRATCH %h after core reset", after1));
    return;
  end

  case (kind)
    0: begin
      if (aborted)
        fail("interface specification, Core reset alone", $sformatf("held request not served (d=%0d)", d));
      else if (seen_before && after1 !== 0)
        fail("interface specification, Core reset alone",
             $sformatf("write acknowledged before reset: SCRATCH %h, 0 expected (d=%0d)", after1, d));
      else if (seen_after && after1 !== value)
        fail("interface specification, Core reset alone",
             $sformatf("held write not done after reset: SCRATCH %h, %h expected (d=%0d)", after1,
                       value, d));
      else if (after1 !== 0 && after1 !== value)
        fail("interface specification, Core reset alone", $sformatf("SCRATCH %h (d=%0d)", after1, d));
    end
    1: begin
      if (seen_before && after1 !== value)
        fail("interface specification, Config reset alone",
             $sformatf("acknowledged write lost: SCRATCH %h, %h expected (d=%0d)", after1, value, d));
      else if (after1 !== old_value && after1 !== value)
        fail("interface specification, Config reset alone", $sformatf("SCRATCH %h (d=%0d)", after1, d));
    end
    default: begin
      if (after1 !== 0 && after1 !== value)
        fail("interface specification, Resets", $sformatf("SCRATCH %h after both resets (d=%0d)", after1, d));
    end
  endcase
endtask

// Time of the last rising edge of core_clk
realtime core_rise_time = 0;
always @(posedge core_clk) core_rise_time = $realtime;

// Phase of core_clk at this moment, in eighths of its period
function automatic int core_phase_eighth();
  int eighth;
  eighth = int'($floor(($realtime - core_rise_time) * 8.0 / period_ns));
  return (eighth < 0) ? 0 : (eighth > 7) ? 7 : eighth;
endfunction

// Traffic with FWD_OFF at 1 across a cfg reset alone, which keeps it
task automatic forward_off_cfg_reset();
  logic [31:0] data;
  longint left_before, held_before;
  $display("cfg reset alone in mid-load with FWD_OFF at 1 at %0.1f ns", $realtime);
  ctl_write(REG_CONTROL, 32'h1);
  left_before = fwd_checked;
  held_before = fwd_held;
  make_sequence(2, 2, 0);
  seq_queue(1'b0);
  start_loader();
  while (!stream_busy) @(negedge core_clk);
  core_cycles(60);
  cfg_reset_now(8);
  wait_done(15000, "traffic with FWD_OFF at 1 across a cfg reset");
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Config reset alone",
             "CONTROL after a cfg reset in mid-load");
  if (fwd_checked != left_before || fwd_held - held_before != 2 * m2l_lib::NBEATS)
    fail("interface specification, Config reset alone",
         $sformatf("with FWD_OFF at 1 across a cfg reset: %0d beats forwarded and %0d held back, none and %0d expected",
                   fwd_checked - left_before, fwd_held - held_before, 2 * m2l_lib::NBEATS));

  // Cut a write of 0 with a cfg reset in mid-load, then read which value holds
  make_sequence(1, 1, 0);
  seq_queue(1'b1);
  start_loader();
  while (!stream_busy) @(negedge core_clk);
  core_cycles(30);
  fork
    ctl_write(REG_CONTROL, 32'h0);
    begin
      while (ctl_req !== 1'b1) @(negedge cfg_clk);
      cfg_cycles(2);
      cfg_rst_n = 1'b0;
      ctl_req = 1'b0;
      cfg_cycles(8);
      cfg_rst_n = 1'b1;
    end
  join
  ctl_bounded = 1'b0;
  ctl_read(REG_CONTROL, data);
  ctl_bounded = 1'b1;
  $display("write of 0 to CONTROL cut by a cfg reset: CONTROL reads %h", data);
  if (data !== 32'h0 && data !== 32'h1)
    fail("interface specification, Config reset alone", $sformatf("CONTROL reads %h after a cut write", data));
  wait_done(15000, "traffic across a cut write of CONTROL");
endtask

// Core reset alone in mid-load with FWD_OFF at 1, and a read of CONTROL
// raised in the first cycle after it
task automatic forward_off_core_reset();
  logic [31:0] data;
  longint left_before;
  int loads_before;

  // Raise a write of CONTROL in core reset, to be carried out when it ends
  core_rst_n = 1'b0;
  ctl_bounded = 1'b0;
  fork
    ctl_write(REG_CONTROL, 32'h1);
    begin
      core_cycles(40);
      core_rst_n = 1'b1;
    end
  join
  ctl_bounded = 1'b1;
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Core reset alone",
             "write of CONTROL held through core reset");

  make_sequence(3, 2, 32);
  seq_queue(1'b0);
  start_loader();
  loads_before = stream_load_count;
  while (stream_load_count == loads_before) @(negedge core_clk);
  while (!stream_busy) @(negedge core_clk);
  core_cycles(90);
  $display("core reset alone in mid-load with FWD_OFF at 1 at %0.1f ns", $realtime);
  core_rst_n = 1'b0;
  flush_traffic();
  while (!loader_done) @(negedge core_clk);
  core_cycles(8);
  core_rst_n = 1'b1;
  ctl_immediate = 1'b1;
  ctl_read(REG_CONTROL, data);
  traffic_abort = 1'b0;
  if (data !== 32'h0)
    fail("interface specification, Core reset alone", $sformatf("CONTROL reads %h in the first access after a core reset", data));

  // Check that beats are forwarded again
  left_before = fwd_checked;
  make_sequence(2, 2, 0);
  seq_run(1'b0, 15000, "restart after a core reset with FWD_OFF at 1");
  $display("after the core reset: %0d beats forwarded", fwd_checked - left_before);
  if (fwd_checked - left_before != 2 * m2l_lib::NBEATS)
    fail("interface specification, Core reset alone",
         $sformatf("%0d beats forwarded after a core reset with FWD_OFF at 1, %0d expected",
                   fwd_checked - left_before, 2 * m2l_lib::NBEATS));
endtask

// Write SCRATCH with ctl_req high before cfg_rst_n rises, and count the
// rising edges of cfg_clk from the release until ctl_ack is high. The release
// comes offset eighths of a core period after a core_clk edge, always in the
// low half of cfg_clk, so that it never meets a rising edge. Odd offsets
// raise ctl_req together with the reset, even ones at the release.
task automatic cfg_release_point(int offset, output int edges, output realtime lag);
  logic [31:0] value;
  while (ctl_busy) @(negedge cfg_clk);
  ctl_busy = 1'b1;
  value = 32'h5EED_0000 | 32'(offset);
  @(negedge cfg_clk);
  cfg_rst_n = 1'b0;
  ctl_addr = REG_SCRATCH;
  ctl_we = 1'b1;
  ctl_wdata = value;
  if (offset % 2 == 1) ctl_req = 1'b1;
  cfg_cycles(8);

  // Release at the chosen phase of core_clk
  @(posedge core_clk);
  #(offset * period_ns / 8.0);
  ctl_req = 1'b1;
  cfg_rst_n = 1'b1;

  // Sample ctl_ack in the middle of each cfg cycle
  edges = 0;
  lag = 0;
  while (edges < 24) begin
    @(posedge cfg_clk);
    edges++;
    if (edges == 5) lag = $realtime - core_rise_time;
    @(negedge cfg_clk);
    if (ctl_ack === 1'b1) break;
  end
  $display("cfg release at %0d/8 of a core period: core_clk %0.3f ns into its cycle at cfg_clk edge 5, ctl_ack at edge %0d",
           offset, lag, edges);
  if (ctl_ack !== 1'b1)
    fail("interface specification, Config reset alone",
         $sformatf("no ctl_ack within 24 cfg cycles of the release (release phase %0d/8)", offset));
  else if (edges < 8)
    fail("interface specification, Config reset alone",
         $sformatf("ctl_ack rose at cfg_clk edge %0d after cfg_rst_n rose, not before the eighth (release phase %0d/8)",
                   edges, offset));

  // Finish the access and check that the write took effect
  ctl_req = 1'b0;
  repeat (12) if (ctl_ack === 1'b1) @(negedge cfg_clk);
  if (ctl_ack !== 1'b0)
    fail("interface specification, Control port",
         $sformatf("ctl_ack did not fall within 12 cfg cycles after a cfg reset (release phase %0d/8)", offset));
  ctl_busy = 1'b0;
  expect_reg(REG_SCRATCH, value, 32'hFFFF_FFFF, "interface specification, Config reset alone",
             "write raised before the end of a cfg reset");
endtask

// A vector that a reset will cut off
function automatic int copy_pair_for_reset();
  int p;
  p = m2l_lib::copy_pair(seq_pairs[0]);
  m2l_lib::pr_tag[p] = 1'b1;
  queue_job(p);
  return p;
endfunction

task automatic test_resets();
  int span, outcome, ones, loads_before, extra, edges, earliest, latest, eighth, waited;
  logic [7:0] searched, covered;
  logic [31:0] data;
  realtime t0, t_req, lag;
  string names [3];
  power_on_reset();
  ctl_write(REG_SCRATCH, 32'h5555_AAAA);

  // Core reset alone in mid-load
  make_sequence(4, 2, 32);
  seq_queue(1'b0);
  start_loader();
  while (!(loads_issued[1] == 1 && stream_busy && cycle > 0)) @(negedge core_clk);
  core_cycles(130);
  core_reset_mid_traffic("in mid-load");
  ctl_write(REG_SCRATCH, 32'h1234_5678);

  // Core reset alone in mid-vector, with no load on the stream
  make_sequence(3, 2, 20);
  seq_queue(1'b1);
  start_loader();
  loads_before = stream_load_count;
  while (!loader_done && stream_load_count < loads_before + 2) @(negedge core_clk);
  while (stream_busy) @(negedge core_clk);
  extra = copy_pair_for_reset();
  while (!(chg_current == extra && chg_pos == 7)) @(negedge core_clk);
  core_reset_mid_traffic("in mid-vector");

  // Core reset alone while results wait behind res_ready
  make_sequence(2, 3, 8);
  res_hold_low = 1'b1;
  seq_queue(1'b0);
  start_loader();
  while (!loader_done) @(negedge core_clk);
  core_cycles(300);
  core_reset_mid_traffic("with results waiting");

  // Registers after a core reset
  ctl_write(REG_SCRATCH, 32'h0F0F_F0F0);
  ctl_write(REG_CONTROL, 32'h1);
  core_cycles(3);
  core_reset_now(8);
  expect_core_cleared("after a core reset of 8 cycles");

  // A request raised in core reset is held until it ends
  core_rst_n = 1'b0;
  ctl_bounded = 1'b0;
  t0 = $realtime;
  fork
    ctl_write(REG_SCRATCH, 32'h7777_1111);
    begin
      core_cycles(40);
      core_rst_n = 1'b1;
    end
  join
  ctl_bounded = 1'b1;
  if (ctl_ack_seen_time < t0 + 40 * period_ns)
    fail("interface specification, Core reset alone", "ctl_ack rose while the core was in reset");
  expect_reg(REG_SCRATCH, 32'h7777_1111, 32'hFFFF_FFFF, "interface specification, Core reset alone",
             "write held through core reset");

  // Config reset alone in mid-transfer, with traffic running
  make_sequence(3, 2, 0);
  seq_queue(1'b0);
  start_loader();
  ctl_write(REG_SCRATCH, 32'h2468_ACE0);
  fork
    ctl_write(REG_SCRATCH, 32'h1357_9BDF);
    begin
      while (ctl_req !== 1'b1) @(negedge cfg_clk);
      cfg_cycles(2);
      cfg_rst_n = 1'b0;
      ctl_req = 1'b0;
      cfg_cycles(8);
      cfg_rst_n = 1'b1;
    end
  join
  ctl_bounded = 1'b0;
  ctl_read(REG_SCRATCH, data);
  ctl_bounded = 1'b1;
  if (data !== 32'h2468_ACE0 && data !== 32'h1357_9BDF)
    fail("interface specification, Config reset alone", $sformatf("SCRATCH %h after cfg reset", data));
  wait_done(15000, "traffic across a cfg reset");
  expect_reg(REG_PAIRS, 6, 32'hFFFF_FFFF, "interface specification, Config reset alone", "PAIRS kept by cfg reset");
  expect_reg(REG_BEATS, 3 * 263, 32'hFFFF_FFFF, "interface specification, Config reset alone", "BEATS kept by cfg reset");

  // Minimum lengths, alone and together
  ctl_write(REG_SCRATCH, 32'hABCD_0001);
  ctl_write(REG_CONTROL, 32'h1);
  cfg_reset_now(8);
  expect_reg(REG_SCRATCH, 32'hABCD_0001, 32'hFFFF_FFFF, "interface specification, Config reset alone",
             "SCRATCH after a cfg reset of 8 cycles");
  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Config reset alone",
             "CONTROL after a cfg reset of 8 cycles");
  expect_reg(REG_PAIRS, 6, 32'hFFFF_FFFF, "interface specification, Config reset alone", "PAIRS after a cfg reset");
  fork
    core_reset_now(8);
    cfg_reset_now(8);
  join
  expect_core_cleared("after both resets of 8 cycles");
  make_sequence(2, 2, 0);
  seq_run(1'b0, 10000, "traffic after both resets");

  // FWD_OFF across a cfg reset alone, then a core reset alone
  forward_off_cfg_reset();
  forward_off_core_reset();

  // Each reset in each core cycle of one control transfer
  t_req = $realtime;
  ctl_write(REG_SCRATCH, 32'h0);
  span = int'((ctl_rise_cycles + ctl_fall_cycles + 2) * CFG_PERIOD_NS / period_ns) + 2;
  $display("reset sweeps over %0d core cycles of a transfer", span);
  names = '{"core reset", "cfg reset", "both resets"};
  for (int kind = 0; kind < 3; kind++) begin
    for (int we = 1; we >= 0; we--) begin
      if (kind == 2 && we == 0) continue;
      ones = 0;
      for (int d = 0; d <= span; d++) begin
        reset_sweep_point(kind, we[0], d, outcome);
        ones += outcome;
      end
      if (we) $display("sweep of %s on a write: the write took effect at %0d of %0d points",
                       names[kind], ones, span + 1);
      else $display("sweep of %s on a read of ID: %0d points", names[kind], span + 1);
    end
  end

  // Earliest acknowledge after a cfg reset. Each point starts where core_clk
  // is in another eighth of its cycle at a cfg_clk edge. The two clocks reach
  // a new phase only by their slow drift, so the wait is capped at 4,000
  // cycles, and the phases at the edge that takes the request are counted.
  earliest = 1000;
  latest = 0;
  searched = '0;
  covered = '0;
  waited = 0;
  for (int point = 0; point < 8; point++) begin
    do begin
      @(posedge cfg_clk);
      eighth = core_phase_eighth();
      waited++;
    end while (searched[eighth] && waited < 4000);
    searched[eighth] = 1'b1;
    cfg_release_point(point, edges, lag);
    covered[int'($floor(lag * 8.0 / period_ns)) % 8] = 1'b1;
    if (edges < earliest) earliest = edges;
    if (edges > latest) latest = edges;
  end
  $display("ctl_ack after a cfg reset: cfg_clk edge %0d to %0d, core_clk in %0d of 8 phases at edge 5, %0d cycles of drift",
           earliest, latest, $countones(covered), waited);

  // Traffic still runs
  make_sequence(2, 2, 0);
  seq_run(1'b1, 10000, "traffic after the sweeps");
endtask

//--------------------------------------------------------------------------
// xcheck: known outputs after reset, for the four-state simulator

task automatic test_xcheck();
  logic [31:0] id;
  power_on_reset();
  core_cycles(50);
  ctl_read(REG_ID, id);
  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "design review R7, outputs known after reset", "CONTROL after reset");
  expect_reg(REG_FORMAT, FORMAT_VALUE, 32'hFFFF_FFFF, "interface specification, Register map (FORMAT)",
             "FORMAT after reset");
  make_sequence(2, 1, 0);
  seq_run(1'b0, 10000, "xcheck traffic");
  core_cycles(200);
endtask
