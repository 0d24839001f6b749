// Scanout sequencer with line-0 detection and the frame-buffer bookkeeping.
module fbc_scanout
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // east strobe pin
  input  logic        pix_out_line_start,

  // configuration
  input  logic [15:0] cfg_vblank_min,
  input  logic        cfg_dec_en,

  // frame-buffer events
  input  logic [1:0]  mark_pulse,
  input  logic        enc_frame_start,
  input  logic        enc_frame_coded,
  input  logic        enc_frame_buf,
  input  logic        wr_frame_done,
  input  logic        wr_frame_buf,
  output logic        disp_valid,
  output logic        disp_buf,
  output logic [1:0]  buf_busy,
  output logic [2:0]  buf_state,       // {newest, complete}

  // decoder control
  output logic        rd_start,
  output logic        rd_buf,
  output logic        dec_flush,
  output logic        line_go,
  input  logic        dec_idle,
  input  logic        dec_bad,
  input  logic        line_ready,
  input  logic        line_zero,
  input  logic        line_done,
  input  logic [9:0]  frame_height,

  output logic [15:0] status_set
);

  // STROBE INPUT AND BLANK INTERVAL
  logic        strobe;
  logic [16:0] quiet;
  logic        frame_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      quiet  <= '0;
    end else begin
      strobe <= pix_out_line_start;
      if (strobe) begin
        quiet <= '0;
      end else if (!quiet[16]) begin
        quiet <= quiet + 17'd1;
      end
    end
  end

  // quiet counts the strobe-free cycles before this strobe
  assign frame_strobe = strobe && quiet > {1'b0, cfg_vblank_min};

  // FRAME-BUFFER FLAGS
  logic [1:0] complete;
  logic       newest;
  logic [1:0] waiting;                // coded, frame memory not yet done
  logic [1:0] start_at;
  logic [1:0] done_at;
  logic [1:0] available;
  logic [1:0] touched;                // a frame has started here since reset
  logic [1:0] marked;
  logic [1:0] newest_at;
  logic       shown_valid;
  logic       shown_buf;
  logic       choose;
  logic       choice_ok;
  logic       choice_buf;

  // A start registered in this cycle already bars its buffer, one cycle
  // before the flag clears, so the decoder never takes a buffer being rewritten.
  assign start_at   = {enc_frame_start && enc_frame_buf, enc_frame_start && !enc_frame_buf};
  assign done_at    = {wr_frame_done && wr_frame_buf, wr_frame_done && !wr_frame_buf};
  assign available  = complete & ~start_at;

  // A mark serves only a buffer that holds a frame from before the core
  // reset, so a buffer that the encoder has started since is never marked.
  assign marked     = mark_pulse & ~touched;
  assign choice_ok  = available[newest] || available[!newest];
  assign choice_buf = available[newest] ? newest : !newest;
  assign choose     = dec_idle && !rd_start && !dec_flush && cfg_dec_en && choice_ok;

  assign disp_valid = choose || (shown_valid && !(dec_idle && !rd_start));
  assign disp_buf   = choose ? choice_buf : shown_buf;

  // BUFFERS CLOSED TO A NEW FRAME
  // A buffer is busy while a frame drains into it. While the decoder shows a
  // frame and may move on, the other buffer is also busy once it holds the
  // newest complete frame, which the decoder takes at its next frame boundary.
  assign newest_at  = {newest, !newest};
  assign buf_busy   = waiting | {2{enc_frame_coded}} & {enc_frame_buf, !enc_frame_buf}
                    | {2{disp_valid && cfg_dec_en}} & complete & newest_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete    <= '0;
      newest      <= 1'b0;
      waiting     <= '0;
      touched     <= '0;
      shown_valid <= 1'b0;
      shown_buf   <= 1'b0;
      rd_start    <= 1'b0;
      rd_buf      <= 1'b0;
    end else begin
      rd_start <= choose;
      if (choose) begin
        rd_buf      <= choice_buf;
        shown_valid <= 1'b1;
        shown_buf   <= choice_buf;
      end else if (dec_idle && !rd_start) begin
        shown_valid <= 1'b0;
      end

      for (int b = 0; b < 2; b++) begin
        if (start_at[b]) begin
          complete[b] <= 1'b0;
        end else if (done_at[b] || marked[b]) begin
          complete[b] <= 1'b1;
        end

        if (start_at[b]) begin
          touched[b] <= 1'b1;
        end

        if (enc_frame_coded && enc_frame_buf == 1'(b)) begin
          waiting[b] <= 1'b1;
        end else if (done_at[b]) begin
          waiting[b] <= 1'b0;
        end
      end
      if (marked[1]) begin
        newest <= 1'b1;
      end else if (marked[0]) begin
        newest <= 1'b0;
      end else if (done_at != 2'b00) begin
        newest <= wr_frame_buf;
      end
    end
  end

  assign buf_state = {newest, complete};

  // LINE SEQUENCING
  logic       in_line;
  logic       showing;
  logic [9:0] line_count;
  logic [9:0] shown_height;
  logic       ready_line0;
  logic       start_line0;
  logic       start_next;
  logic       strobe_busy;
  logic       realign;
  logic       extra;

  assign ready_line0 = line_ready && line_zero && !dec_bad;
  assign strobe_busy = strobe && in_line;
  assign start_line0 = strobe && !in_line && frame_strobe && ready_line0;
  assign realign     = strobe && !in_line && frame_strobe && !ready_line0 && !dec_idle;
  assign start_next  = strobe && !in_line && !frame_strobe && showing && line_count < shown_height;
  assign extra       = strobe && !in_line && !frame_strobe && showing && line_count >= shown_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line      <= 1'b0;
      showing      <= 1'b0;
      line_count   <= '0;
      shown_height <= '0;
      line_go      <= 1'b0;
      dec_flush    <= 1'b0;
      status_set   <= '0;
    end else begin
      line_go   <= start_line0 || start_next;
      dec_flush <= realign;

      if (start_line0) begin
        showing      <= 1'b1;
        line_count   <= 10'd1;
        shown_height <= frame_height;
      end else if (start_next) begin
        line_count <= line_count + 10'd1;
      end else if (realign || (strobe && frame_strobe && !in_line)) begin
        showing <= 1'b0;
      end

      if (start_line0 || start_next) begin
        in_line <= 1'b1;
      end else if (line_done || dec_flush) begin
        in_line <= 1'b0;
      end

      status_set                    <= '0;
      status_set[ST_STROBE_IN_LINE] <= strobe_busy;
      status_set[ST_REALIGN]        <= realign && !dec_bad;
      status_set[ST_EXTRA_LINE]     <= extra;
    end
  end

endmodule
