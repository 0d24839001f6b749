// Decoder path testbench: a preloaded frame memory, strobes and an exact RGB check.
module tb_dec_path;
  import fbc_pkg::*;

  localparam int LINE_PERIOD = 1100;
  localparam int FRAMES      = 2;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // Reset falls after time 0, so that flops behind a closed clock gate see its edge.
  initial begin
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
  end

  // DUT SIGNALS
  logic        pix_out_line_start;
  logic [23:0] pix_out_data;
  logic        pix_out_valid;
  logic [23:0] fm_rd_req_addr;
  logic        fm_rd_req_valid;
  logic        fm_rd_req_ready;
  logic [63:0] fm_rd_data;
  logic        fm_rd_data_valid;
  logic        fm_rd_data_ready;
  logic        rd_start;
  logic        rd_buf;
  logic        dec_flush;
  logic        line_go;
  logic        dec_idle;
  logic        dec_bad;
  logic        line_ready;
  logic        line_zero;
  logic        line_done;
  logic [9:0]  frame_height;
  logic        hdr_valid;
  logic [2:0]  hdr_beat;
  logic [63:0] hdr_data;
  logic        hdr_ok;
  logic        hdr_bad;
  logic [1:0]  rb_wr_en;
  logic [7:0]  rb_wr_addr0;
  logic [7:0]  rb_wr_addr1;
  logic [31:0] rb_wr_data0;
  logic [31:0] rb_wr_data1;
  logic [1:0]  rb_release;
  logic        rd_fetched;
  logic [7:0]  stray_count;
  logic [15:0] status_scanout;
  logic [15:0] status_fm_rd;
  logic [15:0] status_dec;
  logic        disp_valid;
  logic        disp_buf;
  logic [1:0]  mark_pulse;
  logic [23:0] fb_base0;
  logic [23:0] fb_base1;
  logic [15:0] vblank_min;

  fbc_scanout u_scanout (
    .clk (clk), .rst_n (rst_n), .pix_out_line_start (pix_out_line_start),
    .cfg_vblank_min (vblank_min), .cfg_dec_en (1'b1), .mark_pulse (mark_pulse),
    .enc_frame_start (1'b0), .enc_frame_buf (1'b0), .wr_frame_done (1'b0), .wr_frame_buf (1'b0),
    .disp_valid (disp_valid), .disp_buf (disp_buf), .rd_start (rd_start), .rd_buf (rd_buf),
    .dec_flush (dec_flush), .line_go (line_go), .dec_idle (dec_idle), .dec_bad (dec_bad),
    .line_ready (line_ready), .line_zero (line_zero), .line_done (line_done),
    .frame_height (frame_height), .status_set (status_scanout));

  fbc_fm_rd u_fm_rd (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_fb_base0 (fb_base0), .cfg_fb_base1 (fb_base1),
    .rd_start (rd_start), .rd_buf (rd_buf), .dec_flush (dec_flush),
    .fm_rd_req_addr (fm_rd_req_addr), .fm_rd_req_valid (fm_rd_req_valid),
    .fm_rd_req_ready (fm_rd_req_ready), .fm_rd_data (fm_rd_data),
    .fm_rd_data_valid (fm_rd_data_valid), .fm_rd_data_ready (fm_rd_data_ready),
    .hdr_valid (hdr_valid), .hdr_beat (hdr_beat), .hdr_data (hdr_data), .hdr_ok (hdr_ok),
    .hdr_bad (hdr_bad), .frame_height (frame_height), .rb_wr_en (rb_wr_en),
    .rb_wr_addr0 (rb_wr_addr0), .rb_wr_addr1 (rb_wr_addr1), .rb_wr_data0 (rb_wr_data0),
    .rb_wr_data1 (rb_wr_data1), .rb_release (rb_release), .fetched (rd_fetched), .stray_count (stray_count),
    .status_set (status_fm_rd));

  fbc_dec u_dec (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .rd_start (rd_start), .dec_flush (dec_flush),
    .line_go (line_go), .dec_idle (dec_idle), .dec_bad (dec_bad), .line_ready (line_ready),
    .line_zero (line_zero), .line_done (line_done), .frame_height (frame_height),
    .hdr_valid (hdr_valid), .hdr_beat (hdr_beat), .hdr_data (hdr_data), .hdr_ok (hdr_ok),
    .hdr_bad (hdr_bad), .rb_wr_en (rb_wr_en), .rb_wr_addr0 (rb_wr_addr0),
    .rb_wr_addr1 (rb_wr_addr1), .rb_wr_data0 (rb_wr_data0), .rb_wr_data1 (rb_wr_data1),
    .rb_release (rb_release), .rd_fetched (rd_fetched), .pix_out_data (pix_out_data), .pix_out_valid (pix_out_valid),
    .status_set (status_dec));

  // FRAME MEMORY
  logic [87:0] pre [0:8191];
  logic [23:0] expected [0:1048575];
  logic [31:0] meta [0:15];
  logic [63:0] memory [logic [23:0]];
  logic [23:0] pending_addr [$];
  int          pending_time [$];
  int          cycle;
  int          seed;
  int          ready_percent;
  logic        requests_closed;
  int          unwritten;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (fm_rd_req_valid && fm_rd_req_ready) begin
      pending_addr.push_back(fm_rd_req_addr);
      pending_time.push_back(cycle + 3 + ($urandom(seed) % 4));
    end
  end

  always_ff @(posedge clk) begin
    fm_rd_req_ready <= !requests_closed && ($urandom % 100) < ready_percent;
    if (fm_rd_data_valid && fm_rd_data_ready) begin
      keep_slot_words(pending_addr[0], fm_rd_data);
      void'(pending_addr.pop_front());
      void'(pending_time.pop_front());
    end
  end

  always_comb begin
    fm_rd_data_valid = 1'b0;
    fm_rd_data       = '0;
    if (pending_addr.size() != 0 && pending_time[0] <= cycle && rst_n) begin
      fm_rd_data_valid = 1'b1;
      fm_rd_data       = memory.exists(pending_addr[0]) ? memory[pending_addr[0]] : 64'd0;
    end
  end

  // RATE-BUFFER WRITES
  // Each returned slot beat is two words for its slice's rate buffer, bits
  // 63:32 first, and every macro write must store the oldest word not yet
  // written at the address after the slice's previous write. Only the order
  // is fixed, so the first write after reset sets the address.
  logic [31:0] slot_words [2][$];
  logic [7:0]  next_address [2];
  logic [1:0]  address_known;
  int          reset_writes;
  int          write_errors;
  int          words_written [2];
  int          flush_cycle;
  logic        in_reset;

  // The bench releases reset at a rising edge, so reset is sampled at the
  // falling edge to judge the writes at the rising edge that follows.
  always @(negedge clk) begin
    in_reset <= !rst_n;
  end

  function automatic void keep_slot_words(logic [23:0] address, logic [63:0] beat);
    logic [23:0] offset;
    int          slice;

    // offset from the nearer base below
    offset = address - fb_base0;
    if (address - fb_base1 < offset) offset = address - fb_base1;
    if (offset < 24'd8) return;
    slice = int'((offset - 24'd8) / 24'd60) % 2;
    slot_words[slice].push_back(beat[63:32]);
    slot_words[slice].push_back(beat[31:0]);
  endfunction

  function automatic void check_write(int slice, logic [7:0] address, logic [31:0] word);
    string problem;

    // A port is clocked in reset only to latch its deselect (specification,
    // Resets and scan), so every write there is an error.
    if (in_reset) begin
      if (reset_writes == 0) begin
        $display("rate buffer %0d: write of %08x at %02x in reset at cycle %0d", slice, word, address, cycle);
      end
      reset_writes++;
      return;
    end

    // From a flush on the writes are not checked, because which of the
    // words returned before it are still written is left open.
    if (flush_cycle >= 0) return;

    // word and address
    problem = "";
    if (slot_words[slice].size() == 0) begin
      problem = "no returned word is left to write";
    end else begin
      if (word !== slot_words[slice][0]) begin
        problem = $sformatf("next returned word is %08x", slot_words[slice][0]);
      end else if (address_known[slice] && address != next_address[slice]) begin
        problem = $sformatf("expected address %02x", next_address[slice]);
      end
      void'(slot_words[slice].pop_front());
      next_address[slice]  = address + 8'd1;
      address_known[slice] = 1'b1;
      words_written[slice]++;
    end
    if (problem != "") begin
      if (write_errors == 0) begin
        $display("rate buffer %0d: write of %08x at %02x at cycle %0d, %s", slice, word, address, cycle, problem);
      end
      write_errors++;
    end
  endfunction

  always @(posedge u_dec.u_rate_s0.u_macro.clk0) begin
    if (!u_dec.u_rate_s0.u_macro.csb0 && !u_dec.u_rate_s0.u_macro.web0) begin
      check_write(0, u_dec.u_rate_s0.u_macro.addr0, u_dec.u_rate_s0.u_macro.din0);
    end
  end

  always @(posedge u_dec.u_rate_s1.u_macro.clk0) begin
    if (!u_dec.u_rate_s1.u_macro.csb0 && !u_dec.u_rate_s1.u_macro.web0) begin
      check_write(1, u_dec.u_rate_s1.u_macro.addr0, u_dec.u_rate_s1.u_macro.din0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && dec_flush && flush_cycle < 0) flush_cycle <= cycle;
  end

  // OUTPUT CHECK
  int  out_index;
  int  total;
  int  errors;
  int  first_error;
  int  strobe_cycle;
  int  latency_max;
  int  latency_min;
  logic latency_armed;
  int  height;

  always_ff @(posedge clk) begin
    if (pix_out_line_start) begin
      strobe_cycle  <= cycle;
      latency_armed <= 1'b1;
    end
    if (pix_out_valid) begin
      if (latency_armed) begin
        latency_armed <= 1'b0;
        if (cycle - strobe_cycle > latency_max) latency_max <= cycle - strobe_cycle;
        if (cycle - strobe_cycle < latency_min) latency_min <= cycle - strobe_cycle;
      end
      if (pix_out_data !== expected[out_index % (height * 960)]) begin
        if (errors == 0) begin
          first_error <= out_index;
          $display("first mismatch at pixel %0d (line %0d column %0d): got %06x expected %06x",
                   out_index, (out_index / 960) % height, out_index % 960, pix_out_data,
                   expected[out_index % (height * 960)]);
        end
        errors <= errors + 1;
      end
      out_index <= out_index + 1;
    end else if (pix_out_data != 24'd0) begin
      $display("data not zero while valid is low at cycle %0d", cycle);
      errors <= errors + 1;
    end
  end

  // PARSER LEAD
  int lead_min;

  always_ff @(posedge clk) begin
    if (u_dec.u_recon.line_active && u_dec.u_parser.slot_on && 32'(u_dec.u_groups.count) < lead_min) begin
      lead_min <= 32'(u_dec.u_groups.count);
    end
  end

  // LINE CONTINUITY
  int  gaps;
  logic valid_q;

  always_ff @(posedge clk) begin
    valid_q <= pix_out_valid;
    if (valid_q && !pix_out_valid && out_index % 960 != 0) begin
      if (gaps == 0) begin
        $display("first gap before pixel %0d (column %0d) at cycle %0d", out_index, out_index % 960, cycle);
      end
      gaps <= gaps + 1;
    end
  end

  // STIMULUS
  string case_dir;
  int    status_seen;

  always_ff @(posedge clk) begin
    status_seen <= status_seen | 32'(status_scanout | status_fm_rd | status_dec);
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    $readmemh({case_dir, "/pre.hex"}, pre);
    $readmemh({case_dir, "/out.hex"}, expected);
    $readmemh({case_dir, "/meta.hex"}, meta);
    for (int k = 0; k < 8192; k++) begin
      if (pre[k][87:64] == 24'hffffff) break;
      memory[pre[k][87:64]] = pre[k][63:0];
    end
    height        = int'(meta[0]);
    fb_base0      = 24'h000400;
    fb_base1      = 24'h001400;
    vblank_min    = 16'(meta[4]);
    mark_pulse    = 2'b00;
    pix_out_line_start = 1'b0;
    cycle         = 0;
    out_index     = 0;
    errors        = 0;
    latency_max   = 0;
    latency_min   = 1000;
    latency_armed = 1'b0;
    status_seen   = 0;
    gaps          = 0;
    lead_min      = 99;
    requests_closed = 1'b0;
    in_reset      = 1'b1;
    address_known = 2'b00;
    reset_writes  = 0;
    write_errors  = 0;
    words_written = '{0, 0};
    flush_cycle   = -1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    mark_pulse <= 2'b01;
    @(posedge clk);
    mark_pulse <= 2'b00;
    for (int frame = 0; frame < FRAMES; frame++) begin
      repeat (int'(vblank_min) + 600) @(posedge clk);
      for (int line = 0; line < height; line++) begin
        pix_out_line_start <= 1'b1;
        @(posedge clk);
        pix_out_line_start <= 1'b0;
        repeat (LINE_PERIOD - 1) @(posedge clk);
      end
    end
    repeat (200) @(posedge clk);

    // The decoder prefetches the next frame, so the port stops taking
    // requests and the returns drain before the last rate-buffer check.
    requests_closed <= 1'b1;
    for (int k = 0; k < 2000 && pending_addr.size() != 0; k++) @(posedge clk);
    repeat (16) @(posedge clk);
    total     = FRAMES * height * 960;
    unwritten = pending_addr.size() + slot_words[0].size() + slot_words[1].size();
    if (flush_cycle >= 0) begin
      $display("rate-buffer writes not checked from the flush at cycle %0d", flush_cycle);
      unwritten = 0;
    end else if (unwritten != 0) begin
      $display("rate buffers: %0d returns outstanding, %0d and %0d returned words never written",
               pending_addr.size(), slot_words[0].size(), slot_words[1].size());
    end
    $display("pixels %0d of %0d, mismatches %0d, gaps %0d, latency %0d..%0d cycles, status %04x, stray %0d, least queued groups %0d, window %0d, rate-buffer words %0d and %0d, write errors %0d",
             out_index, total, errors, gaps, latency_min, latency_max, status_seen, stray_count, lead_min, WINDOW_BITS,
             words_written[0], words_written[1], reset_writes + write_errors);
    if (errors == 0 && gaps == 0 && out_index == total && reset_writes == 0 && write_errors == 0
        && unwritten == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s", case_dir);
    end
    $finish;
  end

endmodule
