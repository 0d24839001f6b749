// Bit packer that turns one component code a cycle into 32-bit rate-buffer words and pads each slot.
module fbc_packer
  import fbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             comp_valid,
  input  logic [31:0]      comp_code,     // most significant bit first, left aligned
  input  logic [5:0]       comp_length,   // 0 to 32
  input  logic             comp_last,     // last component of a slice line
  input  logic             comp_slice,
  output logic [1:0]       wr_en,
  output logic [1:0][31:0] wr_data,
  output logic [1:0]       slot_done,     // with the 120th word of a slot
  output logic             busy
);

  // The window is 64 bits whatever WINDOW_BITS says, because the bound below
  // keeps every code in its top 63 bits and wider flops would only hold zeros.
  localparam int WINDOW = 64;

  logic [WINDOW-1:0] window;
  logic [6:0]        fill;
  logic              line_slice;
  logic [6:0]        line_words;
  logic              detach;

  logic [63:0]       tail;
  logic              tail_slice;
  logic [6:0]        tail_words;
  logic              tail_active;

  logic              emit;
  logic [4:0]        base;
  logic [WINDOW-1:0] kept;
  logic [WINDOW-1:0] placed;

  // WINDOW
  // The window never holds more than 63 bits: after a word leaves at most 31
  // remain and one component adds at most 32, so the insert offset fits 5 bits.
  assign emit   = !detach && (fill >= 7'd32);
  assign base   = detach ? 5'd0 : emit ? 5'(fill - 7'd32) : fill[4:0];
  assign kept   = detach ? '0 : emit ? (window << 32) : window;
  assign placed = {comp_code, {(WINDOW - 32){1'b0}}} >> base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window     <= '0;
      fill       <= '0;
      line_slice <= 1'b0;
      line_words <= '0;
      detach     <= 1'b0;
    end else begin
      detach <= comp_valid && comp_last;
      if (comp_valid) begin
        window     <= kept | placed;
        fill       <= {2'b00, base} + {1'b0, comp_length};
        line_slice <= comp_slice;
      end else begin
        window <= kept;
        fill   <= {2'b00, base};
      end
      if (detach) begin
        line_words <= '0;
      end else if (emit) begin
        line_words <= line_words + 7'd1;
      end
    end
  end

  // SLOT PADDING
  // The tail of a finished line is written with zeros up to the full slot
  // while the packer fills the other slice's buffer, so neither stalls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail        <= '0;
      tail_slice  <= 1'b0;
      tail_words  <= '0;
      tail_active <= 1'b0;
    end else if (detach) begin
      tail        <= window[WINDOW-1 -: 64];
      tail_slice  <= line_slice;
      tail_words  <= line_words;
      tail_active <= line_words != 7'(SLOT_WORDS);
    end else if (tail_active) begin
      tail        <= tail << 32;
      tail_words  <= tail_words + 7'd1;
      tail_active <= tail_words != 7'(SLOT_WORDS - 1);
    end
  end

  // ACTIVITY
  assign busy = detach || fill >= 7'd32 || tail_active;

  // WRITE PORTS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      wr_en[s]     = (emit && line_slice == 1'(s)) || (tail_active && tail_slice == 1'(s));
      wr_data[s]   = (tail_active && tail_slice == 1'(s)) ? tail[63:32] : window[WINDOW-1 -: 32];
      slot_done[s] = (tail_active && tail_slice == 1'(s) && tail_words == 7'(SLOT_WORDS - 1)) ||
                     (detach && line_slice == 1'(s) && line_words == 7'(SLOT_WORDS));
    end
  end

endmodule
