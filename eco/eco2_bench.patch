--- a/tb/alic_tb.sv
+++ b/tb/alic_tb.sv
@@ -971,7 +971,7 @@
   task automatic read_taps();
     logic [31:0] data;
     reg_read(REG_ID, data);
-    if (data[31:8] !== 24'h0A1101) fail($sformatf("ID reads %08h", data));
+    if (data[31:8] !== 24'h0A1113) fail($sformatf("ID reads %08h", data));
     if (data[7:0] >= 1 && data[7:0] <= 3) taps = int'(data[7:0]);
     else fail($sformatf("ID gives %0d taps", data[7:0]));
   endtask
@@ -1288,7 +1288,7 @@
       if (status !== BAD) fail($sformatf("write to read-only %02h answered %0d", read_only[n], status));
     end
     reg_read(REG_ID, data);
-    if (data[31:8] !== 24'h0A1101) fail($sformatf("ID reads %08h after a write", data));
+    if (data[31:8] !== 24'h0A1113) fail($sformatf("ID reads %08h after a write", data));
 
     // packets for other nodes and answers pass unchanged
     ring_access(1'b1, REG_CTRL, 32'h0, answer, status, 8'h42);
@@ -1966,12 +1966,12 @@
     ring_quiet = 1'b1;
     ring_access(1'b0, REG_ID, 32'h0, answer, status);
     ring_quiet = 1'b0;
-    if (status !== 2'bxx && (status !== OK || answer[31:8] !== 24'h0A1101)) begin
+    if (status !== 2'bxx && (status !== OK || answer[31:8] !== 24'h0A1113)) begin
       fail($sformatf("ID read in the first cycle after the ring reset answered %0d with %08h", status, answer));
     end
     wait_ns(100.0);
     ring_access(1'b0, REG_ID, 32'h0, answer, status);
-    if (status !== OK || answer[31:8] !== 24'h0A1101) begin
+    if (status !== OK || answer[31:8] !== 24'h0A1113) begin
       fail($sformatf("ID read behind the first one after the ring reset answered %0d with %08h", status, answer));
     end
 
