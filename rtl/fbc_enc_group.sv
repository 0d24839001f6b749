// Midpoint decision, group size and component codes of each coded group.
module fbc_enc_group
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PIXEL LEAVING THE LOOP
  input  logic                  pixel_valid,
  input  logic [1:0]            pixel_index,     // position in the group
  input  logic [7:0]            pixel_group,
  input  logic                  pixel_slice,
  input  logic [11:0]           pixel_tag,       // {header first, frame complete, line}
  input  logic [2:0]            group_step,      // step of the group, from its second pixel on
  input  logic [2:0][8:0]       recon_normal,
  input  logic [2:0][8:0]       recon_midpoint,
  input  logic [2:0][10:0]      residual,
  input  logic [2:0][9:0]       residual_midpoint,

  // MIDPOINT DECISION BACK TO THE LOOP
  output logic [2:0]            left_midpoint,

  // RATE CONTROL
  output logic                  group_done,
  output logic [6:0]            group_bits,

  // PACKER
  output logic                  comp_valid,
  output logic [31:0]           comp_code,
  output logic [5:0]            comp_length,
  output logic                  comp_last,
  output logic                  comp_slice,
  output logic [11:0]           comp_tag,

  // LINE-BUFFER WRITES
  output logic [1:0]            line_wr_en,
  output logic [8:0]            line_wr_addr,
  output logic [31:0]           line_wr_data,

  output logic                  busy
);

  localparam int WIDTH [3] = '{8, 9, 9};

  // GROUP STORE
  logic [2:0][2:0][10:0] store_residual;
  logic [2:0][2:0][9:0]  store_midpoint;
  logic [2:0][2:0][8:0]  store_recon;
  logic [2:0][2:0][8:0]  store_recon_mid;
  logic [2:0][8:0]       size_first;      // sizes of the first two pixels, as a thermometer
  logic [2:0][8:0]       size_third;
  logic                  fold_valid;
  logic                  fold_index;

  // Sizes are kept as thermometers, bit n set when bits(q) > n, with
  // bits(q) = 0 for q = 0, else the least n with -2^(n-1) <= q <= 2^(n-1) - 1.
  // Sizes from 9 up are all midpoint components, so nine bits suffice, and a
  // thermometer needs only OR gates where a size would need a priority encoder.
  function automatic logic [8:0] residual_bits(input logic [10:0] q);
    logic [10:0] magnitude;
    magnitude = q[10] ? ~q : q;
    residual_bits[0] = q != '0;
    for (int n = 1; n < 9; n++) begin
      residual_bits[n] = (magnitude >> (n - 1)) != '0;
    end
  endfunction

  // The sizes of the first two pixels are folded in the cycle after they are
  // stored, which keeps the size out of the loop cycle. The third is sized
  // in the decision cycle.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      size_third[c] = residual_bits(store_residual[c][2]);
    end
  end

  logic                  decide_valid;
  logic [7:0]            decide_group;
  logic                  decide_slice;
  logic [11:0]           decide_tag;
  logic [2:0]            decide_step;

  logic [2:0][3:0]       carried;
  logic [2:0][3:0]       predicted;
  logic [2:0]            mode_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_residual  <= '0;
      store_midpoint  <= '0;
      store_recon     <= '0;
      store_recon_mid <= '0;
      size_first      <= '0;
      fold_valid      <= 1'b0;
      fold_index      <= 1'b0;
      decide_valid    <= 1'b0;
      decide_group    <= '0;
      decide_slice    <= 1'b0;
      decide_tag      <= '0;
      decide_step     <= '0;
    end else begin
      decide_valid <= pixel_valid && pixel_index == 2'd2;
      fold_valid   <= pixel_valid && pixel_index != 2'd2;
      fold_index   <= pixel_index[0];

      // The loop's outputs are taken into slot 2 in every cycle, with no
      // enable, to keep a select off the loop's paths. A valid pixel stays
      // there for its fold or decision, and the first two move to their own
      // slots as they are folded.
      for (int c = 0; c < 3; c++) begin
        store_residual[c][2]  <= residual[c];
        store_midpoint[c][2]  <= residual_midpoint[c];
        store_recon[c][2]     <= recon_normal[c];
        store_recon_mid[c][2] <= recon_midpoint[c];
      end
      if (fold_valid) begin
        for (int c = 0; c < 3; c++) begin
          logic [8:0] size;
          size = residual_bits(store_residual[c][2]);
          size_first[c] <= fold_index ? size_first[c] | size : size;
          store_residual[c][fold_index]  <= store_residual[c][2];
          store_midpoint[c][fold_index]  <= store_midpoint[c][2];
          store_recon[c][fold_index]     <= store_recon[c][2];
          store_recon_mid[c][fold_index] <= store_recon_mid[c][2];
        end
      end
      if (pixel_valid) begin
        decide_group <= pixel_group;
        decide_slice <= pixel_slice;
        decide_tag   <= pixel_tag;
        decide_step  <= group_step;
      end
    end
  end

  // PREDICTED SIZE
  // The carried size of the previous group settles at least two cycles before
  // this group's decision, and the group's step too, so the predicted size is
  // registered first and every figure that follows from it alone a cycle
  // later. Both stages load in every cycle.
  logic [2:0][3:0]      predicted_midpoint; // m
  logic [2:0][3:0]      largest_prefix;     // D
  logic [2:0][10:0]     size_mask;          // thermometer bits from p up
  logic [2:0][3:0]      window_valid;       // p + j within the thermometer
  logic [2:0][10:0]     mode_mask;          // thermometer bits from p + D - 1 up
  logic [2:0][4:0][5:0] normal_bits;        // 3p + 1 + 4d for each d
  logic [2:0][5:0]      midpoint_bits;      // D + 3m

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted          <= '0;
      predicted_midpoint <= '0;
      largest_prefix     <= '0;
      size_mask          <= '0;
      window_valid       <= '0;
      mode_mask          <= '0;
      normal_bits        <= '0;
      midpoint_bits      <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [3:0] midpoint_size;
        logic [3:0] size;
        midpoint_size         = 4'(WIDTH[c]) - {1'b0, group_step};
        size                  = (carried[c] < midpoint_size) ? carried[c] : midpoint_size - 4'd1;
        predicted[c]          <= size;
        predicted_midpoint[c] <= midpoint_size;
        largest_prefix[c]     <= ((midpoint_size - size) < 4'd5) ? midpoint_size - size : 4'd5;

        size_mask[c] <= 11'h7ff << predicted[c];
        mode_mask[c] <= 11'h7ff << (predicted[c] + largest_prefix[c] - 4'd1);
        for (int j = 0; j < 4; j++) begin
          window_valid[c][j] <= predicted[c] + 4'(j) <= 4'd8;
        end
        for (int d = 0; d < 5; d++) begin
          normal_bits[c][d] <= 6'(3 * predicted[c]) + 6'(4 * d + 1);
        end
        midpoint_bits[c] <= 6'(largest_prefix[c]) + 6'(3 * predicted_midpoint[c]);
      end
    end
  end

  // MIDPOINT DECISION AND CODE SIZES
  logic [2:0]      mode;
  logic [2:0][3:0] required;
  logic [2:0][3:0] midpoint_size;
  logic [2:0][3:0] coded_size;
  logic [2:0][2:0] prefix_length;
  logic [2:0][4:0] prefix_value;
  logic [2:0][5:0] component_bits;
  logic [6:0]      total_bits;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0]  thermometer;
      logic [10:0] third;
      logic [3:0]  window;
      logic [3:0]  delta;
      thermometer      = size_first[c] | size_third[c];
      midpoint_size[c] = 4'(WIDTH[c]) - {1'b0, decide_step};

      // Bit n of the third residual's thermometer is set when any bit of
      // third from n up is set. The mode and the window test the thermometer
      // bits that they need through masks, not through the thermometer,
      // because the decision returns to the loop in this cycle.
      third = {store_residual[c][2][9:0] ^ {10{store_residual[c][2][10]}}, store_residual[c][2][10]};

      // midpoint when the size reaches p + D, which is min(p + 5, m)
      mode[c] = (third & mode_mask[c]) != '0 || (size_first[c] & 9'(mode_mask[c])) != '0;

      // a normal component grows by d < D, so four bits above p give d
      for (int j = 0; j < 4; j++) begin
        window[j] = window_valid[c][j]
                    && ((third & 11'(size_mask[c] << j)) != '0 || (size_first[c] & 9'(size_mask[c] << j)) != '0);
      end
      delta = window[3] ? 4'd4 : window[2] ? 4'd3 : window[1] ? 4'd2 : window[0] ? 4'd1 : 4'd0;

      // The thermometer makes the window a run of ones from bit 0, so the
      // size of the component is a select of one-hot terms.
      component_bits[c] = ({6{mode[c]}} & midpoint_bits[c])
                        | ({6{!mode[c] && !window[0]}} & normal_bits[c][0])
                        | ({6{!mode[c] && window[0] && !window[1]}} & normal_bits[c][1])
                        | ({6{!mode[c] && window[1] && !window[2]}} & normal_bits[c][2])
                        | ({6{!mode[c] && window[2] && !window[3]}} & normal_bits[c][3])
                        | ({6{!mode[c] && window[3]}} & normal_bits[c][4]);

      required[c] = '0;
      for (int n = 0; n < 9; n++) begin
        if (thermometer[n]) required[c] = 4'(n + 1);
      end

      if (mode[c]) begin
        prefix_length[c]  = 3'(largest_prefix[c]);
        prefix_value[c]   = 5'((6'd1 << largest_prefix[c]) - 6'd1);
        coded_size[c]     = midpoint_size[c];
      end else begin
        prefix_length[c]  = 3'(delta + 4'd1);
        prefix_value[c]   = 5'(((6'd1 << delta) - 6'd1) << 1);
        coded_size[c]     = predicted[c] + delta;
      end
    end
    total_bits = 7'(component_bits[0]) + 7'(component_bits[1]) + 7'(component_bits[2]);
  end

  assign left_midpoint = decide_valid ? mode : mode_held;

  // ASSEMBLY REGISTERS
  logic [2:0][2:0]       code_prefix_length;
  logic [2:0][4:0]       code_prefix_value;
  logic [2:0][3:0]       code_width;
  logic [2:0][2:0][9:0]  code_value;
  logic [1:0]            code_left;        // components still to send
  logic                  code_slice;
  logic                  code_last_group;
  logic [11:0]           code_tag;

  logic [2:0][31:0]      line_words;
  logic [1:0]            line_left;
  logic                  line_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried            <= '0;
      mode_held          <= '0;
      group_done         <= 1'b0;
      group_bits         <= '0;
      code_prefix_length <= '0;
      code_prefix_value  <= '0;
      code_width         <= '0;
      code_value         <= '0;
      code_left          <= '0;
      code_slice         <= 1'b0;
      code_last_group    <= 1'b0;
      code_tag           <= '0;
      line_words         <= '0;
      line_left          <= '0;
      line_slice         <= 1'b0;
      line_wr_addr       <= '0;
    end else begin
      group_done <= decide_valid && decide_group < 8'(SLICE_GROUPS - 2);
      if (decide_valid) begin
        group_bits <= total_bits;
        mode_held  <= mode;
        for (int c = 0; c < 3; c++) begin
          if (decide_group == 8'(SLICE_GROUPS - 1)) begin
            carried[c] <= '0;
          end else begin
            carried[c] <= mode[c] ? midpoint_size[c] : required[c];
          end
          code_prefix_length[c] <= prefix_length[c];
          code_prefix_value[c]  <= prefix_value[c];
          code_width[c]         <= coded_size[c];
          for (int k = 0; k < 3; k++) begin
            code_value[c][k] <= mode[c] ? store_midpoint[c][k] : store_residual[c][k][9:0];
          end
        end
        code_left       <= 2'd3;
        code_slice      <= decide_slice;
        code_last_group <= decide_group == 8'(SLICE_GROUPS - 1);
        code_tag        <= decide_tag;
        for (int k = 0; k < 3; k++) begin
          line_words[k] <= {6'd0,
                            mode[2] ? store_recon_mid[2][k] : store_recon[2][k],
                            mode[1] ? store_recon_mid[1][k] : store_recon[1][k],
                            mode[0] ? store_recon_mid[0][k][7:0] : store_recon[0][k][7:0]};
        end
        line_left    <= 2'd3;
        line_slice   <= decide_slice;
        line_wr_addr <= 9'(3 * decide_group);
      end else begin
        if (code_left != 2'd0) begin
          code_left          <= code_left - 2'd1;
          code_prefix_length <= {3'd0, code_prefix_length[2:1]};
          code_prefix_value  <= {5'd0, code_prefix_value[2:1]};
          code_width         <= {4'd0, code_width[2:1]};
          code_value         <= {30'd0, code_value[2:1]};
        end
        if (line_left != 2'd0) begin
          line_left    <= line_left - 2'd1;
          line_words   <= {32'd0, line_words[2:1]};
          line_wr_addr <= line_wr_addr + 9'd1;
        end
      end
    end
  end

  // LINE-BUFFER WRITE PORT
  assign line_wr_en[0] = line_left != 2'd0 && !line_slice;
  assign line_wr_en[1] = line_left != 2'd0 && line_slice;
  assign line_wr_data  = line_words[0];

  // ACTIVITY
  assign busy = fold_valid || decide_valid || group_done || code_left != 2'd0 || line_left != 2'd0 || comp_valid;

  // COMPONENT CODE
  logic [31:0] code_full;
  logic [5:0]  code_length;

  always_comb begin
    logic [3:0]  width;
    logic [9:0]  mask;
    logic [31:0] values;
    width  = code_width[0];
    mask   = 10'((11'd1 << width) - 11'd1);
    values = (32'(code_value[0][0] & mask) << (2 * width)) |
             (32'(code_value[0][1] & mask) << width) |
              32'(code_value[0][2] & mask);
    code_full   = (32'(code_prefix_value[0]) << (3 * width)) | values;
    code_length = 6'(code_prefix_length[0]) + 6'(3 * width);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid  <= 1'b0;
      comp_code   <= '0;
      comp_length <= '0;
      comp_last   <= 1'b0;
      comp_slice  <= 1'b0;
      comp_tag    <= '0;
    end else begin
      comp_valid <= code_left != 2'd0;
      if (code_left != 2'd0) begin
        comp_code   <= code_full << (6'd32 - code_length);
        comp_length <= code_length;
        comp_last   <= code_last_group && code_left == 2'd1;
        comp_slice  <= code_slice;
        comp_tag    <= code_tag;
      end
    end
  end

endmodule
