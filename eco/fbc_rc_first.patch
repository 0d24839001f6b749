--- a/rtl/fbc_rc.sv
+++ b/rtl/fbc_rc.sv
@@ -32,6 +32,10 @@
   logic [2:0]         init_step;
   logic [2:0]         candidate;
   logic               guard;
+  logic               high_init;
+  logic               high_fullness;
+
+  localparam logic [12:0] HIGH_FULLNESS = 13'd7168;  // seven eighths of the capacity
 
   // TABLE LOOKUP
   function automatic logic [2:0] table_step(input logic [13:0] below_vector,
@@ -44,6 +48,12 @@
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
@@ -62,10 +72,14 @@
     end
   end
 
-  assign init_step = table_step(below_init, cfg_step);
+  assign high_init = cfg_rc_init > HIGH_FULLNESS;
+  assign init_step = raise_step(table_step(below_init, cfg_step), high_init);
 
   // T2 GUARD
-  assign candidate = table_step(below_q, cfg_step);
+  // The fullness register still holds the value that below_q was compared
+  // from, so the increment needs no register of its own.
+  assign high_fullness = fullness > HIGH_FULLNESS;
+  assign candidate     = raise_step(table_step(below_q, cfg_step), high_fullness);
   assign guard     = margin_q < $signed({7'd0, group_max_bits(candidate)});
 
   always_ff @(posedge clk or negedge rst_n) begin
