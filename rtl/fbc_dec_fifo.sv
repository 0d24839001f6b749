// Short queue of parsed groups between the parser and the reconstruction.
module fbc_dec_fifo #(
  parameter int WIDTH = 87
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       space,
  output logic             full
);

  // Six entries cover the slice change in mid-line, where the parser stops for
  // the slot switch while reconstruction keeps taking a group every three cycles.
  localparam int DEPTH = 6;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;

  // head wraps before 6, and the clamp keeps the read inside the entries
  assign head_valid = count != 3'd0;
  assign head_data  = entry[head < 3'(DEPTH) ? head : 3'(DEPTH - 1)];
  assign space      = 3'(DEPTH) - count;
  assign full       = count == 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else if (flush) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail == 3'(DEPTH - 1) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= head == 3'(DEPTH - 1) ? 3'd0 : head + 3'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

endmodule
