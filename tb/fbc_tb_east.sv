`timescale 1ns/1ps
module fbc_tb_east (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        armed,
  input  logic        pix_out_line_start,
  input  logic [23:0] pix_out_data,
  input  logic        pix_out_valid,
  input  int          header_buffer,
  input  int          header_frame
);
  import fbc_tb_pkg::*;

  localparam int IMAGE_WORDS   = 65536;
  localparam int LINE_TIMEOUT  = 12000;
  localparam int MAX_LATENCY   = 10;

  logic [23:0] image0 [0:IMAGE_WORDS-1];
  logic [23:0] image1 [0:IMAGE_WORDS-1];
  bit          image_valid [2];
  logic [23:0] frame_images [0:IMAGE_WORDS-1];  // every frame of a case, in order

  // CONTROL
  bit model_enable;
  bit strict;                              // no frame-memory stall: gap-free lines, latency limit
  bit available;                           // a complete buffer is chosen and line 0 can be ready
  int height;
  int vblank_min;
  int buffer_height [2];                   // a buffer's own frame height, 0 for height
  bit frame_mode;                          // the chosen frame, not the buffer, selects the image

  // SCANOUT MODEL
  int     frame_line;
  bit     blank;
  bit     line_active;
  int     line_number;
  int     line_pixels;
  int     line_source;
  int     line_frame;
  longint line_strobe_cycle;
  longint line_first_cycle;
  longint line_last_cycle;
  longint last_strobe_cycle;

  // RESULTS
  int     frames_started;
  int     frames_from [2];
  int     lines_done;
  int     mismatches;
  bit     strobe_in_line_seen;
  bit     realign_seen;
  bit     extra_line_seen;
  bit     unclear_seen;
  bit     pause_seen;
  real    min_line_rate;
  int     max_latency;
  longint pixels_out;
  longint first_pixel_cycle;
  longint last_pixel_cycle;
  int     shown [$];                       // frame of every whole frame output, in frame mode
  longint shown_cycle [$];

  function automatic void clear_results();
    frames_started      = 0;
    frames_from[0]      = 0;
    frames_from[1]      = 0;
    lines_done          = 0;
    mismatches          = 0;
    strobe_in_line_seen = 0;
    realign_seen        = 0;
    extra_line_seen     = 0;
    unclear_seen        = 0;
    pause_seen          = 0;
    min_line_rate       = 1000.0;
    max_latency         = 0;
    pixels_out          = 0;
    first_pixel_cycle   = -1;
    last_pixel_cycle    = -1;
    shown.delete();
    shown_cycle.delete();
  endfunction

  function automatic void reset_model();
    frame_line        = -1;
    blank             = 0;
    line_active       = 0;
    line_pixels       = 0;
    last_strobe_cycle = cycle;
  endfunction

  function automatic void init();
    model_enable   = 0;
    strict         = 0;
    available      = 0;
    height         = 1;
    vblank_min     = 4096;
    image_valid[0] = 0;
    image_valid[1] = 0;
    buffer_height[0] = 0;
    buffer_height[1] = 0;
    frame_mode       = 0;
    reset_model();
    clear_results();
  endfunction

  function automatic void load_image(int buffer, string file);
    if (buffer == 0)
      $readmemh(file, image0);
    else
      $readmemh(file, image1);
    image_valid[buffer] = 1;
  endfunction

  function automatic void load_frames(string file);
    $readmemh(file, frame_images);
    frame_mode = 1;
  endfunction

  function automatic void start_line(int number);
    line_active       = 1;
    line_number       = number;
    line_pixels       = 0;
    line_strobe_cycle = cycle;
  endfunction

  function automatic void take_strobe();
    longint gap;
    gap               = cycle - last_strobe_cycle - 1;
    last_strobe_cycle = cycle;
    if (!model_enable)
      return;
    if (line_active) begin
      strobe_in_line_seen = 1;
      return;
    end
    if (gap > vblank_min) begin
      if (!available) begin
        unclear_seen = 1;
        return;
      end
      if (frame_line >= 0 && frame_line < height - 1 && !blank) begin
        realign_seen = 1;
        blank        = 1;
        frame_line   = -1;
        return;
      end
      blank = 0;
      if (frame_mode) begin
        if (header_buffer < 0 || header_buffer > 1 || header_frame < 0) begin
          fail($sformatf("east: line-0 strobe with buffer %0d and no whole frame chosen", header_buffer));
          frame_line = -1;
          return;
        end
      end else if (header_buffer < 0 || header_buffer > 1 || !image_valid[header_buffer]) begin
        fail($sformatf("east: line-0 strobe with buffer %0d chosen, which has no expected image", header_buffer));
        frame_line = -1;
        return;
      end
      line_source = header_buffer;
      line_frame  = header_frame;
      if (buffer_height[line_source] > 0)
        height = buffer_height[line_source];
      frames_started++;
      frames_from[line_source]++;
      frame_line = 0;
      start_line(0);
    end else begin
      if (blank || frame_line < 0) begin
        unclear_seen = 1;
        return;
      end
      if (frame_line == height - 1) begin
        extra_line_seen = 1;
        return;
      end
      frame_line++;
      start_line(frame_line);
    end
  endfunction

  function automatic void take_pixel();
    logic [23:0] expected;
    pixels_out++;
    if (first_pixel_cycle < 0)
      first_pixel_cycle = cycle;
    last_pixel_cycle = cycle;
    if (!model_enable)
      return;
    if (!line_active) begin
      fail($sformatf("east: pixel %06h outside any expected line", pix_out_data));
      return;
    end
    if (frame_mode)
      expected = frame_images[(line_frame * height + line_number) * LINE_PIXELS + line_pixels];
    else if (line_source == 0)
      expected = image0[line_number * LINE_PIXELS + line_pixels];
    else
      expected = image1[line_number * LINE_PIXELS + line_pixels];
    if (pix_out_data !== expected) begin
      mismatches++;
      if (mismatches <= 5)
        fail($sformatf("east: buffer %0d line %0d column %0d is %06h, expected %06h",
                       line_source, line_number, line_pixels, pix_out_data, expected));
    end
    if (line_pixels == 0) begin
      int latency;
      line_first_cycle = cycle;
      latency = int'(cycle - line_strobe_cycle);
      if (latency > max_latency)
        max_latency = latency;
      if (strict && latency > MAX_LATENCY)
        fail($sformatf("east: line %0d started %0d cycles after its strobe", line_number, latency));
    end else if (cycle != line_last_cycle + 1) begin
      pause_seen = 1;
      if (strict)
        fail($sformatf("east: line %0d paused for %0d cycles at column %0d", line_number,
                       cycle - line_last_cycle - 1, line_pixels));
    end
    line_last_cycle = cycle;
    line_pixels++;
    if (line_pixels == LINE_PIXELS) begin
      real rate;
      rate = real'(LINE_PIXELS) / real'(cycle - line_first_cycle + 1);
      if (rate < min_line_rate)
        min_line_rate = rate;
      line_active = 0;
      lines_done++;
      if (frame_mode && line_number == height - 1) begin
        shown.push_back(line_frame);
        shown_cycle.push_back(cycle);
      end
    end
  endfunction

  function automatic bit idle();
    return !line_active;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_model();
      available = 0;
    end else begin
      if (pix_out_valid === 1'b1)
        take_pixel();
      if (line_active && model_enable && cycle - line_strobe_cycle > LINE_TIMEOUT) begin
        fail($sformatf("east: line %0d has %0d of its pixels %0d cycles after its strobe",
                       line_number, line_pixels, LINE_TIMEOUT));
        line_active = 0;
      end
      if (pix_out_line_start)
        take_strobe();
    end
    if (armed && pix_out_valid !== 1'b1 && pix_out_data !== 24'd0)
      fail($sformatf("east: pix_out_data %06h while pix_out_valid is 0", pix_out_data));
  end

endmodule
