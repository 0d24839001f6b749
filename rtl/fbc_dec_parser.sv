// Decoder parser that takes one or two components a cycle and assembles groups.
module fbc_dec_parser
  import fbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  // frame control
  input  logic                   frame_start,
  input  logic [9:0]             frame_height,
  output logic                   frame_parsed,

  // unpacker
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [7:0]             window_bits,
  output logic                   shift_none,
  output logic [5:0]             shift_first,
  output logic [31:0]            shift_second,   // one-hot of the amount
  output logic                   slot_begin,
  output logic                   slot_slice,
  output logic                   slot_end,

  // rate control
  output logic                   rc_line_start,
  output logic                   rc_group_done,
  output logic [6:0]             rc_group_bits,
  input  logic                   rc_step_valid,
  input  logic [2:0]             rc_step,

  // parsed groups
  output logic                   group_push,
  output logic [86:0]            group_data,
  input  logic [2:0]             group_space,

  output logic                   busy
);

  localparam int W = WINDOW_BITS;

  // COMPONENT PARAMETERS
  typedef struct packed {
    logic [3:0]      predicted;
    logic [3:0]      midsize;
    logic [2:0]      largest;
    logic [2:0]      step;
    logic [5:0][5:0] length;
  } param_t;

  function automatic param_t param_calc(input int comp, input logic [2:0] step,
                                        input logic [3:0] carried);
    param_t     result;
    logic [3:0] midsize;
    logic [3:0] predicted;
    logic [3:0] largest;
    midsize   = (comp == 0 ? 4'd8 : 4'd9) - {1'b0, step};
    predicted = carried < midsize - 4'd1 ? carried : midsize - 4'd1;
    largest   = midsize - predicted < 4'd5 ? midsize - predicted : 4'd5;
    result.predicted = predicted;
    result.midsize   = midsize;
    result.largest   = largest[2:0];
    result.step      = step;
    for (int k = 0; k < 6; k++) begin
      if (k < int'(largest)) begin
        result.length[k] = 6'(3 * int'(predicted) + 4 * k + 1);
      end else begin
        result.length[k] = 6'(int'(largest) + 3 * int'(midsize));
      end
    end
    return result;
  endfunction

  // leading ones capped at the largest prefix, as a one-hot count
  function automatic logic [5:0] prefix_count(input logic [4:0] head, input logic [2:0] largest);
    logic [5:0] result;
    logic       run;
    result = '0;
    run    = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (k == int'(largest)) begin
        result[k] = run;
      end else if (k < int'(largest) && k < 5) begin
        result[k] = run && !head[4-k];
      end
      if (k < 5) begin
        run = run && head[4-k];
      end
    end
    return result;
  endfunction

  // sizes of 8 and over select the same parameters, so one bit stands for them
  function automatic logic [8:0] size_hot(input logic [3:0] size);
    logic [8:0] result;
    for (int v = 0; v < 8; v++) begin
      result[v] = size == 4'(v);
    end
    result[8] = size >= 4'd8;
    return result;
  endfunction

  // FRAME AND SLOT STATE
  logic        frame_on;
  logic [9:0]  height;
  logic [9:0]  line;
  logic        slice;
  logic        slot_on;
  logic [7:0]  group;
  logic [1:0]  next_comp;
  logic [2:0]  comp_hot;         // next_comp as one-hot, for the first parameter select
  logic [2:0]  comp_fit;         // the same, for the fit and second parameter selects
  logic [1:0]  open_groups;
  logic [6:0]  group_bits_sum;

  // STEPS
  logic [2:0]  step_store [2];
  logic [7:0]  steps_seen;

  // PER-COMPONENT STATE
  param_t [2:0]     param;
  logic [2:0]  param_valid;
  logic [2:0]  carried_valid;
  logic [2:0][3:0]  carried;
  logic [2:0][7:0]  next_group;

  // X STAGE
  logic [1:0]  x_valid;
  logic [1:0]  x_comp [2];
  logic [1:0][31:0] x_field;
  logic [1:0][5:0]  x_count;
  logic [1:0]  x_mid;
  param_t [1:0]     x_param;
  logic        x_last;

  logic [86:0] assembly;

  // U STAGE
  logic [1:0]  comp_first;
  logic [1:0]  comp_second;
  param_t      param_first;
  param_t      param_second;
  logic [5:0]  count_first;
  logic [5:0]  count_second;
  logic [5:0]  length_first;
  logic [5:0]  fit_first;
  logic [5:0]  fit_second;
  logic [5:0]  head_pick;
  logic [5:0][4:0] head_second;
  logic        take_first;
  logic        take_second;
  logic        group_room;
  logic        parse_on;
  logic        group_end;
  logic        slot_start_now;
  logic        param_valid_first;
  logic [7:0]  next_group_first;
  logic        param_valid_second;
  logic [2:0]  largest_first;
  logic [2:0]  largest_second;
  logic [5:0][5:0] joint_first;
  logic [5:0]  joint_length;
  logic        second_fits;      // the second component is taken if the first is
  logic [31:0] extra_hot;
  logic [W-1:0] after_first;
  logic [31:0] second_field;

  assign comp_first   = next_comp;
  assign comp_second  = next_comp == 2'd0 ? 2'd1 : 2'd2;

  always_comb begin
    param_first       = '0;
    param_valid_first = 1'b0;
    next_group_first  = '0;
    for (int c = 0; c < 3; c++) begin
      if (comp_hot[c]) begin
        param_first       = param_first | param[c];
        param_valid_first = param_valid_first | param_valid[c];
        next_group_first  = next_group_first | next_group[c];
      end
    end
  end

  assign param_second       = comp_fit[0] ? param[1] : param[2];
  assign param_valid_second = comp_fit[0] ? param_valid[1] : param_valid[2];

  // param_calc caps largest at 5, and the clamp keeps the prefix reads inside their vectors
  assign largest_first  = param_first.largest > 3'd5 ? 3'd5 : param_first.largest;
  assign largest_second = param_second.largest > 3'd5 ? 3'd5 : param_second.largest;
  assign group_room   = next_comp != 2'd0 || ({1'b0, open_groups} < group_space);
  assign parse_on     = slot_on && group < 8'(SLICE_GROUPS);

  assign count_first = prefix_count(window[W-1 -: 5], largest_first);

  always_comb begin
    length_first = '0;
    for (int k = 0; k < 6; k++) begin
      head_second[k]   = window[W - 1 - int'(param_first.length[k]) -: 5];
      if (count_first[k]) begin
        length_first = length_first | param_first.length[k];
      end
    end
  end

  // The second component's prefix is decoded at each of the first
  // component's possible lengths, so only a one-hot select waits for the
  // first decode.
  always_comb begin
    count_second = '0;
    for (int k = 0; k < 6; k++) begin
      if (count_first[k]) begin
        count_second = count_second | prefix_count(head_second[k], largest_second);
      end
    end
  end

  // The fit of each length is compared for all three components, and the
  // component select follows, so the compares start at the flops.
  always_comb begin
    fit_first  = '0;
    fit_second = '0;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 6; k++) begin
        if (comp_fit[c]) begin
          fit_first[k]  = fit_first[k] | ({2'b00, param[c].length[k]} <= window_bits);
          fit_second[k] = fit_second[k] | ({2'b00, param[c].length[k]} + 8'd32 <= window_bits);
        end
      end
    end
  end

  assign head_pick    = count_first & fit_second;

  assign take_first  = parse_on && param_valid_first && group_room
                       && |(count_first & fit_first);
  assign second_fits = !comp_fit[2] && param_valid_second && |head_pick;
  assign take_second = take_first && second_fits;
  assign group_end   = take_first && (next_comp == 2'd2 || (next_comp == 2'd1 && take_second));

  assign slot_start_now = frame_on && !slot_on && !slot_begin;

  // SHIFT SPLIT
  // A second component's length is its base length, known from its
  // parameters, plus four per prefix one or its escape extra. The base joins
  // the first shift, so only the extra waits for the second prefix.
  always_comb begin
    joint_length = '0;
    for (int k = 0; k < 6; k++) begin
      joint_first[k] = param_first.length[k] + param_second.length[0];
      if (count_first[k]) begin
        joint_length = joint_length | joint_first[k];
      end
    end
  end

  // The extra goes out as a one-hot of its amount. The escape extra follows
  // from the midpoint size less the predicted one.
  always_comb begin
    logic [3:0] span;
    span      = param_second.midsize - param_second.predicted;
    extra_hot = '0;
    if (!take_second) begin
      extra_hot[0] = 1'b1;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (count_second[k] && 3'(k) < largest_second) begin
          extra_hot[4 * k] = 1'b1;
        end
      end
      for (int q = 1; q <= 9; q++) begin
        if (count_second[largest_second] && span == 4'(q)) begin
          extra_hot[(q < 5 ? q : 5) + 3 * q - 1] = 1'b1;
        end
      end
    end
  end

  // A cycle without a take holds the window, which the unpacker selects last,
  // so the first shift does not wait for the first component's own take.
  assign shift_none   = !take_first;
  assign shift_first  = second_fits ? joint_length : length_first;
  assign shift_second = take_first ? extra_hot : 32'd0;

  // group bits, each second length added ahead of the second decode
  logic [6:0] group_bits_next;

  always_comb begin
    logic [6:0] lead_bits;
    lead_bits       = group_bits_sum + {1'b0, length_first};
    group_bits_next = take_second ? 7'd0 : lead_bits;
    for (int k = 0; k < 6; k++) begin
      if (take_second && count_second[k]) begin
        group_bits_next = group_bits_next | (lead_bits + {1'b0, param_second.length[k]});
      end
    end
  end

  // the second field lies inside the window whenever the second component is taken
  assign after_first  = window << length_first;
  assign second_field = after_first[W-1 -: 32];

  // X STAGE RESIDUALS
  logic [8:0] x_residual [2][3];
  logic [3:0] x_required [2];
  logic [8:0] required_hot [2];
  logic [8:0] widest_hot [2];
  logic [3:0] x_widest [2];

  // WIDEST SMALL RESIDUAL
  // A code without prefix ones carries the size of its widest residual. The
  // width is found at every predicted size in parallel, from the highest field
  // bit that differs from its residual's sign, and the predicted size selects.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      widest_hot[slot] = '0;
      for (int p = 0; p <= 8; p++) begin
        logic [8:0] part;
        logic [7:0] spread;
        logic       negative;
        logic [8:0] hot;
        spread   = '0;
        negative = 1'b0;
        for (int i = 0; i < 3; i++) begin
          part = x_field[slot][30 - i * p -: 9];
          for (int j = 9 - p; j < 8; j++) begin
            spread[j] = spread[j] | (part[j] ^ part[8]);
          end
          if (p != 0) begin
            negative = negative | part[8];
          end
        end
        hot    = '0;
        hot[0] = spread == 8'd0 && !negative;
        hot[1] = spread == 8'd0 && negative;
        for (int j = 9 - p; j < 8; j++) begin
          if (spread[j] && (spread >> (j + 1)) == 8'd0) begin
            hot[j + p - 7] = 1'b1;
          end
        end
        if (x_param[slot].predicted == 4'(p)) begin
          widest_hot[slot] = widest_hot[slot] | hot;
        end
      end
      x_widest[slot] = '0;
      for (int v = 0; v <= 8; v++) begin
        if (widest_hot[slot][v]) begin
          x_widest[slot] = x_widest[slot] | 4'(v);
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [2:0]  prefix;
      logic [3:0]  size;
      logic [31:0] body;
      logic [3:0]  count;
      count = '0;
      for (int k = 0; k < 6; k++) begin
        if (x_count[slot][k]) begin
          count = 4'(k);
        end
      end
      prefix  = x_mid[slot] ? x_param[slot].largest : 3'(count + 4'd1);
      size    = x_mid[slot] ? x_param[slot].midsize : x_param[slot].predicted + count;
      body    = x_field[slot] << prefix;
      for (int i = 0; i < 3; i++) begin
        logic [31:0] aligned;
        aligned = body << (i * int'(size));
        if (size == 4'd0) begin
          x_residual[slot][i] = '0;
        end else begin
          x_residual[slot][i] = 9'($signed(aligned[31:23]) >>> (4'd9 - size));
        end
      end
      if (x_mid[slot]) begin
        x_required[slot]   = x_param[slot].midsize;
        required_hot[slot] = size_hot(x_param[slot].midsize);
      end else if (count != 4'd0) begin
        x_required[slot]   = size;
        required_hot[slot] = size_hot(size);
      end else begin
        x_required[slot]   = x_widest[slot];
        required_hot[slot] = widest_hot[slot];
      end
    end
  end

  // PARAMETER UPDATE
  logic [2:0] fresh_step [3];
  logic       step_known [3];
  logic [3:0] fresh_carried [3];
  logic [8:0] fresh_hot [3];
  logic       fresh_valid [3];
  param_t     fresh_param [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fresh_valid[c]   = carried_valid[c];
      fresh_carried[c] = carried[c];
      fresh_hot[c]     = size_hot(carried[c]);
      for (int slot = 0; slot < 2; slot++) begin
        if (x_valid[slot] && x_comp[slot] == 2'(c)) begin
          fresh_valid[c]   = 1'b1;
          fresh_carried[c] = x_required[slot];
          fresh_hot[c]     = required_hot[slot];
        end
      end
      if (steps_seen > next_group[c]) begin
        step_known[c] = 1'b1;
        fresh_step[c] = step_store[next_group[c][0]];
      end else begin
        step_known[c] = rc_step_valid && steps_seen == next_group[c];
        fresh_step[c] = rc_step;
      end
    end
  end

  // The parameters of each carried size are formed from the step alone, and
  // the size selects among them, to keep the arithmetic off the size path.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fresh_param[c] = '0;
      for (int v = 0; v <= 8; v++) begin
        if (fresh_hot[c][v]) begin
          fresh_param[c] = fresh_param[c] | param_calc(c, fresh_step[c], 4'(v));
        end
      end
    end
  end

  // GROUP ASSEMBLY
  logic [86:0] assembly_next;

  always_comb begin
    assembly_next = assembly;
    for (int slot = 0; slot < 2; slot++) begin
      if (x_valid[slot]) begin
        for (int c = 0; c < 3; c++) begin
          if (x_comp[slot] == 2'(c)) begin
            assembly_next[28*c +: 28] = {x_mid[slot], x_residual[slot][2],
                                         x_residual[slot][1], x_residual[slot][0]};
            if (c == 0) begin
              assembly_next[86:84] = x_param[slot].step;
            end
          end
        end
      end
    end
  end

  assign group_push = x_last;
  assign group_data = assembly_next;

  always_ff @(posedge clk) begin
    assembly <= assembly_next;
  end

  // SEQUENCING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on       <= 1'b0;
      height         <= '0;
      line           <= '0;
      slice          <= 1'b0;
      slot_on        <= 1'b0;
      group          <= '0;
      next_comp      <= '0;
      comp_hot       <= 3'b001;
      comp_fit       <= 3'b001;
      open_groups    <= '0;
      group_bits_sum <= '0;
      steps_seen     <= '0;
      step_store[0]  <= '0;
      step_store[1]  <= '0;
      param_valid    <= '0;
      carried_valid  <= '0;
      slot_begin     <= 1'b0;
      slot_slice     <= 1'b0;
      slot_end       <= 1'b0;
      rc_line_start  <= 1'b0;
      rc_group_done  <= 1'b0;
      rc_group_bits  <= '0;
      frame_parsed   <= 1'b0;
      x_last         <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        carried[c]    <= '0;
        next_group[c] <= '0;
        param[c]      <= '0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        x_valid[slot] <= 1'b0;
        x_comp[slot]  <= '0;
        x_field[slot] <= '0;
        x_count[slot] <= '0;
        x_mid[slot]   <= 1'b0;
        x_param[slot] <= '0;
      end
    end else if (flush) begin
      frame_on      <= 1'b0;
      slot_on       <= 1'b0;
      open_groups   <= '0;
      param_valid   <= '0;
      carried_valid <= '0;
      slot_begin    <= 1'b0;
      slot_end      <= 1'b0;
      rc_line_start <= 1'b0;
      rc_group_done <= 1'b0;
      frame_parsed  <= 1'b0;
      x_last        <= 1'b0;
      x_valid[0]    <= 1'b0;
      x_valid[1]    <= 1'b0;
    end else begin
      slot_begin    <= 1'b0;
      slot_end      <= 1'b0;
      rc_line_start <= 1'b0;
      frame_parsed  <= 1'b0;

      // frame start
      if (frame_start && !frame_on) begin
        frame_on <= 1'b1;
        height   <= frame_height;
        line     <= '0;
        slice    <= 1'b0;
      end

      // slot start
      if (slot_start_now) begin
        slot_on        <= 1'b1;
        slot_begin     <= 1'b1;
        slot_slice     <= slice;
        rc_line_start  <= 1'b1;
        group          <= '0;
        next_comp      <= '0;
        comp_hot       <= 3'b001;
        comp_fit       <= 3'b001;
        group_bits_sum <= '0;
        steps_seen     <= '0;
        param_valid    <= '0;
        carried_valid  <= '1;
        for (int c = 0; c < 3; c++) begin
          carried[c]    <= '0;
          next_group[c] <= '0;
        end
      end

      // steps
      if (rc_step_valid) begin
        step_store[steps_seen[0]] <= rc_step;
        steps_seen                <= steps_seen + 8'd1;
      end

      // parameters
      for (int c = 0; c < 3; c++) begin
        if (fresh_valid[c] && !slot_start_now) begin
          carried[c]       <= fresh_carried[c];
          carried_valid[c] <= 1'b1;
        end
        if (!param_valid[c] && fresh_valid[c] && step_known[c] && !slot_start_now) begin
          param[c]       <= fresh_param[c];
          param_valid[c] <= 1'b1;
        end
      end

      // parse
      x_valid[0] <= take_first;
      x_valid[1] <= take_second;
      x_comp[0]  <= comp_first;
      x_comp[1]  <= comp_second;
      x_field[0] <= window[W-1 -: 32];
      x_field[1] <= second_field;
      x_count[0] <= count_first;
      x_count[1] <= count_second;
      x_mid[0]   <= count_first[largest_first];
      x_mid[1]   <= count_second[largest_second];
      x_param[0] <= param_first;
      x_param[1] <= param_second;
      x_last     <= group_end;

      rc_group_done <= group_end;
      rc_group_bits <= group_bits_next;

      if (take_first) begin
        param_valid[comp_first]   <= 1'b0;
        carried_valid[comp_first] <= 1'b0;
        next_group[comp_first]    <= next_group_first + 8'd1;
        if (take_second) begin
          param_valid[comp_second]   <= 1'b0;
          carried_valid[comp_second] <= 1'b0;
          next_group[comp_second]    <= next_group[comp_second] + 8'd1;
        end
        if (group_end) begin
          next_comp      <= 2'd0;
          comp_hot       <= 3'b001;
          comp_fit       <= 3'b001;
          group          <= group + 8'd1;
          group_bits_sum <= '0;
          // slot end
          if (group == 8'(SLICE_GROUPS - 1)) begin
            slot_on  <= 1'b0;
            slot_end <= 1'b1;
            slice    <= !slice;
            if (slice) begin
              line <= line + 10'd1;
              if (line + 10'd1 == height) begin
                frame_on     <= 1'b0;
                frame_parsed <= 1'b1;
              end
            end
          end
        end else begin
          next_comp      <= next_comp + (take_second ? 2'd2 : 2'd1);
          comp_hot       <= take_second ? {comp_hot[0], 2'b00} : {comp_hot[1:0], 1'b0};
          comp_fit       <= take_second ? {comp_fit[0], 2'b00} : {comp_fit[1:0], 1'b0};
          group_bits_sum <= group_bits_next;
        end
      end

      // groups in assembly
      open_groups <= open_groups + {1'b0, take_first && next_comp == 2'd0} - {1'b0, x_last};
    end
  end

  // WORK
  // The take term leaves out whether the window holds the next code, to keep
  // the enable shallow, so the parser stays clocked while it waits for data.
  assign busy = slot_begin || slot_end || rc_line_start || rc_group_done || frame_parsed
                || x_valid != 2'b00 || x_last || slot_start_now
                || (parse_on && param_valid_first && group_room);

endmodule
