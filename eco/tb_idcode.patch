Release 1.3: the testbench expects IDCODE version 3

--- a/tb/mrg_tb_pkg.sv
+++ b/tb/mrg_tb_pkg.sv
@@ -23,8 +23,8 @@
   localparam bit [3:0] IR_MBIST_STATUS = 4'b0101;
   localparam bit [3:0] IR_BYPASS = 4'b1111;
   // IDCODE by part
-  // release 1.1 reads IDCODE version 2
-  localparam bit [31:0] IDCODE_X8 = 32'h2D5A0001;
+  // release 1.3 reads IDCODE version 3
+  localparam bit [31:0] IDCODE_X8 = 32'h3D5A0001;
   // the 16-lane derivative reads part number 16'hD5A1, version 1
   localparam bit [31:0] IDCODE_X16 = 32'h1D5A1001;
   localparam bit [31:0] IDCODE_VALUE = mrg_pkg::LANES == 16 ? IDCODE_X16 : IDCODE_X8;
