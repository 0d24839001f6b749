// Testbench of the register file and its handshakes, with both clocks at their periods.
`timescale 1ns/1ps

module tb_regs;

  import fbc_pkg::*;

  localparam real CLK_HALF   = 6.1;
  localparam real APB_HALF   = 12.5;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real APB_PERIOD = 2.0 * APB_HALF;
  localparam real RESET_NS   = 50.0;

  // BOUNDS
  localparam real STATUS_NS    = 9.0 * APB_PERIOD + 6.0 * CLK_PERIOD;   // event to STATUS
  localparam real MARK_NS      = 350.0;                                 // BUSY read 0 to BUFFERS
  localparam real HEARD_NS     = 4.0 * APB_PERIOD;                      // fall of rst_n to the APB side
  localparam real APB_UP_NS    = 3.0 * CLK_PERIOD + 12.0 * APB_PERIOD;  // rise of apb_presetn to COMMIT
  localparam real CORE_RISE_NS = 7.0 * CLK_PERIOD + 5.0 * APB_PERIOD;   // rise of rst_n to COMMIT
  localparam real CORE_FALL_NS = 4.0 * CLK_PERIOD + 9.0 * APB_PERIOD;   // fall of rst_n to COMMIT

  // The flags have no bound of their own, so the bench allows them 30 cycles.
  localparam int FLAGS_CYCLES = 30;

  // CLOCKS
  logic clk;
  logic apb_pclk;
  real  clk_start;
  real  apb_start;

  initial begin
    clk_start = 0.1 + 0.001 * real'($urandom_range(12000));
    clk = 1'b0;
    #(clk_start);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_start = 0.1 + 0.001 * real'($urandom_range(25000));
    apb_pclk = 1'b0;
    #(apb_start);
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // RESETS AS AT THE TOP
  logic rst_n;
  logic apb_presetn;
  logic scan_mode;
  logic scan_en;
  logic core_rst_n;
  logic apb_rst_n;
  logic both_rst_n;
  logic core_hs_rst_n;
  logic apb_hs_rst_n;
  logic hs_open;
  logic core_live;
  logic core_seen;
  logic apb_hs_up;
  logic apb_seen;
  logic core_hs_hold_n;

  fbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .hold_n      (1'b1),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n_out   (core_rst_n),
    .released    ()
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .hold_n      (1'b1),
    .scan_mode   (scan_mode),
    .scan_rst_n  (apb_presetn),
    .rst_n_out   (apb_rst_n),
    .released    ()
  );

  // handshake resets
  assign both_rst_n = rst_n & apb_presetn;

  fbc_sync #(.WIDTH(1), .RESET(1'b1)) u_apb_seen_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (apb_hs_up),
    .sync_out (apb_seen)
  );

  assign core_hs_hold_n = hs_open & (core_live | ~apb_seen);

  fbc_reset_sync u_core_hs_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .hold_n      (core_hs_hold_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (both_rst_n),
    .rst_n_out   (core_hs_rst_n),
    .released    (core_live)
  );

  fbc_sync #(.WIDTH(1), .RESET(1'b1)) u_core_live_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_live),
    .sync_out (core_seen)
  );

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      hs_open   <= 1'b0;
      apb_hs_up <= 1'b0;
    end else begin
      hs_open   <= hs_open | ~core_seen;
      apb_hs_up <= hs_open & core_seen;
    end
  end

  assign apb_hs_rst_n = scan_mode ? both_rst_n : apb_hs_up;

  // DEVICE UNDER TEST
  logic [11:0]       apb_paddr;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic [14:0][12:0] cfg_thr;
  logic [14:0][2:0]  cfg_step;
  logic [12:0]       cfg_rc_init;
  logic [9:0]        cfg_height;
  logic [23:0]       cfg_fb_base0;
  logic [23:0]       cfg_fb_base1;
  logic [15:0]       cfg_vblank_min;
  logic              cfg_enc_en;
  logic              cfg_dec_en;
  logic [1:0]        mark_pulse;
  logic [15:0]       status_set;
  logic [7:0]        stray_count;
  logic [2:0]        buf_state;     // {newest, complete}

  fbc_regs u_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_hs_rst_n   (apb_hs_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_hs_rst_n  (core_hs_rst_n),
    .core_live      (core_live),
    .scan_en        (scan_en),
    .cfg_thr        (cfg_thr),
    .cfg_step       (cfg_step),
    .cfg_rc_init    (cfg_rc_init),
    .cfg_height     (cfg_height),
    .cfg_fb_base0   (cfg_fb_base0),
    .cfg_fb_base1   (cfg_fb_base1),
    .cfg_vblank_min (cfg_vblank_min),
    .cfg_enc_en     (cfg_enc_en),
    .cfg_dec_en     (cfg_dec_en),
    .mark_pulse     (mark_pulse),
    .status_set     (status_set),
    .stray_count    (stray_count),
    .buf_state      (buf_state)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %.3f ns: %s", $realtime, what);
    end
  endtask

  // REGISTER MAP
  localparam int NUM_CFG = 21;
  localparam logic [11:0] A_CTRL    = 12'h000;
  localparam logic [11:0] A_COMMIT  = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
  localparam logic [11:0] A_BASE0   = 12'h00C;
  localparam logic [11:0] A_BASE1   = 12'h010;
  localparam logic [11:0] A_HEIGHT  = 12'h014;
  localparam logic [11:0] A_RCINIT  = 12'h018;
  localparam logic [11:0] A_VBLANK  = 12'h01C;
  localparam logic [11:0] A_STRAY   = 12'h020;
  localparam logic [11:0] A_BUFFERS = 12'h024;
  localparam logic [11:0] A_RANGE   = 12'h040;
  localparam logic [11:0] A_ID      = 12'h0FC;

  localparam logic [31:0] VALID = 32'h8;   // BUFFERS.VALID

  logic [11:0] cfg_addr  [NUM_CFG];
  logic [31:0] cfg_mask  [NUM_CFG];
  logic [31:0] cfg_reset [NUM_CFG];
  logic [31:0] cfg_model [NUM_CFG];   // expected APB register contents
  logic [31:0] core_model [NUM_CFG];  // expected pending copy

  int thr_default  [15] = '{5632, 5888, 6144, 6400, 6528, 6656, 6784, 6912, 7040, 7168, 7296, 7424, 7680, 7936, 8191};
  int step_default [15] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6};

  initial begin
    cfg_addr[0] = A_CTRL;    cfg_mask[0] = 32'h3;        cfg_reset[0] = 32'd0;
    cfg_addr[1] = A_BASE0;   cfg_mask[1] = 32'hFF_FFFF;  cfg_reset[1] = 32'd0;
    cfg_addr[2] = A_BASE1;   cfg_mask[2] = 32'hFF_FFFF;  cfg_reset[2] = 32'h02_0000;
    cfg_addr[3] = A_HEIGHT;  cfg_mask[3] = 32'h3FF;      cfg_reset[3] = 32'd720;
    cfg_addr[4] = A_RCINIT;  cfg_mask[4] = 32'h1FFF;     cfg_reset[4] = 32'd6656;
    cfg_addr[5] = A_VBLANK;  cfg_mask[5] = 32'hFFFF;     cfg_reset[5] = 32'd4096;
    for (int k = 0; k < 15; k++) begin
      cfg_addr[6 + k]  = A_RANGE + 12'(4 * k);
      cfg_mask[6 + k]  = 32'h7_1FFF;
      cfg_reset[6 + k] = (32'(step_default[k]) << 16) | 32'(thr_default[k]);
    end
  end

  // FRAME_HEIGHT takes only whole words from 1 to 720
  function automatic logic [31:0] random_value(input int index);
    if (index == 3) begin
      return 32'(1 + $urandom_range(719));
    end
    return $urandom();
  endfunction

  // pending copy as the core sees it, in register order
  function automatic logic [31:0] core_value(input int index);
    case (index)
      0:       core_value = {30'd0, cfg_dec_en, cfg_enc_en};
      1:       core_value = {8'd0, cfg_fb_base0};
      2:       core_value = {8'd0, cfg_fb_base1};
      3:       core_value = {22'd0, cfg_height};
      4:       core_value = {19'd0, cfg_rc_init};
      5:       core_value = {16'd0, cfg_vblank_min};
      default: core_value = {13'd0, cfg_step[index - 6], 3'd0, cfg_thr[index - 6]};
    endcase
  endfunction

  function automatic bit copy_is(input logic [31:0] values [NUM_CFG]);
    copy_is = 1'b1;
    for (int i = 0; i < NUM_CFG; i++) begin
      if (core_value(i) !== values[i]) begin
        copy_is = 1'b0;
      end
    end
  endfunction

  // APB MASTER
  logic [31:0] read_data;
  logic        read_error;
  int          last_waits;
  int          wait_limit = 1;
  real         apb_edge_time = 0.0;
  real         clk_edge_time = 0.0;
  real         last_decision;       // edge at which the last answer was registered
  real         busy_clear_time;     // decision edge of the read that found BUSY at 0

  task automatic apb_step();
    @(posedge apb_pclk);
    apb_edge_time = $realtime;
    #1;
  endtask

  task automatic clk_step();
    @(posedge clk);
    clk_edge_time = $realtime;
    #1;
  endtask

  // Called 1 ns after a rising edge of apb_pclk; leaves the bus idle at the same point.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_step();
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 50) begin
      waits++;
      apb_step();
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    last_waits = waits;
    last_decision = apb_edge_time;
    apb_step();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    apb_pwdata  = 32'h0;
    check(waits >= 1 && waits <= wait_limit, $sformatf("wait states on %h: %0d, limit %0d", address, waits, wait_limit));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    check(error === want_error, $sformatf("write %h = %h answers PSLVERR %b (saw %b)", address, data, want_error, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic want_error);
    apb_access(1'b0, address, 32'h0, read_data, read_error);
    check(read_error === want_error, $sformatf("read %h answers PSLVERR %b (saw %b)", address, want_error, read_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    apb_read(address, 1'b0);
    check(read_data === want, $sformatf("%s: read %h = %h (want %h)", what, address, read_data, want));
  endtask

  // Reads so that the answer is registered at the first possible edge after the deadline.
  task automatic read_after(input logic [11:0] address, input real deadline);
    if ($realtime - apb_edge_time < 0.5 || $realtime - apb_edge_time > 1.5) begin
      apb_step();
    end
    while (apb_edge_time + 2.0 * APB_PERIOD <= deadline) begin
      apb_step();
    end
    apb_read(address, 1'b0);
  endtask

  task automatic expect_read_after(input logic [11:0] address, input logic [31:0] want, input real deadline,
                                   input string what);
    read_after(address, deadline);
    check(read_data === want, $sformatf("%s: read %h = %h at %.3f ns, bound %.3f ns (want %h)",
                                        what, address, read_data, last_decision, deadline, want));
  endtask

  task automatic wait_not_busy(input string what);
    int polls;
    polls = 0;
    do begin
      apb_read(A_COMMIT, 1'b0);
      polls++;
    end while (read_data[0] === 1'b1 && polls < 100);
    busy_clear_time = last_decision;
    check(read_data === 32'h0, $sformatf("%s: BUSY clears (polls %0d)", what, polls));
  endtask

  // WAIT FOR THE HANDSHAKES
  // Writes 0 to COMMIT back to back until it is accepted. An answer up to
  // refuse_until must refuse, and one from accept_from on must accept. The
  // bench idles where needed so that one answer falls on the first apb_pclk
  // edge at or after accept_from.
  task automatic wait_handshake_up(input real refuse_until, input real accept_from, input string what);
    logic [31:0] unused;
    logic        error;
    int          writes;
    real         decision;
    real         first_due;
    writes = 0;
    do begin
      decision  = apb_edge_time + 2.0 * APB_PERIOD;
      first_due = apb_edge_time + $ceil((accept_from - apb_edge_time) / APB_PERIOD) * APB_PERIOD;
      if (decision < first_due - 1.0 && decision + 3.0 * APB_PERIOD > first_due + 1.0) begin
        while (apb_edge_time + 2.0 * APB_PERIOD < first_due - 1.0) begin
          apb_step();
        end
      end
      apb_access(1'b1, A_COMMIT, 32'h0, unused, error);
      writes++;
      if (last_decision <= refuse_until) begin
        check(error === 1'b1, $sformatf("%s: COMMIT of 0 at %.3f ns refused before %.3f ns (saw PSLVERR %b)",
                                        what, last_decision, refuse_until, error));
      end
      if (last_decision >= accept_from) begin
        check(error === 1'b0, $sformatf("%s: COMMIT of 0 at %.3f ns accepted from %.3f ns (saw PSLVERR %b)",
                                        what, last_decision, accept_from, error));
      end
    end while (error !== 1'b0 && writes < 40);
    check(error === 1'b0, $sformatf("%s: COMMIT accepted after %0d writes", what, writes));
  endtask

  task automatic write_all_config(input string what);
    for (int i = 0; i < NUM_CFG; i++) begin
      logic [31:0] value;
      value = random_value(i);
      apb_write(cfg_addr[i], value, 1'b0);
      cfg_model[i] = value & cfg_mask[i];
    end
  endtask

  task automatic check_apb_registers(input string what);
    for (int i = 0; i < NUM_CFG; i++) begin
      expect_read(cfg_addr[i], cfg_model[i], what);
    end
  endtask

  task automatic check_core_copy(input string what);
    for (int i = 0; i < NUM_CFG; i++) begin
      check(core_value(i) === core_model[i],
            $sformatf("%s: pending copy of %h = %h (want %h)", what, cfg_addr[i], core_value(i), core_model[i]));
    end
  endtask

  // MONITORS
  localparam int CONFIG_WIDTH = 15 * 16 + 16 + 13 + 10 + 24 + 24 + 2;

  logic                    pready_last;
  int                      config_changes;
  int                      mark_count [2];
  logic [CONFIG_WIDTH-1:0] config_last;
  logic [CONFIG_WIDTH-1:0] config_now;

  // a monitor counts only its failures
  task automatic monitor(input bit condition, input string what);
    if (!condition) begin
      failed++;
      $display("FAIL at %.3f ns: %s", $realtime, what);
    end
  endtask

  assign config_now = {cfg_thr, cfg_step, cfg_rc_init, cfg_height, cfg_fb_base0, cfg_fb_base1, cfg_vblank_min, cfg_enc_en, cfg_dec_en};

  bit started = 0;

  always @(posedge apb_pclk) begin
    if (!started) begin
    end else if (apb_pready === 1'b1) begin
      monitor(apb_psel === 1'b1 && apb_penable === 1'b1, "PREADY only in an access phase");
      monitor(pready_last !== 1'b1, "PREADY lasts one cycle");
    end else begin
      monitor(apb_prdata === 32'h0 && apb_pslverr === 1'b0, "PRDATA and PSLVERR are 0 without PREADY");
    end
    if (started && apb_rst_n !== 1'b1) begin
      monitor(apb_pready === 1'b0, "PREADY is 0 in APB reset");
    end
    pready_last <= apb_pready;
  end

  always @(posedge clk) begin
    if (started && core_rst_n === 1'b1 && config_now !== config_last) begin
      config_changes++;
    end
    config_last <= config_now;
    if (started && mark_pulse[0] === 1'b1) begin
      mark_count[0]++;
    end
    if (started && mark_pulse[1] === 1'b1) begin
      mark_count[1]++;
    end
  end

  // status collision monitor
  int  apb_edge;
  int  arrival_edge [14];
  int  clear_edge   [14];

  always @(posedge apb_pclk) begin
    apb_edge++;
    for (int b = 0; b < 14; b++) begin
      if (u_regs.status_take === 1'b1 && u_regs.status_data[b] === 1'b1) begin
        arrival_edge[b] = apb_edge;
      end
      if (u_regs.write_start === 1'b1 && u_regs.sel_status === 1'b1 && u_regs.wdata_q[b] === 1'b1) begin
        clear_edge[b] = apb_edge;
      end
    end
  end

  // CORE-SIDE EVENT SOURCES
  logic [7:0] stray_value;
  real        event_time;     // clk edge that samples the last pulse

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stray_count <= 8'd0;
    end else begin
      stray_count <= stray_value;
    end
  end

  task automatic pulse_status(input logic [15:0] bits);
    clk_step();
    status_set = bits;
    clk_step();
    event_time = clk_edge_time;
    status_set = 16'h0;
  endtask

  // BUFFER FLAGS
  // The flags are held as in the scanout. The core reset clears them, the
  // bench loads them, and a mark sets them in the cycle after its pulse. The
  // unit bench has no encoder, so no buffer is ever started and every mark
  // applies.
  logic [2:0] flags_value;
  logic       flags_load;

  function automatic logic [2:0] marked_flags(input logic [2:0] flags, input logic [1:0] marks);
    marked_flags = flags;
    marked_flags[1:0] = flags[1:0] | marks;
    if (marks[1]) begin
      marked_flags[2] = 1'b1;
    end else if (marks[0]) begin
      marked_flags[2] = 1'b0;
    end
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buf_state <= 3'b000;
    end else if (flags_load) begin
      buf_state <= flags_value;
    end else begin
      buf_state <= marked_flags(buf_state, mark_pulse);
    end
  end

  task automatic set_flags(input logic [2:0] value);
    clk_step();
    flags_value = value;
    flags_load  = 1'b1;
    clk_step();
    flags_load  = 1'b0;
  endtask

  task automatic expect_buffers(input logic [31:0] want, input string what);
    repeat (FLAGS_CYCLES) apb_step();
    expect_read(A_BUFFERS, want, what);
  endtask

  // RESET HELPERS
  real core_fall_time;
  real core_rise_time;
  real apb_rise_time;

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    stray_value = 8'd0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_time = $realtime;
    for (int i = 0; i < NUM_CFG; i++) begin
      core_model[i] = cfg_reset[i];
    end
  endtask

  task automatic apb_reset_begin();
    apb_presetn = 1'b0;
  endtask

  task automatic apb_reset_end();
    apb_presetn = 1'b1;
    apb_rise_time = $realtime;
    for (int i = 0; i < NUM_CFG; i++) begin
      cfg_model[i] = cfg_reset[i];
    end
  endtask

  task automatic core_reset(input real length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task automatic apb_reset(input real length);
    apb_reset_begin();
    #(length);
    apb_reset_end();
  endtask

  function automatic real core_up_bound();
    real from_rise;
    real from_fall;
    from_rise = core_rise_time + CORE_RISE_NS;
    from_fall = core_fall_time + CORE_FALL_NS;
    return (from_rise > from_fall) ? from_rise : from_fall;
  endfunction

  // The sweeps place the reset from 1.5 ns after the decision edge of a
  // COMMIT, once the master has taken the answer, to 200 ns later, which
  // covers the whole transfer.
  function automatic real reset_offset(input int delay);
    return 1.5 + APB_HALF * real'(delay) + 0.001 * real'($urandom_range(12500));
  endfunction

  // released 1 ns after an apb_pclk edge, so the third cycle starts two edges later
  task automatic apb_release_wait();
    apb_step();
    apb_step();
  endtask

  task automatic commit_and_wait(input logic [31:0] value, input string what);
    int changes_before;
    changes_before = config_changes;
    apb_write(A_COMMIT, value, 1'b0);
    wait_not_busy(what);
    for (int i = 0; i < NUM_CFG; i++) begin
      core_model[i] = cfg_model[i];
    end
    check_core_copy(what);
    check(config_changes - changes_before <= 1, $sformatf("%s: pending copy changes at one edge (%0d)", what, config_changes - changes_before));
  endtask

  // TESTS
  initial begin
    int  marks_before [2];
    int  collisions;
    int  outcome_old;
    int  outcome_new;
    int  outcome_reset;

    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h0;
    apb_pwdata  = 32'h0;
    status_set  = 16'h0;
    stray_value = 8'd0;
    flags_value = 3'b000;
    flags_load  = 1'b0;
    config_changes = 0;
    mark_count[0] = 0;
    mark_count[1] = 0;
    apb_edge = 0;
    for (int i = 0; i < NUM_CFG; i++) begin
      cfg_model[i]  = cfg_reset[i];
      core_model[i] = cfg_reset[i];
    end

    // power-up, both resets together from a random state
    core_fall_time = 0.0;
    #(RESET_NS);
    $display("clock offsets %.3f ns (clk) and %.3f ns (apb_pclk)", clk_start, apb_start);
    started = 1;
    apb_step();
    core_reset_end();
    apb_reset_end();
    apb_release_wait();

    // first access in the third cycle after release
    expect_read(A_ID, 32'h4642_4301, "ID right after reset");
    wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, "power-up");

    // RESET VALUES
    check_apb_registers("reset value");
    expect_read(A_COMMIT, 32'h0, "COMMIT reset value");
    expect_read(A_STATUS, 32'h0, "STATUS reset value");
    expect_read(A_STRAY, 32'h0, "STRAY_COUNT reset value");
    expect_read(A_BUFFERS, 32'h0, "BUFFERS reset value");
    check_core_copy("pending copy reset value");
    check(mark_count[0] == 0 && mark_count[1] == 0, "no mark pulse after reset");

    // READ AND WRITE OF EVERY REGISTER
    write_all_config("random values");
    check_apb_registers("read back");
    for (int i = 0; i < NUM_CFG; i++) begin
      apb_write(cfg_addr[i], 32'hFFFF_FFFF, (i == 3) ? 1'b1 : 1'b0);
      if (i != 3) begin
        cfg_model[i] = cfg_mask[i];
      end
      expect_read(cfg_addr[i], cfg_model[i], "all ones");
      apb_write(cfg_addr[i], 32'h0, (i == 3) ? 1'b1 : 1'b0);
      if (i != 3) begin
        cfg_model[i] = 32'h0;
      end
      expect_read(cfg_addr[i], cfg_model[i], "all zeros");
    end
    check_core_copy("no copy before COMMIT");
    apb_write(A_ID, 32'h0, 1'b0);
    expect_read(A_ID, 32'h4642_4301, "ID ignores writes");
    apb_write(A_STRAY, 32'hFF, 1'b0);
    expect_read(A_STRAY, 32'h0, "STRAY_COUNT ignores writes");
    apb_write(A_BUFFERS, 32'hF, 1'b0);
    expect_read(A_BUFFERS, 32'h0, "BUFFERS ignores writes");

    // FRAME_HEIGHT RANGE
    apb_write(A_HEIGHT, 32'd1, 1'b0);
    expect_read(A_HEIGHT, 32'd1, "height 1");
    apb_write(A_HEIGHT, 32'd720, 1'b0);
    expect_read(A_HEIGHT, 32'd720, "height 720");
    begin
      logic [31:0] refused [8] = '{32'd0, 32'd721, 32'd1023, 32'h0000_0400, 32'h0000_0401, 32'h0001_0005,
                                   32'h8000_0001, 32'hFFFF_F801};
      for (int i = 0; i < 8; i++) begin
        apb_write(A_HEIGHT, refused[i], 1'b1);
        expect_read(A_HEIGHT, 32'd720, $sformatf("height kept after refused %h", refused[i]));
      end
    end
    cfg_model[3] = 32'd720;

    // UNMAPPED ADDRESSES
    begin
      logic [11:0] holes [10] = '{12'h028, 12'h02C, 12'h03C, 12'h07C, 12'h080, 12'h0F8, 12'h100, 12'h400, 12'h800, 12'hFFC};
      for (int i = 0; i < 10; i++) begin
        apb_read(holes[i], 1'b1);
        check(read_data === 32'h0, $sformatf("unmapped read %h is 0", holes[i]));
        apb_write(holes[i], 32'hFFFF_FFFF, 1'b1);
      end
      check_apb_registers("after unmapped writes");
    end
    expect_read(A_CTRL | 12'h003, cfg_model[0], "address bits 1:0 ignored");

    // BACK-TO-BACK TRANSFERS
    apb_write(A_VBLANK, 32'h1234, 1'b0);
    apb_read(A_VBLANK, 1'b0);
    check(read_data === 32'h1234, "back-to-back read after write");
    cfg_model[5] = 32'h1234;

    // CONFIGURATION HANDSHAKE
    write_all_config("commit values");
    marks_before = mark_count;
    commit_and_wait(32'h1, "first commit");
    check(mark_count[0] == marks_before[0] && mark_count[1] == marks_before[1], "CONFIG alone sends no mark");
    expect_read_after(A_BUFFERS, 32'h0, busy_clear_time + MARK_NS, "VALID stays 0 until the flags change");
    for (int m = 1; m < 4; m++) begin
      marks_before = mark_count;
      write_all_config("mark commit values");
      commit_and_wait(32'h1 | (32'(m) << 4), $sformatf("commit with marks %0d", m));
      check(mark_count[0] == marks_before[0] + (m & 1) && mark_count[1] == marks_before[1] + (m >> 1),
            $sformatf("mark pulses for %0d", m));
      expect_read_after(A_BUFFERS, VALID | 32'(marked_flags(3'b000, 2'(m))), busy_clear_time + MARK_NS,
                        $sformatf("outcome of marks %0d in BUFFERS", m));
      set_flags(3'b000);
      expect_buffers(VALID, "flags cleared again");
    end
    marks_before = mark_count;
    commit_and_wait(32'h20, "mark without CONFIG");
    check(mark_count[1] == marks_before[1] + 1, "MARK1 alone opens the request");
    expect_read_after(A_BUFFERS, VALID | 32'h6, busy_clear_time + MARK_NS, "outcome of MARK1 alone in BUFFERS");
    apb_write(A_COMMIT, 32'h0, 1'b0);
    expect_read(A_COMMIT, 32'h0, "empty COMMIT write opens nothing");

    // REFUSED WRITES WHILE BUSY
    for (int i = 0; i < NUM_CFG; i++) begin
      apb_write(A_COMMIT, 32'h1, 1'b0);
      apb_write(cfg_addr[i], ~cfg_model[i], 1'b1);
      if (i == 0) begin
        apb_write(A_COMMIT, 32'h1, 1'b1);
      end else if (i == 1) begin
        apb_write(A_COMMIT, 32'h10, 1'b1);
      end else begin
        expect_read(A_COMMIT, 32'h1, "BUSY reads 1 while the request is open");
      end
      wait_not_busy("refused write");
      expect_read(cfg_addr[i], cfg_model[i], "register unchanged by a refused write");
    end
    for (int i = 0; i < NUM_CFG; i++) begin
      core_model[i] = cfg_model[i];
    end
    check_core_copy("copy after refused writes");

    // STATUS HANDSHAKE
    pulse_status(16'h0001);
    expect_read_after(A_STATUS, 32'h1, event_time + STATUS_NS, "SHORT_LINE set");
    pulse_status(16'h3FFE);
    expect_read_after(A_STATUS, 32'h3FFF, event_time + STATUS_NS, "every status bit set");
    pulse_status(16'hC000);
    repeat (20) apb_step();
    expect_read(A_STATUS, 32'h3FFF, "bits 15:14 are not status");
    apb_write(A_STATUS, 32'h0000_0F0F, 1'b0);
    expect_read(A_STATUS, 32'h30F0, "W1C clears written ones");
    apb_write(A_STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_read(A_STATUS, 32'h0, "W1C clears all");

    // events in back-to-back cycles and during an open transfer
    for (int i = 0; i < 14; i++) begin
      clk_step();
      status_set = 16'(1 << i);
    end
    clk_step();
    event_time = clk_edge_time;
    status_set = 16'h0;
    expect_read_after(A_STATUS, 32'h3FFF, event_time + STATUS_NS, "burst of events is kept");
    apb_write(A_STATUS, 32'h3FFF, 1'b0);

    // stray count
    stray_value = 8'd5;
    repeat (20) apb_step();
    expect_read(A_STRAY, 32'd5, "STRAY_COUNT follows the core");
    stray_value = 8'd255;
    repeat (20) apb_step();
    expect_read(A_STRAY, 32'd255, "STRAY_COUNT at 255");

    // set against clear in one cycle
    collisions = 0;
    for (int trial = 0; trial < 60; trial++) begin
      int bit_index;
      int pulse_delay;
      bit_index = trial % 14;
      pulse_delay = trial % 12;
      arrival_edge[bit_index] = -1;
      clear_edge[bit_index] = -1;
      fork
        begin
          repeat (pulse_delay) clk_step();
          #(0.001 * real'($urandom_range(3000)));
          pulse_status(16'(1 << bit_index));
        end
        begin
          repeat (3) apb_step();
          apb_write(A_STATUS, 32'(1 << bit_index), 1'b0);
        end
      join
      repeat (30) apb_step();
      apb_read(A_STATUS, 1'b0);
      if (arrival_edge[bit_index] == clear_edge[bit_index]) begin
        collisions++;
        check(read_data[bit_index] === 1'b1, $sformatf("set wins over clear in one cycle, bit %0d", bit_index));
      end else if (arrival_edge[bit_index] < clear_edge[bit_index]) begin
        check(read_data[bit_index] === 1'b0, $sformatf("clear after set, bit %0d", bit_index));
      end else begin
        check(read_data[bit_index] === 1'b1, $sformatf("set after clear, bit %0d", bit_index));
      end
      apb_write(A_STATUS, 32'h3FFF, 1'b0);
    end
    check(collisions > 0, $sformatf("set and clear met in one cycle (%0d times)", collisions));
    $display("status set and clear met in one cycle %0d times in 60 trials", collisions);

    // BUFFER FLAGS
    set_flags(3'b101);
    expect_buffers(VALID | 32'h5, "BUFFERS follows the flags");
    expect_read(A_STATUS, 32'h0, "a transfer of the flags sets no status bit");
    apb_write(A_BUFFERS, 32'h0, 1'b0);
    expect_read(A_BUFFERS, VALID | 32'h5, "BUFFERS ignores writes");
    pulse_status(16'h0004);
    stray_value = 8'd6;
    repeat (FLAGS_CYCLES) apb_step();
    expect_read(A_STATUS, 32'h4, "event beside the flags");
    expect_read(A_STRAY, 32'd6, "stray count beside the flags");
    expect_read(A_BUFFERS, VALID | 32'h5, "a transfer without the flags leaves BUFFERS");
    apb_write(A_STATUS, 32'h3FFF, 1'b0);
    set_flags(3'b010);
    expect_buffers(VALID | 32'h2, "BUFFERS follows a second change");

    // CORE RESET ALONE WHILE A HANDSHAKE IS OPEN
    for (int delay = 0; delay < 16; delay++) begin
      write_all_config("core reset values");
      fork
        apb_write(A_COMMIT, 32'h31, 1'b0);
        begin
          wait (apb_pready === 1'b1);
          #(reset_offset(delay));
          core_reset(RESET_NS);
        end
      join
      apb_step();
      expect_read(A_COMMIT, 32'h0, $sformatf("BUSY reads 0 after core reset at %0d", delay));
      clk_step();
      check_core_copy($sformatf("pending copy reset after core reset at %0d", delay));
      apb_step();
      wait_handshake_up(core_rise_time + CLK_PERIOD, core_up_bound(), $sformatf("core reset at %0d", delay));
      write_all_config("after core reset");
      commit_and_wait(32'h1, $sformatf("commit after core reset at %0d", delay));
    end

    // a long core reset, and a COMMIT just after its end
    set_flags(3'b011);
    stray_value = 8'd9;
    pulse_status(16'h0002);
    repeat (FLAGS_CYCLES) apb_step();
    expect_read(A_BUFFERS, VALID | 32'h3, "BUFFERS before a long core reset");
    expect_read(A_STRAY, 32'd9, "STRAY_COUNT before a long core reset");
    expect_read(A_STATUS, 32'h2, "STATUS before a long core reset");
    core_reset_begin();
    repeat (4) apb_step();
    apb_write(A_COMMIT, 32'h1, 1'b1);
    expect_read(A_COMMIT, 32'h0, "BUSY reads 0 in core reset");
    apb_write(A_COMMIT, 32'h0, 1'b1);
    expect_read(A_STRAY, 32'h0, "STRAY_COUNT reads 0 in core reset");
    expect_read(A_STATUS, 32'h2, "STATUS kept in core reset");
    expect_read(A_BUFFERS, VALID | 32'h3, "BUFFERS kept in core reset");
    apb_write(A_CTRL, 32'h3, 1'b0);
    cfg_model[0] = 32'h3;
    fork
      apb_write(A_COMMIT, 32'h0, 1'b1);
      begin
        apb_step();
        #(APB_PERIOD - 6.0);
        core_reset_end();
      end
    join
    wait_handshake_up(core_rise_time + CLK_PERIOD, core_up_bound(), "long core reset");
    check_core_copy("pending copy after a long core reset");
    expect_read(A_BUFFERS, VALID | 32'h3, "BUFFERS kept over a core reset");
    commit_and_wait(32'h1, "first commit after core reset");
    expect_buffers(VALID | 32'h3, "BUFFERS still kept after the core is up");
    set_flags(3'b100);
    expect_buffers(VALID | 32'h4, "BUFFERS follows a change after a core reset");
    apb_write(A_STATUS, 32'h3FFF, 1'b0);

    // APB RESET ALONE WHILE A HANDSHAKE IS OPEN
    outcome_old = 0;
    outcome_new = 0;
    outcome_reset = 0;
    for (int delay = 0; delay < 16; delay++) begin
      logic [31:0] old_copy [NUM_CFG];
      logic [31:0] new_copy [NUM_CFG];
      bit          is_old;
      bit          is_new;
      bit          is_reset;
      old_copy = core_model;
      write_all_config("apb reset values");
      new_copy = cfg_model;
      fork
        apb_write(A_COMMIT, 32'h1, 1'b0);
        begin
          wait (apb_pready === 1'b1);
          #(reset_offset(delay));
          apb_reset(RESET_NS);
        end
      join
      apb_release_wait();
      expect_read(A_COMMIT, 32'h0, $sformatf("BUSY reads 0 after APB reset at %0d", delay));
      wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, $sformatf("APB reset at %0d", delay));
      is_old = copy_is(old_copy);
      is_new = copy_is(new_copy);
      is_reset = copy_is(cfg_reset);
      check(is_old || is_new || is_reset, $sformatf("pending copy is whole after APB reset at %0d", delay));
      if (is_new) begin
        core_model = new_copy;
        outcome_new++;
      end else if (is_old) begin
        outcome_old++;
      end else if (is_reset) begin
        core_model = cfg_reset;
        outcome_reset++;
      end
      check_apb_registers($sformatf("APB registers reset at %0d", delay));
      commit_and_wait(32'h1, $sformatf("commit after APB reset at %0d", delay));
    end
    $display("pending copy after an APB reset: old %0d, committed %0d, reset values %0d times",
             outcome_old, outcome_new, outcome_reset);

    // ACCESS STARTED BEFORE THE APB RESET HAS RELEASED
    // Case 0 starts the setup phase in reset, cases 1 to 3 in the first to
    // third cycle after the release.
    wait_limit = 4;
    for (int early = 0; early < 4; early++) begin
      apb_reset_begin();
      repeat (3) apb_step();
      if (early == 0) begin
        fork
          begin
            apb_step();
            apb_reset_end();
          end
          expect_read(A_ID, 32'h4642_4301, "read set up in APB reset");
        join
      end else begin
        apb_reset_end();
        repeat (early - 1) apb_step();
        expect_read(A_ID, 32'h4642_4301, $sformatf("read set up in cycle %0d after APB reset", early));
      end
      check(early < 3 || last_waits == 1, "access in the third cycle after APB reset has one wait state");
    end
    wait_limit = 1;
    wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, "early accesses");
    commit_and_wait(32'h1, "commit after early accesses");

    // STATUS HANDSHAKE ACROSS RESETS
    // An event sent in the cycles before the core side hears of an APB reset
    // may be delivered or lost, so bit 11 is free after an APB reset.
    for (int delay = 0; delay < 12; delay++) begin
      pulse_status(16'h0800);
      repeat (delay) clk_step();
      if (delay % 2 == 0) begin
        apb_reset(RESET_NS);
        apb_release_wait();
        expect_read(A_STATUS, 32'h0, $sformatf("STATUS cleared by APB reset at %0d", delay));
        wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, $sformatf("status, APB reset at %0d", delay));
      end else begin
        core_reset(RESET_NS);
        apb_step();
        apb_write(A_STATUS, 32'h3FFF, 1'b0);
        wait_handshake_up(core_rise_time + CLK_PERIOD, core_up_bound(), $sformatf("status, core reset at %0d", delay));
      end
      stray_value = 8'(delay + 1);
      pulse_status(16'h0400);
      read_after(A_STATUS, event_time + STATUS_NS);
      if (delay % 2 == 0) begin
        check((read_data & ~32'h800) === 32'h400,
              $sformatf("status delivered after APB reset at %0d: read %h at %.3f ns, bound %.3f ns (want 400, bit 11 free)",
                        delay, read_data, last_decision, event_time + STATUS_NS));
      end else begin
        check(read_data === 32'h400,
              $sformatf("status delivered after core reset at %0d: read %h at %.3f ns, bound %.3f ns (want 400)",
                        delay, read_data, last_decision, event_time + STATUS_NS));
      end
      expect_read(A_STRAY, 32'(delay + 1), $sformatf("stray count delivered after reset at %0d", delay));
      apb_write(A_STATUS, 32'h3FFF, 1'b0);
    end

    // event held through an APB reset, flagged once the core side is down
    apb_reset_begin();
    repeat (3) clk_step();
    pulse_status(16'h0020);
    #(RESET_NS);
    apb_reset_end();
    apb_release_wait();
    expect_read(A_STATUS, 32'h0, "first STATUS read after the APB reset");
    wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, "event in APB reset");
    repeat (FLAGS_CYCLES) apb_step();
    expect_read(A_STATUS, 32'h20, "event that met the APB reset arrives after it");
    apb_write(A_STATUS, 32'h3FFF, 1'b0);

    // stray count is sent again after an APB reset alone
    stray_value = 8'd77;
    repeat (20) apb_step();
    apb_reset(RESET_NS);
    apb_release_wait();
    repeat (20) apb_step();
    expect_read(A_STRAY, 32'd77, "STRAY_COUNT restored after APB reset");

    // BUFFER FLAGS ACROSS AN APB RESET
    for (int value = 0; value < 8; value += 5) begin
      set_flags(3'(value));
      expect_buffers(VALID | 32'(value), $sformatf("BUFFERS before an APB reset, flags %0d", value));
      apb_reset(RESET_NS);
      apb_release_wait();
      expect_read(A_BUFFERS, 32'h0, $sformatf("BUFFERS cleared by an APB reset, flags %0d", value));
      wait_handshake_up(-1.0, apb_rise_time + APB_UP_NS, $sformatf("flags %0d", value));
      expect_buffers(VALID | 32'(value), $sformatf("flags sent again after an APB reset, flags %0d", value));
      commit_and_wait(32'h1, $sformatf("commit after flags %0d", value));
    end

    // BOTH RESETS TOGETHER
    set_flags(3'b110);
    expect_buffers(VALID | 32'h6, "BUFFERS before both resets");
    write_all_config("both reset values");
    apb_write(A_COMMIT, 32'h1, 1'b0);
    repeat (2) apb_step();
    fork
      core_reset(RESET_NS);
      apb_reset(RESET_NS);
    join
    apb_release_wait();
    expect_read(A_COMMIT, 32'h0, "BUSY reads 0 after both resets");
    begin
      real bound;
      bound = apb_rise_time + APB_UP_NS;
      if (core_up_bound() > bound) begin
        bound = core_up_bound();
      end
      wait_handshake_up(-1.0, bound, "both resets");
    end
    check_apb_registers("registers after both resets");
    check_core_copy("pending copy after both resets");
    expect_read(A_STRAY, 32'h0, "STRAY_COUNT after both resets");
    expect_buffers(32'h0, "BUFFERS after both resets");
    commit_and_wait(32'h1, "commit after both resets");
    set_flags(3'b001);
    expect_buffers(VALID | 32'h1, "first change of the flags after both resets");

    // SCAN MODE BYPASSES THE RESET SYNCHRONIZERS
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    check(core_rst_n === 1'b0 && core_hs_rst_n === 1'b0 && apb_hs_rst_n === 1'b0 && apb_rst_n === 1'b1,
          "scan mode drives the core and handshake resets from rst_n");
    rst_n = 1'b1;
    apb_presetn = 1'b0;
    #1;
    check(core_rst_n === 1'b1 && core_hs_rst_n === 1'b0 && apb_hs_rst_n === 1'b0 && apb_rst_n === 1'b0,
          "scan mode drives the APB and handshake resets from apb_presetn");
    apb_presetn = 1'b1;
    #1;
    check(core_rst_n === 1'b1 && core_hs_rst_n === 1'b1 && apb_hs_rst_n === 1'b1 && apb_rst_n === 1'b1,
          "scan mode releases every reset with its pins");
    scan_mode = 1'b0;

    if (failed == 0) begin
      $display("PASS tb_regs, %0d checks", passed);
    end else begin
      $display("FAIL tb_regs, %0d of %0d checks failed", failed, passed + failed);
      $error("register file test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5ms);
    $display("FAIL tb_regs, time-out");
    $error("register file test timed out");
    $finish;
  end

endmodule
