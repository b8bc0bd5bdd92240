diff --git a/design.json b/design.json
index 5b6b912..0d3b9ab 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=control",
       "+test=errors",
       "+test=resets",
-      "+test=xcheck"
+      "+test=xcheck",
+      "+test=workload_fwd_off"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/bilby_m2l.sv b/rtl/bilby_m2l.sv
index 2ddcbaa..46f7711 100644
--- a/rtl/bilby_m2l.sv
+++ b/rtl/bilby_m2l.sv
@@ -112,11 +112,14 @@ module bilby_m2l #(
   logic             evt_beat_written;
   logic             evt_beat_dropped;
   logic [5:0]       loader_err_set;
+  logic             fwd_off;
 
   m2l_factor_loader u_factor_loader (
     .clk              (clk),
     .rst_n            (rst_n),
     .test_en          (test_en),
+    .scan_mode        (scan_mode),
+    .fwd_off          (fwd_off),
     .phase            (phase),
     .fac_in_valid     (fac_in_valid),
     .fac_in_beat      (fac_in_beat),
@@ -521,7 +524,8 @@ module bilby_m2l #(
     .err_set          ({err_frame, loader_err_set}),
     .evt_pair_done    (evt_pair_done),
     .evt_beat_written (evt_beat_written),
-    .evt_beat_dropped (evt_beat_dropped)
+    .evt_beat_dropped (evt_beat_dropped),
+    .fwd_off          (fwd_off)
   );
 
 endmodule
diff --git a/rtl/m2l_control_port.sv b/rtl/m2l_control_port.sv
index 11de44b..e2de4ec 100644
--- a/rtl/m2l_control_port.sv
+++ b/rtl/m2l_control_port.sv
@@ -24,7 +24,8 @@ module m2l_control_port #(
   input  logic [6:0]       err_set,
   input  logic             evt_pair_done,
   input  logic             evt_beat_written,
-  input  logic             evt_beat_dropped
+  input  logic             evt_beat_dropped,
+  output logic             fwd_off
 );
 
   localparam logic [31:0] IDENTITY = 32'h4D32_4C00 + 32'(LANES);
@@ -33,6 +34,7 @@ module m2l_control_port #(
   localparam logic [11:0] ADDRESS_ERROR = 12'h002;
   localparam logic [11:0] ADDRESS_SCRATCH = 12'h003;
   localparam logic [11:0] ADDRESS_CLEAR = 12'h004;
+  localparam logic [11:0] ADDRESS_CONTROL = 12'h005;
   localparam logic [11:0] ADDRESS_PAIRS = 12'h008;
   localparam logic [11:0] ADDRESS_BEATS = 12'h009;
   localparam logic [11:0] ADDRESS_DROPS = 12'h00A;
@@ -212,6 +214,18 @@ module m2l_control_port #(
     else
       scratch <= hold_wdata;
 
+  // Control register, added in release 1.2: FWD_OFF in bit 0
+  // A plain register on core_clk with a synchronous reset, with no clock gate of its own
+  logic control_write;
+
+  assign control_write = write_access && hold_address == ADDRESS_CONTROL;
+
+  always_ff @(posedge core_clk)
+    if (!core_rst_n)
+      fwd_off <= 1'b0;
+    else if (control_write)
+      fwd_off <= hold_wdata[0];
+
   // Event counters, a clear wins over an event
   logic [2:0]       counter_clear;
   logic [2:0]       counter_event;
@@ -253,6 +267,7 @@ module m2l_control_port #(
       ADDRESS_STATUS: read_value = status;
       ADDRESS_ERROR: read_value = {25'd0, error};
       ADDRESS_SCRATCH: read_value = scratch;
+      ADDRESS_CONTROL: read_value = {31'd0, fwd_off};
       ADDRESS_PAIRS: read_value = counter[0];
       ADDRESS_BEATS: read_value = counter[1];
       ADDRESS_DROPS: read_value = counter[2];
diff --git a/rtl/m2l_factor_loader.sv b/rtl/m2l_factor_loader.sv
index 59a8885..c4c5a0b 100644
--- a/rtl/m2l_factor_loader.sv
+++ b/rtl/m2l_factor_loader.sv
@@ -4,6 +4,8 @@ module m2l_factor_loader (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             test_en,
+  input  logic             scan_mode,
+  input  logic             fwd_off,
   input  logic             phase,
   input  logic             fac_in_valid,
   input  logic [8:0]       fac_in_beat,
@@ -71,6 +73,11 @@ module m2l_factor_loader (
   logic [2:0]   staging_index;
   logic [255:0] staging_data;
 
+  // The east stage takes a beat unless forwarding is off, which scan mode overrides
+  logic east_take;
+
+  assign east_take = centre_valid && !(fwd_off && !scan_mode);
+
   // Forward valid bits
   always_ff @(posedge clk)
     if (!rst_n) begin
@@ -80,7 +87,7 @@ module m2l_factor_loader (
     end else begin
       west_valid <= fac_in_valid;
       centre_valid <= west_valid;
-      east_valid <= centre_valid;
+      east_valid <= east_take;
     end
 
   // Forward stages, each slice on its own gate
@@ -110,7 +117,7 @@ module m2l_factor_loader (
 
     m2l_clock_gate u_east_gate (
       .clk     (clk),
-      .en      (centre_valid),
+      .en      (east_take),
       .rst_n   (rst_n),
       .test_en (test_en),
       .gclk    (east_clock)
diff --git a/tb/m2l_tb_drivers.svh b/tb/m2l_tb_drivers.svh
index f25b4c1..ffa73df 100644
--- a/tb/m2l_tb_drivers.svh
+++ b/tb/m2l_tb_drivers.svh
@@ -361,6 +361,7 @@ localparam logic [11:0] REG_STATUS = 12'h001;
 localparam logic [11:0] REG_ERROR = 12'h002;
 localparam logic [11:0] REG_SCRATCH = 12'h003;
 localparam logic [11:0] REG_CLEAR = 12'h004;
+localparam logic [11:0] REG_CONTROL = 12'h005;
 localparam logic [11:0] REG_PAIRS = 12'h008;
 localparam logic [11:0] REG_BEATS = 12'h009;
 localparam logic [11:0] REG_DROPS = 12'h00A;
diff --git a/tb/m2l_tb_monitors.svh b/tb/m2l_tb_monitors.svh
index 5750549..cfd9a42 100644
--- a/tb/m2l_tb_monitors.svh
+++ b/tb/m2l_tb_monitors.svh
@@ -24,11 +24,22 @@ always @(negedge cfg_rst_n) begin
 end
 
 //--------------------------------------------------------------------------
-// Forward path: fac_out equals fac_in of three edges before
+// Forward path: fac_out equals fac_in of three edges before, unless FWD_OFF
+// holds the beat back
+
+// How a beat is to leave, decided when it arrives
+localparam logic [1:0] FWD_LEAVE = 2'd0;
+localparam logic [1:0] FWD_HELD = 2'd1;
+localparam logic [1:0] FWD_SWITCH = 2'd2;
+localparam logic [1:0] FWD_EITHER = 2'd3;
 
 typedef struct packed {
   logic         valid;
   logic         maybe;
+  logic [1:0]   mode;
+  logic         old_off;
+  logic         new_off;
+  int           window;
   logic [8:0]   beat;
   logic         tag;
   logic [255:0] data;
@@ -36,26 +47,200 @@ typedef struct packed {
 
 fwd_t fwd_pipe [3];
 longint fwd_checked = 0;
+longint fwd_held = 0;
+int fwd_switch_count = 0;
 
 initial for (int n = 0; n < 3; n++) fwd_pipe[n] = '0;
 
+// FWD_OFF as written at the control port
+// A write to CONTROL opens a window from the edge that first sees ctl_req
+// high to the one that first sees ctl_ack high. The beats that arrive in it
+// may switch from the old value to the new one once, in arrival order.
+bit fwd_off_model = 1'b0;
+bit fwd_off_known = 1'b1;
+bit fwd_window_open = 1'b0;
+bit fwd_old_off = 1'b0;
+bit fwd_old_known = 1'b1;
+bit fwd_new_off = 1'b0;
+bit fwd_switched = 1'b0;
+int fwd_window = 0;
+bit ctl_request_served = 1'b0;
+bit ctl_ack_prev = 1'b0;
+
+function automatic void open_forward_window(bit new_off);
+  fwd_window++;
+  fwd_window_open = 1'b1;
+  fwd_old_off = fwd_off_model;
+  fwd_old_known = fwd_off_known;
+  fwd_new_off = new_off;
+  fwd_switched = 1'b0;
+endfunction
+
+function automatic void track_control(bit in_reset);
+  bit control_write, control_read, ack_rose;
+  control_write = ctl_req === 1'b1 && ctl_we === 1'b1 && ctl_addr === REG_CONTROL;
+  control_read = ctl_req === 1'b1 && ctl_we === 1'b0 && ctl_addr === REG_CONTROL;
+  ack_rose = ctl_ack === 1'b1 && !ctl_ack_prev;
+  ctl_ack_prev = ctl_ack === 1'b1;
+
+  // Clear FWD_OFF in core reset, and keep a write held through it open,
+  // because the engine carries it out again
+  if (in_reset) begin
+    fwd_off_model = 1'b0;
+    fwd_off_known = 1'b1;
+    ctl_request_served = 1'b0;
+    if (!control_write) begin
+      fwd_window_open = 1'b0;
+    end else if (!fwd_window_open) begin
+      open_forward_window(ctl_wdata[0]);
+    end else begin
+      fwd_old_off = 1'b0;
+      fwd_old_known = 1'b1;
+      fwd_switched = 1'b0;
+    end
+    return;
+  end
+
+  // Forget FWD_OFF when a write is withdrawn before its acknowledge (cfg
+  // reset), since it may or may not have been carried out; a read settles it
+  if (ctl_req !== 1'b1) begin
+    if (fwd_window_open) fwd_off_known = 1'b0;
+    fwd_window_open = 1'b0;
+    ctl_request_served = 1'b0;
+    return;
+  end
+
+  if (control_write && !fwd_window_open && !ctl_request_served && ctl_ack !== 1'b1)
+    open_forward_window(ctl_wdata[0]);
+  if (!ack_rose || ctl_request_served) return;
+  ctl_request_served = 1'b1;
+
+  // Close the window
+  if (fwd_window_open) begin
+    fwd_window_open = 1'b0;
+    fwd_off_model = fwd_new_off;
+    fwd_off_known = 1'b1;
+    return;
+  end
+
+  // Compare every read of CONTROL
+  if (control_read && xcheck_armed && !skip_core_reset) begin
+    if (ctl_rdata[31:1] !== 31'd0 || $isunknown(ctl_rdata[0]))
+      fail("interface specification, Register map (CONTROL)", $sformatf("CONTROL reads %h", ctl_rdata));
+    else if (!fwd_off_known) begin
+      fwd_off_model = ctl_rdata[0];
+      fwd_off_known = 1'b1;
+    end else if (ctl_rdata[0] !== fwd_off_model)
+      fail("interface specification, Register map (CONTROL)",
+           $sformatf("CONTROL reads %h, FWD_OFF was written %0d", ctl_rdata, fwd_off_model));
+  end
+endfunction
+
+// Mode of a beat that arrives now
+function automatic void classify_arrival(inout fwd_t slot);
+  slot.old_off = fwd_old_off;
+  slot.new_off = fwd_new_off;
+  slot.window = fwd_window;
+  if (fwd_window_open) begin
+    if (!fwd_old_known) slot.mode = FWD_EITHER;
+    else if (fwd_old_off == fwd_new_off) slot.mode = fwd_new_off ? FWD_HELD : FWD_LEAVE;
+    else slot.mode = FWD_SWITCH;
+  end else if (!fwd_off_known) begin
+    slot.mode = FWD_EITHER;
+  end else begin
+    slot.mode = fwd_off_model ? FWD_HELD : FWD_LEAVE;
+  end
+endfunction
+
+// Last beat that left
+bit hold_known = 1'b0;
+logic [8:0]   hold_beat;
+logic         hold_tag;
+logic [255:0] hold_data;
+logic [8:0]   prev_out_beat;
+logic         prev_out_tag;
+logic [255:0] prev_out_data;
+
+function automatic void check_hold(string what);
+  logic [8:0] beat;
+  logic tag;
+  logic [255:0] data;
+  beat = hold_known ? hold_beat : prev_out_beat;
+  tag = hold_known ? hold_tag : prev_out_tag;
+  data = hold_known ? hold_data : prev_out_data;
+  if (fac_out_valid !== 1'b0)
+    fail("interface specification, Forward-off control", $sformatf("%s, but fac_out_valid is high (beat %0d)",
+                                                                  what, fac_out_beat));
+  else if (fac_out_beat !== beat || fac_out_tag !== tag || fac_out_data !== data)
+    fail("interface specification, Forward-off control",
+         $sformatf("%s, but fac_out does not hold the last beat that left: beat %0d/%0d tag %0d/%0d data %0s",
+                   what, fac_out_beat, beat, fac_out_tag, tag, (fac_out_data === data) ? "equal" : "differs"));
+endfunction
+
+function automatic void check_left(fwd_t want);
+  if (fac_out_valid !== 1'b1)
+    fail("interface specification, Factor stream", $sformatf("beat %0d tag %0d not forwarded after 3 cycles",
+                                                want.beat, want.tag));
+  else if (fac_out_beat !== want.beat || fac_out_tag !== want.tag || fac_out_data !== want.data)
+    fail("interface specification, Factor stream",
+         $sformatf("forwarded beat differs: beat %0d/%0d tag %0d/%0d data %0s", fac_out_beat,
+                   want.beat, fac_out_tag, want.tag,
+                   (fac_out_data === want.data) ? "equal" : "differs"));
+endfunction
+
 function automatic void check_forward(bit in_reset);
   fwd_t want;
+  int off;
+  bit left;
   want = fwd_pipe[2];
   // A register may clear as soon as reset arrives, so the beat due at the
   // edge that first sees reset is not required.
   if (in_reset) want.maybe = 1'b1;
+
+  // Resolve the beat's mode: 0 leaves, 1 held, 2 either
+  case (want.mode)
+    FWD_LEAVE: off = 0;
+    FWD_HELD: off = 1;
+    FWD_SWITCH: off = (want.window == fwd_window && fwd_switched) ? int'(want.new_off) : 2;
+    default: off = 2;
+  endcase
+  if (scan_mode === 1'b1) off = 0;
+
   if (xcheck_armed && !skip_core_reset) begin
     if (want.valid && !want.maybe) begin
-      fwd_checked++;
-      if (fac_out_valid !== 1'b1)
-        fail("interface specification, Factor stream", $sformatf("beat %0d tag %0d not forwarded after 3 cycles",
-                                                    want.beat, want.tag));
-      else if (fac_out_beat !== want.beat || fac_out_tag !== want.tag || fac_out_data !== want.data)
-        fail("interface specification, Factor stream",
-             $sformatf("forwarded beat differs: beat %0d/%0d tag %0d/%0d data %0s", fac_out_beat,
-                       want.beat, fac_out_tag, want.tag,
-                       (fac_out_data === want.data) ? "equal" : "differs"));
+      case (off)
+        0: begin
+          fwd_checked++;
+          if (want.mode == FWD_SWITCH && fac_out_valid !== 1'b1 && scan_mode !== 1'b1)
+            fail("interface specification, Forward-off control",
+                 $sformatf("beat %0d tag %0d held back after an earlier beat was forwarded under the new FWD_OFF",
+                           want.beat, want.tag));
+          else check_left(want);
+        end
+        1: begin
+          fwd_held++;
+          if (want.mode == FWD_SWITCH && fac_out_valid === 1'b1)
+            fail("interface specification, Forward-off control",
+                 $sformatf("beat %0d tag %0d forwarded after an earlier beat was held back under the new FWD_OFF",
+                           want.beat, want.tag));
+          else check_hold($sformatf("beat %0d tag %0d arrived with FWD_OFF at 1", want.beat, want.tag));
+        end
+        default: begin
+          // Take the first beat that follows the new value as the switch point
+          left = fac_out_valid === 1'b1;
+          if (left) begin
+            fwd_checked++;
+            check_left(want);
+          end else begin
+            fwd_held++;
+            check_hold($sformatf("beat %0d tag %0d held back", want.beat, want.tag));
+          end
+          if (want.mode == FWD_SWITCH && want.window == fwd_window && left == !want.new_off) begin
+            fwd_switched = 1'b1;
+            fwd_switch_count++;
+          end
+        end
+      endcase
     end else if (want.valid && want.maybe) begin
       if (fac_out_valid === 1'b1 && (fac_out_beat !== want.beat || fac_out_tag !== want.tag ||
                                      fac_out_data !== want.data))
@@ -63,8 +248,26 @@ function automatic void check_forward(bit in_reset);
     end else if (fac_out_valid !== 1'b0 && !in_reset) begin
       fail("interface specification, Factor stream",
            $sformatf("fac_out_valid high with no beat 3 cycles before (beat %0d)", fac_out_beat));
+    end else if (off == 1 && !in_reset && !want.maybe) begin
+      check_hold("no beat with FWD_OFF at 1");
     end
   end
+
+  // Last beat that left
+  if (in_reset) begin
+    hold_known = 1'b0;
+  end else if (fac_out_valid === 1'b1) begin
+    hold_known = 1'b1;
+    hold_beat = fac_out_beat;
+    hold_tag = fac_out_tag;
+    hold_data = fac_out_data;
+  end
+  prev_out_beat = fac_out_beat;
+  prev_out_tag = fac_out_tag;
+  prev_out_data = fac_out_data;
+
+  // Shift the path and take the beat that arrives now
+  track_control(in_reset);
   fwd_pipe[2] = fwd_pipe[1];
   fwd_pipe[1] = fwd_pipe[0];
   fwd_pipe[0].valid = (fac_in_valid === 1'b1) && !in_reset;
@@ -72,6 +275,7 @@ function automatic void check_forward(bit in_reset);
   fwd_pipe[0].beat = fac_in_beat;
   fwd_pipe[0].tag = fac_in_tag;
   fwd_pipe[0].data = fac_in_data;
+  classify_arrival(fwd_pipe[0]);
   if (in_reset) for (int n = 0; n < 3; n++) fwd_pipe[n] = '0;
 endfunction
 
diff --git a/tb/m2l_tb_tests.svh b/tb/m2l_tb_tests.svh
index ebb9363..73296f1 100644
--- a/tb/m2l_tb_tests.svh
+++ b/tb/m2l_tb_tests.svh
@@ -357,6 +357,9 @@ task automatic finish_test();
     if (free_seen[t] != free_expected[t])
       fail("interface specification, Factor buffers rule 7", $sformatf("res_free[%0d]: %0d pulses, %0d expected", t,
                                                  free_seen[t], free_expected[t]));
+  if (fwd_window != 0 || fwd_held != 0)
+    $display("forward-off: %0d writes to CONTROL, %0d beats held back, %0d switch points seen", fwd_window,
+             fwd_held, fwd_switch_count);
   $display("summary: %0d pairs checked, %0d result beats, %0d forwarded beats checked, %0d failures",
            pairs_taken, results_taken, fwd_checked, fail_count);
   if (fail_count == 0) $display("BENCH PASS");
@@ -375,6 +378,7 @@ end
 function automatic longint test_limit_ns(string name);
   case (name)
     "workload": return 40000;
+    "workload_fwd_off": return 40000;
     "idle":     return 20000;
     "ranks":    return 300000;
     "random":   return 200000;
@@ -391,6 +395,7 @@ task automatic run_test(string name);
   watchdog_ns = test_limit_ns(name);
   case (name)
     "workload": test_workload();
+    "workload_fwd_off": test_workload_fwd_off();
     "idle":     test_idle();
     "ranks":    test_ranks();
     "random":   test_random();
@@ -410,14 +415,10 @@ endtask
 //--------------------------------------------------------------------------
 // workload: sustained rank-32 traffic
 
-task automatic test_workload();
-  logic [31:0] id;
-  int offsets, first, last, worst, best, sum, gap;
-  power_on_reset();
-  ctl_read(REG_ID, id);
-  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
-  $display("FIGURE lanes %0d", id[7:0]);
-
+// Run fourteen rank-32 offsets with two pairs each, and measure the steady
+// state from the fourth pair to the last
+task automatic workload_traffic(string what, output int worst, output realtime start_ns, output realtime end_ns);
+  int offsets, best, sum, gap;
   m2l_lib::load_case("rank32");
   offsets = 14;
   seq_clear();
@@ -426,11 +427,8 @@ task automatic test_workload();
     seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 0)));
     seq_pair(m2l_lib::copy_pair(case_pair_of(s % m2l_lib::case_offsets, 1)));
   end
-  seq_run(1'b0, 20000, "workload");
+  seq_run(1'b0, 20000, what);
 
-  // Steady state from the fourth pair to the last
-  first = seq_pairs[3];
-  last = seq_pairs[seq_pairs.size() - 1];
   worst = 0;
   best = 1 << 30;
   sum = 0;
@@ -445,10 +443,66 @@ task automatic test_workload();
   end
   $display("pair intervals over %0d pairs: min %0d max %0d mean %0.2f", seq_pairs.size() - 4, best,
            worst, real'(sum) / (seq_pairs.size() - 4));
+  start_ns = m2l_lib::pr_done_time[seq_pairs[3]];
+  end_ns = m2l_lib::pr_done_time[seq_pairs[seq_pairs.size() - 1]];
+endtask
+
+task automatic test_workload();
+  logic [31:0] id;
+  int worst;
+  realtime start_ns, end_ns;
+  power_on_reset();
+  ctl_read(REG_ID, id);
+  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
+  $display("FIGURE lanes %0d", id[7:0]);
+
+  workload_traffic("workload", worst, start_ns, end_ns);
   $display("FIGURE pair_cycles %0d", worst);
   $display("FIGURE cycles %0d", worst);
-  $display("FIGURE workload_start_ns %0.3f", m2l_lib::pr_done_time[first]);
-  $display("FIGURE workload_end_ns %0.3f", m2l_lib::pr_done_time[last]);
+  $display("FIGURE workload_start_ns %0.3f", start_ns);
+  $display("FIGURE workload_end_ns %0.3f", end_ns);
+endtask
+
+//--------------------------------------------------------------------------
+// workload_fwd_off: the same traffic with the east stage stopped
+
+bit count_out_valid = 1'b0;
+longint out_valid_edges = 0;
+
+always @(posedge core_clk)
+  if (count_out_valid && fac_out_valid !== 1'b0) out_valid_edges++;
+
+task automatic test_workload_fwd_off();
+  logic [31:0] id;
+  int worst;
+  realtime start_ns, end_ns;
+  longint left_before, held_before;
+  power_on_reset();
+  ctl_read(REG_ID, id);
+  if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
+
+  // Stop the east stage before any traffic
+  ctl_write(REG_CONTROL, 32'h1);
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)",
+             "FWD_OFF before the workload");
+  left_before = fwd_checked;
+  held_before = fwd_held;
+  count_out_valid = 1'b1;
+
+  workload_traffic("workload with FWD_OFF at 1", worst, start_ns, end_ns);
+  count_out_valid = 1'b0;
+  $display("fac_out_valid high at %0d edges, %0d beats held back, %0d forwarded", out_valid_edges,
+           fwd_held - held_before, fwd_checked - left_before);
+  if (out_valid_edges != 0)
+    fail("interface specification, Forward-off control",
+         $sformatf("fac_out_valid high at %0d edges of the workload with FWD_OFF at 1", out_valid_edges));
+  if (fwd_held - held_before != 14 * m2l_lib::NBEATS || fwd_checked != left_before)
+    fail("interface specification, Forward-off control",
+         $sformatf("%0d beats held back and %0d forwarded, %0d and none expected", fwd_held - held_before,
+                   fwd_checked - left_before, 14 * m2l_lib::NBEATS));
+  $display("FIGURE fwd_off_pair_cycles %0d", worst);
+  $display("FIGURE workload_fwd_off_start_ns %0.3f", start_ns);
+  $display("FIGURE workload_fwd_off_end_ns %0.3f", end_ns);
 endtask
 
 //--------------------------------------------------------------------------
@@ -763,6 +817,12 @@ task automatic test_review();
   review_verdict("C4", failures_before);
   review_mixed_ranks();
   review_verdict("rank changes", failures_before);
+
+  // Forward-off control
+  review_loads_forward_off();
+  review_verdict("E1", failures_before);
+  review_switch_in_load();
+  review_verdict("E2", failures_before);
 endtask
 
 // Report the failures of one directed case and start counting the next
@@ -956,6 +1016,252 @@ task automatic review_mixed_ranks();
   show_intervals("rank changes");
 endtask
 
+//--------------------------------------------------------------------------
+// Forward-off control as the east neighbour sees it
+
+typedef struct packed {
+  longint       cycle;
+  logic [8:0]   beat;
+  logic         tag;
+  logic [255:0] data;
+} stream_beat_t;
+
+bit watch_stream = 1'b0;
+stream_beat_t west_seen [$];
+stream_beat_t east_seen [$];
+longint watch_req_cycle = -1;
+longint watch_ack_cycle = -1;
+
+// Record arrivals, departures and the edges that first see ctl_req and ctl_ack of a write to CONTROL
+always @(posedge core_clk) begin
+  if (watch_stream && core_rst_n === 1'b1) begin
+    if (fac_in_valid === 1'b1) west_seen.push_back('{cycle, fac_in_beat, fac_in_tag, fac_in_data});
+    if (fac_out_valid === 1'b1) east_seen.push_back('{cycle, fac_out_beat, fac_out_tag, fac_out_data});
+    if (watch_req_cycle < 0 && ctl_req === 1'b1 && ctl_we === 1'b1 && ctl_addr === REG_CONTROL)
+      watch_req_cycle = cycle;
+    if (watch_req_cycle >= 0 && watch_ack_cycle < 0 && ctl_ack === 1'b1) watch_ack_cycle = cycle;
+  end
+end
+
+function automatic void watch_start();
+  west_seen.delete();
+  east_seen.delete();
+  watch_req_cycle = -1;
+  watch_ack_cycle = -1;
+  watch_stream = 1'b1;
+endfunction
+
+// Match every beat that left to the beat that arrived three cycles before;
+// left[n] tells whether arrival n left. Returns 0 on a mismatch.
+function automatic bit match_departures(string what, output bit left [$]);
+  int n;
+  bit good;
+  left.delete();
+  foreach (west_seen[k]) left.push_back(1'b0);
+  n = 0;
+  good = 1'b1;
+  foreach (east_seen[k]) begin
+    while (n < west_seen.size() && west_seen[n].cycle < east_seen[k].cycle - 3) n++;
+    if (n >= west_seen.size() || west_seen[n].cycle != east_seen[k].cycle - 3) begin
+      fail("interface specification, Factor stream",
+           $sformatf("%s: beat %0d left at cycle %0d with no beat arriving 3 cycles before", what,
+                     east_seen[k].beat, east_seen[k].cycle));
+      good = 1'b0;
+      continue;
+    end
+    if (east_seen[k].beat !== west_seen[n].beat || east_seen[k].tag !== west_seen[n].tag ||
+        east_seen[k].data !== west_seen[n].data) begin
+      fail("interface specification, Factor stream",
+           $sformatf("%s: beat %0d left 3 cycles after beat %0d arrived", what, east_seen[k].beat,
+                     west_seen[n].beat));
+      good = 1'b0;
+    end
+    left[n] = 1'b1;
+    n++;
+  end
+  return good;
+endfunction
+
+// Check that every beat since watch_start left three cycles after it arrived
+function automatic void check_all_forwarded(string what);
+  bit left [$];
+  int missing;
+  void'(match_departures(what, left));
+  missing = 0;
+  foreach (left[n]) if (!left[n]) missing++;
+  $display("%s: %0d beats arrived, %0d left, each 3 cycles after it arrived", what, west_seen.size(),
+           east_seen.size());
+  if (missing != 0 || west_seen.size() == 0)
+    fail("interface specification, Factor stream",
+         $sformatf("%s: %0d of %0d beats not forwarded with FWD_OFF at 0", what, missing, west_seen.size()));
+endfunction
+
+// Check a continuous stream across one write of FWD_OFF against the take-effect
+// rule, and the load that the east neighbour receives
+function automatic void check_switch_view(bit new_off, string what);
+  bit left [$];
+  int switches, switch_at, req_at, ack_at, headers;
+  if (watch_req_cycle < 0 || watch_ack_cycle < 0) begin
+    fail("testbench", $sformatf("%s: write to CONTROL not seen during the load", what));
+    return;
+  end
+  void'(match_departures(what, left));
+
+  // Check that the stream covers the transfer without a gap
+  for (int n = 1; n < west_seen.size(); n++)
+    if (west_seen[n].cycle != west_seen[n - 1].cycle + 1)
+      fail("testbench", $sformatf("%s: gap in the stream at cycle %0d", what, west_seen[n].cycle));
+  if (west_seen.size() == 0 || west_seen[0].cycle >= watch_req_cycle - 2 ||
+      west_seen[west_seen.size() - 1].cycle <= watch_ack_cycle + 2)
+    fail("testbench", $sformatf("%s: the stream does not span the control transfer", what));
+
+  switches = 0;
+  switch_at = -1;
+  req_at = -1;
+  ack_at = -1;
+  foreach (left[n]) begin
+    if (req_at < 0 && west_seen[n].cycle >= watch_req_cycle) req_at = n;
+    if (ack_at < 0 && west_seen[n].cycle >= watch_ack_cycle) ack_at = n;
+    if (west_seen[n].cycle < watch_req_cycle && left[n] != new_off)
+      fail("interface specification, Forward-off control",
+           $sformatf("%s: beat %0d arrived %0d cycles before ctl_req rose and did not follow the old FWD_OFF",
+                     what, west_seen[n].beat, watch_req_cycle - west_seen[n].cycle));
+    if (west_seen[n].cycle >= watch_ack_cycle && left[n] == new_off)
+      fail("interface specification, Forward-off control",
+           $sformatf("%s: beat %0d arrived %0d cycles after ctl_ack rose and did not follow the new FWD_OFF",
+                     what, west_seen[n].beat, west_seen[n].cycle - watch_ack_cycle));
+    if (n > 0 && left[n] != left[n - 1]) begin
+      switches++;
+      if (switch_at < 0) switch_at = n;
+    end
+  end
+  $display("%s: %0d beats, ctl_req seen at beat %0d, ctl_ack at beat %0d, switch at beat %0d, %0d beats left",
+           what, west_seen.size(), req_at, ack_at, switch_at, east_seen.size());
+  if (switches != 1)
+    fail("interface specification, Forward-off control",
+         $sformatf("%s: the stream switched %0d times, once expected", what, switches));
+
+  // Check the load that the east neighbour receives
+  headers = 0;
+  foreach (east_seen[k]) if (east_seen[k].beat == 9'd262) headers++;
+  if (new_off) begin
+    if (east_seen.size() == 0 || headers != 0 || left[0] != 1'b1)
+      fail("interface specification, Forward-off control",
+           $sformatf("%s: the neighbour got %0d beats with %0d headers, a load cut before its header expected",
+                     what, east_seen.size(), headers));
+  end else begin
+    if (east_seen.size() == 0 || east_seen.size() >= m2l_lib::NBEATS ||
+        east_seen[east_seen.size() - 1].beat != 9'd262 || headers != 1)
+      fail("interface specification, Forward-off control",
+           $sformatf("%s: the neighbour got %0d beats with %0d headers, a short load closed by its header expected",
+                     what, east_seen.size(), headers));
+  end
+endfunction
+
+// Load entry e into buffer tag and write FWD_OFF after the given number of beats
+task automatic switch_in_load(int e, bit tag, bit value, int after, string what);
+  watch_start();
+  fork
+    load_now(e, tag);
+    begin
+      while (west_seen.size() < after) @(negedge core_clk);
+      ctl_write(REG_CONTROL, 32'(value));
+    end
+  join
+  core_cycles(4);
+  watch_stream = 1'b0;
+  check_switch_view(value, what);
+endtask
+
+// E1: both buffers loaded with FWD_OFF at 1, and pairs on them bit-exact,
+// since the bank writes take their beats from the west and centre stages
+task automatic review_loads_forward_off();
+  logic [31:0] beats_before, errors_before;
+  longint held_before, left_before;
+  int loads;
+  $display("E1: FWD_OFF set while idle, a load of each buffer with two pairs on each, bit-exact, then cleared while idle");
+  ctl_write(REG_CONTROL, 32'h1);
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)", "FWD_OFF set while idle");
+  ctl_read(REG_BEATS, beats_before);
+  ctl_read(REG_ERROR, errors_before);
+  held_before = fwd_held;
+  left_before = fwd_checked;
+
+  // Rewrite the value that FWD_OFF holds in mid-load, which changes nothing
+  seq_clear();
+  m2l_lib::load_case("rank32");
+  seq_case(2);
+  m2l_lib::load_case("rank16");
+  seq_case(2);
+  seq_queue(1'b0);
+  start_loader();
+  while (!stream_busy) @(negedge core_clk);
+  core_cycles(100);
+  ctl_write(REG_CONTROL, 32'h1);
+  wait_done(20000, "E1 loads with FWD_OFF at 1");
+  loads = seq_entry.size();
+  expect_reg(REG_BEATS, beats_before + loads * m2l_lib::NBEATS, 32'hFFFF_FFFF,
+             "interface specification, Forward-off control", "BEATS after loads with FWD_OFF at 1");
+  expect_reg(REG_ERROR, errors_before, 32'hFFFF_FFFF, "interface specification, Forward-off control",
+             "ERROR after loads with FWD_OFF at 1");
+  $display("E1: %0d loads, %0d beats held back, %0d forwarded", loads, fwd_held - held_before,
+           fwd_checked - left_before);
+  if (fwd_held - held_before != loads * m2l_lib::NBEATS || fwd_checked != left_before)
+    fail("interface specification, Forward-off control",
+         $sformatf("E1: %0d beats held back and %0d forwarded, %0d and none expected", fwd_held - held_before,
+                   fwd_checked - left_before, loads * m2l_lib::NBEATS));
+
+  // Clear while idle, then write 0 again in mid-load
+  ctl_write(REG_CONTROL, 32'h0);
+  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "interface specification, Register map (CONTROL)", "FWD_OFF cleared while idle");
+  watch_start();
+  seq_clear();
+  seq_case(1);
+  seq_queue(1'b1);
+  start_loader();
+  while (!stream_busy) @(negedge core_clk);
+  core_cycles(100);
+  ctl_write(REG_CONTROL, 32'h0);
+  wait_done(20000, "E1 loads after FWD_OFF was cleared");
+  watch_stream = 1'b0;
+  check_all_forwarded("E1 loads after FWD_OFF was cleared");
+endtask
+
+// E2: FWD_OFF set and cleared in mid-load, at eight phases of the transfer
+task automatic review_switch_in_load();
+  int o, p;
+  bit tag, value;
+  string action;
+  $display("E2: FWD_OFF set and cleared in mid-load on a continuous stream, with a last-use pair on each load, bit-exact");
+  m2l_lib::load_case("rank32");
+  for (int point = 0; point < 8; point++) begin
+    o = point % m2l_lib::case_offsets;
+    tag = point[1];
+    value = !point[0];
+    action = value ? "set" : "cleared";
+    switch_in_load(m2l_lib::case_base_entry + o, tag, value, 40 + 3 * point,
+                   $sformatf("E2 %s in a load of buffer %0d", action, tag));
+    p = m2l_lib::copy_pair(case_pair_of(o, point));
+    m2l_lib::pr_tag[p] = tag;
+    m2l_lib::pr_last[p] = 1'b1;
+    queue_job(p);
+    wait_done(5000, $sformatf("E2 pair on load %0d", point));
+  end
+
+  // Check the latency again after the last clear
+  watch_start();
+  o = 0;
+  load_now(m2l_lib::case_base_entry + o, 1'b0);
+  core_cycles(4);
+  watch_stream = 1'b0;
+  check_all_forwarded("E2 load after FWD_OFF was cleared");
+  p = m2l_lib::copy_pair(case_pair_of(o, 0));
+  m2l_lib::pr_tag[p] = 1'b0;
+  m2l_lib::pr_last[p] = 1'b1;
+  queue_job(p);
+  wait_done(5000, "E2 pair after FWD_OFF was cleared");
+endtask
+
 //--------------------------------------------------------------------------
 // control: the register map
 
@@ -999,8 +1305,9 @@ task automatic test_control();
 
   // Writes to read-only and unmapped addresses
   read_only = '{REG_ID, REG_STATUS, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
-                REG_SHIFT0, REG_SHIFT1, 12'h005, 12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00F,
-                12'h014, 12'h01F, 12'h103, 12'h802, 12'h204, 12'hFFF};
+                REG_SHIFT0, REG_SHIFT1, 12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00F,
+                12'h014, 12'h01F, 12'h103, 12'h802, 12'h204, 12'hFFF, 12'h00D, 12'h015, 12'h105,
+                12'h805};
   foreach (read_only[n]) ctl_write(read_only[n], 32'hFFFF_FFFF);
   ctl_write(REG_ERROR, 32'hFFFF_FFFF);
   ctl_write(REG_CLEAR, 32'hFFFF_FFFF);
@@ -1008,6 +1315,7 @@ task automatic test_control();
     expect_reg(probes[n], (probes[n] == REG_ID) ? ID_VALUE : (probes[n] == REG_SCRATCH) ? scratch : 32'h0,
                32'hFFFF_FFFF, "interface specification, Register map", "after writes to read-only and unmapped addresses");
   $display("read-only and unmapped writes checked");
+  check_control_register();
 
   // Offset table while a load fills and after it
   a = m2l_lib::new_random_offset(7);
@@ -1168,6 +1476,72 @@ task automatic test_control();
   queue_job(p);
   wait_done(5000, "last use of buffer 0");
   expect_reg(REG_STATUS, 32'h0, 32'h1FFF, "interface specification, Register map", "STATUS at the end");
+
+  forward_off_in_scan_mode();
+endtask
+
+// CONTROL: FWD_OFF in bit 0, bits 31..1 read 0 and ignore writes
+task automatic check_control_register();
+  logic [31:0] value;
+  logic [11:0] aliases [$];
+  string rule;
+  rule = "interface specification, Register map (CONTROL)";
+  aliases = '{12'h00D, 12'h015, 12'h025, 12'h045, 12'h085, 12'h105, 12'h205, 12'h405, 12'h805};
+  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after reset");
+  ctl_write(REG_CONTROL, 32'h1);
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing 1");
+  ctl_write(REG_CONTROL, 32'h1);
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing 1 again");
+  ctl_write(REG_CONTROL, 32'h0);
+  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after writing 0");
+  ctl_write(REG_CONTROL, 32'hFFFF_FFFF);
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, rule, "after writing all ones");
+  foreach (aliases[n])
+    expect_reg(aliases[n], 32'h0, 32'hFFFF_FFFF, "interface specification, Register map",
+               "unmapped address with FWD_OFF at 1");
+  ctl_write(REG_CONTROL, 32'hFFFF_FFFE);
+  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, rule, "after writing all ones but bit 0");
+
+  // Each upper bit alone, with bit 0 alternating
+  for (int n = 1; n < 32; n++) begin
+    value = (32'h1 << n) | 32'(n % 2);
+    ctl_write(REG_CONTROL, value);
+    expect_reg(REG_CONTROL, 32'(n % 2), 32'hFFFF_FFFF, rule, $sformatf("after writing %h", value));
+  end
+  ctl_write(REG_CONTROL, 32'h0);
+  expect_reg(REG_SCRATCH, 32'h3C5A_96E1, 32'hFFFF_FFFF, rule, "SCRATCH after writes to CONTROL");
+  $display("CONTROL checked");
+endtask
+
+// FWD_OFF with scan_mode at 1. Keep scan_en at 0 so that the engine runs
+// as in func mode, and assert no reset, which scan_mode would pass straight through.
+task automatic forward_off_in_scan_mode();
+  longint held_before, left_before;
+  $display("FWD_OFF at 1 with scan_mode at 1 and scan_en at 0: every beat forwarded, pairs bit-exact");
+  ctl_write(REG_CONTROL, 32'h1);
+  core_cycles(4);
+  scan_mode = 1'b1;
+  left_before = fwd_checked;
+  held_before = fwd_held;
+  watch_start();
+  make_sequence(2, 1, 0);
+  seq_run(1'b0, 10000, "loads in scan mode with FWD_OFF at 1");
+  watch_stream = 1'b0;
+  check_all_forwarded("loads in scan mode with FWD_OFF at 1");
+  if (fwd_held != held_before)
+    fail("interface specification, Forward-off control", "beats held back while scan_mode was 1");
+
+  // Return to func mode, where the east stage stops again
+  scan_mode = 1'b0;
+  make_sequence(2, 1, 0);
+  seq_run(1'b1, 10000, "loads after scan mode with FWD_OFF at 1");
+  $display("scan mode: %0d beats forwarded with scan_mode at 1, %0d held back after it", fwd_checked - left_before,
+           fwd_held - held_before);
+  if (fwd_held - held_before != 2 * m2l_lib::NBEATS)
+    fail("interface specification, Forward-off control",
+         $sformatf("%0d beats held back after scan mode, %0d expected", fwd_held - held_before,
+                   2 * m2l_lib::NBEATS));
+  ctl_write(REG_CONTROL, 32'h0);
 endtask
 
 // Clear BEATS with ctl_req held for 80 cfg cycles after ctl_ack, while a
@@ -1440,7 +1814,7 @@ endtask
 // Registers after a core reset
 task automatic expect_core_cleared(string what);
   logic [11:0] regs [$];
-  regs = '{REG_STATUS, REG_ERROR, REG_SCRATCH, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
+  regs = '{REG_STATUS, REG_ERROR, REG_SCRATCH, REG_CONTROL, REG_PAIRS, REG_BEATS, REG_DROPS, REG_TABLE0, REG_TABLE1,
            REG_SHIFT0, REG_SHIFT1};
   foreach (regs[n]) expect_reg(regs[n], 0, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
   expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "interface specification, Core reset alone", what);
@@ -1588,6 +1962,105 @@ function automatic int core_phase_eighth();
   return (eighth < 0) ? 0 : (eighth > 7) ? 7 : eighth;
 endfunction
 
+// Traffic with FWD_OFF at 1 across a cfg reset alone, which keeps it
+task automatic forward_off_cfg_reset();
+  logic [31:0] data;
+  longint left_before, held_before;
+  $display("cfg reset alone in mid-load with FWD_OFF at 1 at %0.1f ns", $realtime);
+  ctl_write(REG_CONTROL, 32'h1);
+  left_before = fwd_checked;
+  held_before = fwd_held;
+  make_sequence(2, 2, 0);
+  seq_queue(1'b0);
+  start_loader();
+  while (!stream_busy) @(negedge core_clk);
+  core_cycles(60);
+  cfg_reset_now(8);
+  wait_done(15000, "traffic with FWD_OFF at 1 across a cfg reset");
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Config reset alone",
+             "CONTROL after a cfg reset in mid-load");
+  if (fwd_checked != left_before || fwd_held - held_before != 2 * m2l_lib::NBEATS)
+    fail("interface specification, Config reset alone",
+         $sformatf("with FWD_OFF at 1 across a cfg reset: %0d beats forwarded and %0d held back, none and %0d expected",
+                   fwd_checked - left_before, fwd_held - held_before, 2 * m2l_lib::NBEATS));
+
+  // Cut a write of 0 with a cfg reset in mid-load, then read which value holds
+  make_sequence(1, 1, 0);
+  seq_queue(1'b1);
+  start_loader();
+  while (!stream_busy) @(negedge core_clk);
+  core_cycles(30);
+  fork
+    ctl_write(REG_CONTROL, 32'h0);
+    begin
+      while (ctl_req !== 1'b1) @(negedge cfg_clk);
+      cfg_cycles(2);
+      cfg_rst_n = 1'b0;
+      ctl_req = 1'b0;
+      cfg_cycles(8);
+      cfg_rst_n = 1'b1;
+    end
+  join
+  ctl_bounded = 1'b0;
+  ctl_read(REG_CONTROL, data);
+  ctl_bounded = 1'b1;
+  $display("write of 0 to CONTROL cut by a cfg reset: CONTROL reads %h", data);
+  if (data !== 32'h0 && data !== 32'h1)
+    fail("interface specification, Config reset alone", $sformatf("CONTROL reads %h after a cut write", data));
+  wait_done(15000, "traffic across a cut write of CONTROL");
+endtask
+
+// Core reset alone in mid-load with FWD_OFF at 1, and a read of CONTROL
+// raised in the first cycle after it
+task automatic forward_off_core_reset();
+  logic [31:0] data;
+  longint left_before;
+  int loads_before;
+
+  // Raise a write of CONTROL in core reset, to be carried out when it ends
+  core_rst_n = 1'b0;
+  ctl_bounded = 1'b0;
+  fork
+    ctl_write(REG_CONTROL, 32'h1);
+    begin
+      core_cycles(40);
+      core_rst_n = 1'b1;
+    end
+  join
+  ctl_bounded = 1'b1;
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Core reset alone",
+             "write of CONTROL held through core reset");
+
+  make_sequence(3, 2, 32);
+  seq_queue(1'b0);
+  start_loader();
+  loads_before = stream_load_count;
+  while (stream_load_count == loads_before) @(negedge core_clk);
+  while (!stream_busy) @(negedge core_clk);
+  core_cycles(90);
+  $display("core reset alone in mid-load with FWD_OFF at 1 at %0.1f ns", $realtime);
+  core_rst_n = 1'b0;
+  flush_traffic();
+  while (!loader_done) @(negedge core_clk);
+  core_cycles(8);
+  core_rst_n = 1'b1;
+  ctl_immediate = 1'b1;
+  ctl_read(REG_CONTROL, data);
+  traffic_abort = 1'b0;
+  if (data !== 32'h0)
+    fail("interface specification, Core reset alone", $sformatf("CONTROL reads %h in the first access after a core reset", data));
+
+  // Check that beats are forwarded again
+  left_before = fwd_checked;
+  make_sequence(2, 2, 0);
+  seq_run(1'b0, 15000, "restart after a core reset with FWD_OFF at 1");
+  $display("after the core reset: %0d beats forwarded", fwd_checked - left_before);
+  if (fwd_checked - left_before != 2 * m2l_lib::NBEATS)
+    fail("interface specification, Core reset alone",
+         $sformatf("%0d beats forwarded after a core reset with FWD_OFF at 1, %0d expected",
+                   fwd_checked - left_before, 2 * m2l_lib::NBEATS));
+endtask
+
 // Write SCRATCH with ctl_req high before cfg_rst_n rises, and count the
 // rising edges of cfg_clk from the release until ctl_ack is high. The release
 // comes offset eighths of a core period after a core_clk edge, always in the
@@ -1692,6 +2165,7 @@ task automatic test_resets();
 
   // Registers after a core reset
   ctl_write(REG_SCRATCH, 32'h0F0F_F0F0);
+  ctl_write(REG_CONTROL, 32'h1);
   core_cycles(3);
   core_reset_now(8);
   expect_core_cleared("after a core reset of 8 cycles");
@@ -1740,9 +2214,12 @@ task automatic test_resets();
 
   // Minimum lengths, alone and together
   ctl_write(REG_SCRATCH, 32'hABCD_0001);
+  ctl_write(REG_CONTROL, 32'h1);
   cfg_reset_now(8);
   expect_reg(REG_SCRATCH, 32'hABCD_0001, 32'hFFFF_FFFF, "interface specification, Config reset alone",
              "SCRATCH after a cfg reset of 8 cycles");
+  expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "interface specification, Config reset alone",
+             "CONTROL after a cfg reset of 8 cycles");
   expect_reg(REG_PAIRS, 6, 32'hFFFF_FFFF, "interface specification, Config reset alone", "PAIRS after a cfg reset");
   fork
     core_reset_now(8);
@@ -1752,6 +2229,10 @@ task automatic test_resets();
   make_sequence(2, 2, 0);
   seq_run(1'b0, 10000, "traffic after both resets");
 
+  // FWD_OFF across a cfg reset alone, then a core reset alone
+  forward_off_cfg_reset();
+  forward_off_core_reset();
+
   // Each reset in each core cycle of one control transfer
   t_req = $realtime;
   ctl_write(REG_SCRATCH, 32'h0);
@@ -1810,6 +2291,7 @@ task automatic test_xcheck();
   core_cycles(50);
   ctl_read(REG_ID, id);
   if (id !== ID_VALUE) fail("interface specification, Register map", $sformatf("ID reads %h", id));
+  expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "design review R7, outputs known after reset", "CONTROL after reset");
   make_sequence(2, 1, 0);
   seq_run(1'b0, 10000, "xcheck traffic");
   core_cycles(200);
