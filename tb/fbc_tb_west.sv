`timescale 1ns/1ps
module fbc_tb_west (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic [23:0] pix_in_data,
  output logic        pix_in_valid,
  output logic        pix_in_sof,
  output logic        pix_in_eol,
  input  logic        pix_in_ready
);
  import fbc_tb_pkg::*;

  logic [27:0] stream [0:131071];
  int          stream_length;

  // CONTROL
  int mode;
  int gap_percent;
  int index;
  bit clean_stream;                        // lines of exactly 960 with sof and eol
  int garbage_sof_rate;                    // parts per ten thousand
  int garbage_eol_rate;
  bit trace;
  bit check_padding;                       // a short line is padded with the port closed
  int mark_index;                          // list pixel whose acceptance cycle is kept
  int stop_index;                          // the list pauses before this pixel, -1 for none

  // MEASUREMENT
  longint accepted;
  longint list_accepted;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint line_first_cycle;
  longint mark_cycle;
  int     list_column;
  longint padding_end;
  int     padding_accepts;
  int     line_column;
  bit     inside_line;
  real    min_line_rate;
  int     lines_measured;

  function automatic void clear_measurement();
    list_accepted      = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    mark_cycle         = -1;
    list_column        = 0;
    padding_end        = -1;
    padding_accepts    = 0;
    line_column        = 0;
    inside_line        = 0;
    min_line_rate      = 1000.0;
    lines_measured     = 0;
  endfunction

  function automatic void init();
    mode                = WEST_IDLE;
    gap_percent         = 0;
    index               = 0;
    stream_length       = 0;
    clean_stream        = 0;
    garbage_sof_rate    = 0;
    garbage_eol_rate    = 0;
    check_padding       = 0;
    mark_index          = -1;
    stop_index          = -1;
    accepted            = 0;
    trace               = $test$plusargs("trace_west");
    pix_in_valid        = 1'b0;
    pix_in_data         = 24'd0;
    pix_in_sof          = 1'b0;
    pix_in_eol          = 1'b0;
    clear_measurement();
  endfunction

  function automatic void load(string dir);
    $readmemh({dir, "/in.hex"}, stream);
    stream_length = 0;
    while (stream_length < 131072 && stream[stream_length][27] !== 1'b1)
      stream_length++;
  endfunction

  function automatic void start_list();
    index = 0;
    clear_measurement();
    mode = WEST_LIST;
  endfunction

  function automatic void start_at(int first);
    index = first;
    clear_measurement();
    mode = WEST_LIST;
  endfunction

  function automatic int list_end();
    return (stop_index >= 0 && stop_index < stream_length) ? stop_index : stream_length;
  endfunction

  function automatic bit list_done();
    return (mode == WEST_LIST) && (index >= list_end()) && !pix_in_valid;
  endfunction

  // DRIVER AND MONITOR
  always @(posedge clk) begin
    bit taken;
    bit load_next;
    taken = pix_in_valid && pix_in_ready && rst_n;

    if (taken) begin
      if (trace)
        $display("[%0d] pixel accepted %06h sof %0b eol %0b", cycle, pix_in_data, pix_in_sof, pix_in_eol);
      accepted++;
      if (mode == WEST_LIST) begin
        list_accepted++;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        if (list_accepted == mark_index)
          mark_cycle = cycle;

        // Ready is a register, so one more pixel can be taken into the hold queue after a short
        // line's eol; the rest of the padding must pass with the port closed.
        if (check_padding) begin
          if (cycle <= padding_end) begin
            padding_accepts++;
            if (padding_accepts > 1)
              fail($sformatf("west: pixel accepted %0d cycles before the padding of a short line ends",
                             padding_end - cycle));
          end
          if (pix_in_sof)
            list_column = 0;
          if (pix_in_eol) begin
            if (list_column < LINE_PIXELS - 1) begin
              padding_end     = cycle + (LINE_PIXELS - 1 - list_column) - 2;
              padding_accepts = 0;
            end
            list_column = 0;
          end else begin
            list_column++;
          end
        end
        if (clean_stream) begin
          if (line_column == 0)
            line_first_cycle = cycle;
          line_column++;
          inside_line = !pix_in_eol;
          if (pix_in_eol) begin
            real rate;
            if (line_column != LINE_PIXELS)
              fail($sformatf("west: clean line of %0d pixels", line_column));
            rate = real'(LINE_PIXELS) / real'(cycle - line_first_cycle + 1);
            if (rate < min_line_rate)
              min_line_rate = rate;
            lines_measured++;
            line_column = 0;
          end
        end
      end
    // Ready is a register, so the first pixel of a line that cannot be admitted yet is taken into
    // the hold queue with ready falling behind it.
    end else if (clean_stream && mode == WEST_LIST && inside_line && line_column > 1 && rst_n && pix_in_ready !== 1'b1) begin
      fail($sformatf("west: pix_in_ready fell inside a line at column %0d", line_column));
      inside_line = 0;
    end

    load_next = !pix_in_valid || taken;
    if (!rst_n && mode != WEST_GARBAGE)
      load_next = 0;
    if (load_next) begin
      pix_in_valid <= 1'b0;
      pix_in_data  <= 24'd0;
      pix_in_sof   <= 1'b0;
      pix_in_eol   <= 1'b0;
      if (mode == WEST_LIST && index < list_end()) begin
        if (!percent_roll(gap_percent)) begin
          pix_in_valid <= 1'b1;
          pix_in_sof   <= stream[index][25];
          pix_in_eol   <= stream[index][24];
          pix_in_data  <= stream[index][23:0];
          index        <= index + 1;
        end
      end else if (mode == WEST_GARBAGE) begin
        if (!percent_roll(gap_percent)) begin
          pix_in_valid <= 1'b1;
          pix_in_sof   <= rare_roll(garbage_sof_rate);
          pix_in_eol   <= rare_roll(garbage_eol_rate);
          pix_in_data  <= 24'($urandom());
        end
      end
    end
  end

endmodule
