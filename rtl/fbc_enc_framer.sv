// West port registers and the framing of accepted pixels into whole lines and frames.
module fbc_enc_framer
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // WEST PORT
  input  logic [23:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,

  // LINE ADMISSION
  input  logic        enable,
  input  logic        room,            // both rate buffers can take a slot
  input  logic        header_waiting,
  input  logic        skip,            // the target buffer is not free
  input  logic [9:0]  height,          // active copy
  output logic        frame_start,     // a frame starts in this cycle
  output logic        frame_end,       // the last pixel of a complete frame
  output logic        line_admit,      // a line starts in this cycle
  output logic        frame_skip,      // a start of frame is skipped in this cycle

  // CODED PIXEL
  output logic        pixel_valid,
  output logic [23:0] pixel_rgb,
  output logic        pixel_slice,
  output logic [8:0]  pixel_column,    // column in the slice
  output logic [1:0]  pixel_index,     // position in the group
  output logic [7:0]  pixel_group,
  output logic        pixel_first_line,
  output logic [11:0] pixel_tag,       // {header first, frame complete, line}

  // ABOVE-LINE READ, TWO COLUMNS AHEAD OF THE ALIGNMENT STAGE
  output logic [1:0]  line_rd_en,
  output logic [8:0]  line_rd_addr,

  output logic [5:0]  status_pulse,    // status bits 5 to 0
  output logic        pixel_pending    // a pixel can be emitted in this cycle
);

  typedef enum logic [1:0] {
    OUT_OF_SYNC,
    IN_LINE,
    AFTER_FRAME,
    SKIPPING
  } frame_state_t;

  // WEST REGISTERS
  logic [23:0] west_data;
  logic        west_valid;
  logic        west_sof;
  logic        west_eol;
  logic        ready_seen;          // ready as the sender saw it with this pixel

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data  <= '0;
      west_valid <= 1'b0;
      west_sof   <= 1'b0;
      west_eol   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      west_data  <= pix_in_data;
      west_valid <= pix_in_valid;
      west_sof   <= pix_in_sof;
      west_eol   <= pix_in_eol;
      ready_seen <= pix_in_ready;
    end
  end

  // HELD PIXELS
  // Ready is a register, so one pixel can still arrive after the cycle that
  // decides to stop, and a held start of frame can be followed by one more.
  logic [1:0][25:0] hold;
  logic [1:0]       hold_count;

  frame_state_t state;
  logic         tail;               // dropping past column 959
  logic         padding;
  logic         broken;             // frame cut by a start of frame in a line
  logic [9:0]   column;
  logic [9:0]   line;
  logic [23:0]  last_rgb;
  logic [8:0]   slice_column;
  logic [1:0]   group_index;
  logic [7:0]   group;

  logic         accepted;
  logic         source_valid;
  logic [25:0]  source;
  logic         source_sof;
  logic         source_eol;
  logic         admit;

  assign accepted     = west_valid && ready_seen;
  assign source_valid = (hold_count != 2'd0) || accepted;
  assign source       = (hold_count != 2'd0) ? hold[0] : {west_sof, west_eol, west_data};
  assign source_sof   = source[25];
  assign source_eol   = source[24];
  assign admit        = room && enable && !header_waiting;

  assign pixel_pending = padding || source_valid;

  // FRAMING DECISION
  logic        consume;
  logic        emit;
  logic [23:0] emit_rgb;
  logic        start;
  logic        skipped;
  logic        start_padding;
  logic        line_end;
  logic        next_tail;
  frame_state_t next_state;
  logic [5:0]  event_bits;

  always_comb begin
    consume       = 1'b0;
    emit          = 1'b0;
    emit_rgb      = source[23:0];
    start         = 1'b0;
    skipped       = 1'b0;
    start_padding = 1'b0;
    next_tail     = tail;
    next_state    = state;
    event_bits    = '0;
    if (padding) begin
      emit     = 1'b1;
      emit_rgb = last_rgb;
    end else if (source_valid) begin
      if (tail && !source_sof) begin
        consume       = 1'b1;
        event_bits[1] = 1'b1;
        if (source_eol) begin
          next_tail = 1'b0;
        end
      end else begin
        next_tail = 1'b0;
        case (state)
          OUT_OF_SYNC: begin
            if (!source_sof || !enable) begin
              consume       = 1'b1;
              event_bits[5] = 1'b1;
            end else if (admit && skip) begin
              consume       = 1'b1;
              skipped       = 1'b1;
              next_state    = SKIPPING;
            end else if (admit) begin
              consume       = 1'b1;
              start         = 1'b1;
              emit          = 1'b1;
              start_padding = source_eol;
              event_bits[0] = source_eol;
            end
          end
          AFTER_FRAME: begin
            if (!source_sof || !enable) begin
              consume       = 1'b1;
              next_state    = OUT_OF_SYNC;
              event_bits[4] = source_sof ? 1'b0 : 1'b1;
              event_bits[5] = source_sof ? 1'b1 : 1'b0;
            end else if (admit && skip) begin
              consume       = 1'b1;
              skipped       = 1'b1;
              next_state    = SKIPPING;
            end else if (admit) begin
              consume       = 1'b1;
              start         = 1'b1;
              emit          = 1'b1;
              start_padding = source_eol;
              event_bits[0] = source_eol;
            end
          end
          SKIPPING: begin
            if (!source_sof) begin
              consume = 1'b1;
            end else if (!enable) begin
              consume       = 1'b1;
              next_state    = OUT_OF_SYNC;
              event_bits[5] = 1'b1;
            end else if (admit && skip) begin
              consume = 1'b1;
              skipped = 1'b1;
            end else if (admit) begin
              consume       = 1'b1;
              start         = 1'b1;
              emit          = 1'b1;
              start_padding = source_eol;
              event_bits[0] = source_eol;
            end
          end
          default: begin
            if (column == 10'd0) begin
              if (!enable) begin
                consume       = 1'b1;
                next_state    = OUT_OF_SYNC;
                event_bits[5] = 1'b1;
              end else if (admit && skip && source_sof) begin
                consume       = 1'b1;
                skipped       = 1'b1;
                next_state    = SKIPPING;
                event_bits[3] = 1'b1;
              end else if (admit) begin
                consume       = 1'b1;
                emit          = 1'b1;
                start_padding = source_eol;
                event_bits[0] = source_eol;
                if (source_sof) begin
                  start         = 1'b1;
                  event_bits[3] = 1'b1;
                end
              end
            end else if (source_sof) begin
              start_padding = 1'b1;
              event_bits[2] = 1'b1;
            end else begin
              consume = 1'b1;
              emit    = 1'b1;
              if (column == 10'(LINE_PIXELS - 1)) begin
                next_tail = !source_eol;
              end else if (source_eol) begin
                start_padding = 1'b1;
                event_bits[0] = 1'b1;
              end
            end
          end
        endcase
      end
    end
    line_end = emit && (start ? 1'b0 : column == 10'(LINE_PIXELS - 1));
  end

  assign frame_start = start;
  assign frame_skip  = skipped;
  assign line_admit  = emit && (start || column == 10'd0);

  // FRAME POSITION
  logic [9:0] emit_line;
  logic       emit_broken;

  assign emit_line   = start ? 10'd0 : line;
  assign emit_broken = start ? 1'b0 : (broken || (start_padding && event_bits[2]));
  assign frame_end   = line_end && emit_line + 10'd1 == height && !emit_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= OUT_OF_SYNC;
      tail         <= 1'b0;
      padding      <= 1'b0;
      broken       <= 1'b0;
      column       <= '0;
      line         <= '0;
      last_rgb     <= '0;
      slice_column <= '0;
      group_index  <= '0;
      group        <= '0;
    end else begin
      tail <= next_tail;
      if (start_padding) begin
        padding <= 1'b1;
      end
      if (start_padding && event_bits[2]) begin
        broken <= 1'b1;
      end
      if (emit) begin
        last_rgb <= emit_rgb;
        if (line_end) begin
          padding      <= 1'b0;
          column       <= '0;
          slice_column <= '0;
          group_index  <= '0;
          group        <= '0;
          line         <= line + 10'd1;
          if (line + 10'd1 == height || broken) begin
            state <= AFTER_FRAME;
          end else begin
            state <= IN_LINE;
          end
        end else begin
          column <= (start ? 10'd0 : column) + 10'd1;
          if (start) begin
            line   <= '0;
            broken <= 1'b0;
            state  <= IN_LINE;
          end
          if ((start ? 10'd0 : column) == 10'(SLICE_PIXELS - 1)) begin
            slice_column <= '0;
            group_index  <= '0;
            group        <= '0;
          end else begin
            slice_column <= (start ? 9'd0 : slice_column) + 9'd1;
            group_index  <= ((start ? 2'd0 : group_index) == 2'd2) ? 2'd0 : (start ? 2'd0 : group_index) + 2'd1;
            group        <= (start ? 8'd0 : group) + (((start ? 2'd0 : group_index) == 2'd2) ? 8'd1 : 8'd0);
          end
        end
      end else begin
        state <= next_state;
      end
    end
  end

  // HOLD QUEUE
  logic       pop;
  logic       push;
  logic [1:0] next_hold_count;

  assign pop             = (hold_count != 2'd0) && consume;
  assign push            = accepted && ((hold_count != 2'd0) || !consume);
  assign next_hold_count = hold_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold       <= '0;
      hold_count <= '0;
    end else begin
      hold_count <= next_hold_count;
      if (pop) begin
        hold[0] <= push && hold_count == 2'd1 ? {west_sof, west_eol, west_data} : hold[1];
        if (push && hold_count == 2'd2) begin
          hold[1] <= {west_sof, west_eol, west_data};
        end
      end else if (push) begin
        hold[hold_count[0]] <= {west_sof, west_eol, west_data};
      end
    end
  end

  // READY FOR THE NEXT CYCLE
  // Inside a line, in a dropped tail and out of sync the port stays open. At a
  // line boundary it opens only when the line can be admitted, or when the
  // encoder is disabled, so that the next pixel takes the framer out of sync
  // instead of waiting for an enable that may never come.
  logic       next_padding;
  logic [9:0] next_column;
  logic       next_in_line;
  frame_state_t settled_state;

  assign next_padding  = (padding || start_padding) && !line_end;
  assign next_column   = emit ? (line_end ? 10'd0 : (start ? 10'd0 : column) + 10'd1) : column;
  assign settled_state = emit ? (line_end ? ((line + 10'd1 == height || broken) ? AFTER_FRAME : IN_LINE)
                                          : IN_LINE)
                              : next_state;
  assign next_in_line  = settled_state == IN_LINE && next_column != 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= next_hold_count == 2'd0 && !next_padding &&
                      (settled_state == OUT_OF_SYNC || settled_state == SKIPPING || next_tail || next_in_line ||
                       (admit && !line_admit) || !enable);
    end
  end

  // CODED PIXEL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid      <= 1'b0;
      pixel_rgb        <= '0;
      pixel_slice      <= 1'b0;
      pixel_column     <= '0;
      pixel_index      <= '0;
      pixel_group      <= '0;
      pixel_first_line <= 1'b0;
      pixel_tag        <= '0;
      status_pulse     <= '0;
      line_rd_en       <= '0;
      line_rd_addr     <= '0;
    end else begin
      pixel_valid  <= emit;
      status_pulse <= event_bits;
      line_rd_en   <= '0;
      if (emit) begin
        pixel_rgb        <= emit_rgb;
        pixel_slice      <= (start ? 10'd0 : column) >= 10'(SLICE_PIXELS);
        pixel_column     <= start ? 9'd0 : slice_column;
        pixel_index      <= start ? 2'd0 : group_index;
        pixel_group      <= start ? 8'd0 : group;
        pixel_first_line <= emit_line == 10'd0;
        pixel_tag        <= {emit_line == 10'd0 && (start || column < 10'(SLICE_PIXELS)),
                             emit_line + 10'd1 == height && !emit_broken,
                             emit_line};
        // the last column of a slice prefetches column 0 of the other slice
        if ((start ? 9'd0 : slice_column) == 9'(SLICE_PIXELS - 1)) begin
          line_rd_en[(start ? 10'd0 : column) < 10'(SLICE_PIXELS)] <= 1'b1;
          line_rd_addr <= '0;
        end else begin
          line_rd_en[(start ? 10'd0 : column) >= 10'(SLICE_PIXELS)] <= 1'b1;
          line_rd_addr <= (start ? 9'd0 : slice_column) + 9'd1;
        end
      end
    end
  end

endmodule
