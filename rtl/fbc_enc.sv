// Encoder from the west pixel port to the two encoder rate buffers.
module fbc_enc
  import fbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // WEST PORT
  input  logic [23:0]       pix_in_data,
  input  logic              pix_in_valid,
  input  logic              pix_in_sof,
  input  logic              pix_in_eol,
  output logic              pix_in_ready,

  // PENDING CONFIGURATION
  input  logic [14:0][12:0] cfg_thr,
  input  logic [14:0][2:0]  cfg_step,
  input  logic [12:0]       cfg_rc_init,
  input  logic [9:0]        cfg_height,
  input  logic [23:0]       cfg_fb_base0,
  input  logic [23:0]       cfg_fb_base1,
  input  logic              cfg_enc_en,

  // FRAME BUFFERS
  input  logic              disp_valid,
  input  logic              disp_buf,
  input  logic [1:0]        buf_busy,         // a frame drains there, or a newer complete one waits
  output logic              enc_frame_start,
  output logic              enc_frame_coded,  // complete frame framed, buffer in enc_frame_buf
  output logic              enc_frame_buf,

  // RATE-BUFFER READ PORT
  input  logic [1:0]        rb_rd_en,
  input  logic [7:0]        rb_rd_addr0,
  input  logic [7:0]        rb_rd_addr1,
  output logic [31:0]       rb_rd_data0,
  output logic [31:0]       rb_rd_data1,

  // SLOT DESCRIPTORS
  output logic              desc_valid,
  output logic [12:0]       desc,          // {header first, frame complete after, slice, line[9:0]}
  input  logic              desc_pop,

  // ACTIVE CONFIGURATION FOR THE HEADER
  output logic [14:0][12:0] act_thr,
  output logic [14:0][2:0]  act_step,
  output logic [12:0]       act_rc_init,
  output logic [9:0]        act_height,
  output logic [23:0]       act_fb_base,
  output logic              act_buf,
  input  logic              hdr_busy,

  // STATUS
  output logic [15:0]       status_set
);

  // FRAMER
  logic        room;
  logic        header_owed;
  logic        frame_start;
  logic        frame_end;
  logic        line_admit;
  logic        frame_skip;
  logic        target_buf;
  logic        alternate_buf;
  logic        f_valid;
  logic [23:0] f_rgb;
  logic        f_slice;
  logic [8:0]  f_column;
  logic [1:0]  f_index;
  logic [7:0]  f_group;
  logic        f_first_line;
  logic [11:0] f_tag;
  logic [1:0]  line_rd_en;
  logic [8:0]  line_rd_addr;
  logic [5:0]  framing_status;
  logic        pixel_pending;

  fbc_enc_framer u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_in_data      (pix_in_data),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_ready     (pix_in_ready),
    .enable           (cfg_enc_en),
    .room             (room),
    .header_waiting   (header_owed || hdr_busy),
    .skip             (buf_busy[target_buf]),
    .height           (frame_start ? cfg_height : act_height),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .line_admit       (line_admit),
    .frame_skip       (frame_skip),
    .pixel_valid      (f_valid),
    .pixel_rgb        (f_rgb),
    .pixel_slice      (f_slice),
    .pixel_column     (f_column),
    .pixel_index      (f_index),
    .pixel_group      (f_group),
    .pixel_first_line (f_first_line),
    .pixel_tag        (f_tag),
    .line_rd_en       (line_rd_en),
    .line_rd_addr     (line_rd_addr),
    .status_pulse     (framing_status),
    .pixel_pending    (pixel_pending)
  );

  // ACTIVE CONFIGURATION
  // Loaded only at an accepted start of frame, through a clock gate.
  logic config_clk;

  // With nothing displayed, frames alternate between the buffers, so that
  // two frames in flight never share one.
  assign target_buf = disp_valid ? ~disp_buf : alternate_buf;

  fbc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_thr     <= '0;
      act_step    <= '0;
      act_rc_init <= '0;
      act_height  <= '0;
      act_fb_base <= '0;
      act_buf     <= 1'b0;
    end else begin
      act_thr     <= cfg_thr;
      act_step    <= cfg_step;
      act_rc_init <= cfg_rc_init;
      act_height  <= cfg_height;
      act_fb_base <= target_buf ? cfg_fb_base1 : cfg_fb_base0;
      act_buf     <= target_buf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_owed     <= 1'b0;
      alternate_buf   <= 1'b0;
      enc_frame_start <= 1'b0;
      enc_frame_coded <= 1'b0;
      enc_frame_buf   <= 1'b0;
      status_set      <= '0;
    end else begin
      enc_frame_start <= frame_start;
      enc_frame_coded <= frame_end;
      if (frame_start) begin
        enc_frame_buf <= target_buf;
        alternate_buf <= ~target_buf;
        header_owed   <= 1'b1;
      end else if (desc_pop && desc[12]) begin
        header_owed <= 1'b0;
      end
      status_set                <= {10'd0, framing_status};
      status_set[ST_FRAME_SKIP] <= frame_skip;
    end
  end

  // PIPELINE CLOCK GATE
  logic pipe_clk;
  logic pipe_busy;
  logic pipe_trail;
  logic group_busy;
  logic pack_busy;
  logic c_valid;
  logic a_valid;
  logic l_valid;
  logic rc_step_valid;

  // A line admission moves the reservations in its own cycle but is not a
  // register. The gate opens for every pixel that the framer could emit.
  assign pipe_busy = f_valid || c_valid || a_valid || l_valid || rc_step_valid || group_busy || pack_busy ||
                     pixel_pending || rb_rd_en != 2'b00 || desc_pop;

  // The group unit's predicted sizes load every cycle from registers behind
  // the gate, so the gate stays open one cycle after the last event. They
  // also leave their reset values at the first edge after reset, so the trail
  // is set by reset and clocked by clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_trail <= 1'b1;
    end else begin
      pipe_trail <= pipe_busy;
    end
  end

  fbc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_busy || pipe_trail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // COLOUR TRANSFORM
  logic [7:0]  luma;
  logic [8:0]  chroma_orange;
  logic [8:0]  chroma_green;

  fbc_rgb2ycocg u_rgb2ycocg (
    .rgb           (f_rgb),
    .luma          (luma),
    .chroma_orange (chroma_orange),
    .chroma_green  (chroma_green)
  );

  logic [2:0][8:0] c_sample;
  logic            c_slice;
  logic [8:0]      c_column;
  logic [1:0]      c_index;
  logic [7:0]      c_group;
  logic            c_first_line;
  logic [11:0]     c_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid      <= 1'b0;
      c_sample     <= '0;
      c_slice      <= 1'b0;
      c_column     <= '0;
      c_index      <= '0;
      c_group      <= '0;
      c_first_line <= 1'b0;
      c_tag        <= '0;
    end else begin
      c_valid <= f_valid;
      if (f_valid) begin
        c_sample     <= {chroma_green, chroma_orange, {1'b0, luma}};
        c_slice      <= f_slice;
        c_column     <= f_column;
        c_index      <= f_index;
        c_group      <= f_group;
        c_first_line <= f_first_line;
        c_tag        <= f_tag;
      end
    end
  end

  // LINE BUFFERS
  logic [1:0]  line_wr_en;
  logic [8:0]  line_wr_addr;
  logic [31:0] line_wr_data;
  logic [31:0] line_rd_data0;
  logic [31:0] line_rd_data1;

  fbc_sram_512x32 u_line_s0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (line_wr_en[0]),
    .wr_addr     (line_wr_addr),
    .wr_data     (line_wr_data),
    .rd_en       (line_rd_en[0]),
    .rd_addr     (line_rd_addr),
    .rd_data     (line_rd_data0)
  );

  fbc_sram_512x32 u_line_s1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (line_wr_en[1]),
    .wr_addr     (line_wr_addr),
    .wr_data     (line_wr_data),
    .rd_en       (line_rd_en[1]),
    .rd_addr     (line_rd_addr),
    .rd_data     (line_rd_data1)
  );

  // ALIGNMENT WITH THE ABOVE SAMPLES
  logic [2:0][8:0] a_sample;
  logic            a_slice;
  logic [1:0]      a_index;
  logic [7:0]      a_group;
  logic            a_first_line;
  logic [11:0]     a_tag;
  logic            a_first_column;
  logic            a_last_column;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid        <= 1'b0;
      a_sample       <= '0;
      a_slice        <= 1'b0;
      a_index        <= '0;
      a_group        <= '0;
      a_first_line   <= 1'b0;
      a_tag          <= '0;
      a_first_column <= 1'b0;
      a_last_column  <= 1'b0;
    end else begin
      a_valid <= c_valid;
      if (c_valid) begin
        a_sample       <= c_sample;
        a_slice        <= c_slice;
        a_index        <= c_index;
        a_group        <= c_group;
        a_first_line   <= c_first_line;
        a_tag          <= c_tag;
        a_first_column <= c_column == 9'd0;
        a_last_column  <= c_column == 9'(SLICE_PIXELS - 1);
      end
    end
  end

  logic [31:0]      above_word;
  logic [31:0]      other_word;
  logic [2:0][8:0]  above_first;      // column 0 of the next slice line, prefetched
  logic [2:0][8:0]  above_current;
  logic [2:0][8:0]  above_previous;

  logic [2:0][8:0]  window_left;
  logic [2:0][8:0]  window_centre;
  logic [2:0][8:0]  window_right;
  logic [2:0][9:0]  window_delta;     // f(i) - A[i]
  logic [2:0][7:0]  window_over;      // bit e set when f(i) - A[i] > h at step e
  logic [2:0][7:0]  window_under;     // bit e set when f(i) - A[i] < -h at step e

  assign above_word = a_slice ? line_rd_data1 : line_rd_data0;
  assign other_word = a_slice ? line_rd_data0 : line_rd_data1;

  // The clamp flags for every step are compared here on the sum before its
  // shift, so the loop only selects them by the step that has just arrived.
  always_comb begin
    logic [2:0][8:0]    fetched;
    logic signed [11:0] smooth_total;   // A[i-1] + A[i+1] - 2A[i] + 2
    fetched = {above_word[25:17], above_word[16:8], {1'b0, above_word[7:0]}};
    for (int c = 0; c < 3; c++) begin
      if (a_first_column) begin
        window_left[c]   = above_first[c];
        window_centre[c] = above_first[c];
        window_right[c]  = fetched[c];
      end else begin
        window_left[c]   = above_previous[c];
        window_centre[c] = above_current[c];
        window_right[c]  = a_last_column ? above_current[c] : fetched[c];
      end
      smooth_total    = $signed({3'b000, window_left[c]}) + $signed({3'b000, window_right[c]})
                        - $signed({2'b00, window_centre[c], 1'b0}) + 12'sd2;
      window_delta[c] = 10'(smooth_total >>> 2);
      for (int e = 0; e < 8; e++) begin
        window_over[c][e]  = int'(smooth_total) >= 4 * (((1 << e) >> 1) + 1);
        window_under[c][e] = int'(smooth_total) < -4 * ((1 << e) >> 1);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_first    <= '0;
      above_current  <= '0;
      above_previous <= '0;
    end else if (a_valid) begin
      above_previous <= window_centre;
      above_current  <= window_right;
      if (a_last_column) begin
        above_first <= {other_word[25:17], other_word[16:8], {1'b0, other_word[7:0]}};
      end
    end
  end

  // LOOP STAGE REGISTERS
  logic [2:0][8:0]  l_sample;
  logic [2:0][8:0]  l_above;
  logic [2:0][8:0]  l_above_left;
  logic [2:0][9:0]  l_delta;
  logic [2:0][9:0]  l_delta_left;
  logic [2:0][7:0]  l_over;
  logic [2:0][7:0]  l_over_left;
  logic [2:0][7:0]  l_under;
  logic [2:0][7:0]  l_under_left;
  logic             l_slice;
  logic             l_first_column;
  logic [1:0]       l_index;
  logic [7:0]       l_group;
  logic             l_first_line;
  logic [11:0]      l_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid        <= 1'b0;
      l_sample       <= '0;
      l_above        <= '0;
      l_above_left   <= '0;
      l_delta        <= '0;
      l_delta_left   <= '0;
      l_over         <= '0;
      l_over_left    <= '0;
      l_under        <= '0;
      l_under_left   <= '0;
      l_slice        <= 1'b0;
      l_first_column <= 1'b0;
      l_index        <= '0;
      l_group        <= '0;
      l_first_line   <= 1'b0;
      l_tag          <= '0;
    end else begin
      l_valid <= a_valid;
      if (a_valid) begin
        l_sample       <= a_sample;
        l_above        <= window_centre;
        l_above_left   <= window_left;
        l_delta        <= window_delta;
        l_delta_left   <= l_delta;
        l_over         <= window_over;
        l_over_left    <= l_over;
        l_under        <= window_under;
        l_under_left   <= l_under;
        l_slice        <= a_slice;
        l_first_column <= a_first_column;
        l_index        <= a_index;
        l_group        <= a_group;
        l_first_line   <= a_first_line;
        l_tag          <= a_tag;
      end
    end
  end

  // RATE CONTROL AND STEP QUEUE
  logic [2:0] rc_step;
  logic       group_done;
  logic [6:0] group_bits;

  fbc_rc u_rc (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .cfg_thr     (act_thr),
    .cfg_step    (act_step),
    .cfg_rc_init (act_rc_init),
    .line_start  (a_valid && a_first_column),
    .group_done  (group_done),
    .group_bits  (group_bits),
    .step_valid  (rc_step_valid),
    .step        (rc_step)
  );

  // The step of a group can arrive in the cycle its first pixel enters the
  // loop, so the queue is bypassed when it is empty. Which source the next
  // loop pixel takes is registered a cycle ahead, so that only a 2:1 select
  // stands between the rate control's step register and the loop. The
  // group's step is taken from that select at its first pixel.
  logic [1:0][2:0] step_queue;
  logic [1:0]      step_count;
  logic            step_take;
  logic [2:0]      group_step;
  logic [1:0][2:0] queue_next;
  logic [1:0]      count_next;
  logic [2:0]      group_step_next;
  logic [1:0]      index_next;
  logic            step_bypass;      // loop pixel takes rc_step
  logic [2:0]      step_held;        // loop pixel's step otherwise
  logic [2:0]      pixel_step;

  assign step_take  = l_valid && l_index == 2'd0;
  assign index_next = a_valid ? a_index : l_index;
  assign pixel_step = step_bypass ? rc_step : step_held;

  always_comb begin
    queue_next      = step_queue;
    count_next      = step_count;
    group_step_next = step_take ? pixel_step : group_step;
    case ({rc_step_valid, step_take})
      2'b10: begin
        queue_next[step_count[0]] = rc_step;
        count_next                = step_count + 2'd1;
      end
      2'b01: begin
        queue_next[0] = step_queue[1];
        count_next    = step_count - 2'd1;
      end
      2'b11: begin
        if (step_count == 2'd1) begin
          queue_next[0] = rc_step;
        end else if (step_count == 2'd2) begin
          queue_next[0] = step_queue[1];
          queue_next[1] = rc_step;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_queue  <= '0;
      step_count  <= '0;
      group_step  <= '0;
      step_bypass <= 1'b1;
      step_held   <= '0;
    end else begin
      step_queue  <= queue_next;
      step_count  <= count_next;
      group_step  <= group_step_next;
      step_bypass <= index_next == 2'd0 && count_next == 2'd0;
      step_held   <= (index_next == 2'd0) ? queue_next[0] : group_step_next;
    end
  end

  // PREDICTION LOOPS
  logic [2:0]       left_midpoint;
  logic [2:0][8:0]  recon_normal;
  logic [2:0][8:0]  recon_midpoint;
  logic [2:0][10:0] residual;
  logic [2:0][9:0]  residual_midpoint;

  fbc_enc_predict #(.BITS(8), .MIDPOINT(128)) u_predict_y (
    .clk               (pipe_clk),
    .rst_n             (rst_n),
    .valid             (l_valid),
    .first_line        (l_first_line),
    .first_column      (l_first_column),
    .group_first       (l_index == 2'd0),
    .left_midpoint     (left_midpoint[0]),
    .step              (pixel_step),
    .sample            (l_sample[0][7:0]),
    .above             (l_above[0][7:0]),
    .above_left        (l_above_left[0][7:0]),
    .smooth_delta      (l_delta[0][8:0]),
    .smooth_delta_left (l_delta_left[0][8:0]),
    .clamp_over        (l_over[0]),
    .clamp_over_left   (l_over_left[0]),
    .clamp_under       (l_under[0]),
    .clamp_under_left  (l_under_left[0]),
    .recon_normal      (recon_normal[0][7:0]),
    .recon_midpoint    (recon_midpoint[0][7:0]),
    .residual          (residual[0]),
    .residual_midpoint (residual_midpoint[0])
  );

  assign recon_normal[0][8]   = 1'b0;
  assign recon_midpoint[0][8] = 1'b0;

  fbc_enc_predict #(.BITS(9), .MIDPOINT(256)) u_predict_co (
    .clk               (pipe_clk),
    .rst_n             (rst_n),
    .valid             (l_valid),
    .first_line        (l_first_line),
    .first_column      (l_first_column),
    .group_first       (l_index == 2'd0),
    .left_midpoint     (left_midpoint[1]),
    .step              (pixel_step),
    .sample            (l_sample[1]),
    .above             (l_above[1]),
    .above_left        (l_above_left[1]),
    .smooth_delta      (l_delta[1]),
    .smooth_delta_left (l_delta_left[1]),
    .clamp_over        (l_over[1]),
    .clamp_over_left   (l_over_left[1]),
    .clamp_under       (l_under[1]),
    .clamp_under_left  (l_under_left[1]),
    .recon_normal      (recon_normal[1]),
    .recon_midpoint    (recon_midpoint[1]),
    .residual          (residual[1]),
    .residual_midpoint (residual_midpoint[1])
  );

  fbc_enc_predict #(.BITS(9), .MIDPOINT(256)) u_predict_cg (
    .clk               (pipe_clk),
    .rst_n             (rst_n),
    .valid             (l_valid),
    .first_line        (l_first_line),
    .first_column      (l_first_column),
    .group_first       (l_index == 2'd0),
    .left_midpoint     (left_midpoint[2]),
    .step              (pixel_step),
    .sample            (l_sample[2]),
    .above             (l_above[2]),
    .above_left        (l_above_left[2]),
    .smooth_delta      (l_delta[2]),
    .smooth_delta_left (l_delta_left[2]),
    .clamp_over        (l_over[2]),
    .clamp_over_left   (l_over_left[2]),
    .clamp_under       (l_under[2]),
    .clamp_under_left  (l_under_left[2]),
    .recon_normal      (recon_normal[2]),
    .recon_midpoint    (recon_midpoint[2]),
    .residual          (residual[2]),
    .residual_midpoint (residual_midpoint[2])
  );

  // GROUP ASSEMBLY
  logic        comp_valid;
  logic [31:0] comp_code;
  logic [5:0]  comp_length;
  logic        comp_last;
  logic        comp_slice;
  logic [11:0] comp_tag;

  fbc_enc_group u_group (
    .clk               (pipe_clk),
    .rst_n             (rst_n),
    .pixel_valid       (l_valid),
    .pixel_index       (l_index),
    .pixel_group       (l_group),
    .pixel_slice       (l_slice),
    .pixel_tag         (l_tag),
    .group_step        (group_step),
    .recon_normal      (recon_normal),
    .recon_midpoint    (recon_midpoint),
    .residual          (residual),
    .residual_midpoint (residual_midpoint),
    .left_midpoint     (left_midpoint),
    .group_done        (group_done),
    .group_bits        (group_bits),
    .comp_valid        (comp_valid),
    .comp_code         (comp_code),
    .comp_length       (comp_length),
    .comp_last         (comp_last),
    .comp_slice        (comp_slice),
    .comp_tag          (comp_tag),
    .line_wr_en        (line_wr_en),
    .line_wr_addr      (line_wr_addr),
    .line_wr_data      (line_wr_data),
    .busy              (group_busy)
  );

  // PACKER
  logic [1:0]       pack_wr_en;
  logic [1:0][31:0] pack_wr_data;
  logic [1:0]       slot_done;

  fbc_packer u_packer (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .comp_valid  (comp_valid),
    .comp_code   (comp_code),
    .comp_length (comp_length),
    .comp_last   (comp_last),
    .comp_slice  (comp_slice),
    .wr_en       (pack_wr_en),
    .wr_data     (pack_wr_data),
    .slot_done   (slot_done),
    .busy        (pack_busy)
  );

  // RATE BUFFERS
  logic [1:0]       rb_wr_en;
  logic [1:0][7:0]  rb_wr_addr;
  logic [1:0][31:0] rb_wr_data;

  fbc_enc_ratebuf u_ratebuf (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .wr_en      (pack_wr_en),
    .wr_data    (pack_wr_data),
    .slot_done  (slot_done),
    .comp_valid (comp_valid),
    .comp_last  (comp_last),
    .comp_slice (comp_slice),
    .comp_tag   (comp_tag),
    .rb_wr_en   (rb_wr_en),
    .rb_wr_addr (rb_wr_addr),
    .rb_wr_data (rb_wr_data),
    .line_admit (line_admit),
    .rb_rd_en   (rb_rd_en),
    .room       (room),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_pop   (desc_pop)
  );

  fbc_sram_256x32 u_rate_s0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (rb_wr_en[0]),
    .wr_addr     (rb_wr_addr[0]),
    .wr_data     (rb_wr_data[0]),
    .rd_en       (rb_rd_en[0]),
    .rd_addr     (rb_rd_addr0),
    .rd_data     (rb_rd_data0)
  );

  fbc_sram_256x32 u_rate_s1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_en       (rb_wr_en[1]),
    .wr_addr     (rb_wr_addr[1]),
    .wr_data     (rb_wr_data[1]),
    .rd_en       (rb_rd_en[1]),
    .rd_addr     (rb_rd_addr1),
    .rd_data     (rb_rd_data1)
  );

endmodule
