`timescale 1ns/1ps
package fbc_tb_pkg;

  // GEOMETRY
  localparam int LINE_PIXELS  = 960;
  localparam int SLOT_BEATS   = 60;
  localparam int HEADER_BEATS = 8;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_COMMIT       = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FB_BASE0     = 12'h00C;
  localparam logic [11:0] ADDR_FB_BASE1     = 12'h010;
  localparam logic [11:0] ADDR_FRAME_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_RC_INIT      = 12'h018;
  localparam logic [11:0] ADDR_VBLANK_MIN   = 12'h01C;
  localparam logic [11:0] ADDR_STRAY_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_BUFFERS      = 12'h024;
  localparam logic [11:0] ADDR_RANGE        = 12'h040;
  localparam logic [11:0] ADDR_ID           = 12'h0FC;
  localparam logic [31:0] ID_VALUE          = 32'h4642_4301;

  // COMMIT BITS
  localparam logic [31:0] COMMIT_CONFIG = 32'h01;
  localparam logic [31:0] COMMIT_MARK0  = 32'h10;
  localparam logic [31:0] COMMIT_MARK1  = 32'h20;

  // WEST MODES
  localparam int WEST_IDLE    = 0;
  localparam int WEST_LIST    = 1;
  localparam int WEST_GARBAGE = 2;

  // STATUS BITS
  localparam int SHORT_LINE     = 0;
  localparam int LONG_LINE      = 1;
  localparam int SOF_IN_LINE    = 2;
  localparam int SHORT_FRAME    = 3;
  localparam int LONG_FRAME     = 4;
  localparam int SYNC_DROP      = 5;
  localparam int FM_STALL       = 6;
  localparam int STROBE_IN_LINE = 7;
  localparam int REALIGN        = 8;
  localparam int EXTRA_LINE     = 9;
  localparam int STRAY_RETURN   = 10;
  localparam int FRAME_DONE     = 11;
  localparam int HEADER_BAD     = 12;
  localparam int FRAME_SKIP     = 13;
  localparam logic [31:0] STATUS_ALL = 32'h3FFF;

  // default range table, {S_k, T_k}
  function automatic logic [31:0] default_range(int k);
    logic [12:0] threshold [15] = '{13'd5632, 13'd5888, 13'd6144, 13'd6400, 13'd6528,
                                    13'd6656, 13'd6784, 13'd6912, 13'd7040, 13'd7168,
                                    13'd7296, 13'd7424, 13'd7680, 13'd7936, 13'd8191};
    logic [2:0]  step [15]      = '{3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd2, 3'd3, 3'd3,
                                    3'd4, 3'd4, 3'd5, 3'd5, 3'd6, 3'd6, 3'd6};
    return {13'd0, step[k], 3'd0, threshold[k]};
  endfunction

  // ERROR COUNT
  int    errors;
  string first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("[%0.1f ns] BENCH ERROR: %s", $realtime, message);
  endfunction

  function automatic bit percent_roll(int percent);
    return ($urandom_range(99) < percent) ? 1'b1 : 1'b0;
  endfunction

  // chance in parts per ten thousand
  function automatic bit rare_roll(int rate);
    return ($urandom_range(9999) < rate) ? 1'b1 : 1'b0;
  endfunction

endpackage
