// Four-state testbench that checks every control output is known once reset has acted.
`timescale 1ns/1ps

module fbc_fourstate_tb;

  localparam real    CLK_HALF    = 6.1;
  localparam real    APB_HALF    = 12.5;
  localparam int     LINE        = 960;
  localparam int     HEIGHT      = 2;
  localparam int     LINE_PERIOD = 1200;    // clk cycles between strobes
  localparam int     VBLANK      = 64;

  // CLOCKS AND RESETS
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // DEVICE UNDER TEST
  logic [23:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_in_ready;
  logic [23:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_line_start;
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
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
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
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Checking starts at the first edge of each clock, when the asserted
  // resets have acted on every flop behind the outputs.
  int  unknowns = 0;
  bit  checking_core = 0;
  bit  checking_apb = 0;
  longint cycle = 0;

  task automatic report_unknown(input string name);
    unknowns++;
    if (unknowns <= 10) begin
      $display("UNKNOWN %s at %0t ps", name, $realtime);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking_core) begin
      if ($isunknown(pix_in_ready)) report_unknown("pix_in_ready");
      if ($isunknown(pix_out_valid)) report_unknown("pix_out_valid");
      if ($isunknown(fm_wr_valid)) report_unknown("fm_wr_valid");
      if ($isunknown(fm_rd_req_valid)) report_unknown("fm_rd_req_valid");
      if ($isunknown(fm_rd_data_ready)) report_unknown("fm_rd_data_ready");
    end
    checking_core <= 1'b1;
  end

  always @(posedge apb_pclk) begin
    if (checking_apb) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr");
    end
    checking_apb <= 1'b1;
  end

  // CLOCK GATES
  // A checker is bound into every instance of the gate wrapper and tests its
  // enable and gated clock from the release of both resets on.
  bind fbc_clock_gate fbc_gate_check u_gate_check (.*);

  wire released = (rst_n === 1'b1) && (apb_presetn === 1'b1);
  int  gates = 0;

  function automatic void add_gate(input string name);
    gates++;
    $display("clock gate %s", name);
  endfunction

  // ACTIVITY
  longint pixels_in = 0;
  longint pixels_out = 0;
  longint beats_written = 0;
  longint beats_requested = 0;
  longint beats_returned = 0;

  always @(posedge clk) begin
    if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) pixels_in <= pixels_in + 1;
    if (pix_out_valid === 1'b1) pixels_out <= pixels_out + 1;
    if (fm_wr_valid === 1'b1 && fm_wr_ready === 1'b1) beats_written <= beats_written + 1;
    if (fm_rd_req_valid === 1'b1 && fm_rd_req_ready === 1'b1) beats_requested <= beats_requested + 1;
    if (fm_rd_data_valid === 1'b1 && fm_rd_data_ready === 1'b1) beats_returned <= beats_returned + 1;
  end

  // WEST SOURCE
  int column = 0;
  int line = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      column <= 0;
      line   <= 0;
    end else if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) begin
      if (column == LINE - 1) begin
        column <= 0;
        line   <= (line == HEIGHT - 1) ? 0 : line + 1;
      end else begin
        column <= column + 1;
      end
    end
  end

  assign pix_in_valid = (rst_n === 1'b1);
  assign pix_in_sof   = (column == 0) && (line == 0);
  assign pix_in_eol   = (column == LINE - 1);
  assign pix_in_data  = {8'(column), 8'(line * 37), 8'(column ^ line)};

  // EAST STROBES
  // Each frame of HEIGHT lines is followed by a gap longer than VBLANK.
  int strobe_timer = 0;
  int strobe_line = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      strobe_timer       <= 0;
      strobe_line        <= 0;
      pix_out_line_start <= 1'b0;
    end else if (strobe_timer == 0) begin
      pix_out_line_start <= 1'b1;
      strobe_line        <= (strobe_line == HEIGHT - 1) ? 0 : strobe_line + 1;
      strobe_timer       <= (strobe_line == HEIGHT - 1) ? LINE_PERIOD + 4 * VBLANK : LINE_PERIOD;
    end else begin
      pix_out_line_start <= 1'b0;
      strobe_timer       <= strobe_timer - 1;
    end
  end

  // NORTH FRAME MEMORY
  logic [63:0] memory [int unsigned];
  logic [23:0] pending [$];

  assign fm_wr_ready     = (rst_n === 1'b1) && (cycle % 5 != 0);
  assign fm_rd_req_ready = (rst_n === 1'b1) && (cycle % 7 != 0);

  always @(posedge clk) begin
    if (fm_wr_valid === 1'b1 && fm_wr_ready === 1'b1) begin
      memory[int'(fm_wr_addr)] = fm_wr_data;
    end
    if (fm_rd_data_valid === 1'b1 && fm_rd_data_ready === 1'b1) begin
      void'(pending.pop_front());
    end
    if (fm_rd_req_valid === 1'b1 && fm_rd_req_ready === 1'b1) begin
      pending.push_back(fm_rd_req_addr);
    end
    if (pending.size() > 0) begin
      fm_rd_data_valid <= 1'b1;
      fm_rd_data       <= memory.exists(int'(pending[0])) ? memory[int'(pending[0])] : 64'h0;
    end else begin
      fm_rd_data_valid <= 1'b0;
      fm_rd_data       <= 64'h0;
    end
  end

  // PROGRESS AND WATCHDOG
  always @(posedge clk) begin
    if (cycle % 5000 == 0) begin
      $display("cycle %0d", cycle);
    end
    if (cycle > run_cycles + 20000) begin
      $display("FOURSTATE FAIL, time-out");
      $error("four-state run timed out");
      $finish;
    end
  end

  // APB MASTER
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  longint run_cycles;

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 40000;
    end
    rst_n            = 1'b0;
    apb_presetn      = 1'b0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = 12'h0;
    apb_pwdata       = 32'h0;
    fm_rd_data_valid = 1'b0;
    fm_rd_data       = 64'h0;
    #100;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;

    apb_write(12'h014, HEIGHT);
    apb_write(12'h01C, VBLANK);
    apb_write(12'h000, 32'h3);
    apb_write(12'h004, 32'h1);
    do apb_read(12'h004, value); while (value[0] !== 1'b0);

    while (cycle < run_cycles) begin
      apb_read(12'h008, value);
      repeat (40) @(posedge apb_pclk);
    end

    $display("pixels in %0d, pixels out %0d, beats written %0d, requested %0d, returned %0d",
             pixels_in, pixels_out, beats_written, beats_requested, beats_returned);
    $display("clock gates checked: %0d", gates);
    if (gates == 0) begin
      $display("FOURSTATE FAIL, no clock gate was found");
      $error("no clock gate was found");
    end else if (unknowns == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL, %0d unknown control outputs or gate signals", unknowns);
      $error("control outputs or gate signals were unknown after reset");
    end
    $finish;
  end

endmodule
