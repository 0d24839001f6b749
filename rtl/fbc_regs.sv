// APB3 register file with the configuration and status handshakes to the core.
module fbc_regs
  import fbc_pkg::*;
(
  // APB DOMAIN
  input  logic              apb_pclk,
  input  logic              apb_rst_n,      // APB reset, synchronized
  input  logic              apb_hs_rst_n,   // handshake reset in apb_pclk
  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // CORE DOMAIN
  input  logic              clk,
  input  logic              rst_n,          // core reset, synchronized
  input  logic              core_hs_rst_n,  // handshake reset in clk
  input  logic              core_live,      // core side of the handshakes is up
  input  logic              scan_en,
  output logic [14:0][12:0] cfg_thr,
  output logic [14:0][2:0]  cfg_step,
  output logic [12:0]       cfg_rc_init,
  output logic [9:0]        cfg_height,
  output logic [23:0]       cfg_fb_base0,
  output logic [23:0]       cfg_fb_base1,
  output logic [15:0]       cfg_vblank_min,
  output logic              cfg_enc_en,
  output logic              cfg_dec_en,
  output logic [1:0]        mark_pulse,
  input  logic [15:0]       status_set,
  input  logic [7:0]        stray_count,
  input  logic [2:0]        buf_state       // {newest, complete}
);

  localparam int STATUS_BITS = ST_FRAME_SKIP + 1;
  localparam int RANGES      = 15;
  localparam int CONFIG_BITS = 2 + 24 + 24 + 10 + 13 + 16 + RANGES * 16;

  // word addresses
  localparam logic [9:0] WORD_CTRL         = 10'h000;
  localparam logic [9:0] WORD_COMMIT       = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_FB_BASE0     = 10'h003;
  localparam logic [9:0] WORD_FB_BASE1     = 10'h004;
  localparam logic [9:0] WORD_FRAME_HEIGHT = 10'h005;
  localparam logic [9:0] WORD_RC_INIT      = 10'h006;
  localparam logic [9:0] WORD_VBLANK_MIN   = 10'h007;
  localparam logic [9:0] WORD_STRAY_COUNT  = 10'h008;
  localparam logic [9:0] WORD_BUFFERS      = 10'h009;
  localparam logic [9:0] WORD_ID           = 10'h03F;

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  // reset values
  localparam logic [23:0] RESET_FB_BASE1  = 24'h02_0000;
  localparam logic [9:0]  RESET_HEIGHT    = 10'd720;
  localparam logic [12:0] RESET_RC_INIT   = 13'd6656;
  localparam logic [15:0] RESET_VBLANK    = 16'd4096;
  localparam logic [RANGES-1:0][12:0] RESET_THR = {
    13'd8191, 13'd7936, 13'd7680, 13'd7424, 13'd7296,
    13'd7168, 13'd7040, 13'd6912, 13'd6784, 13'd6656,
    13'd6528, 13'd6400, 13'd6144, 13'd5888, 13'd5632
  };
  localparam logic [RANGES-1:0][2:0] RESET_STEP = {
    3'd6, 3'd6, 3'd6, 3'd5, 3'd5,
    3'd4, 3'd4, 3'd3, 3'd3, 3'd2,
    3'd2, 3'd1, 3'd1, 3'd0, 3'd0
  };

  // APB INPUT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word_q;
  logic [23:0] wdata_q;       // no field above bit 23 is writable
  logic        wdata_top_q;   // any of bits 31:24 set

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q      <= 1'b0;
      penable_q   <= 1'b0;
      pwrite_q    <= 1'b0;
      word_q      <= '0;
      wdata_q     <= '0;
      wdata_top_q <= 1'b0;
    end else begin
      psel_q      <= apb_psel;
      penable_q   <= apb_penable;
      pwrite_q    <= apb_pwrite;
      word_q      <= apb_paddr[11:2];
      wdata_q     <= apb_pwdata[23:0];
      wdata_top_q <= |apb_pwdata[31:24];
    end
  end

  // TRANSFER START
  // The registered setup phase starts the transfer, so the response flops
  // answer in the second cycle of the access phase. An access phase whose
  // setup was missed in reset starts it too, so that the master never hangs.
  logic start;
  logic answered;

  assign start = psel_q & (~penable_q | ~answered);

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= start | (answered & psel_q & penable_q);
    end
  end

  // DECODE
  logic       write_start;
  logic       sel_ctrl;
  logic       sel_commit;
  logic       sel_status;
  logic       sel_fb_base0;
  logic       sel_fb_base1;
  logic       sel_height;
  logic       sel_rc_init;
  logic       sel_vblank;
  logic       sel_stray;
  logic       sel_buffers;
  logic       sel_id;
  logic       sel_range;
  logic [3:0] range_index;
  logic       sel_config;
  logic       mapped;

  assign write_start  = start & pwrite_q;
  assign sel_ctrl     = (word_q == WORD_CTRL);
  assign sel_commit   = (word_q == WORD_COMMIT);
  assign sel_status   = (word_q == WORD_STATUS);
  assign sel_fb_base0 = (word_q == WORD_FB_BASE0);
  assign sel_fb_base1 = (word_q == WORD_FB_BASE1);
  assign sel_height   = (word_q == WORD_FRAME_HEIGHT);
  assign sel_rc_init  = (word_q == WORD_RC_INIT);
  assign sel_vblank   = (word_q == WORD_VBLANK_MIN);
  assign sel_stray    = (word_q == WORD_STRAY_COUNT);
  assign sel_buffers  = (word_q == WORD_BUFFERS);
  assign sel_id       = (word_q == WORD_ID);
  assign range_index  = word_q[3:0];
  assign sel_range    = (word_q[9:4] == 6'd1) & (range_index != 4'hF);
  assign sel_config   = sel_ctrl | sel_fb_base0 | sel_fb_base1 | sel_height | sel_rc_init | sel_vblank | sel_range;
  assign mapped       = sel_config | sel_commit | sel_status | sel_stray | sel_buffers | sel_id;

  // WRITE CHECKS
  logic busy;
  logic core_up;
  logic height_valid;
  logic commit_opens;
  logic config_refused;
  logic commit_refused;
  logic config_write;
  logic commit_accept;

  assign height_valid   = (wdata_q[9:0] != 10'd0) & (wdata_q[9:0] <= 10'(MAX_LINES))
                          & (wdata_q[23:10] == 14'd0) & ~wdata_top_q;
  assign commit_opens   = wdata_q[0] | wdata_q[4] | wdata_q[5];
  assign config_refused = busy | (sel_height & ~height_valid);
  assign commit_refused = ~core_up | (busy & commit_opens);
  assign config_write   = write_start & sel_config & ~config_refused;
  assign commit_accept  = write_start & sel_commit & ~commit_refused & commit_opens;

  // CONFIGURATION REGISTERS
  logic [1:0]             ctrl_q;
  logic [23:0]            fb_base0_q;
  logic [23:0]            fb_base1_q;
  logic [9:0]             height_q;
  logic [12:0]            rc_init_q;
  logic [15:0]            vblank_q;
  logic [RANGES-1:0][15:0] range_q;   // {S_k, T_k}

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_q <= 2'b00;
    end else if (config_write & sel_ctrl) begin
      ctrl_q <= wdata_q[1:0];
    end
  end

  fbc_regs_bank #(.WIDTH(24), .RESET('0)) u_fb_base0 (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .load    (config_write & sel_fb_base0),
    .scan_en (scan_en),
    .d       (wdata_q[23:0]),
    .q       (fb_base0_q)
  );

  fbc_regs_bank #(.WIDTH(24), .RESET(RESET_FB_BASE1)) u_fb_base1 (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .load    (config_write & sel_fb_base1),
    .scan_en (scan_en),
    .d       (wdata_q[23:0]),
    .q       (fb_base1_q)
  );

  fbc_regs_bank #(.WIDTH(10), .RESET(RESET_HEIGHT)) u_height (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .load    (config_write & sel_height),
    .scan_en (scan_en),
    .d       (wdata_q[9:0]),
    .q       (height_q)
  );

  fbc_regs_bank #(.WIDTH(13), .RESET(RESET_RC_INIT)) u_rc_init (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .load    (config_write & sel_rc_init),
    .scan_en (scan_en),
    .d       (wdata_q[12:0]),
    .q       (rc_init_q)
  );

  fbc_regs_bank #(.WIDTH(16), .RESET(RESET_VBLANK)) u_vblank (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .load    (config_write & sel_vblank),
    .scan_en (scan_en),
    .d       (wdata_q[15:0]),
    .q       (vblank_q)
  );

  for (genvar k = 0; k < RANGES; k++) begin : g_range
    fbc_regs_bank #(.WIDTH(16), .RESET({RESET_STEP[k], RESET_THR[k]})) u_range (
      .clk     (apb_pclk),
      .rst_n   (apb_rst_n),
      .load    (config_write & sel_range & (range_index == 4'(k))),
      .scan_en (scan_en),
      .d       ({wdata_q[18:16], wdata_q[12:0]}),
      .q       (range_q[k])
    );
  end

  // CONFIGURATION REQUEST, APB SIDE
  logic       config_req;
  logic       config_ack_apb;
  logic [1:0] mark_req;

  always_ff @(posedge apb_pclk or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      config_req <= 1'b0;
      mark_req   <= 2'b00;
    end else if (commit_accept) begin
      config_req <= 1'b1;
      mark_req   <= wdata_q[5:4];
    end else if (config_ack_apb) begin
      config_req <= 1'b0;
    end
  end

  // BUSY stays set until the acknowledge has returned to 0.
  assign busy = config_req | config_ack_apb;

  // CONFIGURATION REQUEST, CORE SIDE
  logic config_req_core;
  logic config_ack;
  logic config_take;

  fbc_sync #(.WIDTH(1)) u_config_req_sync (
    .clk      (clk),
    .rst_n    (core_hs_rst_n),
    .async_in (config_req),
    .sync_out (config_req_core)
  );

  always_ff @(posedge clk or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_core;
    end
  end

  assign config_take = config_req_core & ~config_ack;

  fbc_sync #(.WIDTH(1)) u_config_ack_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_hs_rst_n),
    .async_in (config_ack),
    .sync_out (config_ack_apb)
  );

  // TAKE AGAIN AFTER AN APB RESET
  // An APB reset clears the registers under the core's copy, and the core
  // hears of it two edges later. A copy taken in that time is taken again at
  // the edge after the core side is cleared, when the registers hold their
  // reset values, so that no mix of old and reset values stays.
  logic       core_was_live;
  logic [2:0] took;
  logic       apb_cleared;
  logic       retake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_was_live <= 1'b0;
      took          <= '0;
    end else begin
      core_was_live <= core_live;
      took          <= {took[1:0], config_take};
    end
  end

  assign apb_cleared = core_was_live & ~core_live;
  assign retake      = apb_cleared & (took != '0);

  // PENDING COPY
  // The APB registers are held while the request is open, so they cross as
  // data qualified by the synchronized request.
  logic [CONFIG_BITS-1:0] config_apb;
  logic [CONFIG_BITS-1:0] config_core;
  logic [RANGES-1:0][15:0] range_core;

  assign config_apb = {range_q, vblank_q, rc_init_q, height_q, fb_base1_q, fb_base0_q, ctrl_q};

  fbc_regs_bank #(
    .WIDTH (CONFIG_BITS),
    .RESET ({RESET_STEP[14], RESET_THR[14], RESET_STEP[13], RESET_THR[13], RESET_STEP[12], RESET_THR[12],
             RESET_STEP[11], RESET_THR[11], RESET_STEP[10], RESET_THR[10], RESET_STEP[9],  RESET_THR[9],
             RESET_STEP[8],  RESET_THR[8],  RESET_STEP[7],  RESET_THR[7],  RESET_STEP[6],  RESET_THR[6],
             RESET_STEP[5],  RESET_THR[5],  RESET_STEP[4],  RESET_THR[4],  RESET_STEP[3],  RESET_THR[3],
             RESET_STEP[2],  RESET_THR[2],  RESET_STEP[1],  RESET_THR[1],  RESET_STEP[0],  RESET_THR[0],
             RESET_VBLANK, RESET_RC_INIT, RESET_HEIGHT, RESET_FB_BASE1, 24'd0, 2'b00})
  ) u_pending (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (config_take | retake),
    .scan_en (scan_en),
    .d       (config_apb),
    .q       (config_core)
  );

  assign {range_core, cfg_vblank_min, cfg_rc_init, cfg_height, cfg_fb_base1, cfg_fb_base0, cfg_dec_en, cfg_enc_en} = config_core;

  for (genvar k = 0; k < RANGES; k++) begin : g_range_core
    assign cfg_thr[k]  = range_core[k][12:0];
    assign cfg_step[k] = range_core[k][15:13];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pulse <= 2'b00;
    end else if (config_take) begin
      mark_pulse <= mark_req;
    end else begin
      mark_pulse <= 2'b00;
    end
  end

  // STATUS REQUEST, CORE SIDE
  // Events wait for the handshake through an APB reset. The transfer's data
  // flops have no reset, so that a take at the APB side in the edges after a
  // core reset still sees whole data. The count and the buffer flags are sent
  // whenever they differ from the copies last sent. A core reset clears the
  // flags and their copy alike, so BUFFERS keeps the state from before it; an
  // APB reset alone marks the copy as not sent, so the flags go out again.
  logic [STATUS_BITS-1:0] status_pending;
  logic [STATUS_BITS-1:0] status_data;
  logic [7:0]             stray_data;
  logic [7:0]             stray_sent;
  logic [2:0]             buf_data;
  logic                   buf_carry;
  logic [3:0]             buf_sent;       // {sent since the APB side was cleared, newest, complete}
  logic                   buf_changed;
  logic                   status_req;
  logic                   status_ack;
  logic                   status_ack_core;
  logic                   status_send;

  assign buf_changed = ({1'b1, buf_state} != buf_sent);
  assign status_send = core_live & ~status_req & ~status_ack_core
                     & ((status_pending != '0) | (stray_count != stray_sent) | buf_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= '0;
      buf_sent       <= 4'b1000;
    end else if (status_send) begin
      status_pending <= status_set[STATUS_BITS-1:0];
      buf_sent       <= {1'b1, buf_state};
    end else begin
      status_pending <= status_pending | status_set[STATUS_BITS-1:0];
      if (apb_cleared) begin
        buf_sent[3] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_data <= status_pending;
      stray_data  <= stray_count;
      buf_data    <= buf_state;
      buf_carry   <= buf_changed;
    end
  end

  always_ff @(posedge clk or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      stray_sent <= '0;
      status_req <= 1'b0;
    end else if (status_send) begin
      stray_sent <= stray_count;
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  fbc_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .rst_n    (core_hs_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  // STATUS REQUEST, APB SIDE
  logic                   status_req_apb;
  logic                   status_take;
  logic [7:0]             stray_q;
  logic [STATUS_BITS-1:0] status_q;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status_arrive;

  fbc_sync #(.WIDTH(1)) u_status_req_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_hs_rst_n),
    .async_in (status_req),
    .sync_out (status_req_apb)
  );

  always_ff @(posedge apb_pclk or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_apb;
    end
  end

  assign status_take = status_req_apb & ~status_ack;

  always_ff @(posedge apb_pclk or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      stray_q <= '0;
    end else if (status_take) begin
      stray_q <= stray_data;
    end
  end

  // BUFFER FLAGS
  // Only an APB reset clears the copy, so it survives a core reset alone.
  logic [3:0] buffers_q;   // {valid, newest, complete}

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      buffers_q <= '0;
    end else if (status_take & buf_carry) begin
      buffers_q <= {1'b1, buf_data};
    end
  end

  // STATUS REGISTER
  // A set that arrives with the clearing write wins.
  assign status_clear  = (write_start & sel_status) ? wdata_q[STATUS_BITS-1:0] : '0;
  assign status_arrive = status_take ? status_data : '0;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_arrive;
    end
  end

  // READ DATA
  logic [23:0] read_data;
  logic [15:0] range_read;

  always_comb begin
    range_read = '0;
    for (int k = 0; k < RANGES; k++) begin
      if (range_index == 4'(k)) begin
        range_read = range_q[k];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[1:0] = ctrl_q;
    end
    if (sel_commit) begin
      read_data[0] = busy;
    end
    if (sel_status) begin
      read_data[STATUS_BITS-1:0] = status_q;
    end
    if (sel_fb_base0) begin
      read_data = fb_base0_q;
    end
    if (sel_fb_base1) begin
      read_data = fb_base1_q;
    end
    if (sel_height) begin
      read_data[9:0] = height_q;
    end
    if (sel_rc_init) begin
      read_data[12:0] = rc_init_q;
    end
    if (sel_vblank) begin
      read_data[15:0] = vblank_q;
    end
    if (sel_stray) begin
      read_data[7:0] = stray_q;
    end
    if (sel_buffers) begin
      read_data[3:0] = buffers_q;
    end
    if (sel_range) begin
      read_data[18:16] = range_read[15:13];
      read_data[12:0]  = range_read[12:0];
    end
    if (sel_id) begin
      read_data = ID_VALUE[23:0];
    end
  end

  // APB RESPONSE
  // Bits 31:24 are nonzero only for ID, so one flop drives its set bits.
  logic [23:0] prdata_q;
  logic        id_read_q;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      prdata_q    <= '0;
      id_read_q   <= 1'b0;
    end else begin
      apb_pready  <= start;
      apb_pslverr <= start & (~mapped | (pwrite_q & sel_config & config_refused) | (pwrite_q & sel_commit & commit_refused));
      prdata_q    <= (start & ~pwrite_q) ? read_data : '0;
      id_read_q   <= start & ~pwrite_q & sel_id;
    end
  end

  assign apb_prdata = {1'b0, id_read_q, 3'b000, id_read_q, id_read_q, 1'b0, prdata_q};

endmodule
