// Decoder copy of the frame header that drives the decoder rate control.
module fbc_dec_header
  import fbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              hdr_valid,
  input  logic [2:0]        hdr_beat,
  input  logic [63:0]       hdr_data,
  output logic [14:0][12:0] thr,
  output logic [14:0][2:0]  step,
  output logic [12:0]       rc_init,
  output logic [9:0]        height,
  output logic              hdr_ok,
  output logic              hdr_bad,
  output logic              bad_event
);

  logic              gated_clk;
  logic [14:0][15:0] entry;
  logic              magic_ok;
  logic [9:0]        height_word;
  logic              height_ok;

  // The copy loads eight beats a frame, so its bank runs on a gated clock.
  fbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HEADER BANK
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= '0;
      rc_init     <= '0;
      height_word <= '0;
      magic_ok    <= 1'b0;
    end else if (hdr_valid) begin
      case (hdr_beat)
        3'd0: begin
          magic_ok    <= hdr_data[63:48] == HEADER_MAGIC;
          height_word <= hdr_data[41:32];
          rc_init     <= hdr_data[12:0];
        end
        3'd1: begin
          entry[1:0] <= hdr_data[63:32];
          entry[3:2] <= hdr_data[31:0];
        end
        3'd2: begin
          entry[5:4] <= hdr_data[63:32];
          entry[7:6] <= hdr_data[31:0];
        end
        3'd3: begin
          entry[9:8]   <= hdr_data[63:32];
          entry[11:10] <= hdr_data[31:0];
        end
        3'd4: begin
          entry[13:12] <= hdr_data[63:32];
          entry[14]    <= hdr_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      thr[k]  = entry[k][12:0];
      step[k] = entry[k][15:13];
    end
  end

  assign height    = height_word;
  assign height_ok = height_word != 10'd0 && height_word <= 10'(MAX_LINES);

  // HEADER CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ok    <= 1'b0;
      hdr_bad   <= 1'b0;
      bad_event <= 1'b0;
    end else if (clear) begin
      hdr_ok    <= 1'b0;
      hdr_bad   <= 1'b0;
      bad_event <= 1'b0;
    end else begin
      bad_event <= 1'b0;
      if (hdr_valid && hdr_beat == 3'd7) begin
        hdr_ok    <= magic_ok && height_ok;
        hdr_bad   <= !(magic_ok && height_ok);
        bad_event <= !(magic_ok && height_ok);
      end
    end
  end

endmodule
