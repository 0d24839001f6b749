// Packer unit bench on the worst component sequence and random sequences, checked bit for bit.
module tb_packer;
  import fbc_pkg::*;

  parameter int WINDOW = 96;        // WINDOW_BITS of the run, which the packer does not depend on

  localparam int LINES = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             comp_valid = 1'b0;
  logic [31:0]      comp_code = '0;
  logic [5:0]       comp_length = '0;
  logic             comp_last = 1'b0;
  logic             comp_slice = 1'b0;
  logic [1:0]       wr_en;
  logic [1:0][31:0] wr_data;
  logic [1:0]       slot_done;
  logic             busy;

  fbc_packer u_packer (.*);

  always #5 clk = ~clk;

  // expected words of every slot
  logic [31:0] line_words [LINES][120];
  int          line_fill [LINES];
  logic [63:0] stage;
  int          stage_fill;
  int        errors = 0;
  int        words_seen [2];
  int        slots_seen [2];
  logic [31:0] seen [2][LINES * 120];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (wr_en[s]) begin
        seen[s][words_seen[s]] = wr_data[s];
        words_seen[s] = words_seen[s] + 1;
      end
      if (slot_done[s]) begin
        slots_seen[s] = slots_seen[s] + 1;
        if (words_seen[s] != slots_seen[s] * 120) begin
          $display("FAIL slice %0d slot %0d done after %0d words", s, slots_seen[s], words_seen[s]);
          errors++;
        end
      end
    end
  end

  // one component: a flat run at step 0 codes single zero bits, an edge of
  // full-range chroma codes five ones and three 9-bit residuals
  task automatic send(input int line, input int length, input logic [31:0] value,
                      input bit last, input int gap);
    logic [31:0] aligned;
    aligned = (length == 0) ? 32'd0 : (value << (32 - length));
    stage = stage | ({aligned, 32'd0} >> stage_fill);
    stage_fill = stage_fill + length;
    line_fill[line] = line_fill[line] + length;
    if (stage_fill >= 32) begin
      line_words[line][(line_fill[line] - stage_fill) / 32] = stage[63:32];
      stage = stage << 32;
      stage_fill = stage_fill - 32;
    end
    if (last) begin
      if (stage_fill > 0) line_words[line][(line_fill[line] - stage_fill) / 32] = stage[63:32];
      stage = '0;
      stage_fill = 0;
    end
    comp_valid  = 1'b1;
    comp_code   = aligned;
    comp_length = 6'(length);
    comp_last   = last;
    comp_slice  = 1'(line % 2);
    @(negedge clk);
    comp_valid = 1'b0;
    comp_last  = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    int seed = 11;
    stage = '0;
    stage_fill = 0;
    for (int l = 0; l < LINES; l++) begin
      line_fill[l] = 0;
      for (int w = 0; w < 120; w++) line_words[l][w] = '0;
    end
    words_seen = '{0, 0};
    slots_seen = '{0, 0};
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int l = 0; l < LINES; l++) begin
      for (int c = 0; c < 480; c++) begin
        int length;
        logic [31:0] value;
        int gap;
        gap = 0;
        if (l < 4) begin
          // worst sequence: flat run, then 32-bit midpoint chroma components
          if (c < 380 + 8 * l) begin
            length = 1;
            value  = 32'd0;
          end else begin
            length = 32;
            value  = {5'b11111, 27'(c * 2654435761)};
          end
        end else if (l < 8) begin
          // the largest line of all: 3840 bits in 480 components of 8
          length = (l == 4) ? 8 : 0;
          value  = 32'(c * 37 + l);
          if (l != 4) begin
            length = (c % 5 == 0) ? 32 : 1;
            value  = 32'hffff_ffff - 32'(c);
          end
        end else begin
          seed   = seed * 1103515245 + 12345;
          length = (seed >>> 8) & 7;
          seed   = seed * 1103515245 + 12345;
          value  = 32'(seed);
          gap    = (l >= 10) ? ((seed >>> 20) & 3) : 0;
        end
        send(l, length, value, c == 479, gap);
      end
    end
    repeat (300) @(negedge clk);

    // COMPARE
    for (int l = 0; l < LINES; l++) begin
      int s;
      int slot;
      s = l % 2;
      slot = l / 2;
      if (line_fill[l] > 3840) begin
        $display("FAIL line %0d has %0d bits", l, line_fill[l]);
        errors++;
      end
      for (int w = 0; w < 120; w++) begin
        logic [31:0] expect_word;
        expect_word = line_words[l][w];
        if (seen[s][slot * 120 + w] !== expect_word) begin
          $display("FAIL window %0d line %0d word %0d: %08x expected %08x", WINDOW, l, w,
                   seen[s][slot * 120 + w], expect_word);
          errors++;
          break;
        end
      end
    end
    if (words_seen[0] != LINES / 2 * 120 || words_seen[1] != LINES / 2 * 120) begin
      $display("FAIL word counts %0d %0d", words_seen[0], words_seen[1]);
      errors++;
    end
    if (slots_seen[0] != LINES / 2 || slots_seen[1] != LINES / 2) begin
      $display("FAIL slot counts %0d %0d", slots_seen[0], slots_seen[1]);
      errors++;
    end
    if (errors == 0) $display("PASS tb_packer window %0d", WINDOW);
    else $display("FAIL tb_packer window %0d: %0d errors", WINDOW, errors);
    $finish;
  end

  // the window must never hold more bits than it has
  always @(posedge clk) begin
    if (rst_n && int'(u_packer.fill) > $bits(u_packer.window)) begin
      $display("FAIL window %0d overfilled: %0d bits", WINDOW, u_packer.fill);
      errors++;
    end
  end

endmodule
