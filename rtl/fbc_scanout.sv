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
  logic [1:0] superseded;             // the next done of this buffer is stale
  logic [1:0] start_at;
  logic [1:0] done_at;
  logic [1:0] taken_at;
  logic       shown_valid;
  logic       shown_buf;
  logic       choose;
  logic       choice_ok;
  logic       choice_buf;

  // The choice reads the flags before this cycle's encoder clear.
  assign choice_ok  = complete[newest] || complete[!newest];
  assign choice_buf = complete[newest] ? newest : !newest;
  assign choose     = dec_idle && !rd_start && !dec_flush && cfg_dec_en && choice_ok;

  // A frame that starts in a buffer still draining an older complete frame
  // supersedes it, so the older done is dropped and never marks the buffer.
  assign start_at   = {enc_frame_start && enc_frame_buf, enc_frame_start && !enc_frame_buf};
  assign done_at    = {wr_frame_done && wr_frame_buf, wr_frame_done && !wr_frame_buf};
  assign taken_at   = done_at & ~superseded;

  assign disp_valid = choose || (shown_valid && !(dec_idle && !rd_start));
  assign disp_buf   = choose ? choice_buf : shown_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete    <= '0;
      newest      <= 1'b0;
      waiting     <= '0;
      superseded  <= '0;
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
        end else if (taken_at[b] || mark_pulse[b]) begin
          complete[b] <= 1'b1;
        end

        if (enc_frame_coded && enc_frame_buf == 1'(b)) begin
          waiting[b] <= 1'b1;
        end else if (start_at[b] || taken_at[b]) begin
          waiting[b] <= 1'b0;
        end

        if (start_at[b] && waiting[b] && !taken_at[b]) begin
          superseded[b] <= 1'b1;
        end else if (done_at[b]) begin
          superseded[b] <= 1'b0;
        end
      end
      if (mark_pulse[1]) begin
        newest <= 1'b1;
      end else if (mark_pulse[0]) begin
        newest <= 1'b0;
      end else if (taken_at != 2'b00) begin
        newest <= wr_frame_buf;
      end
    end
  end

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
