--- a/rtl/fbc_rc.sv
+++ b/rtl/fbc_rc.sv
@@ -87,7 +87,7 @@
   // The seven-eighths flag is registered from the value that the fullness
   // register loads, so that no compare precedes the increment.
   assign fullness_load = line_start ? cfg_rc_init : group_done ? fullness_next : fullness;
-  assign high_load     = fullness_load > HIGH_FULLNESS;
+  assign high_load     = fullness_load >= HIGH_FULLNESS;
 
   // T2 GUARD
   assign candidate = table_step(below_q, cfg_step);
