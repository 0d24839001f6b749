// Decoder with rate buffers, unpacker, parser, reconstruction and colour transform.
module fbc_dec
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // scanout control
  input  logic        rd_start,
  input  logic        dec_flush,
  input  logic        line_go,
  output logic        dec_idle,
  output logic        dec_bad,
  output logic        line_ready,
  output logic        line_zero,
  output logic        line_done,
  output logic [9:0]  frame_height,

  // header beats and rate-buffer writes from the requester
  input  logic        hdr_valid,
  input  logic [2:0]  hdr_beat,
  input  logic [63:0] hdr_data,
  output logic        hdr_ok,
  output logic        hdr_bad,
  input  logic [1:0]  rb_wr_en,
  input  logic [7:0]  rb_wr_addr0,
  input  logic [7:0]  rb_wr_addr1,
  input  logic [31:0] rb_wr_data0,
  input  logic [31:0] rb_wr_data1,
  output logic [1:0]  rb_release,
  input  logic        rd_fetched,

  // east output
  output logic [23:0] pix_out_data,
  output logic        pix_out_valid,

  output logic [15:0] status_set
);

  // HEADER COPY
  logic [14:0][12:0] hdr_thr;
  logic [14:0][2:0]  hdr_step;
  logic [12:0]       hdr_rc_init;
  logic              hdr_ok_q;
  logic              bad_event;
  logic              frame_start;
  logic              frame_parsed;
  logic              parsed_q;        // frame parsed, its last beats still to come
  logic              rb_released;

  fbc_dec_header u_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (rd_start || dec_flush),
    .hdr_valid (hdr_valid),
    .hdr_beat  (hdr_beat),
    .hdr_data  (hdr_data),
    .thr       (hdr_thr),
    .step      (hdr_step),
    .rc_init   (hdr_rc_init),
    .height    (frame_height),
    .hdr_ok    (hdr_ok),
    .hdr_bad   (hdr_bad),
    .bad_event (bad_event)
  );

  assign frame_start = hdr_ok && !hdr_ok_q;
  assign dec_bad     = hdr_bad;

  // PIPELINE CLOCK
  // Followers such as the read address and slice flops copy a register that
  // moved in an earlier cycle, so the gate stays open three cycles after work.
  // The counter holds 1 in reset, which opens the gate in reset and for the
  // first edge after it. Some followers (x_comp, x_count, x_mid, write_addr)
  // load a value other than their reset value at that edge, and in simulation a
  // reset that starts low clears a flop only at a clock edge.
  logic       pipe_clk;
  logic       pipe_work;
  logic       pipe_enable;
  logic [1:0] pipe_settle;
  logic       unpacker_busy;
  logic       parser_busy;
  logic       recon_busy;
  logic       rc_step_valid;

  assign pipe_work   = rd_start || dec_flush || line_go || hdr_valid || rb_wr_en != 2'b00
                       || hdr_ok != hdr_ok_q || rc_step_valid || pix_out_valid
                       || unpacker_busy || parser_busy || recon_busy || parsed_q;
  assign pipe_enable = pipe_work || pipe_settle != 2'd0 || !rst_n;

  fbc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_settle <= 2'd1;
    end else if (pipe_work) begin
      pipe_settle <= 2'd3;
    end else if (pipe_settle != 2'd0) begin
      pipe_settle <= pipe_settle - 2'd1;
    end
  end

  // FRAME STATE
  // The decoder leaves a frame once the parser has taken its last group and
  // every beat of the frame has been written to the rate buffers and every
  // slot released. The last slot ends with the frame's parse, so the release
  // is looked at from the next cycle on.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ok_q <= 1'b0;
      dec_idle <= 1'b1;
      parsed_q <= 1'b0;
    end else if (dec_flush) begin
      hdr_ok_q <= 1'b0;
      dec_idle <= 1'b1;
      parsed_q <= 1'b0;
    end else begin
      hdr_ok_q <= hdr_ok;
      if (rd_start) begin
        dec_idle <= 1'b0;
        parsed_q <= 1'b0;
      end else if (parsed_q && rd_fetched && rb_released) begin
        dec_idle <= 1'b1;
        parsed_q <= 1'b0;
      end else if (frame_parsed) begin
        parsed_q <= 1'b1;
      end
    end
  end

  // RATE BUFFERS
  logic [1:0]  rb_rd_en;
  logic [7:0]  rb_rd_addr;
  logic [31:0] rb_rd_data0;
  logic [31:0] rb_rd_data1;

  fbc_sram_256x32 u_rate_s0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (rb_wr_en[0]),
    .wr_addr     (rb_wr_addr0),
    .wr_data     (rb_wr_data0),
    .rd_en       (rb_rd_en[0]),
    .rd_addr     (rb_rd_addr),
    .rd_data     (rb_rd_data0)
  );

  fbc_sram_256x32 u_rate_s1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (rb_wr_en[1]),
    .wr_addr     (rb_wr_addr1),
    .wr_data     (rb_wr_data1),
    .rd_en       (rb_rd_en[1]),
    .rd_addr     (rb_rd_addr),
    .rd_data     (rb_rd_data1)
  );

  // UNPACKER
  logic [WINDOW_BITS-1:0] window;
  logic [7:0]             window_bits;
  logic                   shift_none;
  logic [5:0]             shift_first;
  logic [31:0]            shift_second;
  logic                   slot_begin;
  logic                   slot_slice;
  logic                   slot_end;

  fbc_unpacker u_unpacker (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .flush        (dec_flush),
    .rb_wr_en     (rb_wr_en),
    .rb_release   (rb_release),
    .released     (rb_released),
    .rb_rd_en     (rb_rd_en),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data0  (rb_rd_data0),
    .rb_rd_data1  (rb_rd_data1),
    .slot_begin   (slot_begin),
    .slot_slice   (slot_slice),
    .slot_end     (slot_end),
    .shift_none   (shift_none),
    .shift_first  (shift_first),
    .shift_second (shift_second),
    .window       (window),
    .window_bits  (window_bits),
    .busy         (unpacker_busy)
  );

  // PARSER AND RATE CONTROL
  logic        rc_line_start;
  logic        rc_group_done;
  logic [6:0]  rc_group_bits;
  logic [2:0]  rc_step;
  logic        group_push;
  logic [86:0] group_push_data;
  logic [2:0]  group_space;

  fbc_dec_parser u_parser (
    .clk           (pipe_clk),
    .rst_n         (rst_n),
    .flush         (dec_flush),
    .frame_start   (frame_start),
    .frame_height  (frame_height),
    .frame_parsed  (frame_parsed),
    .window        (window),
    .window_bits   (window_bits),
    .shift_none    (shift_none),
    .shift_first   (shift_first),
    .shift_second  (shift_second),
    .slot_begin    (slot_begin),
    .slot_slice    (slot_slice),
    .slot_end      (slot_end),
    .rc_line_start (rc_line_start),
    .rc_group_done (rc_group_done),
    .rc_group_bits (rc_group_bits),
    .rc_step_valid (rc_step_valid),
    .rc_step       (rc_step),
    .group_push    (group_push),
    .group_data    (group_push_data),
    .group_space   (group_space),
    .busy          (parser_busy)
  );

  fbc_rc u_rc (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .cfg_thr     (hdr_thr),
    .cfg_step    (hdr_step),
    .cfg_rc_init (hdr_rc_init),
    .line_start  (rc_line_start),
    .group_done  (rc_group_done),
    .group_bits  (rc_group_bits),
    .step_valid  (rc_step_valid),
    .step        (rc_step)
  );

  // GROUP QUEUE
  logic        group_valid;
  logic [86:0] group_data;
  logic        group_pop;
  logic        group_full;

  fbc_dec_fifo u_groups (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .flush      (dec_flush),
    .push       (group_push),
    .push_data  (group_push_data),
    .pop        (group_pop),
    .head_valid (group_valid),
    .head_data  (group_data),
    .space      (group_space),
    .full       (group_full)
  );

  // RECONSTRUCTION AND LINE BUFFERS
  logic [1:0]  lb_wr_en;
  logic [8:0]  lb_wr_addr;
  logic [31:0] lb_wr_data;
  logic [1:0]  lb_rd_en;
  logic [8:0]  lb_rd_addr;
  logic [31:0] lb_rd_data0;
  logic [31:0] lb_rd_data1;
  logic        stall_event;
  logic        pixel_valid;
  logic [7:0]  pixel_luma;
  logic [8:0]  pixel_orange;
  logic [8:0]  pixel_green;

  fbc_dec_recon u_recon (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .flush        (dec_flush),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_full   (group_full),
    .group_pop    (group_pop),
    .frame_height (frame_height),
    .line_go      (line_go),
    .line_ready   (line_ready),
    .line_zero    (line_zero),
    .line_done    (line_done),
    .stall_event  (stall_event),
    .lb_wr_en     (lb_wr_en),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data),
    .lb_rd_en     (lb_rd_en),
    .lb_rd_addr   (lb_rd_addr),
    .lb_rd_data0  (lb_rd_data0),
    .lb_rd_data1  (lb_rd_data1),
    .pixel_valid  (pixel_valid),
    .pixel_luma   (pixel_luma),
    .pixel_orange (pixel_orange),
    .pixel_green  (pixel_green),
    .busy         (recon_busy)
  );

  fbc_sram_512x32 u_line_s0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (lb_wr_en[0]),
    .wr_addr     (lb_wr_addr),
    .wr_data     (lb_wr_data),
    .rd_en       (lb_rd_en[0]),
    .rd_addr     (lb_rd_addr),
    .rd_data     (lb_rd_data0)
  );

  fbc_sram_512x32 u_line_s1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (lb_wr_en[1]),
    .wr_addr     (lb_wr_addr),
    .wr_data     (lb_wr_data),
    .rd_en       (lb_rd_en[1]),
    .rd_addr     (lb_rd_addr),
    .rd_data     (lb_rd_data1)
  );

  // COLOUR TRANSFORM AND EAST OUTPUT
  logic [23:0] pixel_rgb;

  fbc_ycocg2rgb u_rgb (
    .luma          (pixel_luma),
    .chroma_orange (pixel_orange),
    .chroma_green  (pixel_green),
    .rgb           (pixel_rgb)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_data  <= '0;
    end else begin
      pix_out_valid <= pixel_valid;
      pix_out_data  <= pixel_valid ? pixel_rgb : 24'd0;
    end
  end

  // STATUS
  always_comb begin
    status_set                = '0;
    status_set[ST_FM_STALL]   = stall_event;
    status_set[ST_HEADER_BAD] = bad_event;
  end

endmodule
