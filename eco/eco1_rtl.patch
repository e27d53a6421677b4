diff -rN '--unified=2' a/rtl/alic.sv b/rtl/alic.sv
--- a/rtl/alic.sv
+++ b/rtl/alic.sv
@@ -114,4 +114,5 @@
   logic       cfg_cancel_en;
   logic       cfg_adapt_en;
+  logic [3:0] cfg_mute;
   logic [5:0] cfg_depth;
   logic [3:0] cfg_lambda;
@@ -168,4 +169,6 @@
   logic               s0_valid;
   logic [1:0]         s0_chan;
+  logic               s0_mute;
+  logic               s2_mute;
   // no unit reads the cycle 1 valid, since every one of them acts on p1_paired
   /* verilator lint_off UNUSEDSIGNAL */
@@ -197,21 +200,28 @@
   logic signed [13:0] o8_i;
   logic signed [13:0] o8_q;
+  logic signed [13:0] residual_i;
+  logic signed [13:0] residual_q;
 
   alic_rx_path u_rx (
-    .clk      (dp_clock),
-    .rst      (rst_dp),
-    .rx_valid (rx_valid),
-    .rx_chan  (rx_chan),
-    .rx_i     (rx_i),
-    .rx_q     (rx_q),
-    .s0_valid (s0_valid),
-    .s0_chan  (s0_chan),
-    .f7_cancel(f7_cancel),
-    .f7_yi    (f7_yi),
-    .f7_yq    (f7_yq),
-    .o8_valid (o8_valid),
-    .o8_chan  (o8_chan),
-    .o8_i     (o8_i),
-    .o8_q     (o8_q)
+    .clk       (dp_clock),
+    .rst       (rst_dp),
+    .rx_valid  (rx_valid),
+    .rx_chan   (rx_chan),
+    .rx_i      (rx_i),
+    .rx_q      (rx_q),
+    .s0_valid  (s0_valid),
+    .s0_chan   (s0_chan),
+    .cfg_mute  (cfg_mute),
+    .s0_mute   (s0_mute),
+    .s2_mute   (s2_mute),
+    .f7_cancel (f7_cancel),
+    .f7_yi     (f7_yi),
+    .f7_yq     (f7_yq),
+    .o8_valid  (o8_valid),
+    .o8_chan   (o8_chan),
+    .o8_i      (o8_i),
+    .o8_q      (o8_q),
+    .residual_i(residual_i),
+    .residual_q(residual_q)
   );
 
@@ -233,4 +243,6 @@
     .s0_valid       (s0_valid),
     .s0_chan        (s0_chan),
+    .s0_mute        (s0_mute),
+    .s2_mute        (s2_mute),
     .head_valid     (head_valid),
     .head_word      (head_word),
@@ -360,6 +372,6 @@
     .p1_x5q      (p1_x5q),
     .lock_lost   (lock_lost),
-    .o8_i        (o8_i),
-    .o8_q        (o8_q),
+    .residual_i  (residual_i),
+    .residual_q  (residual_q),
     .cap_arm     (cap_arm),
     .cap_arm_chan(cap_arm_chan),
@@ -452,4 +464,5 @@
     .cfg_cancel_en  (cfg_cancel_en),
     .cfg_adapt_en   (cfg_adapt_en),
+    .cfg_mute       (cfg_mute),
     .cfg_depth      (cfg_depth),
     .cfg_lambda     (cfg_lambda),
diff -rN '--unified=2' a/rtl/alic_capture.sv b/rtl/alic_capture.sv
--- a/rtl/alic_capture.sv
+++ b/rtl/alic_capture.sv
@@ -12,6 +12,6 @@
   input  logic signed [15:0] p1_x5q,
   input  logic               lock_lost,
-  input  logic signed [13:0] o8_i,
-  input  logic signed [13:0] o8_q,
+  input  logic signed [13:0] residual_i,
+  input  logic signed [13:0] residual_q,
   input  logic               cap_arm,
   input  logic [1:0]         cap_arm_chan,
@@ -87,5 +87,5 @@
 
   assign entry_word_a = {5'd0, p1_occ, p1_x3q, p1_x3i, p1_x1q, p1_x1i};
-  assign entry_word_b = {4'd0, o8_q, o8_i, x5_delay[8]};
+  assign entry_word_b = {4'd0, residual_q, residual_i, x5_delay[8]};
 
   // engine reads, never of the channel being captured
diff -rN '--unified=2' a/rtl/alic_pairing.sv b/rtl/alic_pairing.sv
--- a/rtl/alic_pairing.sv
+++ b/rtl/alic_pairing.sv
@@ -7,4 +7,6 @@
   input  logic               s0_valid,
   input  logic [1:0]         s0_chan,
+  input  logic               s0_mute,
+  input  logic               s2_mute,
   input  logic               head_valid,
   // word bits 127:109 are always zero
@@ -242,6 +244,6 @@
   logic [1:0] uncancelled_step;
 
-  assign uncancelled_now = s0_valid & counting & ~paired;
-  assign weight_missing = p2_paired & ~w2_valid;
+  assign uncancelled_now = s0_valid & counting & ~paired & ~s0_mute;
+  assign weight_missing = p2_paired & ~w2_valid & ~s2_mute;
   assign uncancelled_step = {1'b0, uncancelled_now} + {1'b0, weight_missing};
 
diff -rN '--unified=2' a/rtl/alic_register_file.sv b/rtl/alic_register_file.sv
--- a/rtl/alic_register_file.sv
+++ b/rtl/alic_register_file.sv
@@ -20,5 +20,5 @@
   output logic                    cfg_dp_req,
   input  logic                    cfg_dp_ack,
-  output logic [17:0]             cfg_dp_bundle,
+  output logic [21:0]             cfg_dp_bundle,
   output logic                    status_dp_req,
   input  logic                    status_dp_ack,
@@ -66,4 +66,5 @@
   logic       cancel_en;
   logic       adapt_en;
+  logic [3:0] mute;
   logic [5:0] depth;
   logic [3:0] lambda;
@@ -121,4 +122,5 @@
       cancel_en <= 1'b0;
       adapt_en <= 1'b0;
+      mute <= 4'd0;
       depth <= 6'd32;
       lambda <= 4'd6;
@@ -127,5 +129,5 @@
     end else if (write) begin
       case (address)
-        ADDR_CTRL: {adapt_en, cancel_en} <= write_data[1:0];
+        ADDR_CTRL: {mute, adapt_en, cancel_en} <= write_data[5:0];
         ADDR_PAIR_DEPTH: depth <= write_data[5:0];
         ADDR_ENG_PARAM: {mu, lambda} <= write_data[9:0];
@@ -170,5 +172,5 @@
   always_ff @(posedge clk) begin
     if (cfg_dp_start) begin
-      cfg_dp_bundle <= {mu, lambda, depth, adapt_en, cancel_en};
+      cfg_dp_bundle <= {mute, mu, lambda, depth, adapt_en, cancel_en};
     end
   end
@@ -333,5 +335,5 @@
     case (address)
       ADDR_ID: read_data = {16'h0A11, 8'd1, 8'(TAPS)};
-      ADDR_CTRL: read_data[1:0] = {adapt_en, cancel_en};
+      ADDR_CTRL: read_data[5:0] = {mute, adapt_en, cancel_en};
       ADDR_PAIR_DEPTH: read_data[5:0] = depth;
       ADDR_ENG_PARAM: read_data[9:0] = {mu, lambda};
diff -rN '--unified=2' a/rtl/alic_ring_dp_side.sv b/rtl/alic_ring_dp_side.sv
--- a/rtl/alic_ring_dp_side.sv
+++ b/rtl/alic_ring_dp_side.sv
@@ -8,5 +8,5 @@
 
   input  logic                    cfg_req,
-  input  logic [17:0]             cfg_bundle,
+  input  logic [21:0]             cfg_bundle,
   output logic                    cfg_ack,
   input  logic                    status_req,
@@ -24,4 +24,5 @@
   output logic                    cfg_cancel_en,
   output logic                    cfg_adapt_en,
+  output logic [3:0]              cfg_mute,
   output logic [5:0]              cfg_depth,
   output logic [3:0]              cfg_lambda,
@@ -84,4 +85,5 @@
       cfg_cancel_en <= 1'b0;
       cfg_adapt_en <= 1'b0;
+      cfg_mute <= 4'd0;
       cfg_depth <= 6'd32;
       cfg_lambda <= 4'd6;
@@ -89,5 +91,5 @@
     end else if (cfg_start) begin
       cfg_valid <= 1'b1;
-      {cfg_mu, cfg_lambda, cfg_depth, cfg_adapt_en, cfg_cancel_en} <= cfg_bundle;
+      {cfg_mute, cfg_mu, cfg_lambda, cfg_depth, cfg_adapt_en, cfg_cancel_en} <= cfg_bundle;
     end
   end
diff -rN '--unified=2' a/rtl/alic_ring_node.sv b/rtl/alic_ring_node.sv
--- a/rtl/alic_ring_node.sv
+++ b/rtl/alic_ring_node.sv
@@ -20,4 +20,5 @@
   output logic                 cfg_cancel_en,
   output logic                 cfg_adapt_en,
+  output logic [3:0]           cfg_mute,
   output logic [5:0]           cfg_depth,
   output logic [3:0]           cfg_lambda,
@@ -243,5 +244,5 @@
   logic                    cfg_dp_req;
   logic                    cfg_dp_ack;
-  logic [17:0]             cfg_dp_bundle;
+  logic [21:0]             cfg_dp_bundle;
   logic                    status_dp_req;
   logic                    status_dp_ack;
@@ -321,4 +322,5 @@
     .cfg_cancel_en  (cfg_cancel_en),
     .cfg_adapt_en   (cfg_adapt_en),
+    .cfg_mute       (cfg_mute),
     .cfg_depth      (cfg_depth),
     .cfg_lambda     (cfg_lambda),
diff -rN '--unified=2' a/rtl/alic_rx_path.sv b/rtl/alic_rx_path.sv
--- a/rtl/alic_rx_path.sv
+++ b/rtl/alic_rx_path.sv
@@ -8,4 +8,7 @@
   output logic               s0_valid,
   output logic [1:0]         s0_chan,
+  input  logic [3:0]         cfg_mute,
+  output logic               s0_mute,
+  output logic               s2_mute,
   input  logic               f7_cancel,
   input  logic signed [19:0] f7_yi,
@@ -14,5 +17,7 @@
   output logic [1:0]         o8_chan,
   output logic signed [13:0] o8_i,
-  output logic signed [13:0] o8_q
+  output logic signed [13:0] o8_q,
+  output logic signed [13:0] residual_i,
+  output logic signed [13:0] residual_q
 );
 
@@ -37,4 +42,5 @@
   // delay to cycle 7, data as {chan, q, i}
   logic [7:1]  valid_pipe;
+  logic [7:1]  mute_pipe;
   logic [29:0] data_pipe [1:7];
 
@@ -47,4 +53,11 @@
   end
 
+  assign s0_mute = cfg_mute[s0_chan];
+  assign s2_mute = mute_pipe[2];
+
+  always_ff @(posedge clk) begin
+    mute_pipe <= {mute_pipe[6:1], s0_mute};
+  end
+
   always_ff @(posedge clk) begin
     data_pipe[1] <= {s0_chan, s0_q, s0_i};
@@ -83,6 +96,13 @@
   always_ff @(posedge clk) begin
     o8_chan <= data_pipe[7][29:28];
-    o8_i <= f7_cancel ? cancelled_i : data_pipe[7][13:0];
-    o8_q <= f7_cancel ? cancelled_q : data_pipe[7][27:14];
+    o8_i <= (f7_cancel && !mute_pipe[7]) ? cancelled_i : data_pipe[7][13:0];
+    o8_q <= (f7_cancel && !mute_pipe[7]) ? cancelled_q : data_pipe[7][27:14];
+  end
+
+  // residual registers
+  // capture takes these instead of the output registers, so a muted channel never adapts on its uncancelled input
+  always_ff @(posedge clk) begin
+    residual_i <= f7_cancel ? cancelled_i : data_pipe[7][13:0];
+    residual_q <= f7_cancel ? cancelled_q : data_pipe[7][27:14];
   end
 
