Release 1.3: IDCODE version field 3, so that the TAP tells release 1.3 from 1.2

--- a/rtl/mrg_pkg.sv
+++ b/rtl/mrg_pkg.sv
@@ -58,8 +58,8 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  // version 2 (bits 31:28) for release 1.1, so that the TAP tells it from
-  // release 1.0, which read version 1
-  localparam logic [31:0] IDCODE = 32'h2D5A0001;
+  // version 3 (bits 31:28) for release 1.3, so that the TAP tells it from
+  // releases 1.1 and 1.2 (version 2) and 1.0 (version 1)
+  localparam logic [31:0] IDCODE = 32'h3D5A0001;
 
 endpackage
