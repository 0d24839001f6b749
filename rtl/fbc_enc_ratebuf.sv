// Write side of the two encoder rate buffers, slot reservations and the slot descriptor queue.
module fbc_enc_ratebuf
  import fbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // PACKER
  input  logic [1:0]       wr_en,
  input  logic [1:0][31:0] wr_data,
  input  logic [1:0]       slot_done,
  input  logic             comp_valid,
  input  logic             comp_last,
  input  logic             comp_slice,
  input  logic [11:0]      comp_tag,

  // RATE-BUFFER PORT 0
  output logic [1:0]       rb_wr_en,
  output logic [1:0][7:0]  rb_wr_addr,
  output logic [1:0][31:0] rb_wr_data,

  // RESERVATION
  input  logic             line_admit,
  input  logic [1:0]       rb_rd_en,        // one word leaves each buffer
  output logic             room,

  // DESCRIPTORS
  output logic             desc_valid,
  output logic [12:0]      desc,
  input  logic             desc_pop
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0][7:0]  write_pointer;
  logic [1:0][8:0]  reserved;            // words promised to admitted lines, not yet read
  logic [1:0][11:0] slot_tag;

  assign rb_wr_en   = wr_en;
  assign rb_wr_addr = write_pointer;
  assign rb_wr_data = wr_data;
  assign room       = reserved[0] <= 9'(256 - SLOT_WORDS) && reserved[1] <= 9'(256 - SLOT_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      reserved      <= '0;
      slot_tag      <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (wr_en[s]) begin
          write_pointer[s] <= write_pointer[s] + 8'd1;
        end
        reserved[s] <= reserved[s] + (line_admit ? 9'(SLOT_WORDS) : 9'd0) - {8'd0, rb_rd_en[s]};
        if (comp_valid && comp_last && comp_slice == 1'(s)) begin
          slot_tag[s] <= comp_tag;
        end
      end
    end
  end

  // DESCRIPTOR QUEUE
  logic [QUEUE_DEPTH-1:0][12:0] queue;
  logic [2:0]                   queue_count;
  logic                         push;
  logic [12:0]                  push_desc;

  assign push       = slot_done != 2'b00;
  assign push_desc  = slot_done[1] ? {slot_tag[1][11], slot_tag[1][10], 1'b1, slot_tag[1][9:0]}
                                   : {slot_tag[0][11], 1'b0,            1'b0, slot_tag[0][9:0]};
  assign desc_valid = queue_count != 3'd0;
  assign desc       = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_count <= '0;
    end else begin
      if (desc_pop) begin
        for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
          queue[k] <= queue[k + 1];
        end
        queue[QUEUE_DEPTH - 1] <= '0;
      end
      if (push) begin
        queue[queue_count - {2'd0, desc_pop}] <= push_desc;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, desc_pop};
    end
  end

endmodule
