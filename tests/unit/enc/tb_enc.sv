// Encoder and frame-memory writer bench against the reference vectors of one case.
`timescale 1ns/1ps
module tb_enc;
  import fbc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // CONFIGURATION FROM THE REGISTER WRITES
  logic [14:0][12:0] cfg_thr;
  logic [14:0][2:0]  cfg_step;
  logic [12:0]       cfg_rc_init = 13'd6656;
  logic [9:0]        cfg_height = 10'd720;
  logic [23:0]       cfg_fb_base0 = 24'h000000;
  logic [23:0]       cfg_fb_base1 = 24'h020000;
  logic              cfg_enc_en = 1'b0;
  logic              disp_valid = 1'b0;
  logic              disp_buf = 1'b0;
  logic [1:0]        buf_busy;
  logic              dec_follow = 1'b0;    // decoder enabled

  logic [43:0] cfg_entries [0:255];
  logic [27:0] in_entries [0:200000];
  logic [87:0] fm_entries [0:200000];
  logic [87:0] frame_entries [0:200000];  // every frame of a case whose skips depend on timing
  logic [31:0] meta [0:15];
  int          frame_count = 0;
  int          frame_length = 0;
  int          last_frame = -1;
  int          first_done_buffer = -1;
  int          frame_errors = 0;

  // DUT
  logic [23:0]       pix_in_data = '0;
  logic              pix_in_valid = 1'b0;
  logic              pix_in_sof = 1'b0;
  logic              pix_in_eol = 1'b0;
  logic              pix_in_ready;
  logic              enc_frame_start;
  logic              enc_frame_coded;
  logic              enc_frame_buf;
  logic [1:0]        rb_rd_en;
  logic [7:0]        rb_rd_addr0;
  logic [7:0]        rb_rd_addr1;
  logic [31:0]       rb_rd_data0;
  logic [31:0]       rb_rd_data1;
  logic              desc_valid;
  logic [12:0]       desc;
  logic              desc_pop;
  logic [14:0][12:0] act_thr;
  logic [14:0][2:0]  act_step;
  logic [12:0]       act_rc_init;
  logic [9:0]        act_height;
  logic [23:0]       act_fb_base;
  logic              act_buf;
  logic              hdr_busy;
  logic [15:0]       status_set;
  logic [23:0]       fm_wr_addr;
  logic [63:0]       fm_wr_data;
  logic              fm_wr_valid;
  logic              fm_wr_ready = 1'b0;
  logic              wr_frame_done;
  logic              wr_frame_buf;
  logic              scan_en = 1'b0;

  fbc_enc u_enc (.*);

  fbc_fm_wr u_fm_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fm_wr_addr    (fm_wr_addr),
    .fm_wr_data    (fm_wr_data),
    .fm_wr_valid   (fm_wr_valid),
    .fm_wr_ready   (fm_wr_ready),
    .rb_rd_en      (rb_rd_en),
    .rb_rd_addr0   (rb_rd_addr0),
    .rb_rd_addr1   (rb_rd_addr1),
    .rb_rd_data0   (rb_rd_data0),
    .rb_rd_data1   (rb_rd_data1),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_pop      (desc_pop),
    .act_thr       (act_thr),
    .act_step      (act_step),
    .act_rc_init   (act_rc_init),
    .act_height    (act_height),
    .act_fb_base   (act_fb_base),
    .act_buf       (act_buf),
    .hdr_busy      (hdr_busy),
    .wr_frame_done (wr_frame_done),
    .wr_frame_buf  (wr_frame_buf)
  );

  // BUFFER RULE
  // The scanout's flags and a decoder that takes the newest complete frame at a frame boundary
  // every frame_period cycles, and at once while nothing is shown. A start clears its buffer's
  // flag at the edge, so the decoder cannot take it from the next cycle on, and a buffer that
  // starts in the cycle of a choice is not chosen either.
  logic [1:0] complete = 2'b00;
  logic [1:0] draining = 2'b00;
  logic       newest = 1'b0;
  int         frame_period = 6000;
  int         since_boundary = 0;
  int         choices = 0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_busy[b] = draining[b] | (enc_frame_coded & (enc_frame_buf == 1'(b)));
      if (dec_follow && disp_valid && disp_buf != 1'(b) && complete[b] && newest == 1'(b))
        buf_busy[b] = 1'b1;
    end
  end

  function automatic bit choosable(logic buffer);
    return complete[buffer] && !(enc_frame_start && enc_frame_buf == buffer);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      since_boundary++;
      if (dec_follow && (!disp_valid || since_boundary >= frame_period)) begin
        since_boundary = 0;
        if (choosable(newest)) begin
          disp_valid <= 1'b1;
          disp_buf   <= newest;
          choices++;
        end else if (choosable(!newest)) begin
          disp_valid <= 1'b1;
          disp_buf   <= !newest;
          choices++;
        end else begin
          disp_valid <= 1'b0;
        end
      end
      if (enc_frame_coded)
        draining[enc_frame_buf] <= 1'b1;
      if (wr_frame_done) begin
        draining[wr_frame_buf] <= 1'b0;
        complete[wr_frame_buf] <= 1'b1;
        newest                 <= wr_frame_buf;
      end
      if (enc_frame_start)
        complete[enc_frame_buf] <= 1'b0;
    end
  end

  // FRAME MEMORY
  logic [63:0] memory [logic [23:0]];
  int          beats_written = 0;
  int          frames_done = 0;
  int          frames_coded = 0;
  int          frames_skipped = 0;
  int          padding_accepts = 0;
  logic [15:0] status_seen = '0;
  int          stall_percent = 0;
  int          gap_percent = 0;
  int          seed = 1;

  // HEADER BEFORE PIXELS
  // The framer admits nothing from the pop of a header descriptor until the
  // frame memory has taken that header's last beat. The beat is found by its
  // address, because the writer's own last-beat flag is what is checked.
  logic        header_open = 1'b0;
  logic [23:0] header_last;
  int          header_admits = 0;

  always @(posedge clk) begin
    if (header_open && u_enc.u_framer.admit) header_admits++;
    if (fm_wr_valid && fm_wr_ready && fm_wr_addr == header_last) header_open = 1'b0;
    if (desc_pop && desc[12]) begin
      header_open = 1'b1;
      header_last = act_fb_base + 24'(HEADER_BEATS - 1);
    end
  end

  always @(posedge clk) begin
    if (fm_wr_valid && fm_wr_ready) begin
      memory[fm_wr_addr] = fm_wr_data;
      beats_written++;
    end
    if (wr_frame_done) begin
      frames_done++;
      if (frame_count > 0) check_done_frame(wr_frame_buf);
    end
    if (enc_frame_coded) begin
      frames_coded++;
    end
    if (status_set[ST_FRAME_SKIP]) begin
      frames_skipped++;
    end

    // a short line is padded with the port closed
    if (rst_n && u_enc.u_framer.padding && pix_in_ready) padding_accepts++;
    status_seen = status_seen | status_set | (wr_frame_done ? 16'(1 << ST_FRAME_DONE) : 16'd0);
    fm_wr_ready <= ($urandom % 100) >= stall_percent;
  end

  // FRAMES BY CONTENT
  // A done buffer must hold one frame of frames.hex whole, later than the one done before.
  function automatic void check_done_frame(logic buffer);
    logic [23:0] base;
    int          found;
    base  = buffer ? cfg_fb_base1 : cfg_fb_base0;
    found = -1;
    for (int f = 0; f < frame_count && found < 0; f++) begin
      bit same;
      same = 1;
      for (int k = 0; k < frame_length && same; k++) begin
        logic [23:0] address;
        address = frame_entries[f * frame_length + k][87:64] - cfg_fb_base0 + base;
        if (!memory.exists(address) || memory[address] !== frame_entries[f * frame_length + k][63:0])
          same = 0;
      end
      if (same) found = f;
    end
    if (found < 0 || found <= last_frame) begin
      $display("FAIL frame done in buffer %0d is %s", buffer,
               (found < 0) ? "no frame of the case" : $sformatf("frame %0d after frame %0d", found, last_frame));
      frame_errors++;
    end
    if (first_done_buffer < 0) first_done_buffer = buffer;
    last_frame = found;
  endfunction

  // GROUP TRACE
  // Same columns as the model's trace, to find the first group that differs.
  bit trace = 1'b0;
  int trace_line = 0;
  always @(posedge clk) begin
    if (trace && u_enc.u_group.decide_valid && u_enc.u_group.decide_tag[9:0] == 10'(trace_line)) begin
      $display("%4d %1d %3d %1d %2d  %s %0d %0d  %s %0d %0d  %s %0d %0d",
               u_enc.u_group.decide_tag[9:0], u_enc.u_group.decide_slice, u_enc.u_group.decide_group,
               u_enc.u_group.decide_step, u_enc.u_group.total_bits,
               u_enc.u_group.mode[0] ? "M" : "N", u_enc.u_group.predicted[0], u_enc.u_group.coded_size[0],
               u_enc.u_group.mode[1] ? "M" : "N", u_enc.u_group.predicted[1], u_enc.u_group.coded_size[1],
               u_enc.u_group.mode[2] ? "M" : "N", u_enc.u_group.predicted[2], u_enc.u_group.coded_size[2]);
    end
  end

  // WEST SOURCE
  int  pixel_index = 0;
  int  pixel_count = 0;
  int  frames_sent = 0;
  bit  source_done = 1'b0;
  int  back_to_back = 0;                   // frames, by bit, that follow the one before at once

  // every frame sent is skipped or coded, nothing drains and the decoder shows the newest
  function automatic bit decoder_caught_up();
    return frames_skipped + frames_coded == frames_sent && !enc_frame_coded && draining == 2'b00 &&
           !(complete[newest] && !(disp_valid && disp_buf == newest));
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (pix_in_valid && pix_in_ready) begin
        if (pix_in_sof) frames_sent++;
        pixel_index = pixel_index + 1;
        pix_in_valid <= 1'b0;
      end
      if (!(pix_in_valid && !pix_in_ready)) begin
        if (in_entries[pixel_index][27]) begin
          source_done  = 1'b1;
          pix_in_valid <= 1'b0;
        end else if (dec_follow && in_entries[pixel_index][25] && frames_sent > 0 &&
                     !back_to_back[frames_sent] && !decoder_caught_up()) begin
          // a frame waits until the decoder has taken the one before
          pix_in_valid <= 1'b0;
        end else if (($urandom % 100) >= gap_percent) begin
          pix_in_valid <= 1'b1;
          pix_in_sof   <= in_entries[pixel_index][25];
          pix_in_eol   <= in_entries[pixel_index][24];
          pix_in_data  <= in_entries[pixel_index][23:0];
        end else begin
          pix_in_valid <= 1'b0;
        end
      end
    end
  end

  initial begin
    string name;
    string folder;
    int    errors;
    int    checked;
    int    idle;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("back_to_back=%h", back_to_back));
    void'($value$plusargs("frame_period=%d", frame_period));
    trace = $test$plusargs("trace");
    void'($value$plusargs("line=%d", trace_line));
    void'($urandom(seed));
    folder = {"tests/cases/", name};
    for (int k = 0; k < 15; k++) begin
      int t [15] = '{5632, 5888, 6144, 6400, 6528, 6656, 6784, 6912, 7040, 7168, 7296, 7424, 7680, 7936, 8191};
      int s [15] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6};
      cfg_thr[k]  = 13'(t[k]);
      cfg_step[k] = 3'(s[k]);
    end
    for (int k = 0; k < 256; k++) cfg_entries[k] = {12'hfff, 32'hffffffff};
    $readmemh({folder, "/cfg.hex"}, cfg_entries);
    $readmemh({folder, "/in.hex"}, in_entries);
    for (int k = 0; k <= 200000; k++) fm_entries[k] = {24'hffffff, 64'd0};
    $readmemh({folder, "/fm.hex"}, fm_entries);
    $readmemh({folder, "/meta.hex"}, meta);
    if ($test$plusargs("frames")) begin
      for (int k = 0; k <= 200000; k++) frame_entries[k] = {24'hffffff, 64'd0};
      $readmemh({folder, "/frames.hex"}, frame_entries);
      frame_count = meta[1];
      for (frame_length = 0; frame_entries[frame_length][87:64] != 24'hffffff; frame_length++);
      frame_length = frame_length / frame_count;
    end

    // register writes as the core's pending copy would hold them
    for (int k = 0; k < 256 && cfg_entries[k][43:32] != 12'hfff; k++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = cfg_entries[k][43:32];
      data    = cfg_entries[k][31:0];
      case (address)
        12'h000: begin
          cfg_enc_en = data[0];
          dec_follow = data[1];
        end
        12'h00c: cfg_fb_base0 = data[23:0];
        12'h010: cfg_fb_base1 = data[23:0];
        12'h014: cfg_height   = data[9:0];
        12'h018: cfg_rc_init  = data[12:0];
        default: begin
          if (address >= 12'h040 && address < 12'h07c) begin
            cfg_thr[(address - 12'h040) >> 2]  = data[12:0];
            cfg_step[(address - 12'h040) >> 2] = data[18:16];
          end
        end
      endcase
    end
    // a preloaded frame is marked in buffer 0 and shown
    disp_valid = meta[3][0] && dec_follow;
    disp_buf   = 1'b0;
    complete   = {1'b0, meta[3][0]};

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // run until the source is empty and the writer has been idle a while
    idle = 0;
    while (idle < 3000) begin
      @(negedge clk);
      if (source_done && !fm_wr_valid && !desc_valid) idle++;
      else idle = 0;
    end

    // COMPARE
    errors  = 0;
    checked = 0;
    if (frame_count == 0) begin
      logic [63:0] expected [logic [23:0]];
      for (int k = 0; fm_entries[k][87:64] != 24'hffffff; k++) begin
        expected[fm_entries[k][87:64]] = fm_entries[k][63:0];
      end
      foreach (expected[address]) begin
        checked++;
        if (!memory.exists(address)) begin
          if (errors < 8) $display("FAIL %s beat %06x never written", name, address);
          errors++;
        end else if (memory[address] !== expected[address]) begin
          if (errors < 8) $display("FAIL %s beat %06x: %016x expected %016x", name, address,
                                   memory[address], expected[address]);
          errors++;
        end
      end
    end
    if (frame_count > 0) begin
      // which frames are skipped depends on the timing: each done frame was checked whole, the
      // first is in buffer 0, and a frame goes uncoded only with FRAME_SKIP
      errors += frame_errors;
      if (first_done_buffer != 0) begin
        $display("FAIL %s: first frame done in buffer %0d", name, first_done_buffer);
        errors++;
      end
      if ((frames_done < frame_count) != status_seen[ST_FRAME_SKIP]) begin
        $display("FAIL %s: %0d of %0d frames done, FRAME_SKIP %0b", name, frames_done, frame_count,
                 status_seen[ST_FRAME_SKIP]);
        errors++;
      end
      status_seen[ST_FRAME_SKIP] = meta[7][ST_FRAME_SKIP];
    end else if (frames_done != $countones(meta[6])) begin
      $display("FAIL %s: %0d frames done, expected %0d", name, frames_done, $countones(meta[6]));
      errors++;
    end
    if (frames_coded != frames_done) begin
      $display("FAIL %s: %0d frames coded, %0d done", name, frames_coded, frames_done);
      errors++;
    end
    if (padding_accepts != 0) begin
      $display("FAIL %s: ready high in %0d padding cycles", name, padding_accepts);
      errors++;
    end
    if (header_admits != 0) begin
      $display("FAIL %s: framer admits in %0d cycles of a header", name, header_admits);
      errors++;
    end
    if ((status_seen & 16'h283f) != (meta[7][15:0] & 16'h283f)) begin
      $display("FAIL %s: status %04x expected %04x", name, status_seen, meta[7][15:0]);
      errors++;
    end
    $display("%s: %0d pixels, %0d beats written, %0d expected beats checked, %0d frames done, %0d decoder choices",
             name, pixel_index, beats_written, checked, frames_done, choices);
    if (errors == 0) $display("PASS tb_enc %s", name);
    else $display("FAIL tb_enc %s: %0d errors", name, errors);
    $finish;
  end

endmodule
