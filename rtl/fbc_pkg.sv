// Shared sizes of the coded format and the status bit numbers.
package fbc_pkg;

  // LINE AND SLOT GEOMETRY
  localparam int LINE_PIXELS  = 960;
  localparam int SLICE_PIXELS = 480;
  localparam int SLICE_GROUPS = 160;
  localparam int SLOT_BITS    = 3840;
  localparam int SLOT_WORDS   = 120;
  localparam int SLOT_BEATS   = 60;
  localparam int HEADER_BEATS = 8;
  localparam int MAX_LINES    = 720;

  // PACKER AND UNPACKER WINDOW
  localparam int WINDOW_BITS = 128;

  // RATE CONTROL
  localparam int FULLNESS_MAX      = 8191;
  localparam int GROUP_TARGET_BITS = 24;
  localparam int TOP_STEP          = 7;
  localparam int TOP_GROUP_BITS    = 20;
  localparam int MAX_PREFIX        = 5;
  localparam logic [15:0] HEADER_MAGIC = 16'h4642;

  // largest group at step e
  function automatic logic [6:0] group_max_bits(input logic [2:0] step);
    case (step)
      3'd0:    group_max_bits = 7'd93;
      3'd1:    group_max_bits = 7'd84;
      3'd2:    group_max_bits = 7'd75;
      3'd3:    group_max_bits = 7'd66;
      3'd4:    group_max_bits = 7'd56;
      3'd5:    group_max_bits = 7'd44;
      3'd6:    group_max_bits = 7'd32;
      default: group_max_bits = 7'd20;
    endcase
  endfunction

  // STATUS BITS
  localparam int ST_SHORT_LINE     = 0;
  localparam int ST_LONG_LINE      = 1;
  localparam int ST_SOF_IN_LINE    = 2;
  localparam int ST_SHORT_FRAME    = 3;
  localparam int ST_LONG_FRAME     = 4;
  localparam int ST_SYNC_DROP      = 5;
  localparam int ST_FM_STALL       = 6;
  localparam int ST_STROBE_IN_LINE = 7;
  localparam int ST_REALIGN        = 8;
  localparam int ST_EXTRA_LINE     = 9;
  localparam int ST_STRAY_RETURN   = 10;
  localparam int ST_FRAME_DONE     = 11;
  localparam int ST_HEADER_BAD     = 12;
  localparam int ST_FRAME_SKIP     = 13;

endpackage
