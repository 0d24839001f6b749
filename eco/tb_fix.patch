--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -1204,7 +1204,7 @@
     show_frame(config_height, frame_gap);
     if (u_east.frames_from[0] != 6)
       fail($sformatf("east: %0d whole frames of buffer 0 shown, expected 6", u_east.frames_from[0]));
-    final_checks(32'd0, 32'd0, 1'b0);
+    final_checks(32'd1 << CORE_RESET, 32'd0, 1'b0);
     test_table_switch();
     idle_window();
   endtask
@@ -3795,6 +3795,296 @@
       fail("power window idle: frame-memory or pixel traffic with encoder and decoder off");
   endtask
 
+  // CORE RESET FLAG
+  // STATUS.CORE_RESET with pixel, frame-memory and display traffic running and no other APB
+  // master. The slave registers a read answer at the decision edge from the register as it stood
+  // in the cycle before that edge, and a write takes effect at its decision edge. A read that
+  // first sees the flag thus has its decision edge one cycle after the set, and a write with its
+  // decision edge one cycle earlier meets the set.
+  real flag_fall;                          // last fall of rst_n
+
+  task automatic flag_traffic();
+    u_north.wr_ready_percent   = 60;
+    u_north.req_ready_percent  = 60;
+    u_north.latency_min        = 1;
+    u_north.latency_max        = 12;
+    u_north.return_gap_percent = 20;
+    u_west.gap_percent         = 30;
+    u_west.garbage_sof_rate    = 40;
+    u_west.garbage_eol_rate    = 5;
+    u_west.clean_stream        = 0;
+    u_west.mode                = WEST_GARBAGE;
+    random_apb_hold            = 1;
+    random_running             = 1;
+    fork
+      random_strobes();
+    join_none
+  endtask
+
+  task automatic expect_traffic(input string what);
+    longint pixels;
+    longint beats;
+    pixels = u_west.accepted;
+    beats  = u_north.writes + u_north.requests;
+    wait_cycles(1000);
+    $display("core reset flag: %0d pixels and %0d frame-memory requests in 1000 cycles %s", u_west.accepted - pixels,
+             u_north.writes + u_north.requests - beats, what);
+    if (u_west.accepted == pixels && u_north.writes + u_north.requests == beats)
+      fail($sformatf("core reset flag: no pixel or frame-memory traffic %s", what));
+  endtask
+
+  task automatic expect_flag(input logic expected, input string what, output logic [31:0] status);
+    read_reg(ADDR_STATUS, status);
+    if (status[CORE_RESET] !== expected || (status & ~STATUS_ALL) !== 32'd0)
+      fail($sformatf("core reset flag: STATUS reads %04h %s, CORE_RESET expected %0b", status, what, expected));
+  endtask
+
+  task automatic clear_flag(input string what);
+    logic [31:0] status;
+    write_reg(ADDR_STATUS, 32'd1 << CORE_RESET);
+    expect_flag(1'b0, {"after clearing ", what}, status);
+  endtask
+
+  // Software waits for the core with writes of 0 to COMMIT, then copies the registers again so
+  // that the encoder takes pixels after a core reset.
+  task automatic flag_core_up(input string what);
+    logic [31:0] rdata;
+    bit error;
+    bit aborted;
+    error = 1;
+    for (int i = 0; i < 60 && error; i++)
+      apb_access(ADDR_COMMIT, 1'b1, 32'd0, rdata, error, aborted);
+    if (error)
+      fail($sformatf("core reset flag: COMMIT still refused %s", what));
+    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
+    wait_not_busy(what);
+  endtask
+
+  // A core reset of the minimum length that falls a skew after an apb_pclk edge, and a STATUS
+  // access set up offset edges after that edge
+  task automatic timed_core_reset(input int offset, input bit write, output logic [31:0] rdata,
+                                  output real decision);
+    chain_begin();
+    fork
+      begin
+        wait_apb_cycles(3);
+        flag_fall = $realtime;
+        pulse_resets(1'b1, 1'b0, 50.0);
+      end
+      begin
+        bit  error;
+        bit  aborted;
+        real answer;
+        wait_apb_cycles(3 + offset);
+        chain_access(ADDR_STATUS, write, 32'd1 << CORE_RESET, rdata, error, aborted, decision, answer);
+        chain_end();
+        if (error || aborted)
+          fail($sformatf("core reset flag: STATUS access at offset %0d answered pslverr %0b, aborted %0b", offset,
+                         error, aborted));
+      end
+    join
+  endtask
+
+  // An access set up as rst_n rises, so that it is decided in the second apb_pclk cycle after the
+  // rise. COMMIT may be refused then.
+  task automatic access_at_core_release(input real length, input logic [11:0] addr, input string what);
+    int  edges;
+    real decision;
+    logic expected;
+    while (apb_lock)
+      apb_tick();
+    #(real'($urandom_range(25000)) / 1000.0);
+    flag_fall = $realtime;
+    rst_n = 1'b0;
+    #(length);
+    rst_n       = 1'b1;
+    apb_lock    = 1;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_paddr   = addr;
+    apb_pwrite  = addr == ADDR_COMMIT;
+    apb_pwdata  = 32'd0;
+    @(posedge apb_pclk);
+    #(DRIVE_SKEW);
+    apb_penable = 1'b1;
+    @(posedge apb_pclk);
+    decision = $realtime;
+    edges    = 2;
+    while (apb_pready !== 1'b1 && edges < 20) begin
+      @(posedge apb_pclk);
+      edges++;
+    end
+    expected = (decision - flag_fall >= 4.0 * apb_period_ns) ? 1'b1 : 1'bx;
+    if (apb_pready !== 1'b1)
+      fail($sformatf("core reset flag: %s, first access to %03h after rst_n rose not answered", what, addr));
+    else if (addr == ADDR_STATUS && apb_pslverr !== 1'b0)
+      fail($sformatf("core reset flag: %s, STATUS read after rst_n rose answered pslverr", what));
+    else if (addr == ADDR_STATUS && expected === 1'b1 && apb_prdata[CORE_RESET] !== 1'b1)
+      fail($sformatf("core reset flag: %s, STATUS reads %04h decided %0.1f ns after rst_n fell", what, apb_prdata,
+                     decision - flag_fall));
+    $display("core reset flag: %s, %03h answered at edge %0d with %08h, pslverr %0b, decided %0.1f ns after rst_n fell",
+             what, addr, edges, apb_prdata, apb_pslverr, decision - flag_fall);
+    #(DRIVE_SKEW);
+    chain_end();
+  endtask
+
+  task automatic test_core_reset();
+    logic [31:0] status;
+    logic [31:0] earlier;
+    logic [31:0] rdata;
+    real         decision;
+    real         set_edge;
+    int          first_seen;
+    string       reads;
+    string       writes;
+    cycle_limit = cycle + 150000;
+    fresh_start("core reset flag");
+    load_case("noise_default");
+    arm_agents();
+    preload_memory();
+    configure("core reset flag");
+    expect_reg(ADDR_ID, ID_VALUE, "ID of the fix revision");
+    flag_traffic();
+    expect_traffic("before the first core reset");
+    expect_flag(1'b0, "before any core reset", status);
+
+    // core reset alone: set, held, and cleared only by a write of 1
+    #(real'($urandom_range(25000)) / 1000.0);
+    flag_fall = $realtime;
+    pulse_resets(1'b1, 1'b0, 50.0);
+    #(4.0 * apb_period_ns - 50.0);
+    for (int i = 0; i < 3; i++)
+      expect_flag(1'b1, $sformatf("in read %0d after a core reset", i), status);
+    flag_core_up("after a core reset");
+    expect_traffic("after a core reset");
+    expect_flag(1'b1, "with the core up again", status);
+    write_reg(ADDR_STATUS, STATUS_ALL & ~(32'd1 << CORE_RESET));
+    expect_flag(1'b1, "after a write of 1 to every other bit", status);
+    write_reg(ADDR_STATUS, 32'd0);
+    expect_flag(1'b1, "after a write of 0", earlier);
+    write_reg(ADDR_STATUS, 32'd1 << CORE_RESET);
+    expect_flag(1'b0, "after a write of 1", status);
+    if ((status & earlier & ~(32'd1 << CORE_RESET)) !== (earlier & ~(32'd1 << CORE_RESET)))
+      fail($sformatf("core reset flag: STATUS reads %04h after clearing CORE_RESET alone from %04h", status, earlier));
+    expect_traffic("after the flag was cleared");
+    expect_flag(1'b0, "with traffic after the clear", status);
+
+    // reads from before the fall to past the bound
+    first_seen = 99;
+    reads      = "";
+    for (int offset = -1; offset <= 5; offset++) begin
+      timed_core_reset(offset, 1'b0, rdata, decision);
+      reads = {reads, $sformatf(" %0b", rdata[CORE_RESET])};
+      if (decision < flag_fall && rdata[CORE_RESET] !== 1'b0)
+        fail($sformatf("core reset flag: STATUS reads %04h decided before rst_n fell", rdata));
+      if (decision - flag_fall >= 4.0 * apb_period_ns && rdata[CORE_RESET] !== 1'b1)
+        fail($sformatf("core reset flag: STATUS reads %04h decided %0.1f ns after rst_n fell", rdata,
+                       decision - flag_fall));
+      if (rdata[CORE_RESET] === 1'b1 && first_seen == 99) begin
+        first_seen = offset;
+        set_edge   = decision - apb_period_ns - flag_fall;
+      end
+      if (rdata[CORE_RESET] !== 1'b1 && first_seen != 99)
+        fail($sformatf("core reset flag: STATUS reads %04h at offset %0d, after the flag was seen at offset %0d",
+                       rdata, offset, first_seen));
+      flag_core_up($sformatf("after the core reset of read offset %0d", offset));
+      clear_flag($sformatf("read offset %0d", offset));
+    end
+    if (first_seen == 99)
+      fail("core reset flag: never seen in the read sweep");
+    else
+      $display("core reset flag: reads at offsets -1 to 5:%s, set at the edge %0.1f ns after rst_n fell", reads, set_edge);
+
+    // clearing writes around the set: one decided before it finds the flag clear and leaves the
+    // set to come, one decided at the set's edge loses to it, and one decided later clears it
+    writes = "";
+    for (int offset = -2; offset <= 5 && first_seen != 99; offset++) begin
+      logic expected;
+      timed_core_reset(offset, 1'b1, rdata, decision);
+      flag_core_up($sformatf("after the core reset of write offset %0d", offset));
+      read_reg(ADDR_STATUS, status);
+      expected = offset < first_seen;
+      writes = {writes, $sformatf(" %0b", status[CORE_RESET])};
+      if (status[CORE_RESET] !== expected)
+        fail($sformatf("core reset flag: STATUS reads %04h after a clearing write decided %0.1f ns after rst_n fell, set edge at %0.1f ns",
+                       status, decision - flag_fall, set_edge));
+      clear_flag($sformatf("write offset %0d", offset));
+    end
+    $display("core reset flag: after clearing writes at offsets -2 to 5:%s, the write at offset %0d meets the set",
+             writes, first_seen - 1);
+
+    // first access after a core reset
+    access_at_core_release(50.0, ADDR_STATUS, "minimum core reset");
+    flag_core_up("after the minimum core reset");
+    access_at_core_release(50.0, ADDR_COMMIT, "minimum core reset");
+    expect_flag(1'b1, "after a minimum core reset with a COMMIT write at its end", status);
+    flag_core_up("after the minimum core reset and COMMIT");
+    access_at_core_release(4.0 * apb_period_ns + real'($urandom_range(50000)) / 1000.0, ADDR_STATUS, "long core reset");
+    flag_core_up("after the long core reset");
+    expect_flag(1'b1, "after the long core reset", status);
+    expect_traffic("after the releases");
+
+    // APB reset alone, with the flag set; the first access after it must read 0
+    #(real'($urandom_range(25000)) / 1000.0);
+    pulse_resets(1'b0, 1'b1, 50.0);
+    first_access_timing("core reset flag, APB reset", ADDR_STATUS, 32'd0);
+    flag_core_up("after an APB reset");
+    expect_flag(1'b0, "with the handshakes up again after an APB reset", status);
+    configure("core reset flag after an APB reset");
+    expect_traffic("after an APB reset");
+    expect_flag(1'b0, "with traffic after an APB reset", status);
+
+    // both resets: together, the core reset inside the APB reset, and the core reset at the
+    // release of the APB reset, before the handshakes are up again
+    for (int i = 0; i < 3; i++) begin
+      string what;
+      what = $sformatf("both resets, case %0d", i);
+      write_reg(ADDR_STATUS, 32'd1 << CORE_RESET);
+      #(real'($urandom_range(25000)) / 1000.0);
+      fork
+        pulse_resets(1'b0, 1'b1, 50.0);
+        begin
+          #(25.0 * i);
+          pulse_resets(1'b1, 1'b0, 50.0);
+        end
+        begin
+          #(50.0);
+          first_access_timing({"core reset flag, ", what}, ADDR_STATUS, 32'd0);
+        end
+      join
+      flag_core_up(what);
+      expect_flag(1'b0, {"with the handshakes up again after ", what}, status);
+      configure(what);
+      expect_traffic(what);
+      expect_flag(1'b0, {"with traffic after ", what}, status);
+    end
+
+    // core reset with the clock stopped
+    // The frame-memory agent takes every request before the stop, because it sees no core reset
+    // that begins and ends while clk is stopped and would hold a withdrawn request against it.
+    clear_flag("before the clock stops");
+    u_north.wr_ready_percent  = 100;
+    u_north.req_ready_percent = 100;
+    wait_cycles(2);
+    stop_clock();
+    flag_fall = $realtime;
+    pulse_resets(1'b1, 1'b0, 50.0);
+    #(4.0 * apb_period_ns - 50.0);
+    expect_flag(1'b1, "after a core reset with clk stopped", status);
+    begin
+      real first_edge;
+      start_clock(first_edge);
+    end
+    u_north.wr_ready_percent  = 60;
+    u_north.req_ready_percent = 60;
+    flag_core_up("after a core reset with clk stopped");
+    expect_flag(1'b1, "with clk running again", status);
+    clear_flag("after the clock stop");
+    expect_traffic("at the end");
+    expect_reg(ADDR_ID, ID_VALUE, "ID of the fix revision at the end");
+    random_running = 0;
+  endtask
+
   // FINISH
   task automatic finish_run();
     if (windows_open != 0)
@@ -3882,6 +4172,7 @@
       "reset_both":    test_reset_both();
       "reset_sweep":   test_reset_sweep();
       "back_to_back":  test_back_to_back();
+      "core_reset":    test_core_reset();
       "core_reset_refresh", "reset_handshake", "reset_minimum", "commit_in_reset": ;
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3897,6 +4188,9 @@
       test_reset_minimum();
     if (with_steps && (test_name == "reset_sweep" || test_name == "commit_in_reset"))
       test_commit_in_reset();
+    // The CORE_RESET steps also follow reset_core, so that the runs stay twelve.
+    if (with_steps && test_name == "reset_core")
+      test_core_reset();
     finish_run();
   end
 
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -46,7 +46,8 @@
   localparam int FRAME_DONE     = 11;
   localparam int HEADER_BAD     = 12;
   localparam int FRAME_SKIP     = 13;
-  localparam logic [31:0] STATUS_ALL = 32'h3FFF;
+  localparam int CORE_RESET     = 14;
+  localparam logic [31:0] STATUS_ALL = 32'h7FFF;
 
   // default range table, {S_k, T_k}
   function automatic logic [31:0] default_range(int k);
