--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_BUFFERS      = 12'h024;
   localparam logic [11:0] ADDR_RANGE        = 12'h040;
   localparam logic [11:0] ADDR_ID           = 12'h0FC;
-  localparam logic [31:0] ID_VALUE          = 32'h4642_4301;
+  localparam logic [31:0] ID_VALUE          = 32'h4642_4311;
 
   // COMMIT BITS
   localparam logic [31:0] COMMIT_CONFIG = 32'h01;
