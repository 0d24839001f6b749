// Decoder bit window fed from the rate buffers through a small word queue.
module fbc_unpacker
  import fbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  // rate-buffer fill from the requester
  input  logic [1:0]             rb_wr_en,
  output logic [1:0]             rb_release,
  output logic                   released,       // no slot waits for its release

  // rate-buffer port 1
  output logic [1:0]             rb_rd_en,
  output logic [7:0]             rb_rd_addr,
  input  logic [31:0]            rb_rd_data0,
  input  logic [31:0]            rb_rd_data1,

  // slot sequencing from the parser
  input  logic                   slot_begin,
  input  logic                   slot_slice,
  input  logic                   slot_end,

  // consumption and window
  input  logic                   shift_none,
  input  logic [5:0]             shift_first,
  input  logic [31:0]            shift_second,   // one-hot of the amount
  output logic [WINDOW_BITS-1:0] window,
  output logic [7:0]             window_bits,

  output logic                   busy
);

  localparam int W         = WINDOW_BITS;
  localparam int QUEUE     = 4;
  localparam int EXT       = W + 32;

  // READ STATE
  logic [7:0]  base [2];
  logic [9:0]  fill [2];         // words written from the current slot's base on, signed
  logic [1:0]  release_due;      // slot parsed, released once all its words are written
  logic        active;
  logic        slice;
  logic [6:0]  read_word;
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        rd_slice_q;
  logic        macro_valid;
  logic        capture_valid;
  logic        capture_slice;

  // WORD QUEUE
  logic [31:0] queue [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;

  logic        issue;
  logic        push;
  logic        pop;
  logic [31:0] push_data;
  logic [31:0] staging;          // copy of the queue head, zero while the queue is empty
  logic        staging_valid;
  logic [1:0]  head_next;

  assign in_flight = {2'b00, rd_en_q} + {2'b00, macro_valid} + {2'b00, capture_valid};
  assign issue     = active && (read_word < 7'(SLOT_WORDS))
                     && !fill[slice][9] && ({2'b00, read_word} < fill[slice][8:0])
                     && (queue_count + in_flight < 3'(QUEUE));
  assign push      = capture_valid;
  assign push_data = capture_slice ? rb_rd_data1 : rb_rd_data0;

  assign staging_valid = queue_count != 3'd0;

  assign rb_rd_en   = {rd_en_q && rd_slice_q, rd_en_q && !rd_slice_q};
  assign rb_rd_addr = rd_addr_q;

  // MERGE AND SHIFT
  // Window bits past the first window_bits are either zero or the staging
  // word's own bits at the same place, so the merge needs no mask. The word
  // stays in staging until it is taken whole into the window.
  logic [7:0]      merge_at;       // copy of window_bits that steers the merge only
  logic [62:0]     staging_fine;
  logic [EXT-1:0]  staging_placed;
  logic [EXT-1:0]  merged;
  logic [EXT-1:0]  shifted_first;
  logic [EXT-1:0]  shifted_second;
  logic [7:0]      lead_left;
  logic [7:0]      bits_next;

  assign staging_fine = {staging, 31'd0} >> merge_at[4:0];

  always_comb begin
    staging_placed = '0;
    for (int word = 0; word * 32 <= W; word++) begin
      if (merge_at[7:5] == 3'(word)) begin
        staging_placed = staging_placed | ({staging_fine, {(EXT - 63){1'b0}}} >> (32 * word));
      end
    end
  end

  assign merged        = {window, 32'd0} | staging_placed;
  assign shifted_first = merged << shift_first;
  assign lead_left     = window_bits - {2'b00, shift_first};

  // The second shift comes as a one-hot of its amount, late from the parser,
  // and selects among results formed for every amount ahead of it, beside the
  // unshifted window of a cycle without a take. Only the amounts that the
  // code format can give are ever set, and synthesis removes the selects of
  // the others. A flush or slot end clears the window through these selects
  // rather than through a gate after them.
  always_comb begin
    logic hold_room;
    logic clear;
    clear          = flush || slot_end;
    hold_room      = staging_valid && window_bits <= 8'(W - 32);
    shifted_second = shift_none && !clear ? merged : '0;
    pop            = shift_none && hold_room;
    bits_next      = !shift_none ? 8'd0 : hold_room ? window_bits + 8'd32 : window_bits;
    for (int amount = 0; amount < 32; amount++) begin
      logic [7:0] left;
      logic       room;
      left = lead_left - 8'(amount);
      room = staging_valid && left <= 8'(W - 32);
      if (shift_second[amount] && !clear) begin
        shifted_second = shifted_second | (shifted_first << amount);
      end
      if (shift_second[amount]) begin
        pop            = pop | room;
        bits_next      = bits_next | (room ? left + 8'd32 : left);
      end
    end
  end

  // WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= shifted_second[EXT-1 -: W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bits <= '0;
      merge_at    <= '0;
    end else if (flush || slot_end) begin
      window_bits <= '0;
      merge_at    <= '0;
    end else begin
      window_bits <= bits_next;
      merge_at    <= bits_next;
    end
  end

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (flush || slot_end) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_data;
    end
  end

  // Staging follows the head, so the merge waits on no queue select, and it
  // is cleared with the queue, so the merge needs no valid gate.
  assign head_next = queue_head + {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (flush || slot_end) begin
      staging <= '0;
    end else if (push && queue_tail == head_next) begin
      staging <= push_data;
    end else if (pop) begin
      staging <= queue_count > 3'd1 ? queue[queue_head + 2'd1] : 32'd0;
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      slice         <= 1'b0;
      read_word     <= '0;
      rd_en_q       <= 1'b0;
      rd_addr_q     <= '0;
      rd_slice_q    <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
      capture_slice <= 1'b0;
    end else if (flush || slot_end) begin
      active        <= 1'b0;
      read_word     <= '0;
      rd_en_q       <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (slot_begin) begin
        active    <= 1'b1;
        slice     <= slot_slice;
        read_word <= '0;
      end else if (issue) begin
        read_word <= read_word + 7'd1;
      end
      rd_en_q       <= issue && !slot_begin;
      rd_addr_q     <= base[slice] + {1'b0, read_word};
      rd_slice_q    <= slice;
      macro_valid   <= rd_en_q;
      capture_valid <= macro_valid;
      capture_slice <= rd_slice_q;
    end
  end

  // SLOT BASES AND FILL
  // When its slice line has been parsed, a slot's base moves on and its
  // words leave the fill count, so the padding at its end is never read.
  // The fill count goes below zero while padding words of the parsed slot
  // are still to come, and no word of the next slot is read before them.
  // The slot's room goes back to the requester only once all its words have
  // been written, so that no more beats of a slice are outstanding than its
  // rate buffer holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base[0]     <= '0;
      base[1]     <= '0;
      fill[0]     <= '0;
      fill[1]     <= '0;
      release_due <= '0;
      rb_release  <= '0;
    end else if (flush) begin
      base[0]     <= '0;
      base[1]     <= '0;
      fill[0]     <= '0;
      fill[1]     <= '0;
      release_due <= '0;
      rb_release  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        rb_release[s]  <= release_due[s] && !fill[s][9];
        release_due[s] <= (release_due[s] && fill[s][9]) || (slot_end && slice == 1'(s));
        if (slot_end && slice == 1'(s)) begin
          base[s] <= base[s] + 8'(SLOT_WORDS);
          fill[s] <= fill[s] + {9'd0, rb_wr_en[s]} - 10'(SLOT_WORDS);
        end else begin
          fill[s] <= fill[s] + {9'd0, rb_wr_en[s]};
        end
      end
    end
  end

  assign released = release_due == 2'b00 && rb_release == 2'b00;

  // WORK
  // A pop without a take needs room in the window, which the second term covers.
  assign busy = issue || rd_en_q || macro_valid || capture_valid || rb_release != 2'b00
                || (release_due[0] && !fill[0][9]) || (release_due[1] && !fill[1][9])
                || (staging_valid && window_bits <= 8'(W - 32));

endmodule
