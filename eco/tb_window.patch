--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -4085,6 +4085,66 @@
     random_running = 0;
   endtask
 
+  // CORE RESET WINDOW
+  // A core reset of the minimum length that starts a swept time after an APB reset of the minimum
+  // length ends, while the handshakes come up again. Each outcome is judged by the handshakes'
+  // state as rst_n falls: CORE_RESET reads 0 if the core side is not up again, 1 if the APB side
+  // has seen it up (hs_open and core_seen), and either value in between (interface, CORE_RESET).
+  // The offsets run from 50 to 250 ns in steps of 1.25 ns, each after a random phase of apb_pclk;
+  // the core side comes up again from about 80 ns, and is seen up two apb_pclk edges later.
+  task automatic test_core_reset_window();
+    logic [31:0] status;
+    int          counts[3][2];
+    string       names[3];
+    names = '{"core side down", "between", "seen up"};
+    foreach (counts[i, j])
+      counts[i][j] = 0;
+    cycle_limit = cycle + 600000;
+    fresh_start("core reset window");
+    load_case("noise_default");
+    arm_agents();
+    preload_memory();
+    configure("core reset window");
+    expect_reg(ADDR_ID, ID_VALUE, "ID of the fix revision");
+    for (int step = 0; step <= 160; step++) begin
+      real  offset;
+      real  start;
+      logic live;
+      logic seen;
+      logic open;
+      int   kind;
+      offset = 50.0 + 1.25 * step;
+      #(real'($urandom_range(25000)) / 1000.0);
+      pulse_resets(1'b0, 1'b1, 50.0);
+      #(offset);
+      live  = dut.core_live;
+      seen  = dut.core_seen;
+      open  = dut.hs_open;
+      start = $realtime;
+      pulse_resets(1'b1, 1'b0, 50.0);
+      flag_core_up($sformatf("after the core reset at offset %0.2f ns", offset));
+      read_reg(ADDR_STATUS, status);
+      kind = live !== 1'b1 ? 0 : (open === 1'b1 && seen === 1'b1) ? 2 : 1;
+      $display("core reset window: offset %6.2f ns, core_live %0b core_seen %0b hs_open %0b (%s), CORE_RESET %0b",
+               offset, live, seen, open, names[kind], status[CORE_RESET]);
+      if (status[CORE_RESET] !== 1'b0 && status[CORE_RESET] !== 1'b1)
+        fail($sformatf("core reset window: CORE_RESET reads %0b at offset %0.2f ns", status[CORE_RESET], offset));
+      else if (kind == 0 && status[CORE_RESET] !== 1'b0)
+        fail($sformatf("core reset window: CORE_RESET reads 1 after a core reset at offset %0.2f ns, core side not up",
+                       offset));
+      else if (kind == 2 && status[CORE_RESET] !== 1'b1)
+        fail($sformatf("core reset window: CORE_RESET reads 0 after a core reset at offset %0.2f ns, seen up", offset));
+      else
+        counts[kind][status[CORE_RESET]]++;
+      if (status[CORE_RESET] === 1'b1)
+        clear_flag($sformatf("offset %0.2f ns", offset));
+    end
+    for (int i = 0; i < 3; i++)
+      $display("core reset window: %s: %0d read 0, %0d read 1", names[i], counts[i][0], counts[i][1]);
+    if (counts[0][0] + counts[0][1] == 0 || counts[2][0] + counts[2][1] == 0)
+      fail("core reset window: the sweep did not reach both sides of the window");
+  endtask
+
   // FINISH
   task automatic finish_run();
     if (windows_open != 0)
@@ -4173,6 +4233,7 @@
       "reset_sweep":   test_reset_sweep();
       "back_to_back":  test_back_to_back();
       "core_reset":    test_core_reset();
+      "core_reset_window": test_core_reset_window();
       "core_reset_refresh", "reset_handshake", "reset_minimum", "commit_in_reset": ;
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
