// Scan shift testbench that flushes a distinct pattern through every chain of the netlist.
`timescale 1ns/1ps

module fbc_scan_tb;

  localparam int   CHAINS     = 8;
  localparam int   MAX_CYCLES = 16384;
  localparam real  HALF       = 20.0;   // both clocks at 40 ns in shift
  localparam int   MIN_MATCH  = 64;     // bits a diagnosed delay must explain

  // CLOCKS
  logic clk;
  logic apb_pclk;

  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #(HALF);
      clk = ~clk;
      apb_pclk = ~apb_pclk;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n;
  logic        apb_presetn;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [23:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  wire         pix_in_ready;
  wire  [23:0] pix_out_data;
  wire         pix_out_valid;
  logic        pix_out_line_start;
  wire  [23:0] fm_wr_addr;
  wire  [63:0] fm_wr_data;
  wire         fm_wr_valid;
  logic        fm_wr_ready;
  wire  [23:0] fm_rd_req_addr;
  wire         fm_rd_req_valid;
  logic        fm_rd_req_ready;
  logic [63:0] fm_rd_data;
  logic        fm_rd_data_valid;
  wire         fm_rd_data_ready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  fbc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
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
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // EXPECTED CHAINS
  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  int unsigned extra_cycles;
  int unsigned cycles;

  // PATTERNS AND SAMPLES
  bit   pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Delay after which output index carries chain source's pattern over every
  // sampled bit from there on, or -1.
  function automatic int find_delay(int index, int source);
    for (int delay = 1; delay + MIN_MATCH <= cycles; delay++) begin
      bit aligned = 1'b1;
      for (int cycle = delay; cycle < cycles && aligned; cycle++) begin
        if (sampled[index][cycle] !== (pattern[source][cycle - delay] ^ inverted[source])) begin
          aligned = 1'b0;
        end
      end
      if (aligned) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int unsigned state;
    int unsigned longest;
    int          passed;
    int          failed;
    bit          missing;

    // SETTINGS
    missing = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int unsigned value;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value == 0) begin
        $display("scan shift: no length given for chain %0d (+chain_length_%0d=N)", chain, chain);
        missing = 1'b1;
      end
      length[chain] = value;
      name = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("extra_cycles=%d", extra_cycles)) begin
      extra_cycles = 256;
    end
    cycles = longest + extra_cycles;
    if (missing || extra_cycles < MIN_MATCH || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: bad settings (longest chain %0d, %0d extra cycles)", longest, extra_cycles);
      $fatal(1);
    end

    // Every chain gets its own seed, so swapped outputs show up as mismatches
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[16];
      end
    end

    // SHIFT MODE
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    scan_in = '0;
    pix_in_data = '0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_out_line_start = 1'b0;
    fm_wr_ready = 1'b0;
    fm_rd_req_ready = 1'b0;
    fm_rd_data = '0;
    fm_rd_data_valid = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;

    // SHIFT
    // Inputs change and outputs are strobed at the falling edge, so the bit
    // driven in cycle c must be strobed in cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // COMPARE
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (sampled[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          if (first < 0) begin
            first = cycle;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        passed++;
        $display("chain %0d: PASS, %0d flops, %0d bits compared", chain, length[chain], cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d flops expected, %0d of %0d bits differ, first in cycle %0d",
                 chain, length[chain], mismatches, cycles - length[chain], first);
        for (int source = 0; source < CHAINS; source++) begin
          int delay;
          delay = find_delay(chain, source);
          if (delay > 0) begin
            $display("  scan_out[%0d] carries the pattern of scan_in[%0d] after %0d cycles", chain, source, delay);
          end
        end
      end
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
