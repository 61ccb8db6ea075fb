Release 1.3: the testbench expects IDCODE version 3

--- a/tb/mrg_tb_pkg.sv
+++ b/tb/mrg_tb_pkg.sv
@@ -22,8 +22,8 @@
   localparam bit [3:0] IR_MBIST_CTRL = 4'b0100;
   localparam bit [3:0] IR_MBIST_STATUS = 4'b0101;
   localparam bit [3:0] IR_BYPASS = 4'b1111;
-  // release 1.1 reads IDCODE version 2
-  localparam bit [31:0] IDCODE_VALUE = 32'h2D5A0001;
+  // release 1.3 reads IDCODE version 3
+  localparam bit [31:0] IDCODE_VALUE = 32'h3D5A0001;
   localparam int MBIST_STATUS_BITS = 40;
 
   localparam int CHANNELS = 8;
