// Decoder dequantization, prediction and reconstruction with the line-buffer streams.
module fbc_dec_recon
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // parsed groups
  input  logic        group_valid,
  input  logic [86:0] group_data,
  input  logic        group_full,
  output logic        group_pop,

  // frame and line control
  input  logic [9:0]  frame_height,
  input  logic        line_go,
  output logic        line_ready,
  output logic        line_zero,
  output logic        line_done,
  output logic        stall_event,

  // line buffers
  output logic [1:0]  lb_wr_en,
  output logic [8:0]  lb_wr_addr,
  output logic [31:0] lb_wr_data,
  output logic [1:0]  lb_rd_en,
  output logic [8:0]  lb_rd_addr,
  input  logic [31:0] lb_rd_data0,
  input  logic [31:0] lb_rd_data1,

  // reconstructed pixel
  output logic        pixel_valid,
  output logic [7:0]  pixel_luma,
  output logic [8:0]  pixel_orange,
  output logic [8:0]  pixel_green,

  output logic        busy
);

  localparam int QUEUE = 8;

  // COMPONENT HELPERS
  function automatic int comp_bits(input int comp);
    return comp == 0 ? 8 : 9;
  endfunction

  function automatic logic [8:0] clamp_comp(input int comp, input logic signed [12:0] value);
    logic signed [12:0] top;
    top = comp == 0 ? 13'sd255 : 13'sd511;
    if (value < 0) begin
      return 9'd0;
    end else if (value > top) begin
      return 9'(top);
    end else begin
      return value[8:0];
    end
  endfunction

  function automatic logic [8:0] sample_comp(input int comp, input logic [31:0] word);
    case (comp)
      0:       return {1'b0, word[7:0]};
      1:       return word[16:8];
      default: return word[25:17];
    endcase
  endfunction

  // ABOVE QUEUE AND READS
  logic [31:0] above_queue [QUEUE];
  logic [2:0]  above_head;
  logic [2:0]  above_tail;
  logic [3:0]  above_count;
  logic [9:0]  read_position;
  logic        read_on;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        rd_slice_q;
  logic        macro_valid;
  logic        macro_slice;
  logic        capture_valid;
  logic        capture_slice;
  logic [3:0]  in_flight;
  logic        read_issue;
  logic        read_slice;
  logic [8:0]  read_addr;
  logic [1:0]  above_pop;

  assign in_flight  = {3'd0, rd_en_q} + {3'd0, macro_valid} + {3'd0, capture_valid};
  assign read_slice = read_position >= 10'(SLICE_PIXELS);
  assign read_addr  = read_slice ? 9'(read_position - 10'(SLICE_PIXELS)) : read_position[8:0];
  assign read_issue = read_on && read_position < 10'(LINE_PIXELS)
                      && above_count + in_flight < 4'(QUEUE);

  // FEEDER STATE
  logic [9:0]  feed_line;
  logic [9:0]  feed_height;
  logic [8:0]  feed_column;
  logic        feed_slice;
  logic [1:0]  feed_phase;
  logic [8:0]  above_prev [3];
  logic [8:0]  above_here [3];

  logic        feed_line0;
  logic        feed_first;
  logic        feed_last_slice;
  logic        above_ok;
  logic        feed_ok;
  logic        feed_load;
  logic [8:0]  above_left [3];
  logic [8:0]  above_mid [3];
  logic [8:0]  above_right [3];
  logic [31:0] queue_first;
  logic [31:0] queue_second;

  assign feed_line0      = feed_line == 10'd0;
  assign feed_first      = feed_column == 9'd0;
  assign feed_last_slice = feed_column == 9'(SLICE_PIXELS - 1);
  assign queue_first     = above_queue[above_head];
  assign queue_second    = above_queue[above_head + 3'd1];
  assign above_ok        = feed_line0 || feed_last_slice
                           || (feed_first ? above_count >= 4'd2 : above_count >= 4'd1);
  assign feed_ok         = group_valid && above_ok;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (feed_first) begin
        above_left[c]  = sample_comp(c, queue_first);
        above_mid[c]   = sample_comp(c, queue_first);
        above_right[c] = sample_comp(c, queue_second);
      end else if (feed_last_slice) begin
        above_left[c]  = above_prev[c];
        above_mid[c]   = above_here[c];
        above_right[c] = above_here[c];
      end else begin
        above_left[c]  = above_prev[c];
        above_mid[c]   = above_here[c];
        above_right[c] = sample_comp(c, queue_first);
      end
    end
  end

  assign above_pop = (!feed_load || feed_line0 || feed_last_slice) ? 2'd0 :
                     feed_first ? 2'd2 : 2'd1;

  // STAGE 1: SMOOTHING
  logic               s1_valid;
  logic               s1_first;
  logic               s1_line0;
  logic               s1_slice;
  logic               s1_end;
  logic [8:0]         s1_column;
  logic [2:0]         s1_step;
  logic [2:0]         s1_mid;
  logic [2:0][8:0]    s1_residual;
  logic [2:0][8:0]    s1_above;
  logic [2:0][8:0]    s1_above_prev;
  logic [2:0][9:0]    s1_delta;
  logic [2:0][9:0]    s1_delta_prev;

  // STAGE 2: BLEND
  logic               s2_valid;
  logic               s2_first;
  logic               s2_line0;
  logic               s2_slice;
  logic               s2_end;
  logic [8:0]         s2_column;
  logic [2:0]         s2_mid;
  logic [2:0][8:0]    s2_b;
  logic [2:0][8:0]    s2_c;
  logic [2:0][12:0]   s2_q;
  logic [2:0][8:0]    s2_mid_value;

  // STAGE 3: LOOP OPERANDS
  logic               s3_valid;
  logic               s3_first;
  logic               s3_line0;
  logic               s3_slice;
  logic               s3_end;
  logic [8:0]         s3_column;
  logic [2:0]         s3_mid;
  logic [2:0][8:0]    s3_b;
  logic [2:0][8:0]    s3_c;
  logic [2:0][8:0]    s3_bq;
  logic [2:0][12:0]   s3_q;
  logic [2:0][12:0]   s3_k;
  logic [2:0]         s3_c_ge_b;
  logic [2:0]         s3_c_le_b;
  logic [2:0][8:0]    s3_mid_value;

  logic line_active;
  logic advance3;
  logic advance2;
  logic advance1;

  assign advance3  = s3_valid && (line_active || line_go);
  assign advance2  = s2_valid && (!s3_valid || advance3);
  assign advance1  = s1_valid && (!s2_valid || advance2);
  assign feed_load = feed_ok && (!s1_valid || advance1);
  assign group_pop = feed_load && feed_phase == 2'd2;

  // stage 1 inputs
  logic [2:0][9:0] delta_in;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [10:0] sum;
      sum         = {2'b00, above_left[c]} + {1'b0, above_mid[c], 1'b0} + {2'b00, above_right[c]} + 11'd2;
      delta_in[c] = $signed({1'b0, sum[10:2]}) - $signed({1'b0, above_mid[c]});
    end
  end

  // stage 2 inputs
  logic [2:0][8:0]         b_in;
  logic [2:0][8:0]         c_in;
  logic [2:0][12:0]        q_in;
  logic [2:0][8:0]         mid_in;

  always_comb begin
    logic signed [9:0] half;
    half = 10'sd1 <<< s1_step;
    half = half >>> 1;
    for (int c = 0; c < 3; c++) begin
      logic signed [9:0]  limited;
      logic signed [9:0]  limited_prev;
      logic signed [12:0] residual;
      logic signed [12:0] midpoint;
      limited      = $signed(s1_delta[c]) > half ? half :
                     $signed(s1_delta[c]) < -half ? -half : $signed(s1_delta[c]);
      limited_prev = $signed(s1_delta_prev[c]) > half ? half :
                     $signed(s1_delta_prev[c]) < -half ? -half : $signed(s1_delta_prev[c]);
      midpoint     = c == 0 ? 13'sd128 : 13'sd256;
      residual     = 13'($signed(s1_residual[c])) <<< s1_step;
      q_in[c]      = residual;
      if (s1_line0 && s1_first) begin
        b_in[c] = 9'(midpoint);
      end else begin
        b_in[c] = 9'($signed({1'b0, s1_above[c]}) + limited);
      end
      c_in[c]   = 9'($signed({1'b0, s1_above_prev[c]}) + limited_prev);
      mid_in[c] = 9'(midpoint + residual + 13'(half));
    end
  end

  // stage 3 inputs
  logic [2:0][8:0]         bq_in;
  logic [2:0][12:0]        k_in;
  logic [2:0]              c_ge_b_in;
  logic [2:0]              c_le_b_in;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      bq_in[c]     = clamp_comp(c, $signed({4'd0, s2_b[c]}) + $signed(s2_q[c]));
      k_in[c]      = $signed({4'd0, s2_b[c]}) - $signed({4'd0, s2_c[c]}) + $signed(s2_q[c]);
      c_ge_b_in[c] = s2_c[c] >= s2_b[c];
      c_le_b_in[c] = s2_c[c] <= s2_b[c];
    end
  end

  // LOOP
  // Only the two adds with the left sample, the compares against it and the
  // final select sit between the reconstruction flops and themselves.
  logic [2:0][8:0] recon;
  logic [2:0][8:0] recon_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0] aq;
      logic [8:0] ak;
      logic       c_ge_a;
      logic       c_le_a;
      logic       a_le_b;
      aq     = clamp_comp(c, $signed({4'd0, recon[c]}) + $signed(s3_q[c]));
      ak     = clamp_comp(c, $signed({4'd0, recon[c]}) + $signed(s3_k[c]));
      c_ge_a = s3_c[c] >= recon[c];
      c_le_a = s3_c[c] <= recon[c];
      a_le_b = recon[c] <= s3_b[c];
      if (s3_mid[c]) begin
        recon_next[c] = s3_mid_value[c];
      end else if (s3_first) begin
        recon_next[c] = s3_bq[c];
      end else if (s3_line0) begin
        recon_next[c] = aq;
      end else if (c_ge_a && s3_c_ge_b[c]) begin
        recon_next[c] = a_le_b ? aq : s3_bq[c];
      end else if (c_le_a && s3_c_le_b[c]) begin
        recon_next[c] = a_le_b ? s3_bq[c] : aq;
      end else begin
        recon_next[c] = ak;
      end
    end
  end

  // PIPELINE REGISTERS
  logic       write_pending;
  logic       write_slice;
  logic [8:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      line_active   <= 1'b0;
      pixel_valid   <= 1'b0;
      write_pending <= 1'b0;
      write_slice   <= 1'b0;
      write_addr    <= '0;
      line_done     <= 1'b0;
      stall_event   <= 1'b0;
      recon         <= '0;
    end else if (flush) begin
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      line_active   <= 1'b0;
      pixel_valid   <= 1'b0;
      write_pending <= 1'b0;
      line_done     <= 1'b0;
      stall_event   <= 1'b0;
    end else begin
      if (feed_load) begin
        s1_valid <= 1'b1;
      end else if (advance1) begin
        s1_valid <= 1'b0;
      end
      if (advance1) begin
        s2_valid <= 1'b1;
      end else if (advance2) begin
        s2_valid <= 1'b0;
      end
      if (advance2) begin
        s3_valid <= 1'b1;
      end else if (advance3) begin
        s3_valid <= 1'b0;
      end

      if (line_go) begin
        line_active <= 1'b1;
      end else if (advance3 && s3_end) begin
        line_active <= 1'b0;
      end

      if (advance3) begin
        recon <= recon_next;
      end
      pixel_valid   <= advance3;
      write_pending <= advance3;
      write_slice   <= s3_slice;
      write_addr    <= s3_column;
      line_done     <= advance3 && s3_end;
      stall_event   <= line_active && !s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_load) begin
      s1_first      <= feed_first;
      s1_line0      <= feed_line0;
      s1_slice      <= feed_slice;
      s1_end        <= feed_slice && feed_last_slice;
      s1_column     <= feed_column;
      s1_step       <= group_data[86:84];
      for (int c = 0; c < 3; c++) begin
        s1_mid[c]        <= group_data[28*c + 27];
        // feed_phase wraps before 3, and reading 3 as 2 keeps the select inside the group
        case (feed_phase)
          2'd0: begin
            s1_residual[c] <= group_data[28*c +: 9];
          end
          2'd1: begin
            s1_residual[c] <= group_data[28*c + 9 +: 9];
          end
          default: begin
            s1_residual[c] <= group_data[28*c + 18 +: 9];
          end
        endcase
        s1_above[c]      <= above_mid[c];
        s1_above_prev[c] <= s1_above[c];
        s1_delta[c]      <= delta_in[c];
        s1_delta_prev[c] <= s1_delta[c];
      end
    end
    if (advance1) begin
      s2_first     <= s1_first;
      s2_line0     <= s1_line0;
      s2_slice     <= s1_slice;
      s2_end       <= s1_end;
      s2_column    <= s1_column;
      s2_mid       <= s1_mid;
      s2_b         <= b_in;
      s2_c         <= c_in;
      s2_q         <= q_in;
      s2_mid_value <= mid_in;
    end
    if (advance2) begin
      s3_first     <= s2_first;
      s3_line0     <= s2_line0;
      s3_slice     <= s2_slice;
      s3_end       <= s2_end;
      s3_column    <= s2_column;
      s3_mid       <= s2_mid;
      s3_b         <= s2_b;
      s3_c         <= s2_c;
      s3_bq        <= bq_in;
      s3_q         <= s2_q;
      s3_k         <= k_in;
      s3_c_ge_b    <= c_ge_b_in;
      s3_c_le_b    <= c_le_b_in;
      s3_mid_value <= s2_mid_value;
    end
  end

  // FEEDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_line   <= '0;
      feed_height <= '0;
      feed_column <= '0;
      feed_slice  <= 1'b0;
      feed_phase  <= '0;
      for (int c = 0; c < 3; c++) begin
        above_prev[c] <= '0;
        above_here[c] <= '0;
      end
    end else if (flush) begin
      feed_line   <= '0;
      feed_column <= '0;
      feed_slice  <= 1'b0;
      feed_phase  <= '0;
    end else if (feed_load) begin
      for (int c = 0; c < 3; c++) begin
        above_prev[c] <= above_mid[c];
        above_here[c] <= above_right[c];
      end
      if (feed_line0 && feed_first && !feed_slice) begin
        feed_height <= frame_height;
      end
      feed_phase <= feed_phase == 2'd2 ? 2'd0 : feed_phase + 2'd1;
      if (feed_last_slice) begin
        feed_column <= '0;
        feed_slice  <= !feed_slice;
        if (feed_slice) begin
          if (feed_line + 10'd1 == feed_height) begin
            feed_line <= '0;
          end else begin
            feed_line <= feed_line + 10'd1;
          end
        end
      end else begin
        feed_column <= feed_column + 9'd1;
      end
    end
  end

  // ABOVE READ STREAM
  // Reads follow the feeder's own line, so a sample is read only after the
  // previous line wrote it.
  logic line_end_load;
  assign line_end_load = feed_load && feed_slice && feed_last_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on       <= 1'b0;
      read_position <= '0;
      rd_en_q       <= 1'b0;
      rd_addr_q     <= '0;
      rd_slice_q    <= 1'b0;
      macro_valid   <= 1'b0;
      macro_slice   <= 1'b0;
      capture_valid <= 1'b0;
      capture_slice <= 1'b0;
      above_head    <= '0;
      above_tail    <= '0;
      above_count   <= '0;
    end else if (flush) begin
      read_on       <= 1'b0;
      read_position <= '0;
      rd_en_q       <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
      above_head    <= '0;
      above_tail    <= '0;
      above_count   <= '0;
    end else begin
      if (line_end_load) begin
        read_on       <= !(feed_line + 10'd1 == feed_height);
        read_position <= '0;
      end else if (read_issue) begin
        read_position <= read_position + 10'd1;
      end
      rd_en_q       <= read_issue && !line_end_load;
      rd_addr_q     <= read_addr;
      rd_slice_q    <= read_slice;
      macro_valid   <= rd_en_q;
      macro_slice   <= rd_slice_q;
      capture_valid <= macro_valid;
      capture_slice <= macro_slice;
      if (capture_valid) begin
        above_tail <= above_tail + 3'd1;
      end
      above_head  <= above_head + 3'(above_pop);
      above_count <= above_count + {3'd0, capture_valid} - {2'd0, above_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      above_queue[above_tail] <= capture_slice ? lb_rd_data1 : lb_rd_data0;
    end
  end

  assign lb_rd_en   = {rd_en_q && rd_slice_q, rd_en_q && !rd_slice_q};
  assign lb_rd_addr = rd_addr_q;

  // LINE-BUFFER WRITE
  assign lb_wr_en   = {write_pending && write_slice, write_pending && !write_slice};
  assign lb_wr_addr = write_addr;
  assign lb_wr_data = {6'd0, recon[2], recon[1], recon[0][7:0]};

  // OUTPUT
  assign pixel_luma   = recon[0][7:0];
  assign pixel_orange = recon[1];
  assign pixel_green  = recon[2];

  assign line_ready = s3_valid && s3_first && !s3_slice && group_full;
  assign line_zero  = s3_line0;

  // WORK
  // A stage that waits for the one after it moves only when that one does, so
  // only a stage with free room after it, or the line itself, marks work.
  assign busy = line_active || pixel_valid || write_pending || line_done || stall_event
                || (feed_ok && !s1_valid) || (s1_valid && !s2_valid) || (s2_valid && !s3_valid)
                || read_issue || rd_en_q || macro_valid || capture_valid;

endmodule
