--- a/rtl/fbc_rc.sv
+++ b/rtl/fbc_rc.sv
@@ -22,6 +22,7 @@
   logic [13:0]        below_q;
   logic signed [13:0] margin_q;
   logic               repeat_step;
+  logic               high_q;         // fullness above seven eighths
 
   logic signed [14:0] fullness_sum;
   logic [12:0]        fullness_next;
@@ -30,8 +31,21 @@
   logic [13:0]        below;
   logic [13:0]        below_init;
   logic [2:0]         init_step;
-  logic [2:0]         candidate;
   logic               guard;
+  logic               high_load;
+  logic [2:0]         candidate_raised;
+  logic               guard_raised;
+  logic [2:0]         step_next;
+
+  // Kept as nets, so that the ECO on the routed base reuses their logic
+  (* keep *)
+  logic [12:0]        fullness_load;  // value that the fullness register loads
+  (* keep *)
+  logic [2:0]         candidate;
+  (* keep *)
+  logic [2:0]         base_step;      // step as the base revision chooses it
+
+  localparam logic [12:0] HIGH_FULLNESS = 13'd7168;  // seven eighths of the capacity
 
   // TABLE LOOKUP
   function automatic logic [2:0] table_step(input logic [13:0] below_vector,
@@ -44,6 +58,12 @@
     end
   endfunction
 
+  // One step above the table's, saturating at the top step
+  function automatic logic [2:0] raise_step(input logic [2:0] table_value,
+                                            input logic       high);
+    raise_step = high && table_value != 3'(TOP_STEP) ? table_value + 3'd1 : table_value;
+  endfunction
+
   // T1 FULLNESS AND COMPARES
   assign fullness_sum   = $signed({2'b00, fullness}) + $signed({8'd0, group_bits}) - 15'sd24;
   assign fullness_next  = fullness_sum < 0                     ? 13'd0 :
@@ -64,10 +84,39 @@
 
   assign init_step = table_step(below_init, cfg_step);
 
+  // The seven-eighths flag is registered from the value that the fullness
+  // register loads, so that no compare precedes the increment.
+  assign fullness_load = line_start ? cfg_rc_init : group_done ? fullness_next : fullness;
+  assign high_load     = fullness_load > HIGH_FULLNESS;
+
   // T2 GUARD
   assign candidate = table_step(below_q, cfg_step);
   assign guard     = margin_q < $signed({7'd0, group_max_bits(candidate)});
 
+  assign candidate_raised = raise_step(candidate, 1'b1);
+  assign guard_raised     = margin_q < $signed({7'd0, group_max_bits(candidate_raised)});
+
+  // NEXT STEP
+  // The increment is taken on top of the base revision's choice: at a line
+  // start where the loaded fullness is above seven eighths, and in a guard
+  // cycle with the flag set, where the raised candidate meets its own guard.
+  always_comb begin
+    if (line_start) begin
+      base_step = init_step;
+    end else if (choose_pending) begin
+      base_step = guard ? 3'(TOP_STEP) : candidate;
+    end else begin
+      base_step = step;
+    end
+    if (line_start) begin
+      step_next = raise_step(base_step, high_load);
+    end else if (choose_pending && high_q) begin
+      step_next = guard_raised ? 3'(TOP_STEP) : candidate_raised;
+    end else begin
+      step_next = base_step;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fullness       <= '0;
@@ -78,9 +127,11 @@
       below_q        <= '0;
       margin_q       <= '0;
       repeat_step    <= 1'b0;
+      high_q         <= 1'b0;
       step_valid     <= 1'b0;
       step           <= '0;
     end else begin
+      high_q <= high_load;
       if (line_start) begin
         fullness       <= cfg_rc_init;
         bits_left      <= 12'(SLOT_BITS);
@@ -89,7 +140,7 @@
         choose_pending <= 1'b0;
         repeat_step    <= 1'b1;
         step_valid     <= 1'b1;
-        step           <= init_step;
+        step           <= step_next;
       end else begin
         repeat_step <= 1'b0;
         if (group_done) begin
@@ -105,7 +156,7 @@
         end
         if (choose_pending) begin
           step_valid <= 1'b1;
-          step       <= guard ? 3'(TOP_STEP) : candidate;
+          step       <= step_next;
         end else begin
           step_valid <= repeat_step;
         end
--- a/rtl/fbc_regs.sv
+++ b/rtl/fbc_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [9:0] WORD_BUFFERS      = 10'h009;
   localparam logic [9:0] WORD_ID           = 10'h03F;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4302;
 
   // reset values
   localparam logic [23:0] RESET_FB_BASE1  = 24'h02_0000;
