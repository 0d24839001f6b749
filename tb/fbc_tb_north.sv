`timescale 1ns/1ps
module fbc_tb_north (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [23:0] fm_wr_addr,
  input  logic [63:0] fm_wr_data,
  input  logic        fm_wr_valid,
  output logic        fm_wr_ready,
  input  logic [23:0] fm_rd_req_addr,
  input  logic        fm_rd_req_valid,
  output logic        fm_rd_req_ready,
  output logic [63:0] fm_rd_data,
  output logic        fm_rd_data_valid,
  input  logic        fm_rd_data_ready,
  output int          last_header_buffer,
  output int          last_header_frame
);
  import fbc_tb_pkg::*;

  logic [63:0] memory [int unsigned];

  // CONTROL
  int          wr_ready_percent;
  int          req_ready_percent;
  int          latency_min;
  int          latency_max;
  int          return_gap_percent;
  int          return_spacing;           // cycles from one presented return to the next
  bit          keep_on_reset;            // returns of old requests survive a core reset
  bit          hold_returns;
  bit          check_ranges;
  logic [23:0] base [2];
  int          frame_beats;
  int          request_budget;           // requests still allowed, -1 for no limit
  bit          check_contents;           // a chosen buffer must hold its whole expected frame

  // READ QUEUE
  logic [23:0] queue_addr  [$];
  longint      queue_due   [$];
  bit          queue_stray [$];

  // COUNTS
  longint writes;
  longint requests;
  longint header_reads;
  longint returns_taken;
  longint strays_taken;
  longint last_write_cycle;
  longint last_request_cycle;
  int     most_outstanding;
  int     return_run;
  int     longest_return_run;
  logic [23:0] header_write_queue [$];
  longint      header_write_cycle [$];
  longint      header_read_cycle [$];
  logic [63:0] expected0 [int unsigned];
  logic [63:0] expected1 [int unsigned];
  int          contents_checked;

  // FRAME TRACKING
  // Every write is matched against the coded frames of the case, so that the bench knows which
  // frame each buffer holds whole, when each frame completed, and which one the decoder chose.
  bit          track_frames;
  logic [63:0] frame_beat [longint];     // by frame and beat offset
  int          frame_length;             // beats of one frame
  int          frame_total;
  int          writing [2];              // frame being written, -1 for none, -2 not yet known
  int          writing_beats [2];
  int          held [2];                 // frame held whole, -1 for none
  int          headers_written;
  int          completed [$];
  longint      completed_cycle [$];
  int          chosen [$];
  longint      chosen_cycle [$];

  // PROTOCOL STATE
  int          displayed;
  bit          have_last_write;
  logic [23:0] last_write_addr;
  bit          have_last_read;
  logic [23:0] last_read_addr;
  int unsigned write_slot_last [int unsigned];
  int unsigned read_slot_last  [int unsigned];
  bit          write_stalled;
  logic [23:0] write_stalled_addr;
  logic [63:0] write_stalled_data;
  bit          read_stalled;
  logic [23:0] read_stalled_addr;
  bit          in_reset;
  bit          trace;
  longint      last_presented;

  function automatic void init();
    wr_ready_percent   = 100;
    req_ready_percent  = 100;
    latency_min        = 2;
    latency_max        = 4;
    return_gap_percent = 0;
    return_spacing     = 1;
    last_presented     = -1000;
    keep_on_reset      = 0;
    hold_returns       = 0;
    check_ranges       = 0;
    request_budget     = -1;
    check_contents     = 0;
    contents_checked   = 0;
    track_frames       = 0;
    frame_beat.delete();
    frame_length       = 0;
    frame_total        = 0;
    clear_tracking();
    expected0.delete();
    expected1.delete();
    header_write_cycle.delete();
    header_read_cycle.delete();
    base[0]            = 24'h000000;
    base[1]            = 24'h020000;
    frame_beats        = HEADER_BEATS + 2 * 720 * SLOT_BEATS;
    queue_addr.delete();
    queue_due.delete();
    queue_stray.delete();
    writes             = 0;
    requests           = 0;
    header_reads       = 0;
    returns_taken      = 0;
    strays_taken       = 0;
    last_write_cycle   = 0;
    last_request_cycle = 0;
    most_outstanding   = 0;
    return_run         = 0;
    longest_return_run = 0;
    header_write_queue.delete();
    displayed          = -1;
    last_header_buffer = -1;
    last_header_frame  = -1;
    have_last_write    = 0;
    have_last_read     = 0;
    write_stalled      = 0;
    read_stalled       = 0;
    in_reset           = 0;
    trace              = $test$plusargs("trace_fm");
    fm_wr_ready        = 1'b0;
    fm_rd_req_ready    = 1'b0;
    fm_rd_data_valid   = 1'b0;
    fm_rd_data         = 64'd0;
    memory.delete();
    write_slot_last.delete();
    read_slot_last.delete();
  endfunction

  // MEMORY ACCESS
  function automatic void write_beat(logic [23:0] addr, logic [63:0] data);
    memory[int'(addr)] = data;
  endfunction

  function automatic logic [63:0] read_beat(logic [23:0] addr);
    if (memory.exists(int'(addr)))
      return memory[int'(addr)];
    return 64'd0;
  endfunction

  function automatic bit beat_written(logic [23:0] addr);
    return memory.exists(int'(addr));
  endfunction

  function automatic void clear_range(logic [23:0] first, int count);
    for (int i = 0; i < count; i++)
      if (memory.exists(int'(first) + i))
        memory.delete(int'(first) + i);
  endfunction

  function automatic int buffer_of(logic [23:0] addr);
    for (int b = 0; b < 2; b++)
      if (addr >= base[b] && int'(addr) < int'(base[b]) + frame_beats)
        return b;
    return -1;
  endfunction

  // the content that a buffer must hold whenever the decoder chooses it
  function automatic void expect_beat(int buffer, logic [23:0] addr, logic [63:0] data);
    if (buffer == 0)
      expected0[int'(addr)] = data;
    else
      expected1[int'(addr)] = data;
  endfunction

  function automatic void check_chosen(int buffer);
    int wrong;
    wrong = 0;
    contents_checked++;
    if (buffer == 0) begin
      foreach (expected0[addr])
        if (read_beat(24'(addr)) !== expected0[addr])
          wrong++;
    end else begin
      foreach (expected1[addr])
        if (read_beat(24'(addr)) !== expected1[addr])
          wrong++;
    end
    if (wrong != 0)
      fail($sformatf("north: decoder chose buffer %0d while %0d of its beats differ from its complete frame",
                     buffer, wrong));
  endfunction

  function automatic longint frame_key(int frame, int offset);
    return (longint'(frame) << 32) | longint'(offset);
  endfunction

  function automatic void clear_tracking();
    for (int b = 0; b < 2; b++) begin
      writing[b]       = -1;
      writing_beats[b] = 0;
      held[b]          = -1;
    end
    headers_written = 0;
    completed.delete();
    completed_cycle.delete();
    chosen.delete();
    chosen_cycle.delete();
  endfunction

  function automatic void add_frame_beat(int frame, int offset, logic [63:0] data);
    frame_beat[frame_key(frame, offset)] = data;
    if (frame + 1 > frame_total)
      frame_total = frame + 1;
    if (offset + 1 > frame_length)
      frame_length = offset + 1;
  endfunction

  // The header is the same for every frame; a frame is known by its first slot beat.
  function automatic void track_write(int buffer, int offset, logic [63:0] data);
    int frame;
    if (offset == 0) begin
      if (writing[buffer] != -1)
        fail($sformatf("north: frame %0d in buffer %0d restarted after %0d of its %0d beats",
                       writing[buffer], buffer, writing_beats[buffer], frame_length));
      held[buffer]          = -1;
      writing[buffer]       = -2;
      writing_beats[buffer] = 0;
      headers_written++;
    end else if (writing[buffer] == -1) begin
      fail($sformatf("north: write at offset %0d of buffer %0d outside a frame", offset, buffer));
      return;
    end
    if (offset < HEADER_BEATS) begin
      if (data !== frame_beat[frame_key(0, offset)])
        fail($sformatf("north: header beat %0d of buffer %0d is %016h", offset, buffer, data));
    end else if (writing[buffer] == -2) begin
      for (frame = 0; frame < frame_total; frame++)
        if (frame_beat.exists(frame_key(frame, offset)) && frame_beat[frame_key(frame, offset)] === data)
          break;
      if (frame == frame_total) begin
        fail($sformatf("north: first slot beat at offset %0d of buffer %0d belongs to no coded frame",
                       offset, buffer));
        writing[buffer] = -1;
        return;
      end
      writing[buffer] = frame;
    end else if (data !== frame_beat[frame_key(writing[buffer], offset)]) begin
      fail($sformatf("north: beat %0d of frame %0d in buffer %0d is %016h, expected %016h", offset,
                     writing[buffer], buffer, data, frame_beat[frame_key(writing[buffer], offset)]));
    end
    writing_beats[buffer]++;
    if (writing[buffer] >= 0 && writing_beats[buffer] == frame_length) begin
      held[buffer] = writing[buffer];
      completed.push_back(writing[buffer]);
      completed_cycle.push_back(cycle);
      if (trace)
        $display("[%0d] frame %0d complete in buffer %0d", cycle, writing[buffer], buffer);
      writing[buffer] = -1;
    end
  endfunction

  // The decoder must take the newest complete frame. Its choice may read the flags a few cycles
  // before the bench sees a frame complete, so the frame before the newest is taken then.
  function automatic void track_choice(int buffer);
    int frame;
    int newest;
    frame  = held[buffer];
    newest = completed.size();
    if (frame < 0) begin
      fail($sformatf("north: decoder chose buffer %0d, which holds no whole frame", buffer));
    end else if (newest == 0 || (frame != completed[newest - 1] &&
             !(newest > 1 && frame == completed[newest - 2] && cycle - completed_cycle[newest - 1] <= 16))) begin
      fail($sformatf("north: decoder chose frame %0d in buffer %0d while frame %0d is the newest complete",
                     frame, buffer, (newest > 0) ? completed[newest - 1] : -1));
    end
    chosen.push_back(frame);
    chosen_cycle.push_back(cycle);
    last_header_frame = frame;
  endfunction

  function automatic int outstanding();
    return queue_addr.size();
  endfunction

  // slot beats must leave in address order; a repeated beat shows a double issue
  function automatic void check_slot_order(logic [23:0] addr, int buffer, bit is_write);
    int unsigned offset;
    int unsigned slot_start;
    int unsigned beat;
    if (buffer < 0)
      return;
    offset = int'(addr) - int'(base[buffer]);
    if (offset < HEADER_BEATS)
      return;
    beat       = (offset - HEADER_BEATS) % SLOT_BEATS;
    slot_start = int'(addr) - beat;
    if (is_write) begin
      if (beat != 0 && (!write_slot_last.exists(slot_start) || write_slot_last[slot_start] != int'(addr) - 1))
        fail($sformatf("north: write of beat %0d of slot at %06h out of order", beat, slot_start));
      write_slot_last[slot_start] = int'(addr);
    end else begin
      if (beat != 0 && (!read_slot_last.exists(slot_start) || read_slot_last[slot_start] != int'(addr) - 1))
        fail($sformatf("north: read of beat %0d of slot at %06h out of order", beat, slot_start));
      read_slot_last[slot_start] = int'(addr);
    end
  endfunction

  // WRITE PORT
  always @(posedge clk) begin
    if (rst_n && write_stalled &&
        (fm_wr_valid !== 1'b1 || fm_wr_addr !== write_stalled_addr || fm_wr_data !== write_stalled_data))
      fail($sformatf("north: write at %06h changed while not taken", write_stalled_addr));
    write_stalled = 0;
    if (!rst_n) begin
      have_last_write = 0;
    end else if (fm_wr_valid === 1'b1) begin
      if (fm_wr_ready) begin
        int buffer;
        buffer = buffer_of(fm_wr_addr);
        if (check_ranges) begin
          if (buffer < 0)
            fail($sformatf("north: write at %06h outside both frame buffers", fm_wr_addr));
          else if (buffer == displayed)
            fail($sformatf("north: write at %06h into displayed buffer %0d", fm_wr_addr, buffer));
        end
        if (have_last_write && fm_wr_addr == last_write_addr)
          fail($sformatf("north: write at %06h issued twice", fm_wr_addr));
        check_slot_order(fm_wr_addr, buffer, 1'b1);
        if (track_frames && buffer >= 0)
          track_write(buffer, int'(fm_wr_addr) - int'(base[buffer]), fm_wr_data);
        if (fm_wr_data[63:48] == 16'h4642) begin
          header_write_queue.push_back(fm_wr_addr);
          header_write_cycle.push_back(cycle);
        end
        if (trace)
          $display("[%0d] fm write %06h %016h", cycle, fm_wr_addr, fm_wr_data);
        write_beat(fm_wr_addr, fm_wr_data);
        have_last_write  = 1;
        last_write_addr  = fm_wr_addr;
        last_write_cycle = cycle;
        writes++;
      end else begin
        write_stalled      = 1;
        write_stalled_addr = fm_wr_addr;
        write_stalled_data = fm_wr_data;
      end
    end
    fm_wr_ready <= percent_roll(wr_ready_percent);
  end

  // READ PORT
  always @(posedge clk) begin
    bit taken;

    // requests
    if (rst_n && read_stalled && (fm_rd_req_valid !== 1'b1 || fm_rd_req_addr !== read_stalled_addr))
      fail($sformatf("north: read request at %06h changed while not taken", read_stalled_addr));
    read_stalled = 0;
    if (!rst_n) begin
      have_last_read = 0;
      displayed      = -1;
    end else if (fm_rd_req_valid === 1'b1) begin
      if (fm_rd_req_ready) begin
        int buffer;
        int latency;
        buffer = buffer_of(fm_rd_req_addr);
        if (check_ranges && buffer < 0)
          fail($sformatf("north: read at %06h outside both frame buffers", fm_rd_req_addr));
        if (buffer >= 0 && fm_rd_req_addr == base[buffer]) begin
          displayed          = buffer;
          last_header_buffer = buffer;
          header_reads++;
          header_read_cycle.push_back(cycle);
          if (check_contents)
            check_chosen(buffer);
          if (track_frames)
            track_choice(buffer);
        end
        if (have_last_read && fm_rd_req_addr == last_read_addr && !(buffer >= 0 && fm_rd_req_addr == base[buffer]))
          fail($sformatf("north: read at %06h issued twice", fm_rd_req_addr));
        check_slot_order(fm_rd_req_addr, buffer, 1'b0);
        have_last_read = 1;
        last_read_addr = fm_rd_req_addr;
        if (trace)
          $display("[%0d] fm read request %06h", cycle, fm_rd_req_addr);
        if (request_budget > 0)
          request_budget--;
        latency = $urandom_range(latency_max, latency_min);
        queue_addr.push_back(fm_rd_req_addr);
        queue_due.push_back(cycle + latency);
        queue_stray.push_back(1'b0);
        last_request_cycle = cycle;
        requests++;
        if (queue_addr.size() > most_outstanding)
          most_outstanding = queue_addr.size();
      end else begin
        read_stalled      = 1;
        read_stalled_addr = fm_rd_req_addr;
      end
    end
    fm_rd_req_ready <= (request_budget != 0) && percent_roll(req_ready_percent);

    // returns, in request order
    taken = fm_rd_data_valid && (fm_rd_data_ready === 1'b1);
    return_run = taken ? return_run + 1 : 0;
    if (return_run > longest_return_run)
      longest_return_run = return_run;
    if (taken) begin
      if (queue_stray[0])
        strays_taken++;
      returns_taken++;
      void'(queue_addr.pop_front());
      void'(queue_due.pop_front());
      void'(queue_stray.pop_front());
    end
    if (!rst_n) begin
      if (!in_reset)
        foreach (queue_stray[i])
          queue_stray[i] = 1'b1;
      in_reset = 1;
      if (!keep_on_reset) begin
        queue_addr.delete();
        queue_due.delete();
        queue_stray.delete();
        fm_rd_data_valid <= 1'b0;
        fm_rd_data       <= {$urandom(), $urandom()};
      end
    end else begin
      in_reset = 0;
    end
    if ((rst_n || keep_on_reset) && (!fm_rd_data_valid || taken)) begin
      if (queue_addr.size() > 0 && !hold_returns && queue_due[0] <= cycle + 1 && !percent_roll(return_gap_percent)
          && cycle + 1 - last_presented >= return_spacing) begin
        fm_rd_data_valid <= 1'b1;
        fm_rd_data       <= read_beat(queue_addr[0]);
        last_presented   = cycle + 1;
      end else begin
        fm_rd_data_valid <= 1'b0;
        fm_rd_data       <= {$urandom(), $urandom()};
      end
    end
  end

endmodule
