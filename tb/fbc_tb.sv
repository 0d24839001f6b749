`timescale 1ns/1ps
module fbc_tb;
  import fbc_tb_pkg::*;

  // CLOCKS AND RESETS
  // The sequencer drives its signals a skew after the edge, because an initial block has no
  // nonblocking update in the simulator and would race the design at the edge.
  localparam real DRIVE_SKEW = 1.0;

  real    period_ns;
  real    apb_period_ns;
  logic   clk;
  logic   apb_pclk;
  logic   rst_n;
  logic   apb_presetn;
  logic   armed;
  longint cycle;
  longint cycle_limit;
  bit     clock_hold;                      // stops clk low, to hold a handshake open

  // WEST
  logic [23:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_in_ready;

  // EAST
  logic [23:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_line_start;

  // NORTH
  logic [23:0] fm_wr_addr;
  logic [63:0] fm_wr_data;
  logic        fm_wr_valid;
  logic        fm_wr_ready;
  logic [23:0] fm_rd_req_addr;
  logic        fm_rd_req_valid;
  logic        fm_rd_req_ready;
  logic [63:0] fm_rd_data;
  logic        fm_rd_data_valid;
  logic        fm_rd_data_ready;
  int          header_buffer;
  int          header_frame;

  // SOUTH
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fbc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pix_in_data        (pix_in_data),
    .pix_in_valid       (pix_in_valid),
    .pix_in_sof         (pix_in_sof),
    .pix_in_eol         (pix_in_eol),
    .pix_in_ready       (pix_in_ready),
    .pix_out_data       (pix_out_data),
    .pix_out_valid      (pix_out_valid),
    .pix_out_line_start (pix_out_line_start),
    .fm_wr_addr         (fm_wr_addr),
    .fm_wr_data         (fm_wr_data),
    .fm_wr_valid        (fm_wr_valid),
    .fm_wr_ready        (fm_wr_ready),
    .fm_rd_req_addr     (fm_rd_req_addr),
    .fm_rd_req_valid    (fm_rd_req_valid),
    .fm_rd_req_ready    (fm_rd_req_ready),
    .fm_rd_data         (fm_rd_data),
    .fm_rd_data_valid   (fm_rd_data_valid),
    .fm_rd_data_ready   (fm_rd_data_ready),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  fbc_tb_west u_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_ready (pix_in_ready)
  );

  fbc_tb_north u_north (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .fm_wr_addr         (fm_wr_addr),
    .fm_wr_data         (fm_wr_data),
    .fm_wr_valid        (fm_wr_valid),
    .fm_wr_ready        (fm_wr_ready),
    .fm_rd_req_addr     (fm_rd_req_addr),
    .fm_rd_req_valid    (fm_rd_req_valid),
    .fm_rd_req_ready    (fm_rd_req_ready),
    .fm_rd_data         (fm_rd_data),
    .fm_rd_data_valid   (fm_rd_data_valid),
    .fm_rd_data_ready   (fm_rd_data_ready),
    .last_header_buffer (header_buffer),
    .last_header_frame  (header_frame)
  );

  fbc_tb_east u_east (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .armed              (armed),
    .pix_out_line_start (pix_out_line_start),
    .pix_out_data       (pix_out_data),
    .pix_out_valid      (pix_out_valid),
    .header_buffer      (header_buffer),
    .header_frame       (header_frame)
  );

  // CASE DATA
  string       test_name;
  bit          with_steps;
  string       case_dir;
  logic [43:0] config_entries [0:255];
  int          config_count;
  logic [43:0] table_entries [0:255];
  int          table_count;
  logic [87:0] preload_entries [0:65535];
  int          preload_count;
  logic [87:0] expected_entries [0:65535];
  int          expected_count;
  logic [31:0] meta [0:15];
  logic [43:0] table_a_entries [0:255];
  int          table_a_count;
  logic [87:0] beat_file [0:4095];
  logic [87:0] frame_entries [0:16383];      // every frame of the nothing_displayed case
  int          switch_addrs [$];             // beats of one frame of the table_switch case
  logic [63:0] switch_beats [longint];       // by frame variant and address

  // configuration as applied
  logic [23:0] config_base [2];
  int          config_height;
  int          config_vblank;
  logic [31:0] config_ctrl;
  logic [31:0] config_commit;
  logic [31:0] config_rc_init;
  int          encoder_buffer;
  bit          has_preload;

  // SCANOUT TIMING
  int     line_period;
  int     frame_gap;
  longint last_strobe_sent;
  bit     display_abort;

  // EAST PAUSES
  // Pauses are counted from pix_out_valid alone, without the east model's strobes. Every 960
  // pixels make a line, and a cycle without a pixel inside one is a pause.
  bit pause_check;
  bit pause_open;
  int pause_pixels;
  int pause_lines;
  int pause_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      pause_pixels = 0;
      pause_open   = 0;
    end else if (pix_out_valid === 1'b1) begin
      pause_open = 0;
      pause_pixels++;
      if (pause_pixels == LINE_PIXELS) begin
        pause_pixels = 0;
        pause_lines++;
      end
    end else if (pause_pixels != 0) begin
      pause_cycles++;
      if (pause_check && !pause_open)
        fail($sformatf("east: output paused inside line %0d of the run after %0d pixels", pause_lines,
                       pause_pixels));
      pause_open = 1;
    end
  end

  // CLOCK COUNT
  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk)
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end

  always @(posedge clk)
    if (errors >= 40)
      finish_run();

  // CORE PORTS IN RESET
  function automatic void check_core_quiet(string where);
    if (pix_in_ready !== 1'b0 || fm_rd_data_ready !== 1'b0 || fm_wr_valid !== 1'b0 ||
        fm_rd_req_valid !== 1'b0 || pix_out_valid !== 1'b0)
      fail($sformatf("core port active in core reset (%s): pix_in_ready %b fm_rd_data_ready %b fm_wr_valid %b fm_rd_req_valid %b pix_out_valid %b",
                     where, pix_in_ready, fm_rd_data_ready, fm_wr_valid, fm_rd_req_valid, pix_out_valid));
  endfunction

  always @(posedge clk) begin
    if (armed && !rst_n)
      check_core_quiet("at a clock edge");
    if (armed && $isunknown({pix_in_ready, pix_out_valid, fm_wr_valid, fm_rd_req_valid, fm_rd_data_ready}))
      fail("core control output unknown after reset");
  end

  always @(negedge rst_n)
    if (armed) begin
      #0.2;
      check_core_quiet("just after assertion");
    end

  // APB MONITOR
  int apb_access_cycles;
  bit apb_trace;

  always @(posedge apb_pclk) begin
    if (apb_trace && (apb_psel || !apb_presetn))
      $display("[%0.1f ns] apb presetn %0b rst_n %0b psel %0b penable %0b pwrite %0b paddr %03h pready %0b pslverr %0b prdata %08h",
               $realtime, apb_presetn, rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr, apb_prdata);
    if (armed) begin
      if (!apb_presetn && apb_pready !== 1'b0)
        fail("apb: pready while the APB domain is in reset");
      if (apb_psel && apb_penable)
        apb_access_cycles++;
      else
        apb_access_cycles = 0;
    apb_trace     = $test$plusargs("trace_apb");
      if (apb_pready === 1'b1) begin
        if (!(apb_psel && apb_penable))
          fail("apb: pready outside an access phase");
        else if (apb_access_cycles == 1)
          fail($sformatf("apb: no wait state on access to %03h", apb_paddr));
      end else begin
        if (apb_prdata !== 32'd0)
          fail($sformatf("apb: prdata %08h without pready", apb_prdata));
        if (apb_pslverr !== 1'b0)
          fail("apb: pslverr without pready");
      end
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb: response unknown after reset");
    end
  end

  always @(negedge apb_presetn)
    if (armed) begin
      #0.2;
      if (apb_pready !== 1'b0)
        fail("apb: pready just after reset assertion");
    end

  // APB MASTER
  bit apb_lock;
  int apb_last_waits;                      // wait cycles of the last answered access

  task automatic apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    while (apb_lock)
      apb_tick();
    apb_lock = 1;
    rdata   = 32'd0;
    error   = 0;
    aborted = 0;
    apb_tick();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : $urandom();
    apb_tick();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      // the response is sampled at the edge, ahead of the slave's update
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_last_waits = waits;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("apb: no pready for access to %03h", addr));
        aborted = 1;
        break;
      end
    end
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom());
    apb_pwdata  = $urandom();
    apb_lock = 0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(addr, 1'b1, data, rdata, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("apb: write of %08h to %03h answered pslverr %0b, expected %0b", data, addr, error, expect_error));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(addr, 1'b0, 32'd0, data, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("apb: read of %03h answered pslverr %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("apb: %s reads %08h at %03h, expected %08h", what, data, addr, expected));
  endtask

  task automatic wait_not_busy(input string where);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_reg(ADDR_COMMIT, data);
      if (data[0] === 1'b0)
        return;
    end
    fail($sformatf("apb: COMMIT.BUSY still set (%s)", where));
  endtask

  // WAITS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic apb_tick();
    @(posedge apb_pclk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      tick();
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) apb_tick();
  endtask

  // CASE LOADING
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    $readmemh({case_dir, "/cfg.hex"}, config_entries);
    config_count = 0;
    while (config_count < 256 && config_entries[config_count] !== 44'hfff_ffffffff)
      config_count++;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/pre.hex"}, preload_entries);
    preload_count = 0;
    while (preload_count < 65536 && preload_entries[preload_count][87:64] !== 24'hffffff)
      preload_count++;
    $readmemh({case_dir, "/fm.hex"}, expected_entries);
    expected_count = 0;
    while (expected_count < 65536 && expected_entries[expected_count][87:64] !== 24'hffffff)
      expected_count++;
    u_west.load(case_dir);
    encoder_buffer = int'(meta[2]);
    has_preload    = meta[3] == 32'd1;
    if (has_preload)
      u_east.load_image(0, {case_dir, "/out.hex"});
    if (encoder_buffer == 1 || (encoder_buffer == 0 && !has_preload))
      u_east.load_image(encoder_buffer, {case_dir, "/enc_out.hex"});
    parse_config();
    $display("case %s: height %0d, %0d frames in, encoder buffer %0d, preload %0d (%0d beats), %0d pixels, %0d expected beats, VBLANK_MIN %0d",
             name, meta[0], meta[1], encoder_buffer, has_preload, preload_count, u_west.stream_length,
             expected_count, config_vblank);
  endtask

  task automatic load_table_b();
    $readmemh({case_dir, "/table_b.hex"}, table_entries);
    table_count = 0;
    while (table_count < 256 && table_entries[table_count] !== 44'hfff_ffffffff)
      table_count++;
  endtask

  function automatic void parse_config();
    config_base[0] = 24'h000000;
    config_base[1] = 24'h020000;
    config_height  = 720;
    config_vblank  = 4096;
    config_ctrl    = 32'd0;
    config_commit  = COMMIT_CONFIG;
    config_rc_init = 32'd6656;
    for (int i = 0; i < config_count; i++)
      note_config(config_entries[i][43:32], config_entries[i][31:0]);
  endfunction

  function automatic void note_config(logic [11:0] addr, logic [31:0] data);
    case ({addr[11:2], 2'b00})
      ADDR_FB_BASE0:     config_base[0] = data[23:0];
      ADDR_FB_BASE1:     config_base[1] = data[23:0];
      ADDR_FRAME_HEIGHT: config_height  = int'(data[9:0]);
      ADDR_VBLANK_MIN:   config_vblank  = int'(data[15:0]);
      ADDR_CTRL:         config_ctrl    = data;
      ADDR_COMMIT:       config_commit  = data;
      ADDR_RC_INIT:      config_rc_init = data;
      default: ;
    endcase
  endfunction

  function automatic void arm_agents();
    u_north.base[0]      = config_base[0];
    u_north.base[1]      = config_base[1];
    u_north.frame_beats  = HEADER_BEATS + 2 * config_height * SLOT_BEATS;
    u_east.height        = config_height;
    u_east.vblank_min    = config_vblank;
    frame_gap            = config_vblank + 600;
    if (frame_gap < 2000)
      frame_gap = 2000;
    if (config_vblank <= line_period + 20)
      fail($sformatf("VBLANK_MIN %0d leaves no room for a line period of %0d cycles", config_vblank, line_period));
  endfunction

  // FRAME MEMORY
  task automatic preload_memory();
    for (int i = 0; i < preload_count; i++)
      u_north.write_beat(preload_entries[i][87:64], preload_entries[i][63:0]);
  endtask

  task automatic clear_encoder_buffer();
    if (encoder_buffer == 0 || encoder_buffer == 1)
      u_north.clear_range(config_base[encoder_buffer], HEADER_BEATS + 2 * config_height * SLOT_BEATS);
  endtask

  function automatic string beat_place(logic [23:0] addr);
    for (int b = 0; b < 2; b++) begin
      int offset;
      offset = int'(addr) - int'(config_base[b]);
      if (offset >= 0 && offset < HEADER_BEATS)
        return $sformatf("buffer %0d header beat %0d", b, offset);
      if (offset >= HEADER_BEATS && offset < HEADER_BEATS + 2 * config_height * SLOT_BEATS) begin
        int slot;
        slot = (offset - HEADER_BEATS) / SLOT_BEATS;
        return $sformatf("buffer %0d line %0d slice %0d beat %0d", b, slot / 2, slot % 2,
                         (offset - HEADER_BEATS) % SLOT_BEATS);
      end
    end
    return "outside the buffers";
  endfunction

  task automatic check_frame_memory(input string where);
    logic [63:0] expected [int unsigned];
    int missing;
    int wrong;
    missing = 0;
    wrong   = 0;

    // later frames overwrite earlier ones at the same beat
    for (int i = 0; i < expected_count; i++)
      expected[int'(expected_entries[i][87:64])] = expected_entries[i][63:0];

    foreach (expected[addr]) begin
      if (!u_north.beat_written(24'(addr))) begin
        missing++;
        if (missing + wrong <= 5)
          fail($sformatf("frame memory (%s): %06h (%s) never written, expected %016h", where, addr,
                         beat_place(24'(addr)), expected[addr]));
      end else if (u_north.read_beat(24'(addr)) !== expected[addr]) begin
        wrong++;
        if (missing + wrong <= 5)
          fail($sformatf("frame memory (%s): %06h (%s) is %016h, expected %016h", where, addr,
                         beat_place(24'(addr)), u_north.read_beat(24'(addr)), expected[addr]));
      end
    end
    $display("frame memory (%s): %0d beats checked, %0d missing, %0d wrong, %0d writes seen",
             where, expected.size(), missing, wrong, u_north.writes);
    if (expected_count == 0)
      fail("frame memory: fm.hex holds no beats");
  endtask

  // STATUS
  task automatic check_status(input logic [31:0] must_set, input logic [31:0] dont_care, input string where);
    logic [31:0] status;
    logic [31:0] must_clear;
    wait_apb_cycles(40);
    read_reg(ADDR_STATUS, status);
    must_clear = STATUS_ALL & ~must_set & ~dont_care;
    $display("status (%s): %04h, must be set %04h, must be clear %04h", where, status, must_set, must_clear);
    if ((status & must_set) !== must_set || (status & must_clear) !== 32'd0 || (status & ~STATUS_ALL) !== 32'd0)
      fail($sformatf("status (%s) is %04h: missing %04h, unexpected %04h", where, status,
                     must_set & ~status, status & (must_clear | ~STATUS_ALL)));
  endtask

  // status bits that follow from what the east model saw
  task automatic scanout_status(inout logic [31:0] must_set, inout logic [31:0] dont_care);
    if (u_east.pause_seen)
      must_set[FM_STALL] = 1'b1;
    else if (!u_east.strict)
      dont_care[FM_STALL] = 1'b1;
    if (u_east.strobe_in_line_seen)
      must_set[STROBE_IN_LINE] = 1'b1;
    if (u_east.realign_seen)
      must_set[REALIGN] = 1'b1;
    if (u_east.extra_line_seen)
      must_set[EXTRA_LINE] = 1'b1;
    if (u_east.unclear_seen) begin
      dont_care[REALIGN]    = 1'b1;
      dont_care[EXTRA_LINE] = 1'b1;
    end
  endtask

  task automatic clear_status();
    write_reg(ADDR_STATUS, STATUS_ALL);
  endtask

  // CONFIGURATION
  task automatic apply_config(input bit with_commit, input logic [31:0] ctrl_value, input logic [31:0] commit_value);
    for (int i = 0; i < config_count; i++) begin
      logic [11:0] addr;
      logic [31:0] data;
      addr = config_entries[i][43:32];
      data = config_entries[i][31:0];
      if (addr == ADDR_CTRL)
        data = ctrl_value;
      if (addr == ADDR_COMMIT) begin
        if (with_commit)
          write_reg(addr, commit_value);
      end else begin
        write_reg(addr, data);
      end
    end
  endtask

  task automatic configure(input string where);
    apply_config(1'b1, config_ctrl, config_commit);
    wait_not_busy(where);
    if (has_preload && config_commit[4] && config_ctrl[1])
      u_east.available = 1;
  endtask

  // POWER ON
  task automatic power_on();
    rst_n              = 1'b1;
    apb_presetn        = 1'b1;
    pix_out_line_start = 1'b0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = 12'd0;
    apb_pwdata         = 32'd0;
    scan_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = 8'd0;
    #1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;

    // A flop whose reset input starts low is cleared only at its first clock edge in simulation,
    // so the checks wait for two edges of each clock in reset.
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge apb_pclk);
    join
    #0.5;
    armed = 1'b1;
    #(50.0 + real'($urandom_range(20000)) / 1000.0);
    apb_presetn = 1'b1;
    #(real'($urandom_range(20000)) / 1000.0);
    rst_n = 1'b1;
    wait_cycles(4);
    last_strobe_sent = cycle;
  endtask

  // SCANOUT
  // called a skew after an edge; the east model sees the strobe at the next edge with the same count
  task automatic send_strobe();
    pix_out_line_start = 1'b1;
    last_strobe_sent = cycle;
    tick();
    pix_out_line_start = 1'b0;
  endtask

  task automatic show_frame(input int lines, input int gap);
    wait_until(last_strobe_sent + gap + 1);
    for (int n = 0; n < lines; n++) begin
      if (display_abort)
        return;
      if (n > 0)
        wait_until(last_strobe_sent + line_period);
      if (display_abort)
        return;
      send_strobe();
    end
    wait_until(last_strobe_sent + line_period);
  endtask

  task automatic show_until_buffer(input int buffer, input int max_frames);
    for (int f = 0; f < max_frames; f++) begin
      int previous;
      previous = u_east.frames_from[buffer];
      show_frame(config_height, frame_gap);
      if (u_east.frames_from[buffer] > previous)
        return;
    end
    fail($sformatf("east: no frame of buffer %0d shown in %0d frames after the encoder finished", buffer, max_frames));
  endtask

  // ENCODER
  task automatic wait_encoder_done(input longint timeout);
    longint start;
    start = cycle;
    while (!(u_west.list_done() && cycle - u_north.last_write_cycle > 1500)) begin
      tick();
      if (cycle - start > timeout) begin
        fail($sformatf("west: encoder not finished after %0d cycles (%0d of %0d pixels presented)",
                       timeout, u_west.index, u_west.stream_length));
        return;
      end
    end
  endtask

  // The decoder shows the preloaded frame while the encoder codes in.hex, then the newest frame,
  // which is in buffer.
  task automatic encode_and_show(input int continuous_frames, input int gap_between, input int buffer);
    if (has_preload && config_ctrl[1]) begin
      fork
        begin
          wait_until(last_strobe_sent + frame_gap + 1 + 600);
          u_west.start_list();
        end
      join_none
      show_frame(config_height, frame_gap);
      for (int f = 1; f < continuous_frames; f++)
        show_frame(config_height, gap_between);
    end else begin
      u_west.start_list();
    end
    wait_encoder_done(200000);
    if (config_ctrl[1] && (buffer == 0 || buffer == 1))
      show_until_buffer(buffer, 3);
  endtask

  // FREE-RUNNING SCANOUT
  // A line-0 strobe is held back until the decoder has had settle cycles since its last choice, so
  // that the frame it chose is ready and the east model can expect it.
  bit scanout_running;
  bit scanout_stopped;

  task automatic free_scanout(input int settle);
    scanout_stopped = 0;
    while (scanout_running) begin
      wait_until(last_strobe_sent + frame_gap + 1);
      if (u_north.header_read_cycle.size() > 0) begin
        wait_until(u_north.header_read_cycle[$] + settle);
        u_east.available = 1;
      end
      for (int n = 0; n < config_height; n++) begin
        if (n > 0)
          wait_until(last_strobe_sent + line_period);
        send_strobe();
      end
      wait_until(last_strobe_sent + line_period);
    end
    scanout_stopped = 1;
  endtask

  // RANDOM TRAFFIC
  bit random_running;
  bit random_strobes_active;
  bit random_apb_hold;                     // ends the random accesses alone
  bit random_apb_active;
  bit random_buffers;                      // BUFFERS joins the addresses read

  task automatic random_strobes();
    random_strobes_active = 1;
    while (random_running) begin
      int wait_length;
      wait_length = percent_roll(20) ? $urandom_range(config_vblank + 800, config_vblank + 200) : $urandom_range(1100, 150);
      wait_until(last_strobe_sent + wait_length);
      if (random_running)
        send_strobe();
    end
    random_strobes_active = 0;
  endtask

  task automatic random_apb(input bit with_writes);
    logic [11:0] listed [23];
    listed[0] = ADDR_CTRL;
    listed[1] = ADDR_COMMIT;
    listed[2] = ADDR_STATUS;
    listed[3] = ADDR_FB_BASE0;
    listed[4] = ADDR_FB_BASE1;
    listed[5] = ADDR_FRAME_HEIGHT;
    listed[6] = ADDR_RC_INIT;
    listed[7] = ADDR_VBLANK_MIN;
    listed[8] = ADDR_STRAY_COUNT;
    listed[9] = ADDR_ID;
    for (int k = 0; k < 12; k++)
      listed[10 + k] = ADDR_RANGE + 12'(4 * $urandom_range(14));
    listed[22] = ADDR_BUFFERS;
    random_apb_active = 1;
    while (random_running && !random_apb_hold) begin
      logic [11:0] addr;
      logic [31:0] data;
      bit error;
      bit aborted;
      addr = listed[$urandom_range(random_buffers ? 22 : 21)];
      if (with_writes && percent_roll(40) && addr != ADDR_STRAY_COUNT && addr != ADDR_ID) begin
        data = $urandom();
        if (addr == ADDR_FRAME_HEIGHT)
          data = $urandom_range(32, 1);
        if (addr == ADDR_COMMIT)
          data = data & 32'h31;
        apb_access(addr, 1'b1, data, data, error, aborted);
      end else begin
        apb_access(addr, 1'b0, 32'd0, data, error, aborted);
        if (!aborted && error)
          fail($sformatf("apb: read of listed register %03h answered pslverr", addr));
        if (!aborted && addr == ADDR_ID && data !== ID_VALUE)
          fail($sformatf("apb: ID reads %08h", data));
      end
      wait_apb_cycles($urandom_range(12));
    end
    random_apb_active = 0;
  endtask

  task automatic random_traffic(input longint duration, input bit apb_writes);
    u_east.model_enable         = 0;
    u_north.check_ranges        = !apb_writes;
    u_north.wr_ready_percent    = 60;
    u_north.req_ready_percent   = 60;
    u_north.latency_min         = 1;
    u_north.latency_max         = 12;
    u_north.return_gap_percent  = 20;
    u_west.gap_percent          = 30;
    u_west.garbage_sof_rate     = 40;
    u_west.garbage_eol_rate     = 5;
    u_west.clean_stream         = 0;
    u_west.mode                 = WEST_GARBAGE;
    random_running              = 1;
    fork
      random_strobes();
      random_apb(apb_writes);
    join_none
    wait_cycles(int'(duration));
    random_running = 0;
    wait_apb_cycles(40);
  endtask

  // Returns are held while lines are consumed, so that beats are outstanding when the core reset comes.
  task automatic pile_up_reads();
    longint start;
    u_north.hold_returns = 1;
    show_frame(2, frame_gap);
    start = cycle;
    while (u_north.outstanding() < 4 && cycle - start < 4000) begin
      if (cycle >= last_strobe_sent + line_period)
        send_strobe();
      else
        tick();
    end
    if (u_north.outstanding() < 4)
      fail($sformatf("north: only %0d reads outstanding before the core reset", u_north.outstanding()));
  endtask

  // RESET PULSES
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (core)
      rst_n = 1'b0;
    if (apb)
      apb_presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      apb_presetn = 1'b1;
  endtask

  // After a core reset the bench plays software and a receiver that carry on: a pixel, an APB access
  // and the held returns all meet the first cycles after release.
  task automatic core_reset_with_strays(input bit apb_too, output longint strays);
    longint accepted_before;
    longint release_cycle;
    u_west.gap_percent      = 0;
    u_west.garbage_sof_rate = 0;
    u_west.garbage_eol_rate = 0;
    u_west.mode             = WEST_GARBAGE;
    u_north.keep_on_reset   = 1;
    u_north.return_gap_percent = 0;
    u_north.req_ready_percent  = 100;
    display_abort           = 1;
    @(posedge clk);
    #(real'($urandom_range(int'(period_ns * 1000.0) - 1)) / 1000.0);
    u_north.hold_returns = 0;
    pulse_resets(1'b1, apb_too, 50.0);
    accepted_before = u_west.accepted;
    release_cycle   = cycle;
    last_strobe_sent = cycle;
    fork
      begin
        logic [31:0] data;
        if (apb_too) begin
          read_reg(ADDR_ID, data);
          if (data !== ID_VALUE)
            fail($sformatf("apb: ID reads %08h in the first access after reset", data));
        end else begin
          read_reg(ADDR_COMMIT, data);
          if (data !== 32'd0)
            fail($sformatf("apb: COMMIT reads %08h in the first access after a core reset", data));
        end
      end
      begin
        while (u_west.accepted == accepted_before && cycle - release_cycle < 40)
          tick();
        if (u_west.accepted == accepted_before)
          fail("west: no pixel accepted in the 40 cycles after the core reset");
        else if (cycle - release_cycle < 3)
          fail($sformatf("west: pixel accepted at edge %0d after the core reset ended", cycle - release_cycle));
      end
      begin
        while (u_north.outstanding() > 0 && cycle - release_cycle < 3000)
          tick();
        if (u_north.outstanding() > 0)
          fail($sformatf("north: %0d stray returns never taken after the core reset", u_north.outstanding()));
      end
    join
    u_west.mode           = WEST_IDLE;
    u_north.keep_on_reset = 0;
    strays                = u_north.strays_taken;
    display_abort         = 0;
    wait_cycles(20);
    $display("core reset: %0d stray returns taken after release", strays);
  endtask

  task automatic check_stray_count(input longint strays);
    logic [31:0] status;
    wait_apb_cycles(40);
    read_reg(ADDR_STATUS, status);
    if (status[STRAY_RETURN] !== (strays > 0))
      fail($sformatf("status: STRAY_RETURN is %0b after %0d stray returns", status[STRAY_RETURN], strays));
    expect_reg(ADDR_STRAY_COUNT, (strays > 255) ? 32'd255 : 32'(strays), "STRAY_COUNT");
  endtask

  // CLEAN RUN SETTINGS
  task automatic clean_agents(input bit strict);
    u_east.model_enable        = 1;
    u_east.strict              = strict;
    u_north.check_ranges       = 1;
    u_north.wr_ready_percent   = 100;
    u_north.req_ready_percent  = 100;
    u_north.latency_min        = 2;
    u_north.latency_max        = 4;
    u_north.return_gap_percent = 0;
    u_north.return_spacing     = 1;
    u_north.hold_returns       = 0;
    u_west.gap_percent         = 0;
    u_west.clean_stream        = 1;
    u_west.mode                = WEST_IDLE;
  endtask

  task automatic final_checks(input logic [31:0] must_set, input logic [31:0] dont_care, input bit encoded);
    logic [31:0] set_bits;
    logic [31:0] free_bits;
    set_bits  = must_set;
    free_bits = dont_care;
    if (u_east.line_active)
      fail($sformatf("east: line %0d unfinished at the end of the run", u_east.line_number));
    if (encoded) begin
      check_frame_memory(test_name);
      set_bits = set_bits | (meta[7] & ~free_bits);
    end
    scanout_status(set_bits, free_bits);
    check_status(set_bits, free_bits, "end of run");
    $display("east: %0d frames (%0d from buffer 0, %0d from buffer 1), %0d lines, %0d pixels, worst latency %0d",
             u_east.frames_started, u_east.frames_from[0], u_east.frames_from[1], u_east.lines_done,
             u_east.pixels_out, u_east.max_latency);
    $display("north: %0d writes, %0d reads, %0d headers read, at most %0d reads outstanding, %0d returns on consecutive cycles",
             u_north.writes, u_north.requests, u_north.header_reads, u_north.most_outstanding, u_north.longest_return_run);
  endtask

  // TESTS

  // The first frame goes to buffer 1 while the preloaded buffer 0 is shown. The second frame is
  // held back until the decoder has taken buffer 1, so that it goes to buffer 0 and is coded whole.
  // The rates count the two frames' own cycles.
  task automatic test_workload();
    int  frame_pixels;
    longint first_pixels;
    longint first_cycles;
    real first_line_rate;
    longint start;
    real encode_rate;
    real decode_rate;
    real encode_sustained;
    real decode_sustained;
    cycle_limit = 200000;
    load_case("workload");
    arm_agents();
    clean_agents(1'b1);
    preload_memory();
    configure("workload");
    frame_pixels = LINE_PIXELS * config_height;

    // Output frame 1 codes the whole first input frame beside it, and frame 2 codes nothing.
    fork
      begin
        frame_window("active", 1, frame_pixels, frame_pixels);
        frame_window("selfrefresh", 2, 0, frame_pixels);
      end
    join_none

    // first frame
    u_east.load_image(1, {case_dir, "/enc_out.hex"});
    u_west.stop_index = frame_pixels;
    encode_and_show(2, frame_gap, 1);
    first_pixels    = u_west.list_accepted;
    first_cycles    = u_west.last_accept_cycle - u_west.first_accept_cycle + 1;
    first_line_rate = u_west.min_line_rate;
    if (u_west.lines_measured == 0)
      fail("workload: no lines of the first frame measured");

    // second frame, with buffer 1 shown
    u_east.load_image(0, {case_dir, "/enc_out.hex"});
    u_west.stop_index = -1;
    u_west.start_at(frame_pixels);
    start = cycle;
    while (!(u_west.list_done() && cycle - u_north.last_write_cycle > 1500) && cycle - start < 100000)
      show_frame(config_height, frame_gap);
    show_until_buffer(0, 3);
    final_checks(32'd0, 32'd0, 1'b1);

    encode_rate = real'(first_pixels + u_west.list_accepted) /
                  real'(first_cycles + u_west.last_accept_cycle - u_west.first_accept_cycle + 1);
    decode_rate = real'(u_east.pixels_out) / real'(u_east.last_pixel_cycle - u_east.first_pixel_cycle + 1);
    encode_sustained = encode_rate * 1000.0 / period_ns;
    decode_sustained = decode_rate * 1000.0 / period_ns;
    if (u_west.lines_measured == 0 || u_east.lines_done == 0)
      fail("workload: no lines measured");
    $display("FIGURE encode_pixels_per_cycle %0.4f", (first_line_rate < u_west.min_line_rate) ? first_line_rate : u_west.min_line_rate);
    $display("FIGURE decode_pixels_per_cycle %0.4f", u_east.min_line_rate);
    $display("FIGURE sustained_mpixel_per_s %0.2f", (encode_sustained < decode_sustained) ? encode_sustained : decode_sustained);
    $display("FIGURE scanout_latency_cycles %0d", u_east.max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("workload: encoder %0.2f Mpixel/s over %0d pixels, decoder %0.2f Mpixel/s over %0d pixels",
             encode_sustained, first_pixels + u_west.list_accepted, decode_sustained, u_east.pixels_out);
  endtask

  task automatic test_noise(input string name, input bit burst);
    cycle_limit = cycle + 120000;
    load_case(name);
    arm_agents();
    clean_agents(!burst);
    if (burst) begin
      u_north.wr_ready_percent  = 30;
      u_north.latency_min       = 2;
      u_north.latency_max       = 6;
      u_north.hold_returns      = 1;
      frame_gap                 = frame_gap + 1200;
      fork
        begin
          wait_cycles(1200);
          u_north.hold_returns = 0;
          wait (u_east.frames_started == 1 && u_east.frame_line == 2);
          wait_cycles(100);
          u_north.hold_returns = 1;
          wait_cycles(3000);
          u_north.hold_returns = 0;
        end
      join_none
    end else begin
      u_north.wr_ready_percent  = 50;
      u_north.latency_min       = 1;
      u_north.latency_max       = 1;
    end
    u_west.gap_percent = 5;
    preload_memory();
    configure(name);
    encode_and_show(1, frame_gap, encoder_buffer);
    final_checks(32'd0, 32'd0, 1'b1);
    if (burst && !u_east.pause_seen)
      fail("east: no pause while the returns were held");
  endtask

  // The slowest frame memory that the specification allows at the shortest line period: each
  // read returns LIMIT_LATENCY cycles after its request, one beat every LIMIT_SPACING cycles, and
  // line 0 follows the shortest strobe-free interval that goes with them. No line may pause.
  localparam int LIMIT_LATENCY = 623;
  localparam int LIMIT_SPACING = 8;
  localparam int LIMIT_PERIOD  = 965;
  localparam int LIMIT_GAP     = 2750;

  task automatic noise_at_limit();
    int latency;
    int spacing;
    int period;
    int gap;
    int usual_period;
    usual_period = line_period;
    if (!$value$plusargs("fm_latency=%d", latency))
      latency = LIMIT_LATENCY;
    if (!$value$plusargs("fm_spacing=%d", spacing))
      spacing = LIMIT_SPACING;
    if (!$value$plusargs("line_period=%d", period))
      period = LIMIT_PERIOD;
    if (!$value$plusargs("frame_gap=%d", gap))
      gap = LIMIT_GAP;
    cycle_limit = 120000;
    load_case("noise_step0");
    arm_agents();
    clean_agents(1'b1);
    u_north.wr_ready_percent = 50;
    u_north.latency_min      = latency;
    u_north.latency_max      = latency;
    u_north.return_spacing   = spacing;
    u_west.gap_percent       = 5;
    line_period              = period;
    frame_gap                = gap;
    $display("frame-memory limit: read latency %0d, one return per %0d cycles, line period %0d, frame gap %0d",
             latency, spacing, line_period, frame_gap);
    pause_lines  = 0;
    pause_cycles = 0;
    pause_check  = 1;
    preload_memory();
    configure("noise_step0 at the frame-memory limit");
    encode_and_show(1, frame_gap, encoder_buffer);
    pause_check = 0;
    final_checks(32'd0, 32'd0, 1'b1);
    $display("frame-memory limit: %0d lines out, %0d pause cycles inside lines", pause_lines, pause_cycles);
    if (pause_lines < 3 * config_height)
      fail($sformatf("frame-memory limit: only %0d lines out", pause_lines));
    line_period = usual_period;
  endtask

  // the frame-memory limit, then bursts after stalls with FM_STALL
  task automatic test_noise_step0();
    noise_at_limit();
    restart_core();
    clear_encoder_buffer();
    test_noise("noise_step0", 1'b1);
  endtask

  task automatic test_flat_text();
    cycle_limit = 120000;
    load_case("flat_text");
    arm_agents();
    clean_agents(1'b1);
    u_north.wr_ready_percent   = 50;
    u_north.req_ready_percent  = 50;
    u_north.latency_min        = 1;
    u_north.latency_max        = 8;
    u_north.return_gap_percent = 15;
    u_west.gap_percent         = 10;
    preload_memory();
    configure("flat_text");
    encode_and_show(1, frame_gap, encoder_buffer);
    final_checks(32'd0, 32'd0, 1'b1);
    test_padding_unread();
  endtask

  // The preloaded frame's slice lines 3 and 7 end well before their slots (line 3 in beats 38 and
  // 21 of 60, line 7 in beats 34 and 6). The request port takes no more requests once the beats of
  // one of these lines that the parser can need have been requested, counted from the frame's header,
  // so the parser finishes the line before the rest of its slots is read. Inside the frame (line 3)
  // the next line waits for its own beats, within a longer line period; the port opens once line 3
  // has left. At the frame's end (line 7) the decoder takes buffer 0 again while the port is held,
  // for 3000 cycles, and the next frame must be whole.
  task automatic test_padding_unread();
    int lines_before;
    int usual_period;
    cycle_limit = cycle + 200000;
    usual_period = line_period;
    line_period  = 1200;

    // inside the frame
    padding_unread_start(HEADER_BEATS + 3 * 2 * SLOT_BEATS + 2 * 42);
    lines_before = u_east.lines_done;
    wait_until(last_strobe_sent + frame_gap + 1);
    for (int n = 0; n < config_height; n++) begin
      if (n > 0)
        wait_until(last_strobe_sent + line_period);
      send_strobe();
      if (n == 3) begin
        while (u_east.lines_done < lines_before + 4 && cycle < last_strobe_sent + line_period)
          tick();
        if (u_east.lines_done < lines_before + 4)
          fail("padding unread: line 3 did not leave with the request port held");
        u_north.request_budget = -1;
      end
    end
    wait_until(last_strobe_sent + line_period);
    if (u_east.frames_from[0] != 1)
      fail($sformatf("padding unread: %0d frames shown inside the frame, expected 1", u_east.frames_from[0]));
    final_checks(32'd0, 32'd0, 1'b0);

    // at the frame's end
    padding_unread_start(HEADER_BEATS + 7 * 2 * SLOT_BEATS + 2 * 38);
    show_frame(config_height, frame_gap);
    wait_cycles(3000);
    if (u_north.request_budget != 0)
      fail("padding unread: the request port opened before the frame's end");
    u_north.request_budget = -1;
    wait_cycles(2000);
    show_frame(config_height, frame_gap);
    if (u_east.frames_from[0] != 2)
      fail($sformatf("padding unread: %0d frames shown at the frame's end, expected 2", u_east.frames_from[0]));
    final_checks(32'd0, 32'd0, 1'b0);
    line_period = usual_period;
  endtask

  // the flat_text frame in buffer 0, taken by the decoder, with a request budget from its header
  task automatic padding_unread_start(input int budget);
    restart_core();
    load_case("flat_text");
    arm_agents();
    clean_agents(1'b0);
    preload_memory();
    u_north.request_budget = budget;
    configure("padding unread");
  endtask

  task automatic test_framing();
    logic [31:0] framing_bits;
    cycle_limit = 150000;
    load_case("framing");
    arm_agents();
    clean_agents(1'b0);
    u_west.clean_stream        = 0;
    u_west.gap_percent         = 30;
    u_north.wr_ready_percent   = 70;
    u_north.req_ready_percent  = 70;
    preload_memory();
    configure("framing");
    u_west.start_list();
    wait_encoder_done(200000);
    framing_bits = (32'd1 << SHORT_LINE) | (32'd1 << LONG_LINE) | (32'd1 << SOF_IN_LINE) |
                   (32'd1 << SHORT_FRAME) | (32'd1 << LONG_FRAME) | (32'd1 << SYNC_DROP) | (32'd1 << FRAME_DONE);
    if (meta[7] !== framing_bits)
      fail($sformatf("framing case expects status %04h, the bench expects %04h", meta[7], framing_bits));
    final_checks(framing_bits, 32'd0, 1'b1);
    test_short_lines();
  endtask

  // Lines ended at columns 0 (a single pixel with sof and eol), 1, 2, 958, 479 and 480 are padded
  // with copies of their last pixel; the frame is then shown. With nothing displayed the framing
  // case's six frames alternate from buffer 0 to buffer 1, so this frame goes to buffer 0 as the
  // vectors have it.
  task automatic test_short_lines();
    clear_status();
    load_case("short_line_ends");
    arm_agents();
    clean_agents(1'b0);
    u_west.clean_stream       = 0;
    u_west.check_padding      = 1;
    u_west.gap_percent        = 20;
    u_north.wr_ready_percent  = 70;
    u_east.clear_results();
    configure("short lines");
    u_west.start_list();
    wait_encoder_done(200000);
    if (meta[7] !== ((32'd1 << SHORT_LINE) | (32'd1 << FRAME_DONE)))
      fail($sformatf("short_line_ends case expects status %04h", meta[7]));
    check_frame_memory("short lines");

    // decoder on, so that the frame is read back and shown
    write_reg(ADDR_CTRL, 32'h3);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("decoder on after short lines");
    u_east.available = 1;
    last_strobe_sent = cycle;
    show_frame(config_height, frame_gap);
    if (u_east.frames_from[0] != 1)
      fail($sformatf("east: %0d frames of the short-line frame shown, expected 1", u_east.frames_from[0]));
    final_checks(32'd0, 32'd0, 1'b1);
  endtask

  // R5: a second table during self-refresh, then a core reset in mid-frame and MARK0. S3 follows:
  // a table committed between two coded frames.
  task automatic test_self_refresh();
    bit table_commits;
    cycle_limit = 120000;
    load_case("table_b");
    load_table_b();
    arm_agents();
    clean_agents(1'b1);
    preload_memory();
    configure("self_refresh");

    fork
      frame_window("selfrefresh", 1, 0, LINE_PIXELS * config_height);
    join_none
    show_frame(config_height, frame_gap);

    table_commits = 0;
    fork
      show_frame(config_height, frame_gap);
      begin
        wait (u_east.frames_started == 2 && u_east.frame_line == 2);
        for (int i = 0; i < table_count; i++) begin
          write_reg(table_entries[i][43:32], table_entries[i][31:0]);
          note_config(table_entries[i][43:32], table_entries[i][31:0]);
          if (table_entries[i][43:32] == ADDR_COMMIT)
            table_commits = 1;
        end
        if (!table_commits)
          write_reg(ADDR_COMMIT, COMMIT_CONFIG);
        wait_not_busy("table b");
        u_east.vblank_min = config_vblank;
      end
    join
    show_frame(config_height, frame_gap);

    fork
      show_frame(config_height, frame_gap);
      begin
        wait (u_east.frames_started == 4 && u_east.frame_line == 3);
        wait_cycles(400);
        display_abort = 1;
        #(real'($urandom_range(12000)) / 1000.0);
        pulse_resets(1'b1, 1'b0, 50.0);
        last_strobe_sent = cycle;
      end
    join
    display_abort = 0;
    write_reg(ADDR_COMMIT, COMMIT_CONFIG | COMMIT_MARK0);
    wait_not_busy("MARK0 after core reset");
    u_east.available = 1;
    show_frame(config_height, frame_gap);
    show_frame(config_height, frame_gap);
    if (u_east.frames_from[0] != 6)
      fail($sformatf("east: %0d whole frames of buffer 0 shown, expected 6", u_east.frames_from[0]));
    final_checks(32'd0, 32'd0, 1'b0);
    test_table_switch();
    idle_window();
  endtask

  // TABLE SWITCH BETWEEN FRAMES
  localparam int FRAME0_A   = 0;          // first image, table A
  localparam int FRAME1_A   = 1;          // second image, table A
  localparam int FRAME1_B   = 2;          // second image, table B
  localparam int EDGE_FIRST = -4;
  localparam int EDGE_MEET  = 0;
  localparam int EDGE_LAST  = 3;

  function automatic longint switch_key(int variant, int addr);
    return (longint'(variant) << 32) | longint'(addr);
  endfunction

  task automatic load_switch_case();
    string files [3] = '{"/fm0.hex", "/fm1a.hex", "/fm.hex"};
    $readmemh({case_dir, "/table_a.hex"}, table_a_entries);
    table_a_count = 0;
    while (table_a_count < 256 && table_a_entries[table_a_count] !== 44'hfff_ffffffff)
      table_a_count++;
    switch_addrs.delete();
    switch_beats.delete();
    for (int variant = 0; variant < 3; variant++) begin
      int count;
      $readmemh({case_dir, files[variant]}, beat_file);
      count = 0;
      while (count < 4096 && beat_file[count][87:64] !== 24'hffffff) begin
        if (variant == 0)
          switch_addrs.push_back(int'(beat_file[count][87:64]));
        switch_beats[switch_key(variant, int'(beat_file[count][87:64]))] = beat_file[count][63:0];
        count++;
      end
      if (count != HEADER_BEATS + 2 * config_height * SLOT_BEATS)
        fail($sformatf("table_switch case: %s holds %0d beats", files[variant], count));
    end
  endtask

  // table 0 is A, table 1 is B
  task automatic write_table(input int which, input bit with_commit);
    int count;
    count = (which == 0) ? table_a_count : table_count;
    for (int i = 0; i < count; i++) begin
      logic [43:0] entry;
      entry = (which == 0) ? table_a_entries[i] : table_entries[i];
      if (entry[43:32] != ADDR_COMMIT || with_commit)
        write_reg(entry[43:32], entry[31:0]);
    end
  endtask

  // a beat of the frame in buffer, at the address that the case files give for buffer 0
  function automatic logic [63:0] written_beat(int buffer, int addr, output bit present);
    logic [23:0] place;
    place   = 24'(addr - int'(config_base[0]) + int'(config_base[buffer]));
    present = u_north.beat_written(place);
    return u_north.read_beat(place);
  endfunction

  // table in the header of buffer: 0 for A, 1 for B, -1 for neither
  function automatic int header_table(int buffer);
    for (int which = 0; which < 2; which++) begin
      bit same;
      same = 1;
      for (int k = 0; k < HEADER_BEATS; k++) begin
        bit present;
        logic [63:0] data;
        data = written_beat(buffer, int'(config_base[0]) + k, present);
        if (!present || data !== switch_beats[switch_key((which == 0) ? FRAME1_A : FRAME1_B, int'(config_base[0]) + k)])
          same = 0;
      end
      if (same)
        return which;
    end
    return -1;
  endfunction

  function automatic int frame_differences(int variant, int buffer, string what);
    int wrong;
    wrong = 0;
    foreach (switch_addrs[i]) begin
      bit present;
      logic [63:0] data;
      logic [63:0] expected;
      data     = written_beat(buffer, switch_addrs[i], present);
      expected = switch_beats[switch_key(variant, switch_addrs[i])];
      if (!present || data !== expected) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: buffer %0d offset %0d is %s, expected %016h", what, buffer,
                         switch_addrs[i] - int'(config_base[0]), present ? $sformatf("%016h", data) : "never written",
                         expected));
      end
    end
    return wrong;
  endfunction

  function automatic string table_name(int which);
    return (which == 0) ? "A" : (which == 1) ? "B" : "neither";
  endfunction

  // A frame must be coded whole with the table that its header carries.
  function automatic int check_switch_frame(int image, int buffer, int allowed_low, int allowed_high,
                                            string what);
    int which;
    which = header_table(buffer);
    if (which < allowed_low || which > allowed_high) begin
      fail($sformatf("%s: header in buffer %0d carries table %s, expected %s", what, buffer, table_name(which),
                     (allowed_low == allowed_high) ? table_name(allowed_low) : "A or B"));
      return which;
    end
    if (image == 0)
      void'(frame_differences(FRAME0_A, buffer, $sformatf("%s, header with table A", what)));
    else
      void'(frame_differences((which == 0) ? FRAME1_A : FRAME1_B, buffer,
                              $sformatf("%s, header with table %s", what, table_name(which))));
    return which;
  endfunction

  task automatic clear_buffers();
    for (int b = 0; b < 2; b++)
      u_north.clear_range(config_base[b], HEADER_BEATS + 2 * 720 * SLOT_BEATS);
  endtask

  task automatic wait_list_taken(input longint timeout);
    longint start;
    start = cycle;
    while (!u_west.list_done() && cycle - start < timeout)
      tick();
    if (!u_west.list_done())
      fail($sformatf("west: %0d of %0d pixels presented after %0d cycles", u_west.index, u_west.list_end(), timeout));
  endtask

  // S3: table B is committed after the last pixel of a frame coded with table A and before the next
  // frame. The decoder is off and a core reset has cleared the buffers' state, so the frames
  // alternate from buffer 0: the first goes there and the second to buffer 1.
  task automatic test_table_switch();
    int     frame_pixels;
    int     frame_beats;
    longint writes_before;
    longint written_at_commit;
    cycle_limit = cycle + 200000;

    // core reset alone, so that the decoder holds no buffer
    pulse_resets(1'b1, 1'b0, 50.0);
    wait_cycles(4);
    load_case("table_switch");
    load_table_b();
    load_switch_case();
    arm_agents();
    clean_agents(1'b0);
    u_east.clear_results();
    u_north.wr_ready_percent = 10;
    clear_buffers();
    configure("table switch");
    wait_apb_cycles(40);
    clear_status();
    frame_pixels = LINE_PIXELS * config_height;
    frame_beats  = HEADER_BEATS + 2 * config_height * SLOT_BEATS;

    writes_before     = u_north.writes;
    u_west.stop_index = frame_pixels;
    u_west.start_list();
    wait_list_taken(40000);
    write_table(1, 1'b1);
    wait_not_busy("table B between frames");
    written_at_commit = u_north.writes - writes_before;
    $display("table switch: %0d of %0d beats of frame 0 written when table B was committed",
             written_at_commit, frame_beats);
    if (written_at_commit >= frame_beats)
      fail("table switch: frame 0 had left the encoder before table B was committed");
    u_west.stop_index = -1;
    wait_encoder_done(60000);
    if (u_north.writes - writes_before != 2 * frame_beats)
      fail($sformatf("table switch: %0d writes for two frames of %0d beats", u_north.writes - writes_before,
                     frame_beats));
    void'(check_switch_frame(0, 0, 0, 0, "table switch, frame 0"));
    void'(check_switch_frame(1, 1, 1, 1, "table switch, frame 1"));

    table_edge_sweep(frame_pixels);

    // decoder on with table A pending: the newest frame, in buffer 1, must decode with table B
    // from its header
    write_table(0, 1'b0);
    write_reg(ADDR_CTRL, 32'h3);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("decoder on after the table switch");
    u_east.load_image(1, {case_dir, "/enc_out.hex"});
    u_east.strict    = 1;
    u_east.available = 1;
    last_strobe_sent = cycle;
    show_frame(config_height, frame_gap);
    if (u_east.frames_from[1] != 1)
      fail($sformatf("east: %0d frames of the table B frame in buffer 1 shown, expected 1", u_east.frames_from[1]));
    final_checks(32'd0, 32'd0, 1'b1);
  endtask

  // The west port presents the frame's first pixel at the edge offset + 1 after the last edge before
  // the hold; a negative offset presents it before the hold.
  task automatic commit_around_start(input int offset, input int first);
    if (offset < 0) begin
      u_west.start_at(first);
      repeat (-offset) tick();
    end else begin
      tick();
    end
    clock_hold = 1;
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    clock_hold = 0;
    if (offset >= 0) begin
      repeat (offset) tick();
      u_west.start_at(first);
    end
  endtask

  // Commits that meet a start of frame. The core clock stops while COMMIT is written, so the request
  // reaches the core a fixed number of edges after the restart, and the first pixel of the frame is
  // presented at a swept offset from it. At EDGE_MEET the request leaves its two synchronizer flops in
  // the cycle in which the framer takes the start of frame from the input flop, so that frame and every
  // earlier one must keep the old table, later ones take the new one, and the next frame always does.
  // Two frames have gone before, so the frame at the commit goes to buffer 0 and the next to buffer 1.
  task automatic table_edge_sweep(input int frame_pixels);
    int current;
    current = 1;
    u_north.wr_ready_percent = 100;
    for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
      int target;
      int expected;
      int edge_table;
      int next_table;
      target   = 1 - current;
      expected = (offset <= EDGE_MEET) ? current : target;
      u_west.mode = WEST_IDLE;
      write_table(target, 1'b0);
      clear_buffers();
      u_west.stop_index = 2 * frame_pixels;
      commit_around_start(offset, frame_pixels);
      wait_not_busy($sformatf("table %s at offset %0d", table_name(target), offset));
      wait_encoder_done(60000);
      u_west.start_at(frame_pixels);
      wait_encoder_done(60000);
      edge_table = check_switch_frame(1, 0, expected, expected,
                                      $sformatf("table edge %0d, frame at the commit", offset));
      next_table = check_switch_frame(1, 1, target, target, $sformatf("table edge %0d, next frame", offset));
      $display("table edge: offset %0d, table %s to %s, frame at the commit coded with %s, next frame with %s",
               offset, table_name(current), table_name(target), table_name(edge_table), table_name(next_table));
      current = target;
    end
  endtask

  // R6: a strobe inside a line, extra lines, and a realigning line-0 strobe in mid-frame
  task automatic test_scanout();
    logic [31:0] status;
    cycle_limit = 120000;
    load_case("table_b");
    arm_agents();
    clean_agents(1'b1);
    preload_memory();
    configure("scanout");

    show_frame(config_height, frame_gap);

    wait_until(last_strobe_sent + frame_gap + 1);
    for (int n = 0; n < config_height; n++) begin
      if (n > 0)
        wait_until(last_strobe_sent + line_period);
      send_strobe();
      // a strobe in the middle of line 2, which must not move the line timing
      if (n == 2) begin
        wait_until(last_strobe_sent + 300);
        send_strobe();
        last_strobe_sent = last_strobe_sent - 300;
      end
    end
    wait_until(last_strobe_sent + line_period);
    send_strobe();
    wait_until(last_strobe_sent + line_period);
    if (!u_east.strobe_in_line_seen || !u_east.extra_line_seen)
      fail("east: the strobe inside a line or the extra strobe was not seen");

    wait_apb_cycles(40);
    read_reg(ADDR_STATUS, status);
    if (status[STROBE_IN_LINE] !== 1'b1 || status[EXTRA_LINE] !== 1'b1)
      fail($sformatf("status: %04h after a strobe inside a line and an extra strobe", status));
    write_reg(ADDR_STATUS, 32'd1 << STROBE_IN_LINE);
    read_reg(ADDR_STATUS, status);
    if (status[STROBE_IN_LINE] !== 1'b0 || status[EXTRA_LINE] !== 1'b1)
      fail($sformatf("status: %04h after clearing STROBE_IN_LINE alone", status));
    u_east.strobe_in_line_seen = 0;

    show_frame(4, frame_gap);
    wait_until(last_strobe_sent + frame_gap + 1);
    send_strobe();
    for (int n = 1; n < config_height - 4; n++) begin
      wait_until(last_strobe_sent + line_period);
      send_strobe();
    end
    wait_until(last_strobe_sent + line_period);
    if (!u_east.realign_seen)
      fail("east: the realigning strobe was not taken as one");

    show_frame(config_height, frame_gap);
    if (u_east.frames_from[0] != 4)
      fail($sformatf("east: %0d frames of buffer 0 started, expected 4", u_east.frames_from[0]));

    vblank_boundary();
    write_reg(ADDR_VBLANK_MIN, 32'd1100);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("VBLANK_MIN of 1100");
    config_vblank     = 1100;
    u_east.vblank_min = 1100;
    vblank_boundary();
    realign_in_flight();
    final_checks(32'd0, 32'd0, 1'b0);
  endtask

  // A strobe after exactly VBLANK_MIN strobe-free cycles is a next-line strobe, in a frame and
  // after its last line; one cycle more starts line 0.
  task automatic vblank_boundary();
    int started;
    started = u_east.frames_started;
    wait_until(last_strobe_sent + config_vblank + 2);
    send_strobe();
    wait_until(last_strobe_sent + config_vblank + 1);
    send_strobe();
    for (int n = 2; n < config_height; n++) begin
      wait_until(last_strobe_sent + line_period);
      send_strobe();
    end
    wait_until(last_strobe_sent + config_vblank + 1);
    send_strobe();
    wait_until(last_strobe_sent + line_period);
    if (u_east.frames_started != started + 1 || u_east.lines_done == 0 || !u_east.extra_line_seen)
      fail($sformatf("east: VBLANK_MIN %0d boundary not exercised (%0d frames)", config_vblank,
                     u_east.frames_started - started));
    show_frame(config_height, config_vblank + 1);
    if (u_east.frames_started != started + 2)
      fail($sformatf("east: no frame after %0d strobe-free cycles", config_vblank + 1));
  endtask

  // The decoder chooses its next frame during the last line. Only five of its header requests are
  // taken and none returns, so the line-0 strobe flushes it with an odd count in flight. Every one
  // of those returns must be dropped, none counted as stray, and the next frame must be whole.
  task automatic realign_in_flight();
    int started;
    started = u_east.frames_started;
    wait_until(last_strobe_sent + frame_gap + 1);
    send_strobe();
    for (int n = 1; n < config_height; n++) begin
      wait_until(last_strobe_sent + line_period);
      if (n == config_height - 1) begin
        u_north.request_budget = 5;
        u_north.hold_returns   = 1;
      end
      send_strobe();
    end
    wait_until(last_strobe_sent + frame_gap + 1);
    if (u_north.outstanding() != 5)
      fail($sformatf("north: %0d reads outstanding before the realigning strobe, expected 5",
                     u_north.outstanding()));
    u_east.model_enable = 0;
    send_strobe();
    u_east.model_enable = 1;
    u_east.frame_line   = -1;
    u_east.realign_seen = 1;
    wait_cycles(50);
    u_north.request_budget = -1;
    u_north.hold_returns   = 0;
    wait_cycles(20);
    for (int i = 0; i < 2000 && u_north.outstanding() != 0; i++)
      tick();
    if (u_north.outstanding() != 0)
      fail($sformatf("north: %0d reads still outstanding after the flush", u_north.outstanding()));
    expect_reg(ADDR_STRAY_COUNT, 32'd0, "STRAY_COUNT after a flush with reads in flight");
    show_frame(config_height, frame_gap);
    show_frame(config_height, frame_gap);
    if (u_east.frames_started != started + 3)
      fail($sformatf("east: %0d frames after the flush with reads in flight, expected 2",
                     u_east.frames_started - started - 1));
  endtask

  task automatic test_reset_core();
    longint strays;
    logic [31:0] data;
    cycle_limit = 150000;
    load_case("noise_default");
    arm_agents();
    fork
      pulse_resets(1'b1, 1'b0, 1500.0);
      begin
        wait_apb_cycles(4);
        write_reg(ADDR_COMMIT, COMMIT_CONFIG | COMMIT_MARK0 | COMMIT_MARK1, 1'b1);
        read_reg(ADDR_COMMIT, data);
        if (data !== 32'd0)
          fail($sformatf("apb: COMMIT reads %08h while the core is in reset", data));
      end
    join
    wait_cycles(4);
    last_strobe_sent = cycle;
    refused_marks();
    preload_memory();
    configure("reset_core");

    random_traffic($urandom_range(8000, 2000), 1'b0);
    pile_up_reads();
    core_reset_with_strays(1'b0, strays);
    check_stray_count(strays);
    clear_status();
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after clearing");

    clean_agents(1'b1);
    preload_memory();
    clear_encoder_buffer();
    u_east.clear_results();
    write_reg(ADDR_COMMIT, config_commit);
    wait_not_busy("commit after core reset");
    u_east.available = has_preload;
    encode_and_show(1, frame_gap, encoder_buffer);
    final_checks(32'd0, 32'd0, 1'b1);
  endtask

  // Marks of a refused COMMIT are never applied: one written in core reset, and one written while
  // a request without marks is held open by the stopped core clock. The open request must keep the
  // marks of the write that opened it. The decoder is on and no buffer is complete, so an applied
  // mark would show as a header read at once. The bus data after the refused write is random, so
  // the held request is tried a few times.
  task automatic refused_marks();
    apply_config(1'b0, 32'h2, 32'd0);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("decoder on after a core reset");
    wait_cycles(100);
    if (u_north.header_reads != 0)
      fail("north: a mark refused in core reset was applied");
    for (int i = 0; i < 6; i++) begin
      tick();
      clock_hold = 1;
      write_reg(ADDR_COMMIT, COMMIT_CONFIG);
      write_reg(ADDR_COMMIT, COMMIT_CONFIG | COMMIT_MARK0 | COMMIT_MARK1, 1'b1);
      clock_hold = 0;
      wait_not_busy("marks refused while BUSY");
      wait_cycles(100);
      if (u_north.header_reads != 0)
        fail($sformatf("north: a mark refused while BUSY was applied (attempt %0d)", i));
    end
  endtask

  task automatic test_reset_both();
    longint strays;
    cycle_limit = 150000;
    load_case("noise_step0");
    arm_agents();
    preload_memory();
    configure("reset_both");

    random_traffic($urandom_range(5000, 1000), 1'b1);
    clean_agents(1'b0);
    u_north.check_ranges = 0;
    u_east.model_enable  = 0;
    u_west.mode          = WEST_GARBAGE;
    configure("before both resets");
    pile_up_reads();
    core_reset_with_strays(1'b1, strays);
    check_reset_values();
    check_stray_count(strays);

    clean_agents(1'b1);
    preload_memory();
    clear_encoder_buffer();
    u_east.clear_results();
    configure("after both resets");
    clear_status();
    encode_and_show(1, frame_gap, encoder_buffer);
    final_checks(32'd0, 32'd0, 1'b1);
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    expect_reg(ADDR_CTRL, 32'd0, "CTRL after APB reset");
    expect_reg(ADDR_COMMIT, 32'd0, "COMMIT after APB reset");
    expect_reg(ADDR_FB_BASE0, 32'h000000, "FB_BASE0 after APB reset");
    expect_reg(ADDR_FB_BASE1, 32'h020000, "FB_BASE1 after APB reset");
    expect_reg(ADDR_FRAME_HEIGHT, 32'd720, "FRAME_HEIGHT after APB reset");
    expect_reg(ADDR_RC_INIT, 32'd6656, "RC_INIT after APB reset");
    expect_reg(ADDR_VBLANK_MIN, 32'd4096, "VBLANK_MIN after APB reset");
    for (int k = 0; k < 15; k++)
      expect_reg(ADDR_RANGE + 12'(4 * k), default_range(k), $sformatf("RANGE_%0d after APB reset", k));
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    read_reg(ADDR_STATUS, data);
    if ((data & ~((32'd1 << SYNC_DROP) | (32'd1 << STRAY_RETURN) | (32'd1 << FRAME_DONE))) !== 32'd0)
      fail($sformatf("apb: STATUS reads %08h after reset", data));
  endtask

  // register rules: refused accesses, field widths, ignored address bits
  task automatic check_register_rules();
    logic [31:0] data;
    logic [11:0] unlisted [7] = '{12'h028, 12'h030, 12'h03C, 12'h07C, 12'h0F8, 12'h100, 12'hFFC};
    foreach (unlisted[i]) begin
      read_reg(unlisted[i], data, 1'b1);
      if (data !== 32'd0)
        fail($sformatf("apb: unlisted %03h reads %08h", unlisted[i], data));
      write_reg(unlisted[i], $urandom(), 1'b1);
    end
    read_reg(12'h0FF, data);
    if (data !== ID_VALUE)
      fail($sformatf("apb: ID at 0FF reads %08h", data));
    write_reg(ADDR_FRAME_HEIGHT, 32'd0, 1'b1);
    write_reg(ADDR_FRAME_HEIGHT, 32'd721, 1'b1);
    write_reg(ADDR_FRAME_HEIGHT, 32'h0000_0401, 1'b1);
    write_reg(ADDR_FRAME_HEIGHT, 32'h0001_0005, 1'b1);
    write_reg(ADDR_FRAME_HEIGHT, 32'h8000_0001, 1'b1);
    expect_reg(ADDR_FRAME_HEIGHT, 32'd720, "FRAME_HEIGHT after refused writes");
    write_reg(ADDR_FRAME_HEIGHT, 32'd1);
    expect_reg(ADDR_FRAME_HEIGHT, 32'd1, "FRAME_HEIGHT of 1");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'h3, "CTRL fields");
    write_reg(ADDR_FB_BASE0 | 12'h3, 32'hFFFF_FFFF);
    expect_reg(ADDR_FB_BASE0, 32'h00FF_FFFF, "FB_BASE0 fields");
    write_reg(ADDR_RC_INIT, 32'hFFFF_FFFF);
    expect_reg(ADDR_RC_INIT, 32'h0000_1FFF, "RC_INIT fields");
    write_reg(ADDR_VBLANK_MIN, 32'hFFFF_FFFF);
    expect_reg(ADDR_VBLANK_MIN, 32'h0000_FFFF, "VBLANK_MIN fields");
    write_reg(ADDR_RANGE + 12'd8, 32'hFFFF_FFFF);
    expect_reg(ADDR_RANGE + 12'd8, 32'h0007_1FFF, "RANGE_2 fields");
  endtask

  task automatic restore_registers();
    write_reg(ADDR_CTRL, 32'd0);
    write_reg(ADDR_FB_BASE0, 32'h000000);
    write_reg(ADDR_FB_BASE1, 32'h020000);
    write_reg(ADDR_FRAME_HEIGHT, 32'd720);
    write_reg(ADDR_RC_INIT, 32'd6656);
    write_reg(ADDR_VBLANK_MIN, 32'd4096);
    for (int k = 0; k < 15; k++)
      write_reg(ADDR_RANGE + 12'(4 * k), default_range(k));
    apply_config(1'b0, config_ctrl, 32'd0);
  endtask

  // Refused writes while the request is open. The core clock stops across the commit, so the
  // request stays open for as long as the accesses take.
  task automatic check_busy_rules();
    logic [31:0] previous;
    logic [31:0] data;
    read_reg(ADDR_FB_BASE1, previous);
    tick();
    clock_hold = 1;
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    write_reg(ADDR_FB_BASE1, 32'h00AB_CDE0, 1'b1);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG, 1'b1);
    read_reg(ADDR_COMMIT, data);
    if (data !== 32'd1)
      fail($sformatf("apb: COMMIT reads %08h while the request is held open", data));
    expect_reg(ADDR_FB_BASE1, previous, "FB_BASE1 after a write refused while BUSY");
    clock_hold = 0;
    wait_not_busy("busy rules");
    expect_reg(ADDR_FB_BASE1, previous, "FB_BASE1 after the request closed");
  endtask

  task automatic test_reset_apb();
    longint strays;
    cycle_limit = 150000;
    load_case("flat_text");
    arm_agents();
    clean_agents(1'b1);
    preload_memory();
    configure("reset_apb");
    fork
      encode_and_show(1, frame_gap, encoder_buffer);
      begin
        wait (u_west.list_accepted > 1000);
        wait_cycles($urandom_range(3000));
        fork
          begin
            logic [31:0] data;
            read_reg(ADDR_STATUS, data);
          end
          begin
            wait (apb_psel === 1'b1);
            #(real'($urandom_range(60000)) / 1000.0);
            pulse_resets(1'b0, 1'b1, 50.0);
          end
        join
        wait (apb_lock == 0);
        fork
          begin
            logic [31:0] data;
            read_reg(ADDR_ID, data);
            if (data !== ID_VALUE)
              fail($sformatf("apb: ID reads %08h in the first access after APB reset", data));
          end
        join
        check_reset_values();
        check_register_rules();
        restore_registers();
        check_busy_rules();
      end
    join
    final_checks(32'd0, 32'd1 << FRAME_DONE, 1'b1);
  endtask

  // every frame of the case: beats into the north agent, decoded pixels into the east model
  task automatic load_frames();
    int count;
    $readmemh({case_dir, "/frames.hex"}, frame_entries);
    count = 0;
    while (count < 16384 && frame_entries[count][87:64] !== 24'hffffff) begin
      int offset;
      offset = int'(frame_entries[count][87:64]) - int'(config_base[0]);
      u_north.add_frame_beat(count / (HEADER_BEATS + 2 * config_height * SLOT_BEATS), offset,
                             frame_entries[count][63:0]);
      count++;
    end
    u_east.load_frames({case_dir, "/frames_out.hex"});
    if (u_north.frame_total != int'(meta[1]) || u_north.frame_length != HEADER_BEATS + 2 * config_height * SLOT_BEATS)
      fail($sformatf("nothing_displayed case: %0d frames of %0d beats in frames.hex", u_north.frame_total,
                     u_north.frame_length));
  endtask

  // R13: distinct frames back to back from reset, with the decoder enabled and no buffer complete,
  // while the frame memory takes ready_percent of the writes. Which frames are skipped depends on
  // the timing, so the bench follows every frame through the frame memory. Every coded frame must
  // complete, the decoder must take the first one at once and every later one within an output
  // frame, each must be shown whole, and a frame may go uncoded only with FRAME_SKIP.
  task automatic test_nothing_displayed(input int ready_percent);
    int          frames_in;
    int          output_frame;
    int          coded;
    logic [31:0] must_set;
    logic [31:0] dont_care;
    load_case("nothing_displayed");
    arm_agents();
    load_frames();
    clean_agents(1'b1);
    u_north.wr_ready_percent = ready_percent;
    u_north.track_frames     = 1;
    u_north.clear_tracking();
    configure("nothing displayed");
    frames_in         = int'(meta[1]);
    output_frame      = frame_gap + config_height * line_period;
    u_west.mark_index = (frames_in - 1) * LINE_PIXELS * config_height + 1;

    scanout_running = 1;
    fork
      free_scanout(1000);
    join_none
    u_west.start_list();
    wait_encoder_done(400000);
    wait_cycles(2 * output_frame + 2000);
    scanout_running = 0;
    wait (scanout_stopped);

    // every coded frame completed
    coded = u_north.headers_written;
    $display("nothing displayed, %0d%% write ready: %0d frames in, %0d coded, %0d complete, %0d choices, %0d whole frames shown",
             ready_percent, frames_in, coded, u_north.completed.size(), u_north.chosen.size(), u_east.shown.size());
    foreach (u_north.completed[i])
      $display("nothing displayed: frame %0d complete at %0d", u_north.completed[i], u_north.completed_cycle[i]);
    foreach (u_north.chosen[i])
      $display("nothing displayed: frame %0d chosen at %0d", u_north.chosen[i], u_north.chosen_cycle[i]);
    foreach (u_east.shown[i])
      $display("nothing displayed: frame %0d shown by %0d", u_east.shown[i], u_east.shown_cycle[i]);
    if (u_north.completed.size() != coded || u_north.writing[0] != -1 || u_north.writing[1] != -1)
      fail($sformatf("nothing displayed: %0d frames coded, %0d completed", coded, u_north.completed.size()));

    // the first frame at once, every later one at the decoder's next frame boundary
    if (u_north.completed.size() == 0 || u_north.chosen.size() == 0)
      fail("nothing displayed: no frame completed and chosen");
    else if (u_north.chosen[0] != u_north.completed[0] || u_north.chosen_cycle[0] - u_north.completed_cycle[0] > 64)
      fail($sformatf("nothing displayed: first choice is frame %0d at %0d, frame %0d completed at %0d",
                     u_north.chosen[0], u_north.chosen_cycle[0], u_north.completed[0], u_north.completed_cycle[0]));
    foreach (u_north.completed[i]) begin
      longint taken;
      bit     shown;
      taken = -1;
      foreach (u_north.chosen[j])
        if (taken < 0 && u_north.chosen[j] == u_north.completed[i] && u_north.chosen_cycle[j] >= u_north.completed_cycle[i] - 16)
          taken = u_north.chosen_cycle[j];
      if (taken < 0 || taken - u_north.completed_cycle[i] > output_frame + 1000)
        fail($sformatf("nothing displayed: frame %0d completed at %0d and was %s", u_north.completed[i],
                       u_north.completed_cycle[i],
                       (taken < 0) ? "never chosen" : $sformatf("chosen only at %0d", taken)));
      shown = 0;
      foreach (u_east.shown[j])
        if (u_east.shown[j] == u_north.completed[i])
          shown = 1;
      if (!shown)
        fail($sformatf("nothing displayed: frame %0d completed and was never shown whole", u_north.completed[i]));
    end

    // within the stream, not after it
    if (u_east.shown.size() == 0 || u_east.shown_cycle[0] > u_west.mark_cycle)
      fail($sformatf("nothing displayed: no whole frame shown before the last of %0d input frames started at %0d",
                     frames_in, u_west.mark_cycle));

    must_set  = meta[7];
    dont_care = 32'd0;
    if (coded < frames_in)
      must_set[FRAME_SKIP] = 1'b1;
    scanout_status(must_set, dont_care);
    check_status(must_set, dont_care, "nothing displayed");
    u_north.track_frames = 0;
    u_east.frame_mode    = 0;
  endtask

  // R13 first. Then pairs of different frames enter back to back while the frame memory takes
  // writes slowly. With buffer 0 shown, the first frame of a pair goes to buffer 1, and the second
  // finds it still draining, so it is skipped with FRAME_SKIP and its pixels pass with the port
  // open. Once the decoder has taken buffer 1, the next pair does the same in buffer 0. The skipped
  // last image is then sent again and must be shown (R14). Whenever the decoder chooses a buffer,
  // the buffer holds its whole newest complete frame. The preloaded frame in buffer 0 has another
  // height than the coded ones; in case one_line_then_taller it is one line, so the decoder takes the
  // first taller frame during a frame's only line.
  task automatic back_to_back_case(input string name, input bit first);
    int preload_height;
    int tallest;
    int pair_pixels;
    cycle_limit = cycle + 400000;
    if (first) begin
      test_nothing_displayed(80);
      restart_core();
      test_nothing_displayed(10);
    end
    restart_core();
    if (!first) begin
      u_west.init();
      u_north.init();
      u_east.init();
    end
    load_case(name);
    arm_agents();
    preload_height = config_height;
    for (int i = 0; i < preload_count; i++)
      if (preload_entries[i][87:64] == config_base[0])
        preload_height = int'(preload_entries[i][41:32]);
    if (preload_height == config_height)
      fail($sformatf("%s case: the preloaded frame has the height of the coded frames", name));
    tallest = (preload_height > config_height) ? preload_height : config_height;
    pair_pixels = 2 * LINE_PIXELS * config_height;
    u_north.frame_beats     = HEADER_BEATS + 2 * tallest * SLOT_BEATS;
    u_east.buffer_height[0] = preload_height;
    u_east.buffer_height[1] = config_height;
    clean_agents(1'b1);
    u_north.wr_ready_percent = 5;
    u_east.load_image(1, {case_dir, "/enc_out1.hex"});
    for (int i = 0; i < preload_count; i++)
      u_north.expect_beat(0, preload_entries[i][87:64], preload_entries[i][63:0]);
    expect_coded(1, 0);
    u_north.check_contents = 1;
    u_west.stop_index      = pair_pixels;
    u_west.mark_index      = pair_pixels / 2 + 3;
    preload_memory();
    configure(name);

    fork
      begin
        wait (u_east.frames_started == 1);
        u_west.start_list();
      end
    join_none
    show_frame(preload_height, frame_gap);
    code_pair(preload_height, 1, 0);

    // second pair, with buffer 1 shown
    expect_coded(0, 1);
    u_east.load_image(0, {case_dir, "/enc_out0.hex"});
    u_east.buffer_height[0] = config_height;
    u_west.mark_index       = pair_pixels + pair_pixels / 2 + 3;
    u_west.stop_index       = 2 * pair_pixels;
    code_pair(config_height, 0, cycle);

    send_again(2 * pair_pixels, 1);
    stall_prefetch(config_height);
    if (u_north.contents_checked < 5)
      fail($sformatf("north: only %0d decoder choices checked", u_north.contents_checked));
    final_checks(32'd0, 32'd1 << FRAME_SKIP, 1'b1);
  endtask

  // The run back_to_back takes both cases, so that the runs stay twelve.
  task automatic test_back_to_back();
    back_to_back_case("back_to_back", 1'b1);
    back_to_back_case("one_line_then_taller", 1'b0);
  endtask

  // core reset alone, so that no buffer is complete and the next frame goes to buffer 0
  task automatic restart_core();
    pulse_resets(1'b1, 1'b0, 50.0);
    wait_cycles(4);
    last_strobe_sent = cycle;
    clear_status();
    u_east.clear_results();
    u_east.available = 0;
    u_north.header_write_queue.delete();
    u_north.header_write_cycle.delete();
    u_north.header_read_cycle.delete();
  endtask

  // frame of fm.hex, counted in the order of completion, that buffer must hold whenever the
  // decoder chooses it
  task automatic expect_coded(input int buffer, input int frame);
    int length;
    length = HEADER_BEATS + 2 * config_height * SLOT_BEATS;
    if (buffer == 0)
      u_north.expected0.delete();
    else
      u_north.expected1.delete();
    for (int i = frame * length; i < (frame + 1) * length && i < expected_count; i++) begin
      if (u_north.buffer_of(expected_entries[i][87:64]) != buffer)
        fail($sformatf("back_to_back case: frame %0d of fm.hex is not in buffer %0d", frame, buffer));
      u_north.expect_beat(buffer, expected_entries[i][87:64], expected_entries[i][63:0]);
    end
  endtask

  // R14: the integration notes end a burst of frames this way. Software has waited an output frame
  // after the last image, found FRAME_SKIP set and cleared it, and sends the image again. With
  // the other buffer shown, it must be coded into that buffer, never skipped, and shown whole from
  // the decoder's next frame boundary.
  task automatic send_again(input int first, input int buffer);
    longint      since;
    longint      start;
    int          headers [2];
    int          lines;
    int          shown;
    logic [31:0] status;
    expect_coded(buffer, 2);
    u_east.load_image(buffer, {case_dir, "/enc_out.hex"});
    since             = cycle;
    u_west.stop_index = -1;
    u_west.start_at(first);
    start = cycle;
    while (!(u_west.list_done() && cycle - u_north.last_write_cycle > 1500) && cycle - start < 80000)
      show_frame(config_height, frame_gap);
    show_until_buffer(buffer, 3);

    // the frame once more, counted from its line-0 strobe
    lines = u_east.lines_done;
    shown = u_east.frames_from[buffer];
    show_frame(config_height, frame_gap);
    if (u_east.frames_from[buffer] != shown + 1 || u_east.lines_done != lines + config_height)
      fail($sformatf("back to back: the image sent again was not shown whole from buffer %0d (%0d frames, %0d lines)",
                     buffer, u_east.frames_from[buffer] - shown, u_east.lines_done - lines));

    headers[0] = 0;
    headers[1] = 0;
    foreach (u_north.header_write_queue[i])
      for (int b = 0; b < 2; b++)
        if (u_north.header_write_queue[i] == config_base[b] && u_north.header_write_cycle[i] > since)
          headers[b]++;
    if (headers[buffer] != 1 || headers[1 - buffer] != 0)
      fail($sformatf("back to back: the image sent again wrote %0d headers into buffer %0d and %0d into the other, expected 1 and 0",
                     headers[buffer], buffer, headers[1 - buffer]));
    wait_apb_cycles(40);
    read_reg(ADDR_STATUS, status);
    if (status[FRAME_SKIP] !== 1'b0)
      fail($sformatf("status: %04h after the image was sent again", status));
    $display("back to back: image sent again from %0d, coded into buffer %0d and shown", since, buffer);
  endtask

  // Shows frames until the pair has passed and the decoder has moved to the buffer of its first
  // frame. Only that frame may start: its buffer gets one header and the other buffer none. The
  // second frame's pixels must pass with the port open, from before the first frame drained.
  task automatic code_pair(input int shown_height, input int buffer, input longint since);
    longint      start;
    longint      drained;
    longint      discard_cycles;
    int          frame_pixels;
    int          headers [2];
    logic [31:0] status;
    start = cycle;
    while (!(u_west.list_done() && cycle - u_north.last_write_cycle > 1500) && cycle - start < 80000)
      show_frame(shown_height, frame_gap);
    drained        = u_north.last_write_cycle;
    discard_cycles = u_west.last_accept_cycle - u_west.mark_cycle;
    frame_pixels   = LINE_PIXELS * config_height;
    show_until_buffer(buffer, 3);

    headers[0] = 0;
    headers[1] = 0;
    foreach (u_north.header_write_queue[i])
      for (int b = 0; b < 2; b++)
        if (u_north.header_write_queue[i] == config_base[b] && u_north.header_write_cycle[i] > since)
          headers[b]++;
    $display("back to back into buffer %0d: %0d and %0d headers into buffers 0 and 1, second frame from %0d taken in %0d cycles, first drained at %0d",
             buffer, headers[0], headers[1], u_west.mark_cycle, discard_cycles, drained);
    if (headers[buffer] != 1 || headers[1 - buffer] != 0)
      fail($sformatf("back to back into buffer %0d: %0d headers there and %0d in the other buffer, expected 1 and 0",
                     buffer, headers[buffer], headers[1 - buffer]));
    if (u_west.mark_cycle < since || u_west.mark_cycle > drained)
      fail($sformatf("back to back into buffer %0d: the second frame did not start before the first drained", buffer));
    if (discard_cycles > frame_pixels)
      fail($sformatf("back to back into buffer %0d: the skipped frame took %0d cycles for %0d pixels", buffer,
                     discard_cycles, frame_pixels - 3));

    wait_apb_cycles(40);
    read_reg(ADDR_STATUS, status);
    if (status[FRAME_SKIP] !== 1'b1)
      fail($sformatf("status: %04h after a frame skipped into buffer %0d", status, buffer));
    write_reg(ADDR_STATUS, 32'd1 << FRAME_SKIP);
  endtask

  // The controller returns nothing after a header until the decoder has asked for all that its rate
  // buffers hold, then returns the whole prefetch as one burst.
  task automatic stall_prefetch(input int lines);
    int started;
    int most;
    started = u_east.frames_started;
    most    = 0;
    fork
      begin
        int     reads;
        longint returns;
        reads = u_north.header_reads;
        wait (u_north.header_reads > reads);
        returns = u_north.returns_taken;
        wait (u_north.returns_taken >= returns + HEADER_BEATS);
        u_north.hold_returns = 1;
        wait_cycles(600);
        most = u_north.outstanding();
        u_north.hold_returns = 0;
      end
    join_none
    show_frame(lines, frame_gap);
    show_frame(lines, frame_gap + 2000);
    show_frame(lines, frame_gap);
    $display("prefetch stall: %0d reads outstanding at the burst", most);
    if (most == 0)
      fail("north: no reads outstanding while returns were held");
    if (u_east.frames_started != started + 3)
      fail($sformatf("east: %0d frames shown around the prefetch stall, expected 3", u_east.frames_started - started));
  endtask

  // A reset in each phase of the configuration handshake, then a commit that must take effect. The
  // decoder is off, so each one-line frame goes to the buffer after the one started last, and to
  // buffer 0 after a core reset.
  task automatic test_reset_sweep();
    int iterations;
    real step_ns;
    int next_buffer;
    logic [31:0] data;
    cycle_limit = 150000;
    load_case("table_b");
    arm_agents();
    u_north.check_ranges = 0;
    u_west.clean_stream  = 0;
    iterations  = 60;
    step_ns     = 5.3;
    next_buffer = 0;
    for (int i = 0; i < LINE_PIXELS; i++)
      u_west.stream[i] = {2'b00, i == 0, i == LINE_PIXELS - 1, 8'(i), 8'(255 - i / 4), 8'(i * 3)};
    u_west.stream[LINE_PIXELS] = {4'b0000, 24'h5A3C96};
    u_west.stream_length = LINE_PIXELS + 1;
    apply_config(1'b0, 32'h1, 32'd0);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("sweep start");
    status_reset_sweep();
    u_west.stop_index = LINE_PIXELS;
    for (int k = 0; k < iterations; k++) begin
      bit core;
      bit apb;
      logic [23:0] first_base [2];
      logic [23:0] second_base [2];
      longint start;
      int found;
      core = (k % 3) != 1;
      apb  = (k % 3) != 0;
      first_base[0]  = 24'h100000 + 24'(k * 24'h2000);
      first_base[1]  = first_base[0] + 24'h0800;
      second_base[0] = first_base[0] + 24'h1000;
      second_base[1] = first_base[0] + 24'h1800;
      write_reg(ADDR_FB_BASE0, {8'd0, first_base[0]});
      write_reg(ADDR_FB_BASE1, {8'd0, first_base[1]});
      fork
        begin
          logic [31:0] rdata;
          bit error;
          bit aborted;
          apb_access(ADDR_COMMIT, 1'b1, COMMIT_CONFIG, rdata, error, aborted);
        end
        begin
          wait (apb_psel === 1'b1);
          #(step_ns * k);
          pulse_resets(core, apb, 50.0);
        end
      join
      if (core)
        next_buffer = 0;
      read_reg(ADDR_COMMIT, data);
      if (data !== 32'd0)
        fail($sformatf("sweep %0d: COMMIT reads %08h in the first access after the reset", k, data));
      wait_not_busy($sformatf("after reset %0d of the sweep", k));
      if (apb) begin
        expect_reg(ADDR_FB_BASE0, 32'h000000, "FB_BASE0 after APB reset");
        expect_reg(ADDR_FB_BASE1, 32'h020000, "FB_BASE1 after APB reset");
        apply_config(1'b0, 32'h1, 32'd0);
      end
      write_reg(ADDR_FB_BASE0, {8'd0, second_base[0]});
      write_reg(ADDR_FB_BASE1, {8'd0, second_base[1]});
      write_reg(ADDR_COMMIT, COMMIT_CONFIG);
      wait_not_busy($sformatf("commit %0d of the sweep", k));
      u_north.header_write_queue.delete();
      tick();
      u_west.start_list();
      start = cycle;
      found = -1;
      while (found < 0 && cycle - start < 4000) begin
        tick();
        while (u_north.header_write_queue.size() > 0) begin
          logic [23:0] header_addr;
          header_addr = u_north.header_write_queue.pop_front();
          for (int b = 0; b < 2; b++) begin
            if (header_addr == first_base[b])
              fail($sformatf("sweep %0d: header written at %06h, the base of the commit that the reset met", k, header_addr));
            if (header_addr == second_base[b])
              found = b;
          end
        end
      end
      if (found < 0)
        fail($sformatf("sweep %0d: no frame header written at %06h or %06h after the commit", k, second_base[0],
                       second_base[1]));
      else if (found != next_buffer)
        fail($sformatf("sweep %0d: frame header written into buffer %0d, expected buffer %0d", k, found, next_buffer));
      else if (u_north.read_beat(second_base[found]) !== {16'h4642, 6'd0, 10'(config_height), 19'd0, config_rc_init[12:0]})
        fail($sformatf("sweep %0d: header beat 0 is %016h", k, u_north.read_beat(second_base[found])));
      next_buffer = 1 - next_buffer;
      while (!u_west.list_done() && cycle - start < 8000)
        tick();
      wait_cycles(20);
    end
    $display("sweep: %0d resets over %0.1f ns of the handshake", iterations, step_ns * iterations);
  endtask

  // A reset in each phase of the status handshake, from the west event that raises SYNC_DROP to
  // its arrival in STATUS. The event in flight is lost or has arrived, and nothing arrives after
  // the reset; the first event after it must arrive.
  task automatic status_reset_sweep();
    int          iterations;
    real         step_ns;
    logic [31:0] data;
    int          arrived;
    iterations = 36;
    step_ns    = 5.3;
    arrived    = 0;
    for (int k = 0; k < iterations; k++) begin
      bit     core;
      bit     apb;
      longint accepted;
      core = (k % 3) != 1;
      apb  = (k % 3) != 0;
      clear_status();

      // a lone pixel without sof, which the encoder out of sync discards
      accepted = u_west.accepted;
      u_west.start_at(LINE_PIXELS);
      wait (u_west.accepted > accepted);
      #(DRIVE_SKEW + step_ns * k);
      pulse_resets(core, apb, 50.0);
      wait_cycles(4);
      if (!apb) begin
        wait_apb_cycles(40);
        read_reg(ADDR_STATUS, data);
        if (data[SYNC_DROP] === 1'b1)
          arrived++;
      end

      if (apb)
        apply_config(1'b0, 32'h1, 32'd0);
      write_reg(ADDR_COMMIT, COMMIT_CONFIG);
      wait_not_busy($sformatf("status sweep %0d", k));
      clear_status();
      wait_apb_cycles(40);
      read_reg(ADDR_STATUS, data);
      if (data !== 32'd0)
        fail($sformatf("status sweep %0d: STATUS reads %04h after the reset and a clear", k, data));

      // first transfer after the reset
      accepted = u_west.accepted;
      u_west.start_at(LINE_PIXELS);
      wait (u_west.accepted > accepted);
      wait_apb_cycles(40);
      read_reg(ADDR_STATUS, data);
      if (data !== (32'd1 << SYNC_DROP))
        fail($sformatf("status sweep %0d: STATUS reads %04h after the first event since the reset", k, data));
    end
    $display("status sweep: %0d resets over %0.1f ns of the handshake, %0d of %0d events before a core reset alone arrived",
             iterations, step_ns * iterations, arrived, iterations / 3);
    if (arrived == 0 || arrived == iterations / 3)
      fail("status sweep: the resets missed the status handshake");
  endtask

  // BUS SERVER
  // The reset steps below reach the bus through this one process, so that their many accesses
  // share one copy of the access task.
  typedef struct packed {
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
  } bus_request_t;

  bus_request_t bus_queue [$];
  logic [31:0]  bus_data [int];
  bit           bus_error [int];
  int           bus_waits [int];
  int           bus_requested;
  int           bus_served;
  int           bus_last_waits;
  event         bus_kick;
  event         bus_finished;

  initial begin : bus_server
    bus_requested = 0;
    bus_served    = 0;
    forever begin
      bus_request_t request;
      logic [31:0]  rdata;
      bit           error;
      bit           aborted;
      while (bus_queue.size() == 0)
        @(bus_kick);
      request = bus_queue.pop_front();
      apb_access(request.addr, request.write, request.data, rdata, error, aborted);
      bus_data[bus_served]  = rdata;
      bus_error[bus_served] = error && !aborted;
      bus_waits[bus_served] = apb_last_waits;
      bus_served++;
      -> bus_finished;
    end
  end

  task automatic bus_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int id;
    id = bus_requested;
    bus_requested++;
    bus_queue.push_back('{addr, write, wdata});
    -> bus_kick;
    while (bus_served <= id)
      @(bus_finished);
    rdata          = bus_data[id];
    error          = bus_error[id];
    bus_last_waits = bus_waits[id];
    bus_data.delete(id);
    bus_error.delete(id);
    bus_waits.delete(id);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit          error;
    bus_access(addr, 1'b1, data, rdata, error);
    if (error != expect_error)
      fail($sformatf("apb: write of %08h to %03h answered pslverr %0b, expected %0b", data, addr, error, expect_error));
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bus_access(addr, 1'b0, 32'd0, data, error);
    if (error != expect_error)
      fail($sformatf("apb: read of %03h answered pslverr %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic bus_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_read(addr, data);
    if (data !== expected)
      fail($sformatf("apb: %s reads %08h at %03h, expected %08h", what, data, addr, expected));
  endtask

  task automatic bus_wait_not_busy(input string where);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      bus_read(ADDR_COMMIT, data);
      if (data[0] === 1'b0)
        return;
    end
    fail($sformatf("apb: COMMIT.BUSY still set (%s)", where));
  endtask

  // the case's configuration writes, with CTRL given and without COMMIT
  task automatic bus_case_config(input logic [31:0] ctrl_value);
    for (int i = 0; i < config_count; i++)
      if (config_entries[i][43:32] != ADDR_COMMIT)
        bus_write(config_entries[i][43:32], (config_entries[i][43:32] == ADDR_CTRL) ? ctrl_value : config_entries[i][31:0]);
  endtask

  task automatic bus_check_status(input logic [31:0] must_set, input logic [31:0] dont_care, input string where);
    logic [31:0] status;
    logic [31:0] must_clear;
    wait_apb_cycles(40);
    bus_read(ADDR_STATUS, status);
    must_clear = STATUS_ALL & ~must_set & ~dont_care;
    $display("status (%s): %04h, must be set %04h, must be clear %04h", where, status, must_set, must_clear);
    if ((status & must_set) !== must_set || (status & must_clear) !== 32'd0 || (status & ~STATUS_ALL) !== 32'd0)
      fail($sformatf("status (%s) is %04h: missing %04h, unexpected %04h", where, status,
                     must_set & ~status, status & (must_clear | ~STATUS_ALL)));
  endtask

  // CTRL, the five single registers and RANGE_0 to RANGE_14
  function automatic logic [11:0] cfg_address(input int index);
    logic [11:0] listed [6] = '{ADDR_CTRL, ADDR_FB_BASE0, ADDR_FB_BASE1, ADDR_FRAME_HEIGHT, ADDR_RC_INIT, ADDR_VBLANK_MIN};
    return (index < 6) ? listed[index] : ADDR_RANGE + 12'(4 * (index - 6));
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      2:       return 32'h020000;
      3:       return 32'd720;
      4:       return 32'd6656;
      5:       return 32'd4096;
      default: return (index >= 6) ? default_range(index - 6) : 32'd0;
    endcase
  endfunction

  // every register that an APB reset sets
  task automatic bus_check_defaults();
    for (int i = 0; i < 21; i++)
      bus_expect(cfg_address(i), reset_value(i), "register after an APB reset");
    bus_expect(ADDR_COMMIT, 32'd0, "COMMIT after an APB reset");
    bus_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // RESETS AGAINST THE HANDSHAKES
  // COMMIT bounds count from the rise of a reset, or from the first edge of a clock that was
  // stopped, in ns (interface, Resets).
  typedef struct packed {
    logic [23:0]       base1;
    logic [23:0]       base0;
    logic [9:0]        height;
    logic [12:0]       rc_init;
    logic [15:0]       vblank;
    logic [14:0][15:0] ranges;             // {S_k, T_k}
    logic [1:0]        ctrl;
  } config_set_t;

  bit   probe_reference_set;
  real  probe_reference;
  event apb_decision;                      // first access cycle of a chained access ends

  function automatic real after_apb_reset();
    return 3.0 * period_ns + 12.0 * apb_period_ns;
  endfunction

  // Answers up to these times must be refused, because the sequences of the specification's
  // Handshake resets bring the APB side up no sooner. After an APB reset the answer comes at the
  // eighth apb_pclk edge at the earliest. After a core reset, or a clock restart with rst_n already
  // high, the core side needs four clk edges and the APB side then three apb_pclk edges, and the
  // write is decided one cycle later.
  function automatic real apb_reset_down();
    return 6.0 * apb_period_ns;
  endfunction

  function automatic real core_reset_down();
    return 3.0 * period_ns + 4.0 * apb_period_ns - 0.5;
  endfunction

  function automatic real after_core_reset(input real length);
    real from_rise;
    real from_fall;
    from_rise = 7.0 * period_ns + 5.0 * apb_period_ns;
    from_fall = 4.0 * period_ns + 9.0 * apb_period_ns - length;
    return (from_rise > from_fall) ? from_rise : from_fall;
  endfunction

  // Back-to-back accesses, with no idle cycle between them. The caller holds the bus from
  // chain_begin to chain_end and is a skew after an edge of apb_pclk. The slave registers its
  // answer at the decision edge, the edge that ends the first cycle of the access phase.
  task automatic chain_begin();
    while (apb_lock)
      apb_tick();
    apb_lock = 1;
    apb_tick();
  endtask

  task automatic chain_end();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom());
    apb_pwdata  = $urandom();
    apb_lock    = 0;
  endtask

  task automatic chain_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted,
                              output real decision, output real answer);
    int waits;
    rdata   = 32'd0;
    error   = 0;
    aborted = 0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : $urandom();
    apb_tick();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (waits == 0) begin
        decision = $realtime;
        -> apb_decision;
      end
      if (!apb_presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("apb: no pready for access to %03h", addr));
        aborted = 1;
        break;
      end
    end
    answer         = $realtime;
    bus_last_waits = waits;
    #(DRIVE_SKEW);
    apb_penable = 1'b0;
  endtask

  // A read set up as the APB reset ends waits until the domain is out of reset, which its
  // synchronizer releases at the second apb_pclk edge after the rise, and is answered in the third
  // cycle after that at the earliest, so at the fifth edge, with the handshake still down. Called at
  // the rise. A rise within a few ps of an edge may count that edge, so the bound is not checked then.
  task automatic first_access_timing(input string what, input logic [11:0] addr, input logic [31:0] expected);
    int  edges;
    real rise;
    real first_edge;
    rise        = $realtime;
    apb_lock    = 1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = addr;
    apb_pwrite  = 1'b0;
    @(posedge apb_pclk);
    first_edge = $realtime;
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    edges       = 1;
    while (apb_pready !== 1'b1 && edges < 20) begin
      @(posedge apb_pclk);
      edges++;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("%s: first access after the APB reset, to %03h, not answered", what, addr));
    else if (edges < 5 && first_edge - rise > 0.01)
      fail($sformatf("%s: first access after the APB reset answered at apb_pclk edge %0d after the rise", what, edges));
    else if (apb_prdata !== expected)
      fail($sformatf("%s: %03h reads %08h in the first access after the APB reset, expected %08h", what, addr,
                     apb_prdata, expected));
    #(DRIVE_SKEW);
    chain_end();
  endtask

  // COMMIT written back to back until it is accepted, with CONFIG or as a write of 0, which does
  // nothing and is refused exactly while the core side is down. A write answered within refuse_ns
  // of the reference must be refused, and one whose decision edge is accept_ns or more after it
  // must be accepted. Until another process sets the reference, every write must be refused. The
  // first access may be a read, which must give first_value while the handshake is down (COMMIT
  // at any time before the acceptance). After an accepted write of 0, COMMIT.CONFIG must be
  // accepted at once.
  task automatic commit_probe(input string what, input real refuse_ns, input real accept_ns,
                              input logic [31:0] commit_value, input bit first_read,
                              input logic [11:0] read_addr, input logic [31:0] first_value,
                              output int refused);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    real         decision;
    real         answer;
    bit          accepted;
    bit          late;
    refused  = 0;
    accepted = 0;
    late     = 0;
    chain_begin();
    if (first_read) begin
      chain_access(read_addr, 1'b0, 32'd0, rdata, error, aborted, decision, answer);
      if (error)
        fail($sformatf("%s: read of %03h answered pslverr", what, read_addr));
      if ((read_addr == ADDR_COMMIT || !probe_reference_set || answer <= probe_reference + refuse_ns) &&
          rdata !== first_value)
        fail($sformatf("%s: %03h reads %08h %0.1f ns after the reference, expected %08h", what, read_addr, rdata,
                       probe_reference_set ? answer - probe_reference : -1.0, first_value));
    end
    for (int i = 0; i < 100 && !accepted; i++) begin
      // Writes follow back to back, except that the bench idles so that one decision edge falls on
      // the first apb_pclk edge at or after the bound, which shows the bound exactly.
      if (probe_reference_set) begin
        real bound_edge;
        real gap;
        bound_edge = $realtime - DRIVE_SKEW;
        while (bound_edge < probe_reference + accept_ns - 0.001)
          bound_edge = bound_edge + apb_period_ns;
        gap = bound_edge - 2.0 * apb_period_ns - ($realtime - DRIVE_SKEW);
        if (gap > 0.001 && gap < 3.0 * apb_period_ns)
          repeat (int'($floor(gap / apb_period_ns + 0.5))) begin
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_tick();
          end
      end
      chain_access(ADDR_COMMIT, 1'b1, commit_value, rdata, error, aborted, decision, answer);
      if (aborted) begin
        fail($sformatf("%s: COMMIT write aborted", what));
        break;
      end
      if (error) begin
        refused++;
        if (probe_reference_set && decision >= probe_reference + accept_ns && !late)
          fail($sformatf("%s: COMMIT of %0h refused at a decision edge %0.1f ns after the reference, bound %0.1f ns",
                         what, commit_value, decision - probe_reference, accept_ns));
        late = late || (probe_reference_set && decision >= probe_reference + accept_ns);
      end else begin
        accepted = 1;
        if (!probe_reference_set)
          fail($sformatf("%s: COMMIT of %0h accepted while the handshake must still be down", what, commit_value));
        else if (answer <= probe_reference + refuse_ns)
          fail($sformatf("%s: COMMIT of %0h accepted %0.1f ns after the reference, before the handshake can be up",
                         what, commit_value, answer - probe_reference));
        else
          $display("%s: COMMIT of %0h accepted %0.1f ns after the reference, %0d refused before", what,
                   commit_value, answer - probe_reference, refused);
      end
    end
    if (accepted && commit_value == 32'd0) begin
      chain_access(ADDR_COMMIT, 1'b0, 32'd0, rdata, error, aborted, decision, answer);
      if (rdata !== 32'd0)
        fail($sformatf("%s: COMMIT reads %08h after a write of 0", what, rdata));
      chain_access(ADDR_COMMIT, 1'b1, COMMIT_CONFIG, rdata, error, aborted, decision, answer);
      if (error)
        fail($sformatf("%s: COMMIT.CONFIG refused after a write of 0 was accepted", what));
    end
    chain_end();
    if (!accepted)
      fail($sformatf("%s: COMMIT never accepted", what));
  endtask

  // CLOCK STOP
  // The clock stops low after its next fall, and restarts on its own grid of half periods.
  task automatic stop_clock();
    tick();
    clock_hold = 1;
    @(negedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic start_clock(output real first_edge);
    clock_hold = 0;
    @(posedge clk);
    first_edge = $realtime;
    #(DRIVE_SKEW);
  endtask

  // The first clk edge of the restart comes lead ns before an apb_pclk edge, so that the APB side
  // samples the core side in the first clk cycle. The clock rises on its half-period grid.
  task automatic start_clock_before_apb_edge(input real lead, output real first_edge);
    real half;
    real target;
    half = period_ns / 2.0;
    @(posedge apb_pclk);
    target = $floor(($realtime + apb_period_ns - lead) / half + 0.001) * half;
    #(target - half - $realtime + 0.01);
    start_clock(first_edge);
    if (first_edge - target > 0.01 || target - first_edge > 0.01)
      fail($sformatf("clock restart at %0.2f ns, planned for %0.2f ns", first_edge, target));
  endtask

  // CONFIGURATION SETS
  function automatic config_set_t random_set(input logic [23:0] base, input logic [9:0] height);
    config_set_t set;
    set.base0   = base;
    set.base1   = base + 24'h1000;
    set.height  = height;
    set.rc_init = 13'($urandom());
    set.vblank  = 16'($urandom_range(65535, 1100));
    for (int k = 0; k < 15; k++)
      set.ranges[k] = 16'($urandom());
    set.ctrl = 2'b01;
    return set;
  endfunction

  // every field of the second set differs from the first
  function automatic config_set_t other_set(input config_set_t first, input logic [23:0] base);
    config_set_t set;
    set = random_set(base, (first.height == 10'd1) ? 10'd2 : 10'd1);
    if (set.rc_init == first.rc_init)
      set.rc_init = ~first.rc_init;
    if (set.vblank == first.vblank)
      set.vblank = first.vblank ^ 16'h0100;
    for (int k = 0; k < 15; k++)
      if (set.ranges[k] == first.ranges[k])
        set.ranges[k] = ~first.ranges[k];
    return set;
  endfunction

  function automatic logic [31:0] set_value(input config_set_t set, input int index);
    case (index)
      0:       return {30'd0, set.ctrl};
      1:       return {8'd0, set.base0};
      2:       return {8'd0, set.base1};
      3:       return {22'd0, set.height};
      4:       return {19'd0, set.rc_init};
      5:       return {16'd0, set.vblank};
      default: return {13'd0, set.ranges[index - 6][15:13], 3'd0, set.ranges[index - 6][12:0]};
    endcase
  endfunction

  // CTRL last, as software would
  task automatic write_set(input config_set_t set);
    for (int i = 1; i <= 21; i++)
      bus_write(cfg_address(i % 21), set_value(set, i % 21));
  endtask

  function automatic logic [63:0] header_beat(input config_set_t set, input int beat);
    logic [31:0] words [16];
    words[0] = {16'h4642, 6'd0, set.height};
    words[1] = {19'd0, set.rc_init};
    for (int w = 2; w < 10; w++)
      words[w] = {(w == 9) ? 16'd0 : set.ranges[2 * (w - 2) + 1], set.ranges[2 * (w - 2)]};
    for (int w = 10; w < 16; w++)
      words[w] = 32'd0;
    return {words[2 * beat], words[2 * beat + 1]};
  endfunction

  function automatic void clear_headers(input config_set_t sets [2]);
    for (int s = 0; s < 2; s++) begin
      u_north.clear_range(sets[s].base0, HEADER_BEATS);
      u_north.clear_range(sets[s].base1, HEADER_BEATS);
    end
  endfunction

  // Which set the header written since clear_headers carries: 0 or 1, -1 for none yet, -2 for
  // a header that matches neither set whole.
  function automatic int header_set(input config_set_t sets [2], input bit report, input string what);
    int found;
    found = -1;
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 2; b++) begin
        logic [23:0] base;
        bit          whole;
        if (s == 1 && sets[1] == sets[0])
          continue;
        base  = (b == 0) ? sets[s].base0 : sets[s].base1;
        whole = 1;
        for (int k = 0; k < HEADER_BEATS; k++)
          if (!u_north.beat_written(base + 24'(k)))
            whole = 0;
        if (u_north.beat_written(base) && !whole)
          return -1;
        if (!whole)
          continue;
        if (found != -1) begin
          if (report)
            fail($sformatf("%s: headers at two bases", what));
          return -2;
        end
        found = s;
        for (int k = 0; k < HEADER_BEATS; k++)
          if (u_north.read_beat(base + 24'(k)) !== header_beat(sets[s], k)) begin
            if (report)
              fail($sformatf("%s: header at %06h (base of the %s copy) beat %0d is %016h, expected %016h", what, base,
                             (s == 0) ? "old" : "new", k, u_north.read_beat(base + 24'(k)), header_beat(sets[s], k)));
            found = -2;
            break;
          end
      end
    return found;
  endfunction

  task automatic wait_header(input config_set_t sets [2], input string what, output int which);
    longint start;
    start = cycle;
    which = header_set(sets, 1'b0, what);
    while (which == -1 && cycle - start < 1500) begin
      tick();
      which = header_set(sets, 1'b0, what);
    end
    which = header_set(sets, 1'b1, what);
  endtask

  // After a failed step the start of frame may still wait at the west port. A core reset lets it
  // pass with the encoder off, so that the next step starts clean.
  task automatic recover_encoder(input string what);
    u_west.mode = WEST_IDLE;
    pulse_resets(1'b1, 1'b0, 50.0);
    wait_cycles(20);
    if (pix_in_valid === 1'b1)
      fail($sformatf("%s: west pixel still waiting after a core reset", what));
    line_writes = u_north.writes;
  endtask

  // One line of a frame, with sof and eol, from the west list at first. It is coded as a header
  // and two slots, unless the encoder is off.
  longint line_writes;

  task automatic send_line(input int first);
    line_writes       = u_north.writes + HEADER_BEATS + 2 * SLOT_BEATS;
    u_west.stop_index = first + LINE_PIXELS;
    u_west.start_at(first);
  endtask

  task automatic wait_line_drained();
    longint start;
    start = cycle;
    while (!((u_west.mode != WEST_LIST || u_west.list_done()) && u_north.writes >= line_writes &&
             cycle - u_north.last_write_cycle > 20) && cycle - start < 8000)
      tick();
    if (u_west.mode == WEST_LIST && !u_west.list_done())
      fail("west: line not taken");
  endtask

  // A configuration that must be taken whole: committed, then a one-line frame must carry it in its
  // header at one of its bases.
  task automatic commit_and_code(input config_set_t set, input string what);
    write_set(set);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
    check_coded(set, what);
  endtask

  task automatic check_coded(input config_set_t set, input string what);
    config_set_t sets [2];
    int          which;
    sets[0] = set;
    sets[1] = set;
    clear_headers(sets);
    send_line(0);
    wait_header(sets, what, which);
    if (which == -1)
      fail($sformatf("%s: no frame coded after the COMMIT", what));
    wait_line_drained();
  endtask

  // BOTH RESETS BETWEEN STEPS
  task automatic fresh_start(input string name);
    random_running  = 0;
    random_apb_hold = 0;
    random_buffers  = 0;
    scanout_running = 0;
    display_abort   = 0;
    clock_hold      = 0;
    clean_agents(1'b0);
    u_east.model_enable    = 0;
    u_east.frame_mode      = 0;
    u_west.stop_index      = -1;
    u_west.mark_index      = -1;
    u_west.check_padding   = 0;
    u_north.track_frames   = 0;
    u_north.check_contents = 0;
    u_north.keep_on_reset  = 0;
    u_north.request_budget = -1;
    u_north.check_ranges   = 0;
    wait_cycles(4);
    pulse_resets(1'b1, 1'b1, 50.0);
    wait_cycles(4);
    wait_apb_cycles(12);
    u_east.clear_results();
    u_east.buffer_height[0] = 0;
    u_east.buffer_height[1] = 0;
    u_north.memory.delete();
    u_north.header_write_queue.delete();
    u_north.header_write_cycle.delete();
    u_north.header_read_cycle.delete();
    u_north.clear_tracking();
    last_strobe_sent = cycle;
    line_writes      = u_north.writes;
    $display("%s: from both resets at cycle %0d", name, cycle);
  endtask

  // APB RESET INSIDE A CONFIGURATION TRANSFER
  // Cycles from the decision edge of an accepted COMMIT to the decision edge of the first read that
  // finds BUSY clear, the longest of a few transfers at different phases.
  task automatic measure_transfer(output int cycles);
    real worst;
    worst = 0.0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] rdata;
      bit          error;
      bit          aborted;
      real         start;
      real         decision;
      real         answer;
      chain_begin();
      chain_access(ADDR_COMMIT, 1'b1, COMMIT_CONFIG, rdata, error, aborted, start, answer);
      if (error)
        fail("transfer length: COMMIT refused");
      for (int k = 0; k < 40; k++) begin
        chain_access(ADDR_COMMIT, 1'b0, 32'd0, rdata, error, aborted, decision, answer);
        if (rdata[0] === 1'b0)
          break;
      end
      chain_end();
      if (decision - start > worst)
        worst = decision - start;
      wait_apb_cycles($urandom_range(3));
      #(real'($urandom_range(12000)) / 1000.0);
    end
    cycles = int'($ceil(worst / period_ns));
    $display("handshake sweep: a configuration transfer takes up to %0.1f ns, %0d clk cycles, from the decision edge to BUSY clear",
             worst, cycles);
  endtask

  // With the encoder in sync between lines, ENC_EN at 0 must leave the framer taking pixels, which
  // it discards, since a disabled encoder is out of sync and keeps pix_in_ready high.
  task automatic encoder_off_between_lines();
    config_set_t set;
    for (int height = 1; height <= 2; height++) begin
      longint taken;
      set = random_set(24'h300000 + 24'(height * 24'h10000), 10'(height));
      commit_and_code(set, $sformatf("encoder off after a line of a %0d-line frame", height));
      bus_write(ADDR_CTRL, 32'h0);
      bus_write(ADDR_COMMIT, COMMIT_CONFIG);
      bus_wait_not_busy("encoder off between lines");
      taken = u_west.accepted;
      send_line(0);
      wait_cycles(40);
      if (u_west.accepted == taken)
        fail($sformatf("west: no pixel taken with ENC_EN at 0 after a line of a %0d-line frame, pix_in_ready %b",
                       height, pix_in_ready));
      recover_encoder("encoder off between lines");
    end
  endtask

  // The old copy is committed and the new one written. An APB reset of the minimum length then
  // meets the transfer of the new copy at offsets of an eighth of a clk period over every clk
  // cycle from the COMMIT write's decision edge until BUSY clears. The outcome is read at the
  // port: a one-line frame whose start of frame reaches the core as the reset ends takes the
  // pending copy, and its header must be the old or the new copy whole, at one of that copy's
  // bases. The third outcome, the reset values, leaves the encoder off, so no frame is coded and
  // the start of frame is discarded. At least two outcomes must occur. After the reset BUSY
  // reads 0 and COMMIT is refused, then accepted within its bound, with CONFIG at even points
  // and as a write of 0 at odd ones, where a read of COMMIT set up at the rise comes first.
  localparam int SWEEP_OFFSETS = 8;

  longint sweep_taken;                     // input pixels before the start of frame
  longint sweep_taken_late;                // and six clk cycles after it was presented

  task automatic test_reset_handshake();
    int          window;
    int          outcomes [3][64];             // by outcome and clk cycle
    int          totals [3];
    int          busy_reads;
    config_set_t sets [2];
    cycle_limit = cycle + 800000;
    fresh_start("handshake sweep");
    for (int i = 0; i < LINE_PIXELS; i++)
      u_west.stream[i] = {2'b00, i == 0, i == LINE_PIXELS - 1, 8'(i * 7), 8'(255 - i / 4), 8'(i * 3 + 40)};
    u_west.stream_length = LINE_PIXELS;
    encoder_off_between_lines();
    measure_transfer(window);
    window = window + 1;
    if (window > 64)
      window = 64;
    for (int o = 0; o < 3; o++) begin
      totals[o] = 0;
      for (int c = 0; c < 64; c++)
        outcomes[o][c] = 0;
    end
    busy_reads = 0;

    for (int point = 0; point < window * SWEEP_OFFSETS; point++) begin
      logic [23:0] area;
      real         delay;
      int          which;
      int          refused;
      bit          odd;
      string       what;
      area    = 24'h200000 + 24'((point % 64) * 24'h4000);
      sets[0] = random_set(area, 10'($urandom_range(2, 1)));
      sets[1] = other_set(sets[0], area + 24'h2000);
      delay   = real'(point + 1) * period_ns / real'(SWEEP_OFFSETS);
      odd     = point % 2;
      what    = $sformatf("handshake sweep %0d (reset %0.2f ns after the decision edge)", point, delay);
      clear_headers(sets);
      write_set(sets[0]);
      bus_write(ADDR_COMMIT, COMMIT_CONFIG);
      bus_wait_not_busy(what);
      write_set(sets[1]);
      wait_line_drained();

      probe_reference_set = 0;
      fork
        begin
          logic [31:0] rdata;
          bit          error;
          bit          aborted;
          real         decision;
          real         answer;
          chain_begin();
          chain_access(ADDR_COMMIT, 1'b1, COMMIT_CONFIG, rdata, error, aborted, decision, answer);
          chain_end();
          if (!aborted && error)
            fail($sformatf("%s: COMMIT of the new copy refused", what));
        end
        begin
          @(apb_decision);
          #(delay);
          pulse_resets(1'b0, 1'b1, 50.0);
          probe_reference     = $realtime;
          probe_reference_set = 1;
          sweep_taken      = u_west.accepted;
          sweep_taken_late = -1;
          send_line(0);
          fork
            begin
              wait_cycles(6);
              sweep_taken_late = u_west.accepted;
            end
          join_none
          if (odd)
            first_access_timing(what, ADDR_COMMIT, 32'd0);
          commit_probe(what, apb_reset_down(), after_apb_reset(), odd ? 32'd0 : COMMIT_CONFIG, 1'b0, ADDR_COMMIT, 32'd0,
                       refused);
          if (odd)
            busy_reads++;
          else if (refused == 0)
            fail($sformatf("%s: the first COMMIT after the APB reset was accepted", what));
        end
      join
      probe_reference_set = 0;
      bus_wait_not_busy(what);

      wait_header(sets, what, which);
      if (which == -1) begin
        if (sweep_taken_late == sweep_taken)
          fail($sformatf("%s: reset values taken, and the start of frame waited with pix_in_ready %b", what,
                         pix_in_ready));
        recover_encoder(what);
        which = 2;
      end else if (sweep_taken_late == sweep_taken) begin
        fail($sformatf("%s: the start of frame was not taken as the reset ended", what));
      end
      if (which >= 0) begin
        outcomes[which][point / SWEEP_OFFSETS] = outcomes[which][point / SWEEP_OFFSETS] + 1;
        totals[which] = totals[which] + 1;
      end
    end
    wait_line_drained();

    for (int c = 0; c < window; c++)
      $display("handshake sweep: clk cycle %0d after the decision edge, %0d old copies, %0d new, %0d reset values", c,
               outcomes[0][c], outcomes[1][c], outcomes[2][c]);
    if ((totals[0] > 0) + (totals[1] > 0) + (totals[2] > 0) < 2)
      fail("handshake sweep: the resets missed the copy");

    // a COMMIT right after BUSY reads 0 starts a transfer of its own
    sets[0] = random_set(24'h380000, 10'd2);
    write_set(sets[0]);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy("first of two commits");
    sets[1] = other_set(sets[0], 24'h390000);
    commit_and_code(sets[1], "second of two commits");
    $display("handshake sweep: %0d resets over %0d clk cycles, %0d old, %0d new, %0d reset values, BUSY read %0d times in the refusal window",
             window * SWEEP_OFFSETS, window, totals[0], totals[1], totals[2], busy_reads);
  endtask

  // BUFFERS
  task automatic expect_buffers(input logic [3:0] expected, input string what, input real wait_ns = 1000.0);
    #(wait_ns);
    bus_expect(ADDR_BUFFERS, {28'd0, expected}, $sformatf("BUFFERS %s", what));
  endtask

  // After an APB reset alone BUFFERS reads 0 until the handshake is up, and then VALID with the
  // flags that the core sends once its side is up. The bench allows the bound of COMMIT and
  // 350 ns for the transfer. After both resets it stays 0. Reads start at the reset's rise.
  task automatic buffers_after_apb_reset(input real rise, input logic [3:0] restored, input string what);
    real limit;
    bit  done;
    limit = rise + after_apb_reset() + 350.0;
    done  = 0;
    chain_begin();
    for (int i = 0; i < 30 && !done; i++) begin
      logic [31:0] rdata;
      bit          error;
      bit          aborted;
      real         decision;
      real         answer;
      chain_access(ADDR_BUFFERS, 1'b0, 32'd0, rdata, error, aborted, decision, answer);
      if (error)
        fail($sformatf("%s: BUFFERS read answered pslverr", what));
      if (answer <= rise + apb_reset_down() && rdata !== 32'd0)
        fail($sformatf("%s: BUFFERS reads %08h %0.1f ns after the APB reset, before the handshake can be up", what,
                       rdata, answer - rise));
      else if (rdata !== 32'd0 && rdata !== {28'd0, restored})
        fail($sformatf("%s: BUFFERS reads %08h after the APB reset, expected 0 or %0h", what, rdata, restored));
      if (rdata === {28'd0, restored} && (restored != 4'd0 || decision >= limit)) begin
        if (restored != 4'd0)
          $display("%s: BUFFERS restored to %0h %0.1f ns after the APB reset", what, restored, answer - rise);
        done = 1;
      end else if (decision >= limit) begin
        fail($sformatf("%s: BUFFERS still %08h %0.1f ns after the APB reset, expected %0h", what, rdata,
                       decision - rise, restored));
        done = 1;
      end
    end
    chain_end();
  endtask

  // CORE RESET IN SELF-REFRESH
  localparam int FRAME_PIXELS_4 = 4 * LINE_PIXELS;   // a frame of the nothing_displayed case

  // One output frame. The line-0 strobe waits until the decoder has had time to prepare the
  // frame it chose last, and the east model then expects it.
  task automatic show_ready_frame();
    wait_until(last_strobe_sent + frame_gap + 1);
    if (u_north.header_read_cycle.size() > 0) begin
      wait_until(u_north.header_read_cycle[$] + 1000);
      u_east.available = 1;
    end
    show_frame(config_height, 0);
  endtask

  // frame number of the nothing_displayed input, coded while frames are shown
  task automatic code_frame(input int frame);
    longint start;
    u_west.stop_index = (frame + 1) * FRAME_PIXELS_4;
    u_west.start_at(frame * FRAME_PIXELS_4);
    start = cycle;
    while (!(u_west.list_done() && cycle - u_north.last_write_cycle > 1500) && cycle - start < 60000)
      show_ready_frame();
    if (!u_west.list_done())
      fail($sformatf("refresh: frame %0d not taken", frame));
  endtask

  task automatic show_until_frame(input int frame);
    for (int f = 0; f < 4; f++) begin
      if (u_east.shown.size() > 0 && u_east.shown[$] == frame)
        return;
      show_ready_frame();
    end
    if (u_east.shown.size() == 0 || u_east.shown[$] != frame)
      fail($sformatf("refresh: frame %0d not shown", frame));
  endtask

  // A core reset in the middle of a shown frame with the link stopped, with reads outstanding that
  // come back as stray returns, so that a status transfer without the flags follows the reset.
  // BUFFERS must still name the buffer that holds the newest complete frame, and COMMIT with its
  // MARK bit must bring that frame back to the panel, exactly, with no write and no input pixel.
  task automatic refresh_after_core_reset(input logic [3:0] kept, input int frame);
    logic [31:0] data;
    int          newest;
    longint      writes;
    longint      accepted;
    longint      strays;
    int          started;
    started = u_east.frames_started;
    strays  = u_north.strays_taken;
    fork
      show_ready_frame();
      begin
        longint held;
        wait (u_east.frames_started == started + 1 && u_east.frame_line == 1);
        wait_cycles($urandom_range(300));
        u_east.strict         = 0;
        u_north.keep_on_reset = 1;
        u_north.hold_returns  = 1;
        held = cycle;
        while (u_north.outstanding() < 2 && cycle - held < 600)
          tick();
        $display("refresh: core reset with %0d reads outstanding", u_north.outstanding());
        display_abort = 1;
        #(real'($urandom_range(12000)) / 1000.0);
        pulse_resets(1'b1, 1'b0, 50.0);
        last_strobe_sent = cycle;
      end
    join
    display_abort = 0;
    wait_cycles(4);
    u_north.hold_returns = 0;
    while (u_north.outstanding() > 0)
      tick();
    u_north.keep_on_reset = 0;
    u_east.strict         = 1;
    strays   = u_north.strays_taken - strays;
    writes   = u_north.writes;
    accepted = u_west.accepted;
    if (strays == 0)
      fail("refresh: no stray return after the core reset");
    wait_apb_cycles(40);
    bus_expect(ADDR_STRAY_COUNT, 32'(strays), "STRAY_COUNT after the core reset in self-refresh");

    bus_read(ADDR_BUFFERS, data);
    if (data !== {28'd0, kept})
      fail($sformatf("refresh: BUFFERS reads %08h after a core reset in self-refresh, expected %0h", data, kept));
    newest = int'(data[2]);
    if (data[3] !== 1'b1 || data[newest] !== 1'b1)
      fail($sformatf("refresh: BUFFERS %08h names buffer %0d, which it does not show valid and complete", data, newest));
    if (u_north.held[newest] != frame || u_north.completed[$] != frame)
      fail($sformatf("refresh: BUFFERS names buffer %0d, which holds frame %0d; the newest complete frame is %0d",
                     newest, u_north.held[newest], u_north.completed[$]));

    bus_write(ADDR_COMMIT, COMMIT_CONFIG | ((newest == 0) ? COMMIT_MARK0 : COMMIT_MARK1));
    bus_wait_not_busy("refresh, mark after the core reset");
    expect_buffers({1'b1, newest == 1, newest == 1, newest == 0}, "350 ns after the mark", 350.0);
    show_until_frame(frame);
    if (u_east.frames_from[newest] == 0 || u_north.last_header_buffer != newest)
      fail($sformatf("refresh: frame %0d not shown from buffer %0d after the mark", frame, newest));
    if (u_north.writes != writes || u_west.accepted != accepted)
      fail($sformatf("refresh: %0d writes and %0d input pixels during the refresh after the core reset",
                     u_north.writes - writes, u_west.accepted - accepted));
  endtask

  task automatic test_core_reset_refresh();
    real rise;
    cycle_limit = cycle + 400000;
    fresh_start("refresh");
    load_case("nothing_displayed");
    arm_agents();
    load_frames();
    clean_agents(1'b1);
    u_north.track_frames = 1;
    u_north.clear_tracking();
    bus_case_config(config_ctrl);
    bus_write(ADDR_COMMIT, config_commit);
    bus_wait_not_busy("refresh");
    expect_buffers(4'b0000, "after both resets");

    // frame 0 into buffer 0, taken at once, then frame 1 into buffer 1
    code_frame(0);
    show_until_frame(0);
    expect_buffers(4'b1001, "with frame 0 complete");
    code_frame(1);
    show_until_frame(1);
    expect_buffers(4'b1111, "with frames 0 and 1 complete");
    show_ready_frame();
    refresh_after_core_reset(4'b1111, 1);

    // frame 2 goes to buffer 0, beside the refreshed buffer 1
    code_frame(2);
    show_until_frame(2);
    expect_buffers(4'b1011, "with frame 2 complete in buffer 0");
    show_ready_frame();
    refresh_after_core_reset(4'b1011, 2);
    show_ready_frame();

    // APB reset alone: cleared, then sent again by the core
    wait_cycles($urandom_range(2000));
    #(real'($urandom_range(25000)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 50.0);
    rise = $realtime;
    buffers_after_apb_reset(rise, 4'b1001, "refresh, APB reset");
    expect_buffers(4'b1001, "after the APB reset");
    show_ready_frame();

    // both resets clear flags and register, and nothing is sent until the flags change
    #(real'($urandom_range(25000)) / 1000.0);
    pulse_resets(1'b1, 1'b1, 50.0);
    rise = $realtime;
    buffers_after_apb_reset(rise, 4'b0000, "refresh, both resets");
    expect_buffers(4'b0000, "after both resets");
    if (u_east.mismatches != 0)
      fail($sformatf("refresh: %0d pixels differ", u_east.mismatches));
    $display("refresh: %0d frames shown, %0d from buffer 0 and %0d from buffer 1", u_east.frames_started,
             u_east.frames_from[0], u_east.frames_from[1]);
    u_north.track_frames = 0;
    u_east.frame_mode    = 0;
  endtask

  // COMMIT WITH THE CORE IN RESET OR ITS CLOCK STOPPED
  // Accesses while the core is in reset: reads in the usual time, STATUS and BUFFERS unchanged,
  // COMMIT 0, STRAY_COUNT 0, cfg writes accepted, and every write of COMMIT refused.
  task automatic accesses_in_reset(input string what, input logic [31:0] status, input logic [31:0] buffers,
                                   input int usual_waits, input logic [23:0] base0);
    logic [31:0] data;
    bus_read(ADDR_ID, data);
    if (data !== ID_VALUE || bus_last_waits != usual_waits)
      fail($sformatf("%s: ID reads %08h after %0d wait cycles, usually %0d", what, data, bus_last_waits, usual_waits));
    bus_read(ADDR_STATUS, data);
    if (data !== status || bus_last_waits != usual_waits)
      fail($sformatf("%s: STATUS reads %08h after %0d wait cycles, expected %08h", what, data, bus_last_waits, status));
    bus_read(ADDR_BUFFERS, data);
    if (data !== buffers)
      fail($sformatf("%s: BUFFERS reads %08h, expected %08h", what, data, buffers));
    bus_expect(ADDR_COMMIT, 32'd0, $sformatf("COMMIT (%s)", what));
    bus_expect(ADDR_STRAY_COUNT, 32'd0, $sformatf("STRAY_COUNT (%s)", what));
    bus_write(ADDR_FB_BASE0, {8'd0, base0});
    bus_expect(ADDR_FB_BASE0, {8'd0, base0}, $sformatf("FB_BASE0 written (%s)", what));
    bus_write(ADDR_CTRL, 32'h3);
    for (int i = 0; i < 5; i++)
      bus_write(ADDR_COMMIT, (i == 4) ? COMMIT_CONFIG | COMMIT_MARK0 | COMMIT_MARK1 :
                             (i == 3) ? COMMIT_MARK1 : (i == 2) ? COMMIT_MARK0 : (i == 1) ? COMMIT_CONFIG : 32'd0, 1'b1);
    bus_expect(ADDR_COMMIT, 32'd0, $sformatf("COMMIT after refused writes (%s)", what));
  endtask

  // Nothing of a refused COMMIT may be applied once the core is up: a frame sent with ENC_EN set
  // only in the registers must write nothing, and a decoder turned on by an accepted COMMIT without
  // marks must find no complete buffer.
  task automatic nothing_applied(input string what);
    longint writes;
    longint headers;
    writes  = u_north.writes;
    headers = u_north.header_reads;
    bus_expect(ADDR_COMMIT, 32'd0, $sformatf("COMMIT once the core is up (%s)", what));
    u_west.stop_index = FRAME_PIXELS_4;
    u_west.start_list();
    wait_encoder_done(20000);
    if (u_north.writes != writes)
      fail($sformatf("%s: %0d beats written, so the configuration of a refused COMMIT was taken", what,
                     u_north.writes - writes));
    bus_write(ADDR_CTRL, 32'h2);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
    wait_cycles(300);
    if (u_north.header_reads != headers)
      fail($sformatf("%s: a buffer was chosen, so a refused mark was applied", what));
    bus_write(ADDR_CTRL, 32'h0);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
  endtask

  // the core leaves reset at the second clk edge after rst_n rose, here the clock's restart
  task automatic core_leaves_reset(input string what);
    for (int e = 1; e <= 40; e++) begin
      if (e > 1)
        tick();
      if (e <= 2 && pix_in_ready !== 1'b0)
        fail($sformatf("%s: pix_in_ready is %b after clk edge %0d", what, pix_in_ready, e));
      if (pix_in_ready === 1'b1)
        return;
    end
    fail($sformatf("%s: pix_in_ready still low 40 clk edges after the restart", what));
  endtask

  // A discarded pixel raises SYNC_DROP in the core, and an APB reset follows within a clk cycle, so
  // the event meets the reset. It must be kept and reach STATUS once the handshake is up again.
  task automatic events_over_apb_reset();
    logic [31:0] data;
    longint first;
    bus_case_config(32'h1);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy("events over an APB reset");

    // a pixel without sof after a whole frame drops the encoder out of sync
    first             = u_west.accepted;
    u_west.stop_index = 2;
    u_west.start_at(1);
    wait (u_west.accepted > first);
    for (int i = 0; i < 4; i++) begin
      longint accepted;
      wait_apb_cycles(40);
      bus_write(ADDR_STATUS, STATUS_ALL);
      wait_apb_cycles(4);
      accepted          = u_west.accepted;
      u_west.stop_index = 2;
      u_west.start_at(1);
      wait (u_west.accepted > accepted);
      #(real'($urandom_range(int'(period_ns * 1000.0))) / 1000.0);
      pulse_resets(1'b0, 1'b1, 50.0);
      wait_apb_cycles(40);
      bus_read(ADDR_STATUS, data);
      if (data[SYNC_DROP] !== 1'b1)
        fail($sformatf("events over an APB reset: STATUS reads %04h, the SYNC_DROP that met the reset was lost", data));
    end
  endtask

  task automatic test_commit_in_reset();
    logic [31:0] status;
    logic [31:0] buffers;
    logic [31:0] data;
    int          usual_waits;
    int          refused;
    longint      strays;
    real         first_edge;
    config_set_t set;
    cycle_limit = cycle + 300000;
    fresh_start("commit in reset");
    load_case("nothing_displayed");
    arm_agents();
    clean_agents(1'b0);
    u_north.check_ranges = 0;
    bus_read(ADDR_ID, data);
    usual_waits = bus_last_waits;

    // start state: both buffers marked, and header reads held across a core reset come back stray
    bus_case_config(32'h1);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG | COMMIT_MARK0);
    bus_wait_not_busy("commit in reset, MARK0");
    bus_write(ADDR_COMMIT, COMMIT_CONFIG | COMMIT_MARK1);
    bus_wait_not_busy("commit in reset, MARK1");
    expect_buffers(4'b1111, "after MARK0 and MARK1", 350.0);
    strays                = u_north.strays_taken;
    u_north.hold_returns  = 1;
    u_north.keep_on_reset = 1;
    bus_write(ADDR_CTRL, 32'h2);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy("commit in reset, decoder on");
    wait_cycles(40);
    if (u_north.outstanding() == 0)
      fail("commit in reset: no header read outstanding");
    pulse_resets(1'b1, 1'b0, 50.0);
    wait_cycles(4);
    u_north.hold_returns = 0;
    wait_cycles(100);
    u_north.keep_on_reset = 0;
    wait_apb_cycles(40);
    bus_read(ADDR_STRAY_COUNT, data);
    strays = u_north.strays_taken - strays;
    if (strays == 0 || data !== 32'(strays))
      fail($sformatf("commit in reset: STRAY_COUNT reads %0d after %0d stray returns", data, strays));
    bus_read(ADDR_STATUS, status);
    bus_read(ADDR_BUFFERS, buffers);
    if (buffers !== 32'hF)
      fail($sformatf("commit in reset: BUFFERS reads %08h after a core reset, expected f", buffers));

    // a write of 0 does nothing while the core side is up
    bus_write(ADDR_COMMIT, 32'd0);
    bus_expect(ADDR_COMMIT, 32'd0, "COMMIT after a write of 0");

    // core reset with the clock running
    rst_n = 1'b0;
    wait_apb_cycles(5);
    accesses_in_reset("core reset", status, buffers, usual_waits, 24'h002400);
    rst_n = 1'b1;
    wait_cycles(20);
    bus_expect(ADDR_BUFFERS, buffers, "BUFFERS after the core reset");
    nothing_applied("core reset");

    // core reset with the clock stopped, released before the clock starts
    bus_read(ADDR_STATUS, status);
    stop_clock();
    bus_write(ADDR_CTRL, 32'h3);
    rst_n = 1'b0;
    wait_apb_cycles(5);
    accesses_in_reset("core reset, clk stopped", status, buffers, usual_waits, 24'h002800);
    rst_n = 1'b1;
    wait_apb_cycles(3);
    accesses_in_reset("rst_n released, clk stopped", status, buffers, usual_waits, 24'h002C00);
    check_core_quiet("rst_n released, clk stopped");
    start_clock(first_edge);
    core_leaves_reset("clk started after a core reset");
    wait_cycles(40);
    nothing_applied("clk started after a core reset");

    // The same, with COMMIT written across the restart, which must then take effect. A core side
    // that came up at the restart without having seen the APB side down would show for one clk
    // cycle, so the restart is placed just before an apb_pclk edge, at six leads.
    for (int i = 0; i < 6; i++) begin
      set = random_set(24'h00C000 + 24'(i * 24'h2000), 10'd1);
      write_set(set);
      stop_clock();
      rst_n = 1'b0;
      #(50.0 + real'($urandom_range(25000)) / 1000.0);
      rst_n = 1'b1;
      probe_reference_set = 0;
      fork
        commit_probe("clk started after a core reset", core_reset_down(), 7.0 * period_ns + 5.0 * apb_period_ns,
                     COMMIT_CONFIG, i == 0, ADDR_STRAY_COUNT, 32'd0, refused);
        begin
          wait_apb_cycles($urandom_range(16, 8));
          start_clock_before_apb_edge(1.0 + 1.6 * real'(i), first_edge);
          probe_reference     = first_edge;
          probe_reference_set = 1;
        end
      join
      probe_reference_set = 0;
      bus_wait_not_busy("clk started after a core reset");
      check_coded(set, "COMMIT accepted after the restart");
    end

    // out of reset with the clock stopped: COMMIT accepted, BUSY held, cfg writes refused
    bus_read(ADDR_FB_BASE1, data);
    stop_clock();
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_expect(ADDR_COMMIT, 32'd1, "COMMIT with the clock stopped");
    bus_write(ADDR_FB_BASE1, 32'h0000_3400, 1'b1);
    bus_expect(ADDR_FB_BASE1, data, "FB_BASE1 after a write refused with the clock stopped");
    bus_expect(ADDR_COMMIT, 32'd1, "COMMIT still open with the clock stopped");
    start_clock(first_edge);
    bus_wait_not_busy("clock restarted with the request open");

    // APB reset with the clock stopped; software waits with writes of 0 before it writes cfg
    stop_clock();
    #(real'($urandom_range(25000)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 50.0);
    probe_reference_set = 0;
    fork
      commit_probe("clk stopped across an APB reset", 2.0 * period_ns + 6.0 * apb_period_ns - 0.5,
                   6.0 * period_ns + 9.0 * apb_period_ns, 32'd0, 1'b1, ADDR_COMMIT, 32'd0, refused);
      begin
        wait_apb_cycles($urandom_range(24, 12));
        #(real'($urandom_range(25000)) / 1000.0);
        start_clock(first_edge);
        probe_reference     = first_edge;
        probe_reference_set = 1;
      end
    join
    probe_reference_set = 0;
    bus_wait_not_busy("clk stopped across an APB reset");
    set = random_set(24'h004000, 10'd1);
    commit_and_code(set, "commit after an APB reset with the clock stopped");

    // APB reset with both clocks running
    wait_cycles($urandom_range(300));
    #(real'($urandom_range(25000)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 50.0);
    probe_reference     = $realtime;
    probe_reference_set = 1;
    first_access_timing("APB reset", ADDR_STRAY_COUNT, 32'd0);
    commit_probe("APB reset", apb_reset_down(), after_apb_reset(), COMMIT_CONFIG, 1'b0, ADDR_COMMIT, 32'd0, refused);
    if (refused == 0)
      fail("APB reset: the first COMMIT after the reset was accepted");
    probe_reference_set = 0;
    bus_wait_not_busy("APB reset");

    // core reset with both clocks running, COMMIT written from the third apb_pclk edge on
    wait_cycles($urandom_range(300));
    #(real'($urandom_range(12000)) / 1000.0);
    probe_reference_set = 0;
    fork
      begin
        repeat (2) @(posedge apb_pclk);
        commit_probe("core reset", core_reset_down(), after_core_reset(50.0), 32'd0, 1'b0, ADDR_COMMIT, 32'd0,
                     refused);
      end
      begin
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        probe_reference     = $realtime;
        probe_reference_set = 1;
      end
    join
    probe_reference_set = 0;
    bus_wait_not_busy("core reset");
    set = random_set(24'h008000, 10'd1);
    commit_and_code(set, "commit after a core reset");
    events_over_apb_reset();
  endtask

  // RESETS OF THE MINIMUM LENGTH FROM A RANDOM STATE
  // Random traffic with random register writes, commits and marks, then the input stops, so that
  // the buffer flags hold still, while strobes and frame-memory reads go on. Each reset then comes
  // at a random phase, exactly 50 ns long.
  localparam int CORE_ALONE  = 0;
  localparam int APB_ALONE   = 1;
  localparam int BOTH_RESETS = 2;

  task automatic reset_from_random(input int kind, input int step);
    string       what;
    logic [31:0] buffers;
    logic [31:0] status;
    logic [31:0] registers [21];
    logic [31:0] data;
    logic [11:0] first_read;
    real         rise;
    int          refused;
    what = $sformatf("minimum reset %0d (%s)", step,
                     (kind == CORE_ALONE) ? "core" : (kind == APB_ALONE) ? "APB" : "both");

    // random start state
    u_east.model_enable        = 0;
    u_north.check_ranges       = 0;
    u_north.wr_ready_percent   = 60;
    u_north.req_ready_percent  = 60;
    u_north.latency_min        = 1;
    u_north.latency_max        = 12;
    u_north.return_gap_percent = 20;
    u_west.gap_percent         = 30;
    u_west.garbage_sof_rate    = 40;
    u_west.garbage_eol_rate    = 5;
    u_west.clean_stream        = 0;
    u_west.mode                = WEST_GARBAGE;
    random_buffers             = 1;
    random_apb_hold            = 0;
    random_running             = 1;
    fork
      random_strobes();
      random_apb(1'b1);
    join_none
    wait_cycles($urandom_range(5000, 1500));
    random_apb_hold = 1;
    u_west.mode     = WEST_IDLE;
    wait (!random_apb_active);
    wait_cycles(3000);
    bus_read(ADDR_BUFFERS, buffers);
    bus_read(ADDR_STATUS, status);
    if (kind == CORE_ALONE)
      for (int i = 0; i < 21; i++)
        bus_read(cfg_address(i), registers[i]);

    // the reset, with strobes and reads going on
    #(real'($urandom_range(25000)) / 1000.0);
    first_read = (step % 4 == 0) ? ADDR_STATUS : (step % 4 == 1) ? ADDR_STRAY_COUNT :
                 (step % 4 == 2) ? ADDR_BUFFERS : ADDR_COMMIT;
    probe_reference_set = 0;
    if (kind == CORE_ALONE) begin
      fork
        begin
          repeat (2) @(posedge apb_pclk);
          commit_probe(what, core_reset_down(), after_core_reset(50.0), step[0] ? 32'd0 : COMMIT_CONFIG, 1'b0,
                       ADDR_COMMIT, 32'd0, refused);
        end
        begin
          rst_n = 1'b0;
          #(50.0);
          rst_n = 1'b1;
          probe_reference     = $realtime;
          probe_reference_set = 1;
        end
      join
    end else begin
      pulse_resets(kind == BOTH_RESETS, 1'b1, 50.0);
      rise                = $realtime;
      probe_reference     = rise;
      probe_reference_set = 1;
      first_access_timing(what, first_read, 32'd0);
      commit_probe(what, apb_reset_down(), after_apb_reset(), step[0] ? 32'd0 : COMMIT_CONFIG, 1'b0, first_read,
                   32'd0, refused);
      buffers_after_apb_reset(rise, (kind == APB_ALONE) ? {1'b1, buffers[2:0]} : 4'b0000, what);
    end
    probe_reference_set = 0;
    bus_wait_not_busy(what);

    // reset values and the status rules
    if (kind == CORE_ALONE) begin
      for (int i = 0; i < 21; i++)
        bus_expect(cfg_address(i), registers[i], $sformatf("register %03h after a core reset", cfg_address(i)));
      bus_expect(ADDR_BUFFERS, buffers, "BUFFERS after a core reset");
      bus_read(ADDR_STATUS, data);
      if ((data & status) !== status)
        fail($sformatf("%s: STATUS reads %08h, had %08h before", what, data, status));
    end else begin
      bus_check_defaults();
    end
    bus_expect(ADDR_STRAY_COUNT, 32'd0, $sformatf("STRAY_COUNT (%s)", what));
    wait_apb_cycles(40);
    bus_expect(ADDR_BUFFERS, (kind == BOTH_RESETS) ? 32'd0 : (kind == APB_ALONE) ? {28'd0, 1'b1, buffers[2:0]} : buffers,
               $sformatf("BUFFERS later (%s)", what));

    // normal work: a configuration, a coded frame and its display
    random_running = 0;
    wait (!random_strobes_active);
    work_after_reset(what);
    random_buffers = 0;
  endtask

  // The buffer flags left by the random traffic decide where the frame goes, so the bench finds
  // its buffer from the header and expects it there, then shows it with the decoder on.
  task automatic work_after_reset(input string what);
    int          buffer;
    int          found;
    int          wrong;
    longint      headers;
    logic [31:0] must_set;
    logic [31:0] dont_care;
    clean_agents(1'b1);
    u_north.check_ranges = 0;
    u_east.model_enable  = 0;
    u_west.clean_stream  = 0;
    bus_case_config(32'h0);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);

    // Pixels without sof complete a line that the traffic left open, with the encoder off.
    u_west.garbage_sof_rate = 0;
    u_west.garbage_eol_rate = 0;
    u_west.mode             = WEST_GARBAGE;
    wait_cycles(LINE_PIXELS + 40);
    u_west.mode = WEST_IDLE;
    wait_cycles(1500);
    clear_buffers();
    u_north.header_write_queue.delete();
    wait_apb_cycles(40);
    bus_write(ADDR_STATUS, STATUS_ALL);
    bus_write(ADDR_CTRL, 32'h1);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
    u_west.stop_index = FRAME_PIXELS_4;
    u_west.start_list();
    wait_encoder_done(30000);

    found = 0;
    buffer = -1;
    for (int b = 0; b < 2; b++)
      if (u_north.beat_written(config_base[b])) begin
        found++;
        buffer = b;
      end
    if (found != 1) begin
      fail($sformatf("%s: the frame after the reset wrote %0d headers", what, found));
      return;
    end
    wrong = 0;
    for (int i = 0; i < expected_count; i++) begin
      logic [23:0] place;
      place = expected_entries[i][87:64] - config_base[0] + config_base[buffer];
      if (u_north.read_beat(place) !== expected_entries[i][63:0] || !u_north.beat_written(place))
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d beats of the frame in buffer %0d differ", what, wrong, buffer));
    bus_check_status(meta[7], 32'h3F, $sformatf("%s, coded", what));

    // decoder on: it takes the frame at once or at its next frame boundary
    headers = u_north.header_reads;
    u_east.clear_results();
    u_east.available = 0;
    u_east.load_image(buffer, {case_dir, "/frames_out.hex"});
    bus_write(ADDR_CTRL, 32'h3);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
    for (int f = 0; f < 3 && !(u_north.header_reads > headers && u_north.last_header_buffer == buffer); f++)
      show_frame(config_height, frame_gap);
    wait_apb_cycles(40);
    bus_write(ADDR_STATUS, STATUS_ALL);
    u_east.model_enable = 1;
    u_east.strict       = 1;
    show_ready_frame();
    if (u_east.frames_from[buffer] != 1 || u_east.lines_done != config_height)
      fail($sformatf("%s: %0d frames and %0d lines shown from buffer %0d after the reset", what,
                     u_east.frames_from[buffer], u_east.lines_done, buffer));
    must_set  = 32'd0;
    dont_care = 32'd0;
    scanout_status(must_set, dont_care);
    bus_check_status(must_set, dont_care, $sformatf("%s, shown", what));
    bus_write(ADDR_CTRL, 32'h0);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy(what);
    u_east.model_enable = 0;
  endtask

  task automatic test_reset_minimum();
    int kinds [6] = '{CORE_ALONE, APB_ALONE, BOTH_RESETS, APB_ALONE, BOTH_RESETS, CORE_ALONE};
    cycle_limit = cycle + 500000;
    fresh_start("minimum resets");
    load_case("nothing_displayed");
    arm_agents();
    bus_case_config(32'h3);
    bus_write(ADDR_COMMIT, COMMIT_CONFIG);
    bus_wait_not_busy("minimum resets");
    for (int step = 0; step < 6; step++)
      reset_from_random(kinds[step], step);
  endtask


  // POWER WINDOWS
  // A window prints its start and end as FIGURE lines, which the power check can take as its
  // from_ns and to_ns. The traffic inside it is counted, so that it holds its mode alone.
  localparam int IDLE_CYCLES = 4000;

  longint pixels_taken;
  longint pixels_shown;
  longint beats_written;
  longint reads_requested;
  int     windows_open;

  always @(posedge clk) begin
    if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1)
      pixels_taken++;
    if (pix_out_valid === 1'b1)
      pixels_shown++;
    if (fm_wr_valid === 1'b1 && fm_wr_ready === 1'b1)
      beats_written++;
    if (fm_rd_req_valid === 1'b1 && fm_rd_req_ready === 1'b1)
      reads_requested++;
  end

  task automatic open_window(input string name, output longint start [4]);
    start = '{pixels_taken, pixels_shown, beats_written, reads_requested};
    windows_open++;
    $display("FIGURE %s_from_ns %0.0f", name, $realtime);
  endtask

  task automatic close_window(input string name, input longint start [4], output longint counts [4]);
    counts = '{pixels_taken - start[0], pixels_shown - start[1], beats_written - start[2],
               reads_requested - start[3]};
    windows_open--;
    $display("FIGURE %s_to_ns %0.0f", name, $realtime);
    $display("power window %s: %0d pixels in, %0d pixels out, %0d beats written, %0d reads", name, counts[0],
             counts[1], counts[2], counts[3]);
  endtask

  // From the line-0 strobe of output frame number frame to the next one. A window without input
  // pixels must write no beat either.
  task automatic frame_window(input string name, input int frame, input longint pixels_in,
                              input longint pixels_out);
    longint start [4];
    longint counts [4];
    wait (u_east.frames_started == frame);
    open_window(name, start);
    wait (u_east.frames_started == frame + 1);
    close_window(name, start, counts);
    if (counts[0] != pixels_in || counts[1] != pixels_out || (pixels_in == 0 && counts[2] != 0))
      fail($sformatf("power window %s: %0d pixels in, %0d out and %0d beats written, expected %0d in and %0d out",
                     name, counts[0], counts[1], counts[2], pixels_in, pixels_out));
  endtask

  // Encoder and decoder off, both clocks running. The decoder may still be fetching line 0 of
  // its next frame when it is turned off, so the window opens after a pause.
  task automatic idle_window();
    longint start [4];
    longint counts [4];
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_COMMIT, COMMIT_CONFIG);
    wait_not_busy("encoder and decoder off");
    wait_cycles(2000);
    open_window("idle", start);
    wait_cycles(IDLE_CYCLES);
    close_window("idle", start, counts);
    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0 || counts[3] != 0)
      fail("power window idle: frame-memory or pixel traffic with encoder and decoder off");
  endtask

  // FINISH
  task automatic finish_run();
    if (windows_open != 0)
      fail("a power window was still open at the end of the run");
    $display("FIGURE run_to_ns %0d", $rtoi($realtime));
    if (errors == 0) begin
      $display("test %s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors, first: %s", test_name, errors, first_error);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    int seed;
    errors        = 0;
    first_error   = "";
    armed         = 1'b0;
    cycle         = 0;
    cycle_limit   = 200000;
    clk           = 1'b0;
    clock_hold    = 0;
    apb_pclk      = 1'b0;
    apb_lock      = 0;
    display_abort = 0;
    random_running = 0;
    random_strobes_active = 0;
    random_apb_hold = 0;
    random_apb_active = 0;
    random_buffers = 0;
    probe_reference_set = 0;
    apb_last_waits = 0;
    apb_access_cycles = 0;
    pause_check   = 0;
    pause_open    = 0;
    pause_pixels  = 0;
    pause_lines   = 0;
    pause_cycles  = 0;
    windows_open  = 0;
    apb_trace     = $test$plusargs("trace_apb");
    line_period   = 980;
    frame_gap     = 5000;
    apb_period_ns = 25.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.2;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    u_west.init();
    u_north.init();
    u_east.init();
    pix_out_line_start = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        if (clk)
          clk = 1'b0;
        else if (!clock_hold)
          clk = 1'b1;
      end
      begin
        #(real'($urandom_range(25000)) / 1000.0);
        forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
    $display("test %s, clk period %0.3f ns, APB period %0.1f ns", test_name, period_ns, apb_period_ns);
    $display("FIGURE run_from_ns 0");

    power_on();
    case (test_name)
      "workload":      test_workload();
      "noise_default": test_noise("noise_default", 1'b0);
      "noise_step0":   test_noise_step0();
      "flat_text":     test_flat_text();
      "framing":       test_framing();
      "self_refresh":  test_self_refresh();
      "scanout":       test_scanout();
      "one_line_then_taller": back_to_back_case("one_line_then_taller", 1'b1);
      "reset_core":    test_reset_core();
      "reset_apb":     test_reset_apb();
      "reset_both":    test_reset_both();
      "reset_sweep":   test_reset_sweep();
      "back_to_back":  test_back_to_back();
      "core_reset_refresh", "reset_handshake", "reset_minimum", "commit_in_reset": ;
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // The release 1.2 reset steps follow four of the runs, and can be run alone by their names.
    // +no_steps leaves them out, so that a run can be compared with release 1.1 as it was.
    with_steps = !$test$plusargs("no_steps");
    if (with_steps && (test_name == "reset_core" || test_name == "core_reset_refresh"))
      test_core_reset_refresh();
    if (with_steps && (test_name == "reset_apb" || test_name == "reset_handshake"))
      test_reset_handshake();
    if (with_steps && (test_name == "reset_both" || test_name == "reset_minimum"))
      test_reset_minimum();
    if (with_steps && (test_name == "reset_sweep" || test_name == "commit_in_reset"))
      test_commit_in_reset();
    finish_run();
  end

endmodule
