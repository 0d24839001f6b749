// Frame-memory read requester that fills the decoder rate buffers.
module fbc_fm_rd
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [23:0] cfg_fb_base0,
  input  logic [23:0] cfg_fb_base1,

  // scanout control
  input  logic        rd_start,
  input  logic        rd_buf,
  input  logic        dec_flush,

  // north read port
  output logic [23:0] fm_rd_req_addr,
  output logic        fm_rd_req_valid,
  input  logic        fm_rd_req_ready,
  input  logic [63:0] fm_rd_data,
  input  logic        fm_rd_data_valid,
  output logic        fm_rd_data_ready,

  // header beats to the decoder
  output logic        hdr_valid,
  output logic [2:0]  hdr_beat,
  output logic [63:0] hdr_data,
  input  logic        hdr_ok,
  input  logic        hdr_bad,
  input  logic [9:0]  frame_height,

  // decoder rate-buffer port 0 and slot credits
  output logic [1:0]  rb_wr_en,
  output logic [7:0]  rb_wr_addr0,
  output logic [7:0]  rb_wr_addr1,
  output logic [31:0] rb_wr_data0,
  output logic [31:0] rb_wr_data1,
  input  logic [1:0]  rb_release,
  output logic        fetched,

  output logic [7:0]  stray_count,
  output logic [15:0] status_set
);

  localparam int BUFFER_BEATS = 128;

  // REQUEST SEQUENCE
  // A frame is the eight header beats followed by every line, slice 0 and
  // slice 1 alternating beat by beat.
  logic        frame_on;
  logic        header_phase;
  logic [2:0]  req_header;
  logic [9:0]  req_line;
  logic [5:0]  req_beat;
  logic        req_slice;
  logic [16:0] addr_high;         // bits 23:7 of the next request's address
  logic [16:0] addr_high_up;      // addr_high + 1
  logic [16:0] addr_high_down;    // addr_high - 1
  logic [6:0]  addr_low;          // bits 6:0
  logic        step_slot;         // the next step is +60, slice 0 to slice 1
  logic        step_back;         // the next step is -59, slice 1 back to slice 0
  logic [8:0]  low_step;
  logic [8:0]  low_sum;
  logic [7:0]  room [2];
  logic [8:0]  outstanding;
  logic [8:0]  drop_count;

  logic        want;
  logic        issue;
  logic        queued_valid;      // a request waits behind the port register
  logic [23:0] queued_addr;
  logic        port_free;
  logic        request_taken;
  logic        request_taken_q;

  // After a flush no request is issued until every beat still outstanding
  // has come back and been dropped, so a slice never has more reads
  // outstanding than its rate buffer holds.
  assign want  = frame_on && drop_count == 9'd0
                 && (header_phase || (hdr_ok && req_line < frame_height
                                      && room[req_slice] != 8'd0));
  assign issue = want && !queued_valid;

  // Each address follows from the last: +1 through the header and at the end
  // of a line, +60 from slice 0 to slice 1, -59 back to slice 0. The step is
  // chosen a request ahead. Only the low seven bits are added; the high bits
  // take their copy plus or minus one on a carry or borrow, and those copies
  // follow them, so that no carry runs through all 24 bits in one cycle.
  always_comb begin
    if (step_slot) begin
      low_step = 9'(SLOT_BEATS);
    end else if (step_back) begin
      low_step = 9'(1 - SLOT_BEATS);
    end else begin
      low_step = 9'd1;
    end
  end

  assign low_sum = {2'b00, addr_low} + low_step;

  logic [23:0] start_base;

  assign start_base = rd_buf ? cfg_fb_base1 : cfg_fb_base0;

  // Ready steers only the port register and the queue. A request issued
  // while the port holds one waits in the queue, so the sequence, the room
  // counts and the issue decision never depend on the pin.
  assign request_taken = fm_rd_req_valid && fm_rd_req_ready;
  assign port_free     = !fm_rd_req_valid || fm_rd_req_ready;

  // GATED CLOCK
  // The input flops and the header beats load from the return pins in every
  // cycle, so they stay on clk with data ready and the stray count.
  logic       gated_clk;
  logic       gate_enable;
  logic       gate_reset;
  logic       accepted;
  logic [1:0] skid_words [2];

  assign gate_enable = !rst_n || gate_reset || rd_start || dec_flush || fm_rd_req_valid || want
                       || request_taken_q || (frame_on && hdr_bad) || rb_release != 2'b00
                       || accepted || skid_words[0] != 2'd0 || skid_words[1] != 2'd0;

  // The gate is held open in reset, because in simulation a reset that starts
  // low clears a flop only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reset <= 1'b1;
    end else begin
      gate_reset <= 1'b0;
    end
  end

  fbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_rd_req_valid <= 1'b0;
      fm_rd_req_addr  <= '0;
      queued_valid    <= 1'b0;
      queued_addr     <= '0;
      frame_on        <= 1'b0;
      header_phase    <= 1'b0;
      req_header      <= '0;
      req_line        <= '0;
      req_beat        <= '0;
      req_slice       <= 1'b0;
      addr_high       <= '0;
      addr_high_up    <= 17'd1;
      addr_high_down  <= '1;
      addr_low        <= '0;
      step_slot       <= 1'b0;
      step_back       <= 1'b0;
      room[0]         <= 8'(BUFFER_BEATS);
      room[1]         <= 8'(BUFFER_BEATS);
    end else if (dec_flush || rd_start) begin
      // a request already presented is held until taken and dropped on
      // return, and a queued one was never presented, so it is discarded
      fm_rd_req_valid <= fm_rd_req_valid && !request_taken;
      queued_valid    <= 1'b0;
      frame_on        <= rd_start && !dec_flush;
      header_phase    <= 1'b1;
      req_header      <= '0;
      req_line        <= '0;
      req_beat        <= '0;
      req_slice       <= 1'b0;
      addr_high       <= start_base[23:7];
      addr_high_up    <= start_base[23:7] + 17'd1;
      addr_high_down  <= start_base[23:7] - 17'd1;
      addr_low        <= start_base[6:0];
      step_slot       <= 1'b0;
      step_back       <= 1'b0;
      if (dec_flush) begin
        room[0] <= 8'(BUFFER_BEATS);
        room[1] <= 8'(BUFFER_BEATS);
      end
    end else begin
      // port register and queue
      if (port_free) begin
        if (queued_valid) begin
          fm_rd_req_valid <= 1'b1;
          fm_rd_req_addr  <= queued_addr;
        end else if (issue) begin
          fm_rd_req_valid <= 1'b1;
          fm_rd_req_addr  <= {addr_high, addr_low};
        end else begin
          fm_rd_req_valid <= 1'b0;
        end
      end
      if (queued_valid) begin
        queued_valid <= !port_free;
      end else begin
        queued_valid <= issue && !port_free;
      end
      if (issue) begin
        queued_addr <= {addr_high, addr_low};
      end

      if (hdr_bad) begin
        frame_on <= 1'b0;
      end

      // sequence
      if (issue) begin
        addr_low <= low_sum[6:0];
        if (low_sum[8:7] == 2'b01) begin
          addr_high      <= addr_high_up;
          addr_high_up   <= addr_high_up + 17'd1;
          addr_high_down <= addr_high;
        end else if (low_sum[8:7] == 2'b11) begin
          addr_high      <= addr_high_down;
          addr_high_up   <= addr_high;
          addr_high_down <= addr_high_down - 17'd1;
        end
        if (header_phase) begin
          req_header <= req_header + 3'd1;
          if (req_header == 3'd7) begin
            header_phase <= 1'b0;
            step_slot    <= 1'b1;
          end
        end else begin
          req_slice <= !req_slice;
          step_slot <= req_slice;
          step_back <= !req_slice && req_beat != 6'(SLOT_BEATS - 1);
          if (req_slice) begin
            if (req_beat == 6'(SLOT_BEATS - 1)) begin
              req_beat <= '0;
              req_line <= req_line + 10'd1;
            end else begin
              req_beat <= req_beat + 6'd1;
            end
          end
        end
      end

      for (int s = 0; s < 2; s++) begin
        room[s] <= room[s] - {7'd0, issue && !header_phase && req_slice == 1'(s)}
                   + (rb_release[s] ? 8'(SLOT_BEATS) : 8'd0);
      end
    end
  end

  // RETURN SEQUENCE
  logic        in_valid;
  logic [63:0] in_data;
  logic        ready_q;
  logic        ret_header_phase;
  logic [2:0]  ret_header;
  logic        ret_slice;
  logic        stray;
  logic        dropped;
  logic        kept;

  // Input flops sit straight behind the pins; acceptance is known a cycle
  // later from the flopped valid and the ready that was presented with it.
  // A taken request is counted a cycle late too, which still precedes its
  // return, because the controller returns a beat in the cycle after its
  // request at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid        <= 1'b0;
      in_data         <= '0;
      ready_q         <= 1'b0;
      request_taken_q <= 1'b0;
    end else begin
      in_valid        <= fm_rd_data_valid;
      in_data         <= fm_rd_data;
      ready_q         <= fm_rd_data_ready;
      request_taken_q <= request_taken;
    end
  end

  assign accepted = in_valid && ready_q;
  assign stray    = accepted && outstanding == 9'd0;
  assign dropped  = accepted && !stray && drop_count != 9'd0;
  assign kept     = accepted && !stray && drop_count == 9'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding      <= '0;
      drop_count       <= '0;
      ret_header_phase <= 1'b1;
      ret_header       <= '0;
      ret_slice        <= 1'b0;
    end else begin
      if (dec_flush || rd_start) begin
        outstanding      <= outstanding + {8'd0, request_taken_q} - {8'd0, accepted && !stray};
        drop_count       <= outstanding + {8'd0, request_taken_q} + {8'd0, fm_rd_req_valid}
                            - {8'd0, accepted && !stray};
        ret_header_phase <= 1'b1;
        ret_header       <= '0;
        ret_slice        <= 1'b0;
      end else begin
        outstanding <= outstanding + {8'd0, request_taken_q} - {8'd0, accepted && !stray};
        if (dropped) begin
          drop_count <= drop_count - 9'd1;
        end
        if (kept) begin
          if (ret_header_phase) begin
            ret_header <= ret_header + 3'd1;
            if (ret_header == 3'd7) begin
              ret_header_phase <= 1'b0;
            end
          end else begin
            ret_slice <= !ret_slice;
          end
        end
      end
    end
  end

  // HEADER BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_beat  <= '0;
      hdr_data  <= '0;
    end else begin
      hdr_valid <= kept && ret_header_phase && !(dec_flush || rd_start);
      hdr_beat  <= ret_header;
      hdr_data  <= in_data;
    end
  end

  // SKID REGISTERS
  logic [63:0] skid_data [2];
  logic [7:0]  write_addr [2];
  logic [1:0]  skid_load;

  assign skid_load[0] = kept && !ret_header_phase && !ret_slice && !(dec_flush || rd_start);
  assign skid_load[1] = kept && !ret_header_phase && ret_slice && !(dec_flush || rd_start);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        skid_data[s]  <= '0;
        skid_words[s] <= '0;
        write_addr[s] <= '0;
      end
    end else if (dec_flush) begin
      for (int s = 0; s < 2; s++) begin
        skid_words[s] <= '0;
        write_addr[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (skid_words[s] != 2'd0) begin
          write_addr[s] <= write_addr[s] + 8'd1;
        end
        if (skid_load[s]) begin
          skid_data[s]  <= in_data;
          skid_words[s] <= 2'd2;
        end else if (skid_words[s] != 2'd0) begin
          skid_words[s] <= skid_words[s] - 2'd1;
        end
      end
    end
  end

  assign rb_wr_en    = {skid_words[1] != 2'd0, skid_words[0] != 2'd0};

  // FRAME FETCHED
  // Every beat of the frame, the padding of its last slots included, has
  // been requested, has come back and has been written to its rate buffer.
  // The decoder leaves the frame only then, so no read of its buffer is
  // still presented or outstanding, and the rate-buffer accounting starts
  // the next frame whole.
  assign fetched = frame_on && !header_phase && hdr_ok && !(req_line < frame_height)
                   && !fm_rd_req_valid && !queued_valid && !request_taken_q
                   && outstanding == 9'd0 && skid_words[0] == 2'd0 && skid_words[1] == 2'd0;
  assign rb_wr_addr0 = write_addr[0];
  assign rb_wr_addr1 = write_addr[1];
  assign rb_wr_data0 = skid_words[0] == 2'd2 ? skid_data[0][63:32] : skid_data[0][31:0];
  assign rb_wr_data1 = skid_words[1] == 2'd2 ? skid_data[1][63:32] : skid_data[1][31:0];

  // DATA READY
  // The next return goes to the buffer after the last one kept; ready drops
  // while that buffer's skid still holds both words of a beat.
  logic [1:0] words_after [2];
  logic       next_slice;
  logic       next_header;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (skid_load[s]) begin
        words_after[s] = 2'd2;
      end else if (skid_words[s] != 2'd0) begin
        words_after[s] = skid_words[s] - 2'd1;
      end else begin
        words_after[s] = 2'd0;
      end
    end
    next_header = kept ? ret_header_phase && ret_header != 3'd7 : ret_header_phase;
    next_slice  = kept && !ret_header_phase ? !ret_slice : ret_slice;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_rd_data_ready <= 1'b0;
    end else begin
      fm_rd_data_ready <= next_header || words_after[next_slice] != 2'd2;
    end
  end

  // STRAY RETURNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else if (stray && stray_count != 8'hff) begin
      stray_count <= stray_count + 8'd1;
    end
  end

  always_comb begin
    status_set                  = '0;
    status_set[ST_STRAY_RETURN] = stray;
  end

endmodule
