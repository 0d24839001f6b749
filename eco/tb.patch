--- a/tb/fbc_tb.sv	2026-12-24 01:00:37.519226784 +0000
+++ b/tb/fbc_tb.sv	2026-12-24 01:00:37.685703037 +0000
@@ -1619,6 +1619,7 @@
       "workload":      test_workload();
       "noise_default": test_noise("noise_default", 1'b0);
       "noise_step0":   test_noise("noise_step0", 1'b1);
+      "eco_noise":     test_noise("eco_noise", 1'b0);
       "flat_text":     test_flat_text();
       "framing":       test_framing();
       "self_refresh":  test_self_refresh();
