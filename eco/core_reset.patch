--- a/rtl/fbc.sv
+++ b/rtl/fbc.sv
@@ -59,6 +59,8 @@
   logic core_live;       // core side of the handshakes is out of reset
   logic core_seen;       // core_live in apb_pclk, 1 until seen low after an APB reset
   logic apb_hs_up;
+  logic core_was_seen;   // core_seen one apb_pclk edge before
+  logic core_reset_seen; // core side went down while hs_open
   logic apb_seen;        // apb_hs_up in clk, 1 until seen low after a core reset
   logic core_hs_hold_n;
 
@@ -127,6 +129,21 @@
     end
   end
 
+  // CORE RESET DETECT
+  // A fall of core_seen while hs_open is 1 can only come from a core reset.
+  // core_was_seen resets to 0, unlike core_seen, because the spare flops of
+  // the metal fix have a reset to 0 only. No fall is missed by this, since
+  // hs_open stays 0 after an APB reset until core_seen has been low.
+  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      core_was_seen <= 1'b0;
+    end else begin
+      core_was_seen <= core_seen;
+    end
+  end
+
+  assign core_reset_seen = core_was_seen & ~core_seen & hs_open;
+
   assign apb_hs_rst_n = scan_mode ? both_rst_n : apb_hs_up;
 
   // CONFIGURATION AND STATUS
@@ -168,6 +185,7 @@
     .rst_n          (core_rst_n),
     .core_hs_rst_n  (core_hs_rst_n),
     .core_live      (core_live),
+    .core_reset_seen(core_reset_seen),
     .scan_en        (scan_en),
     .cfg_thr        (cfg_thr),
     .cfg_step       (cfg_step),
--- a/rtl/fbc_regs.sv
+++ b/rtl/fbc_regs.sv
@@ -20,6 +20,7 @@
   input  logic              rst_n,          // core reset, synchronized
   input  logic              core_hs_rst_n,  // handshake reset in clk
   input  logic              core_live,      // core side of the handshakes is up
+  input  logic              core_reset_seen, // core side went down in a core reset, in apb_pclk
   input  logic              scan_en,
   output logic [14:0][12:0] cfg_thr,
   output logic [14:0][2:0]  cfg_step,
@@ -37,6 +38,8 @@
 );
 
   localparam int STATUS_BITS = ST_FRAME_SKIP + 1;
+  localparam int CORE_RESET_BIT = 14;   // set on the APB side, not by the core
+  localparam int METAL_FIX_BIT  = 4;    // ID bit that marks the metal fix
   localparam int RANGES      = 15;
   localparam int CONFIG_BITS = 2 + 24 + 24 + 10 + 13 + 16 + RANGES * 16;
 
@@ -484,6 +487,18 @@
     end
   end
 
+  // CORE RESET BIT
+  logic core_reset_status;
+
+  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      core_reset_status <= 1'b0;
+    end else begin
+      core_reset_status <= core_reset_seen
+                         | (core_reset_status & ~(write_start & sel_status & wdata_q[CORE_RESET_BIT]));
+    end
+  end
+
   // READ DATA
   logic [23:0] read_data;
   logic [15:0] range_read;
@@ -507,6 +522,7 @@
     end
     if (sel_status) begin
       read_data[STATUS_BITS-1:0] = status_q;
+      read_data[CORE_RESET_BIT]  = core_reset_status;
     end
     if (sel_fb_base0) begin
       read_data = fb_base0_q;
@@ -535,6 +551,7 @@
     end
     if (sel_id) begin
       read_data = ID_VALUE[23:0];
+      read_data[METAL_FIX_BIT] = 1'b1;
     end
   end
 
