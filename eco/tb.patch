--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -385,8 +385,19 @@
   endtask
 
   // CASE LOADING
+  // A case whose vectors the step increment changes has a rule-coded copy in tests/cases_eco,
+  // which the ECO revision reads instead of the base vectors.
+  function automatic string case_folder(input string name);
+    int handle;
+    handle = $fopen({"tests/cases_eco/", name, "/meta.hex"}, "r");
+    if (handle == 0)
+      return {"tests/cases/", name};
+    $fclose(handle);
+    return {"tests/cases_eco/", name};
+  endfunction
+
   task automatic load_case(input string name);
-    case_dir = {"tests/cases/", name};
+    case_dir = case_folder(name);
     $readmemh({case_dir, "/cfg.hex"}, config_entries);
     config_count = 0;
     while (config_count < 256 && config_entries[config_count] !== 44'hfff_ffffffff)
@@ -409,7 +420,7 @@
       u_east.load_image(encoder_buffer, {case_dir, "/enc_out.hex"});
     parse_config();
     $display("case %s: height %0d, %0d frames in, encoder buffer %0d, preload %0d (%0d beats), %0d pixels, %0d expected beats, VBLANK_MIN %0d",
-             name, meta[0], meta[1], encoder_buffer, has_preload, preload_count, u_west.stream_length,
+             case_dir, meta[0], meta[1], encoder_buffer, has_preload, preload_count, u_west.stream_length,
              expected_count, config_vblank);
   endtask
 
@@ -1076,6 +1087,18 @@
     test_noise("noise_step0", 1'b1);
   endtask
 
+  // the default table, then the cases in which the step increment changes coded steps, in mid-line
+  // and at the start of every slice line
+  task automatic test_noise_default();
+    test_noise("noise_default", 1'b0);
+    restart_core();
+    clear_encoder_buffer();
+    test_noise("eco_noise", 1'b0);
+    restart_core();
+    clear_encoder_buffer();
+    test_noise("eco_rc_init", 1'b0);
+  endtask
+
   task automatic test_flat_text();
     cycle_limit = 120000;
     load_case("flat_text");
@@ -3870,7 +3893,7 @@
     power_on();
     case (test_name)
       "workload":      test_workload();
-      "noise_default": test_noise("noise_default", 1'b0);
+      "noise_default": test_noise_default();
       "noise_step0":   test_noise_step0();
       "flat_text":     test_flat_text();
       "framing":       test_framing();
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_BUFFERS      = 12'h024;
   localparam logic [11:0] ADDR_RANGE        = 12'h040;
   localparam logic [11:0] ADDR_ID           = 12'h0FC;
-  localparam logic [31:0] ID_VALUE          = 32'h4642_4301;
+  localparam logic [31:0] ID_VALUE          = 32'h4642_4302;
 
   // COMMIT BITS
   localparam logic [31:0] COMMIT_CONFIG = 32'h01;
