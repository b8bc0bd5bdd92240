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
