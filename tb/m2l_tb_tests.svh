// Test sequences

//--------------------------------------------------------------------------
// Load plan and completion

int plan_entry [$];
int plan_tag [$];
int plan_delay [$];
bit loader_done = 1'b1;
bit load_shuffle = 1'b0;
int stream_load_count = 0;

function automatic void plan_load(int e, bit tag, int delay);
  plan_entry.push_back(e);
  plan_tag.push_back(tag);
  plan_delay.push_back(delay);
endfunction

// Send the planned loads in order, each one once every earlier load of its
// buffer has been freed.
task automatic loader();
  int e, t, d;
  loader_done = 1'b0;
  while (plan_entry.size() != 0 && !traffic_abort) begin
    e = plan_entry.pop_front();
    t = plan_tag.pop_front();
    d = plan_delay.pop_front();
    while (free_seen[t] < loads_issued[t] && !traffic_abort) @(negedge core_clk);
    if (traffic_abort) break;
    if (d > 0) core_cycles(d);
    loads_issued[t]++;
    send_load(e, t, load_shuffle);
    stream_load_count++;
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
    plan_load(seq_entry[s], t, 0);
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

// Interval bounds of the plan with 16 lanes
function automatic int interval_bound(int rank);
  if (rank <= 16) return 200;
  if (rank <= 20) return 260;
  if (rank <= 24) return 270;
  if (rank <= 28) return 280;
  if (rank <= 31) return 290;
  return 4096 / LANES_TB;
endfunction

// Largest interval between consecutive pairs of offset s of the last sequence
function automatic int seq_interval(int s);
  int n, worst, p, q;
  n = 0;
  for (int r = 0; r < s; r++) n += seq_count[r];
  worst = -1;
  for (int k = 1; k < seq_count[s]; k++) begin
    p = seq_pairs[n + k - 1];
    q = seq_pairs[n + k];
    if (m2l_lib::pr_done_cycle[p] >= 0 && m2l_lib::pr_done_cycle[q] >= 0 && m2l_lib::pr_done_cycle[q] - m2l_lib::pr_done_cycle[p] > worst)
      worst = int'(m2l_lib::pr_done_cycle[q] - m2l_lib::pr_done_cycle[p]);
  end
  return worst;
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
    "idle":     return 20000;
    "ranks":    return 120000;
    "random":   return 200000;
    "resets":   return 300000;
    "control":  return 100000;
    "errors":   return 100000;
    "review":   return 150000;
    "xcheck":   return 20000;
    default:    return 10000;
  endcase
endfunction

task automatic run_test(string name);
  watchdog_ns = test_limit_ns(name);
  case (name)
    "workload": test_workload();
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

task automatic test_workload();
  logic [31:0] id;
  int offsets, first, last, worst, best, sum, gap;
  power_on_reset();
  ctl_read(REG_ID, id);
  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
  $display("FIGURE lanes %0d", id[7:0]);

  m2l_lib::load_case("rank32");
  offsets = 14;
  seq_clear();
  for (int s = 0; s < offsets; s++) begin
    seq_offset(m2l_lib::case_base_entry + s % m2l_lib::case_offsets, 1'b0);
    seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 0)));
    seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 1)));
  end
  seq_run(1'b0, 20000, "workload");

  // Steady state from the fourth pair to the last
  first = seq_pairs[3];
  last = seq_pairs[seq_pairs.size() - 1];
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
  $display("FIGURE pair_cycles %0d", worst);
  $display("FIGURE cycles %0d", worst);
  $display("FIGURE workload_start_ns %0.3f", m2l_lib::pr_done_time[first]);
  $display("FIGURE workload_end_ns %0.3f", m2l_lib::pr_done_time[last]);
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
  int interval, rank, rank20;
  string names [5];
  power_on_reset();

  // Reference against the model on every case
  names = '{"edges", "rank16", "rank20", "rank32", "random"};
  foreach (names[n]) begin
    m2l_lib::load_case(names[n]);
    check_case_reference();
  end

  m2l_lib::load_case("ranks");
  check_case_reference();
  seq_clear();
  seq_case(3);
  seq_run(1'b0, 40000, "ranks 1 to 32");
  for (int s = 0; s < seq_entry.size(); s++) begin
    rank = m2l_lib::hdr_rank(seq_entry[s]);
    interval = seq_interval(s);
    $display("rank %0d: interval %0d cycles, bound %0d", rank, interval, interval_bound(rank));
    if (interval < 0 || interval > interval_bound(rank))
      fail("specification, Lanes and schedule",
           $sformatf("rank %0d: %0d cycles between pairs, at most %0d", rank, interval,
                     interval_bound(rank)));
  end

  // Rank 20 with four pairs on one offset
  m2l_lib::load_case("rank20");
  seq_clear();
  seq_case(4);
  seq_run(1'b1, 10000, "rank 20");
  rank20 = seq_interval(0);
  $display("FIGURE rank20_pair_cycles %0d", rank20);
  if (rank20 < 0 || rank20 > interval_bound(20))
    fail("specification, Lanes and schedule", $sformatf("rank 20: %0d cycles", rank20));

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
  int a, b, c, d, e, p1, p2, rel, frees_before;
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
    expect_reg(probes[n], (probes[n] == REG_ID) ? ID_VALUE : 32'h0, 32'hFFFF_FFFF,
               "interface specification, Register map", "after reset");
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
  read_only = '{REG_ID, REG_STATUS, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
                REG_SHIFT0, REG_SHIFT1, 12'h005, 12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00F,
                12'h014, 12'h01F, 12'h103, 12'h802, 12'h204, 12'hFFF};
  foreach (read_only[n]) ctl_write(read_only[n], 32'hFFFF_FFFF);
  ctl_write(REG_ERROR, 32'hFFFF_FFFF);
  ctl_write(REG_CLEAR, 32'hFFFF_FFFF);
  foreach (probes[n])
    expect_reg(probes[n], (probes[n] == REG_ID) ? ID_VALUE : (probes[n] == REG_SCRATCH) ? scratch : 32'h0,
               32'hFFFF_FFFF, "interface specification, Register map", "after writes to read-only and unmapped addresses");
  $display("read-only and unmapped writes checked");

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

  // Results wait behind res_ready
  ctl_read(REG_STATUS, status);
  if (status[3:0] !== 4'b1110 || status[12] !== 1'b1 || status[4] !== 1'b1 ||
      status[11:8] > 3 || status[11:8] < 1)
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
  stream_beat(m2l_lib::vt_beat(0, 0), 1'b1, m2l_lib::rand256(m2l_lib::RNG_STIM));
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
  missing = m2l_lib::vt_beat(0, 0);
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
  regs = '{REG_STATUS, REG_ERROR, REG_SCRATCH, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
           REG_SHIFT0, REG_SHIFT1};
  foreach (regs[n]) expect_reg(regs[n], 0, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
  expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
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
  cfg_reset_now(8);
  expect_reg(REG_SCRATCH, 32'hABCD_0001, 32'hFFFF_FFFF, "interface specification, Config reset alone",
             "SCRATCH after a cfg reset of 8 cycles");
  expect_reg(REG_PAIRS, 6, 32'hFFFF_FFFF, "interface specification, Config reset alone", "PAIRS after a cfg reset");
  fork
    core_reset_now(8);
    cfg_reset_now(8);
  join
  expect_core_cleared("after both resets of 8 cycles");
  make_sequence(2, 2, 0);
  seq_run(1'b0, 10000, "traffic after both resets");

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
  make_sequence(2, 1, 0);
  seq_run(1'b0, 10000, "xcheck traffic");
  core_cycles(200);
endtask
