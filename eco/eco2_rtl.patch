--- a/rtl/alic_register_file.sv
+++ b/rtl/alic_register_file.sv
@@ -40,7 +40,7 @@
 );
 
   localparam logic [5:0] ADDR_ID = 6'h00;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h13;
   localparam logic [5:0] ADDR_CTRL = 6'h01;
   localparam logic [5:0] ADDR_PAIR_DEPTH = 6'h02;
   localparam logic [5:0] ADDR_ENG_PARAM = 6'h03;
