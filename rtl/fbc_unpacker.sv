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
  input  logic [5:0]             shift_first,
  input  logic [5:0]             shift_second,
  output logic [WINDOW_BITS-1:0] window,
  output logic [7:0]             window_bits,
  output logic [31:0]            second_field,

  output logic                   busy
);

  localparam int W         = WINDOW_BITS;
  localparam int QUEUE     = 4;
  localparam int EXT       = W + 32;

  // READ STATE
  logic [7:0]  base [2];
  logic [8:0]  fill [2];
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
  logic [31:0] staging;
  logic        staging_valid;

  assign in_flight = {2'b00, rd_en_q} + {2'b00, macro_valid} + {2'b00, capture_valid};
  assign issue     = active && (read_word < 7'(SLOT_WORDS))
                     && ({2'b00, read_word} < fill[slice])
                     && (queue_count + in_flight < 3'(QUEUE));
  assign push      = capture_valid;
  assign push_data = capture_slice ? rb_rd_data1 : rb_rd_data0;

  assign staging       = queue[queue_head];
  assign staging_valid = queue_count != 3'd0;

  assign rb_rd_en   = {rd_en_q && rd_slice_q, rd_en_q && !rd_slice_q};
  assign rb_rd_addr = rd_addr_q;

  // MERGE AND SHIFT
  logic [EXT-1:0]  merged;
  logic [EXT-1:0]  shifted_first;
  logic [EXT-1:0]  shifted_second;
  logic [W-1:0]    keep_mask;
  logic [7:0]      consumed;
  logic [7:0]      remaining;

  assign keep_mask      = ~({W{1'b1}} >> window_bits);
  assign merged         = {window & keep_mask, 32'd0}
                          | (staging_valid ? ({staging, {W{1'b0}}} >> window_bits) : '0);
  assign shifted_first  = merged << shift_first;
  assign shifted_second = shifted_first << shift_second;
  assign second_field   = shifted_first[EXT-1 -: 32];

  assign consumed  = {2'b00, shift_first} + {2'b00, shift_second};
  assign remaining = window_bits - consumed;
  assign pop       = staging_valid && (remaining <= 8'(W - 32));

  // WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= '0;
      window_bits <= '0;
    end else if (flush || slot_end) begin
      window      <= '0;
      window_bits <= '0;
    end else begin
      window      <= shifted_second[EXT-1 -: W];
      window_bits <= remaining + (pop ? 8'd32 : 8'd0);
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
  // A slot is released whole when its slice line has been parsed, so the
  // padding at its end is skipped without reading it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base[0]    <= '0;
      base[1]    <= '0;
      fill[0]    <= '0;
      fill[1]    <= '0;
      rb_release <= '0;
    end else if (flush) begin
      base[0]    <= '0;
      base[1]    <= '0;
      fill[0]    <= '0;
      fill[1]    <= '0;
      rb_release <= '0;
    end else begin
      rb_release <= '0;
      for (int s = 0; s < 2; s++) begin
        if (slot_end && slice == 1'(s)) begin
          base[s]       <= base[s] + 8'(SLOT_WORDS);
          fill[s]       <= fill[s] + {8'd0, rb_wr_en[s]} - 9'(SLOT_WORDS);
          rb_release[s] <= 1'b1;
        end else begin
          fill[s] <= fill[s] + {8'd0, rb_wr_en[s]};
        end
      end
    end
  end

  // WORK
  // A pop without a take needs room in the window, which the second term covers.
  assign busy = issue || rd_en_q || macro_valid || capture_valid || rb_release != 2'b00
                || (staging_valid && window_bits <= 8'(W - 32));

endmodule
