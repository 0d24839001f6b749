// Frame-memory writer that drains the encoder rate buffers into header and slot beats.
module fbc_fm_wr
  import fbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // NORTH WRITE PORT
  output logic [23:0]       fm_wr_addr,
  output logic [63:0]       fm_wr_data,
  output logic              fm_wr_valid,
  input  logic              fm_wr_ready,

  // RATE-BUFFER READ PORT
  output logic [1:0]        rb_rd_en,
  output logic [7:0]        rb_rd_addr0,
  output logic [7:0]        rb_rd_addr1,
  input  logic [31:0]       rb_rd_data0,
  input  logic [31:0]       rb_rd_data1,

  // SLOT DESCRIPTORS
  input  logic              desc_valid,
  input  logic [12:0]       desc,          // {header first, frame complete after, slice, line[9:0]}
  output logic              desc_pop,

  // ACTIVE CONFIGURATION FOR THE HEADER
  input  logic [14:0][12:0] act_thr,
  input  logic [14:0][2:0]  act_step,
  input  logic [12:0]       act_rc_init,
  input  logic [9:0]        act_height,
  input  logic [23:0]       act_fb_base,
  input  logic              act_buf,
  output logic              hdr_busy,

  // FRAME COMPLETION
  output logic              wr_frame_done,
  output logic              wr_frame_buf
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    SLOT
  } phase_t;

  localparam int FIFO_DEPTH = 4;

  phase_t      phase;
  logic [2:0]  header_beat;
  logic [5:0]  slot_beat;
  logic [23:0] frame_base;
  logic [23:0] beat_addr;
  logic        slot_slice;
  logic        slot_complete;
  logic [6:0]  words_to_read;

  logic [10:0] slot_index;
  logic [3:0]  addr_count;        // slot address step, 0 once the address is ready
  logic        addr_carry;
  logic [5:0]  span_part;         // six bits of the slot span for this step
  logic [15:0] beat_high_up;      // beat_addr[23:8] + 1

  logic        out_last_header;   // output register holds the last header beat
  logic        out_frame_end;     // output register holds the last beat of a complete frame
  logic        frame_buf;         // buffer of the frame being read out
  logic        out_frame_buf;     // buffer of the beat in the output register

  // HEADER BEATS
  function automatic logic [31:0] header_word(input int w);
    logic [15:0] entry_low;
    logic [15:0] entry_high;
    header_word = '0;
    if (w == 0) begin
      header_word = {HEADER_MAGIC, 6'd0, act_height};
    end else if (w == 1) begin
      header_word = {19'd0, act_rc_init};
    end else if (w < 10) begin
      entry_low   = {act_step[2 * (w - 2)], act_thr[2 * (w - 2)]};
      entry_high  = (w == 9) ? 16'd0 : {act_step[2 * (w - 2) + 1], act_thr[2 * (w - 2) + 1]};
      header_word = {entry_high, entry_low};
    end
  endfunction

  logic [63:0] header_data;

  always_comb begin
    header_data = '0;
    for (int k = 0; k < HEADER_BEATS; k++) begin
      if (header_beat == 3'(k)) begin
        header_data = {header_word(2 * k), header_word(2 * k + 1)};
      end
    end
  end

  // WORD FIFO
  // Reads return two cycles after the read enable, so reads are issued only
  // while the FIFO has room for every word already on its way.
  logic [FIFO_DEPTH-1:0][31:0] fifo;
  logic [2:0]                  fifo_count;
  logic                        read_issue;
  logic                        read_enable;
  logic                        read_slice;
  logic [1:0]                  read_pending;
  logic [2:0]                  read_flight;
  logic [1:0][7:0]             read_pointer;
  logic [31:0]                 return_word;
  logic                        load_slot_beat;
  logic                        load_header_beat;

  assign return_word = read_slice ? rb_rd_data1 : rb_rd_data0;
  assign read_flight = {2'd0, read_enable} + {2'd0, read_pending[0]} + {2'd0, read_pending[1]};
  assign read_issue  = phase != IDLE && words_to_read != 7'd0 &&
                       fifo_count + read_flight < 3'(FIFO_DEPTH);

  // A beat is formed whenever the held register is free, so that ready
  // steers only the output and held registers.
  logic held_valid;

  assign load_header_beat = !held_valid && phase == HEADER;
  assign load_slot_beat   = !held_valid && phase == SLOT && fifo_count >= 3'd2 && addr_count == 4'd0;
  assign desc_pop         = phase == IDLE && desc_valid;

  // CLOCK GATE
  // The output register stays clocked while it holds a beat, because ready
  // is a port and can end the beat at any edge. The gate is open in reset,
  // because in simulation a reset that starts low clears a flop only at a
  // clock edge.
  logic write_clk;
  logic write_enable;

  assign write_enable = desc_valid || phase != IDLE || read_enable || read_pending != 2'b00 || fm_wr_valid
                        || wr_frame_done || !rst_n;

  fbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // RATE-BUFFER READS
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_pending <= '0;
      read_pointer <= '0;
      rb_rd_en     <= '0;
      rb_rd_addr0  <= '0;
      rb_rd_addr1  <= '0;
      fifo         <= '0;
      fifo_count   <= '0;
    end else begin
      read_enable  <= read_issue;
      read_pending <= {read_pending[0], read_enable};
      rb_rd_en     <= read_issue ? (slot_slice ? 2'b10 : 2'b01) : 2'b00;
      if (read_issue) begin
        read_pointer[slot_slice] <= read_pointer[slot_slice] + 8'd1;
        if (slot_slice) begin
          rb_rd_addr1 <= read_pointer[1];
        end else begin
          rb_rd_addr0 <= read_pointer[0];
        end
      end

      if (load_slot_beat) begin
        for (int k = 0; k < FIFO_DEPTH - 2; k++) begin
          fifo[k] <= fifo[k + 2];
        end
        if (read_pending[1]) begin
          fifo[fifo_count - 3'd2] <= return_word;
        end
        fifo_count <= fifo_count - 3'd2 + {2'd0, read_pending[1]};
      end else if (read_pending[1]) begin
        fifo[fifo_count[1:0]] <= return_word;
        fifo_count <= fifo_count + 3'd1;
      end
    end
  end

  // NEXT BEAT
  logic [23:0] next_addr;
  logic [63:0] next_data;
  logic        next_last_header;
  logic        next_frame_end;

  always_comb begin
    if (phase == HEADER) begin
      next_addr        = frame_base + {21'd0, header_beat};
      next_data        = header_data;
      next_last_header = header_beat == 3'(HEADER_BEATS - 1);
      next_frame_end   = 1'b0;
    end else begin
      next_addr        = beat_addr;
      next_data        = {fifo[0], fifo[1]};
      next_last_header = 1'b0;
      next_frame_end   = slot_complete && slot_beat == 6'(SLOT_BEATS - 1);
    end
  end

  // SLOT ADDRESS
  // The slot address is the frame base plus 8 plus 60 times the slot index.
  // It is added six bits a cycle in the eight cycles after the pop, first
  // 64 * index + 8 and then minus 4 * index, so that no carry runs through
  // more than six bits. The ninth cycle forms the upper bits plus one, which
  // the beats take when their low byte wraps. The part and the carry for
  // each cycle are registered in the cycle before.
  logic [23:0] span_up;
  logic [23:0] span_down;
  logic [5:0]  span_next;
  logic [6:0]  part_sum;
  logic [8:0]  low_next;

  assign span_up   = {7'd0, slot_index, 6'd8};
  assign span_down = ~{11'd0, slot_index, 2'd0};

  always_comb begin
    case (addr_count)
      4'd1:    span_next = span_up[11:6];
      4'd2:    span_next = span_up[17:12];
      4'd3:    span_next = span_up[23:18];
      4'd4:    span_next = span_down[5:0];
      4'd5:    span_next = span_down[11:6];
      4'd6:    span_next = span_down[17:12];
      default: span_next = span_down[23:18];
    endcase
  end

  assign part_sum = {1'b0, beat_addr[5:0]} + {1'b0, span_part} + {6'd0, addr_carry};
  assign low_next = {1'b0, beat_addr[7:0]} + 9'd1;

  // DESCRIPTORS AND BEATS
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      header_beat   <= '0;
      slot_beat     <= '0;
      frame_base    <= '0;
      beat_addr     <= '0;
      beat_high_up  <= '0;
      slot_index    <= '0;
      addr_count    <= '0;
      addr_carry    <= 1'b0;
      span_part     <= '0;
      slot_slice    <= 1'b0;
      slot_complete <= 1'b0;
      words_to_read <= '0;
      read_slice    <= 1'b0;
      hdr_busy      <= 1'b0;
      wr_frame_buf  <= 1'b0;
      frame_buf     <= 1'b0;
      wr_frame_done <= 1'b0;
    end else begin
      wr_frame_done <= fm_wr_valid && fm_wr_ready && out_frame_end;
      if (fm_wr_valid && fm_wr_ready && out_frame_end) begin
        wr_frame_buf <= out_frame_buf;
      end
      if (fm_wr_valid && fm_wr_ready && out_last_header) begin
        hdr_busy <= 1'b0;
      end

      if (read_issue) begin
        words_to_read <= words_to_read - 7'd1;
      end
      if (read_enable) begin
        read_slice <= slot_slice;
      end

      // next slot
      if (desc_pop) begin
        frame_base    <= desc[12] ? act_fb_base : frame_base;
        beat_addr     <= desc[12] ? act_fb_base : frame_base;
        addr_count    <= 4'd1;
        addr_carry    <= 1'b0;
        span_part     <= 6'd8;
        slot_index    <= {desc[9:0], desc[10]};
        slot_slice    <= desc[10];
        slot_complete <= desc[11];
        words_to_read <= 7'(SLOT_WORDS);
        slot_beat     <= '0;
        header_beat   <= '0;
        phase         <= desc[12] ? HEADER : SLOT;
        if (desc[12]) begin
          hdr_busy  <= 1'b1;
          frame_buf <= act_buf;
        end
      end
      if (addr_count == 4'd9) begin
        beat_high_up <= beat_addr[23:8] + 16'd1;
        addr_count   <= 4'd0;
      end else if (addr_count != 4'd0) begin
        beat_addr  <= {part_sum[5:0], beat_addr[23:6]};
        addr_carry <= addr_count == 4'd4 ? 1'b1 : part_sum[6];
        span_part  <= span_next;
        addr_count <= addr_count + 4'd1;
      end
      if (load_slot_beat) begin
        beat_addr[7:0] <= low_next[7:0];
        if (low_next[8]) begin
          beat_addr[23:8] <= beat_high_up;
          beat_high_up    <= beat_high_up + 16'd1;
        end
      end

      if (load_header_beat) begin
        header_beat <= header_beat + 3'd1;
        if (header_beat == 3'(HEADER_BEATS - 1)) begin
          phase <= SLOT;
        end
      end else if (load_slot_beat) begin
        slot_beat <= slot_beat + 6'd1;
        if (slot_beat == 6'(SLOT_BEATS - 1)) begin
          phase <= IDLE;
        end
      end
    end
  end

  // OUTPUT AND HELD REGISTERS
  // A beat formed while the output register is held by the port waits in the
  // held register and goes out first once ready returns.
  logic        can_load;
  logic        new_beat;
  logic [23:0] held_addr;
  logic [63:0] held_data;
  logic        held_last_header;
  logic        held_frame_end;
  logic        held_frame_buf;

  assign can_load = !fm_wr_valid || fm_wr_ready;
  assign new_beat = load_header_beat || load_slot_beat;

  // What the output register takes when ready lets it load, prepared without
  // ready so that the pin meets only the final select.
  logic [23:0] load_addr;
  logic [63:0] load_data;
  logic        load_last_header;
  logic        load_frame_end;
  logic        load_frame_buf;

  always_comb begin
    if (held_valid) begin
      load_addr        = held_addr;
      load_data        = held_data;
      load_last_header = held_last_header;
      load_frame_end   = held_frame_end;
      load_frame_buf   = held_frame_buf;
    end else if (new_beat) begin
      load_addr        = next_addr;
      load_data        = next_data;
      load_last_header = next_last_header;
      load_frame_end   = next_frame_end;
      load_frame_buf   = frame_buf;
    end else begin
      load_addr        = fm_wr_addr;
      load_data        = fm_wr_data;
      load_last_header = 1'b0;
      load_frame_end   = 1'b0;
      load_frame_buf   = out_frame_buf;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid       <= 1'b0;
      held_addr        <= '0;
      held_data        <= '0;
      held_last_header <= 1'b0;
      held_frame_end   <= 1'b0;
      held_frame_buf   <= 1'b0;
      fm_wr_valid      <= 1'b0;
      fm_wr_addr       <= '0;
      fm_wr_data       <= '0;
      out_last_header  <= 1'b0;
      out_frame_end    <= 1'b0;
      out_frame_buf    <= 1'b0;
    end else begin
      if (new_beat) begin
        held_addr        <= next_addr;
        held_data        <= next_data;
        held_last_header <= next_last_header;
        held_frame_end   <= next_frame_end;
        held_frame_buf   <= frame_buf;
      end
      if (held_valid) begin
        held_valid <= !can_load;
      end else begin
        held_valid <= new_beat && !can_load;
      end

      if (can_load) begin
        fm_wr_valid     <= held_valid || new_beat;
        fm_wr_addr      <= load_addr;
        fm_wr_data      <= load_data;
        out_last_header <= load_last_header;
        out_frame_end   <= load_frame_end;
        out_frame_buf   <= load_frame_buf;
      end
    end
  end

endmodule
