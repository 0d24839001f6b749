// Top level of the frame-buffer compression codec.
module fbc (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // WEST PIXEL INPUT
  input  logic [23:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,

  // EAST PIXEL OUTPUT
  output logic [23:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_line_start,

  // NORTH FRAME-MEMORY WRITE
  output logic [23:0] fm_wr_addr,
  output logic [63:0] fm_wr_data,
  output logic        fm_wr_valid,
  input  logic        fm_wr_ready,

  // NORTH FRAME-MEMORY READ
  output logic [23:0] fm_rd_req_addr,
  output logic        fm_rd_req_valid,
  input  logic        fm_rd_req_ready,
  input  logic [63:0] fm_rd_data,
  input  logic        fm_rd_data_valid,
  output logic        fm_rd_data_ready,

  // SOUTH APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SOUTH SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // PORTS IN RESET
  // The reset pin clears the core's handshake outputs at once. The port
  // registers are cleared through the reset synchronizer and the reset tree,
  // which takes most of a clk period at ss, and until then a neighbour could
  // see a transfer offered or taken after the pin fell. The APB response
  // keeps its registers alone: a path from apb_presetn to it could not meet
  // the crossing bound less the APB output budget.
  logic        pix_in_ready_reg;
  logic        pix_out_valid_reg;
  logic        fm_wr_valid_reg;
  logic        fm_rd_req_valid_reg;
  logic        fm_rd_data_ready_reg;

  assign pix_in_ready     = pix_in_ready_reg & rst_n;
  assign pix_out_valid    = pix_out_valid_reg & rst_n;
  assign fm_wr_valid      = fm_wr_valid_reg & rst_n;
  assign fm_rd_req_valid  = fm_rd_req_valid_reg & rst_n;
  assign fm_rd_data_ready = fm_rd_data_ready_reg & rst_n;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;
  logic both_rst_n;
  logic core_hs_rst_n;
  logic apb_hs_rst_n;
  logic hs_open;         // APB side asks the core side of the handshakes to run
  logic core_live;       // core side of the handshakes is out of reset
  logic core_seen;       // core_live in apb_pclk, 1 until seen low after an APB reset
  logic apb_hs_up;
  logic apb_seen;        // apb_hs_up in clk, 1 until seen low after a core reset
  logic core_hs_hold_n;

  fbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .hold_n      (1'b1),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n_out   (core_rst_n),
    .released    ()
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .hold_n      (1'b1),
    .scan_mode   (scan_mode),
    .scan_rst_n  (apb_presetn),
    .rst_n_out   (apb_rst_n),
    .released    ()
  );

  // HANDSHAKE RESETS
  // Each side of the handshakes is cleared by its own domain's reset at once,
  // and by the other domain's reset only on an edge of its own clock, so that
  // no gate enable in one domain moves between edges on the other's reset.
  // Neither side comes up again before it has seen the other side down.
  assign both_rst_n = rst_n & apb_presetn;

  fbc_sync #(.WIDTH(1), .RESET(1'b1)) u_apb_seen_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (apb_hs_up),
    .sync_out (apb_seen)
  );

  assign core_hs_hold_n = hs_open & (core_live | ~apb_seen);

  fbc_reset_sync u_core_hs_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .hold_n      (core_hs_hold_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (both_rst_n),
    .rst_n_out   (core_hs_rst_n),
    .released    (core_live)
  );

  fbc_sync #(.WIDTH(1), .RESET(1'b1)) u_core_live_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_live),
    .sync_out (core_seen)
  );

  // After an APB reset the core side is let up only once it has been seen
  // down, so a core whose clock was stopped across the reset is cleared first.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      hs_open   <= 1'b0;
      apb_hs_up <= 1'b0;
    end else begin
      hs_open   <= hs_open | ~core_seen;
      apb_hs_up <= hs_open & core_seen;
    end
  end

  assign apb_hs_rst_n = scan_mode ? both_rst_n : apb_hs_up;

  // CONFIGURATION AND STATUS
  logic [14:0][12:0] cfg_thr;
  logic [14:0][2:0]  cfg_step;
  logic [12:0]       cfg_rc_init;
  logic [9:0]        cfg_height;
  logic [23:0]       cfg_fb_base0;
  logic [23:0]       cfg_fb_base1;
  logic [15:0]       cfg_vblank_min;
  logic              cfg_enc_en;
  logic              cfg_dec_en;
  logic [1:0]        mark_pulse;
  logic [15:0]       status_set;
  logic [15:0]       enc_status_set;
  logic [15:0]       fm_rd_status_set;
  logic [15:0]       dec_status_set;
  logic [15:0]       scanout_status_set;
  logic [15:0]       fm_wr_status_set;
  logic [7:0]        stray_count;
  logic [2:0]        buf_state;

  assign status_set = enc_status_set | fm_wr_status_set | fm_rd_status_set | dec_status_set
                    | scanout_status_set;

  fbc_regs u_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_hs_rst_n   (apb_hs_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_hs_rst_n  (core_hs_rst_n),
    .core_live      (core_live),
    .scan_en        (scan_en),
    .cfg_thr        (cfg_thr),
    .cfg_step       (cfg_step),
    .cfg_rc_init    (cfg_rc_init),
    .cfg_height     (cfg_height),
    .cfg_fb_base0   (cfg_fb_base0),
    .cfg_fb_base1   (cfg_fb_base1),
    .cfg_vblank_min (cfg_vblank_min),
    .cfg_enc_en     (cfg_enc_en),
    .cfg_dec_en     (cfg_dec_en),
    .mark_pulse     (mark_pulse),
    .status_set     (status_set),
    .stray_count    (stray_count),
    .buf_state      (buf_state)
  );

  // ENCODER AND FRAME-MEMORY WRITER
  logic              disp_valid;
  logic              disp_buf;
  logic [1:0]        buf_busy;
  logic              enc_frame_start;
  logic              enc_frame_coded;
  logic              enc_frame_buf;
  logic [1:0]        enc_rb_rd_en;
  logic [7:0]        enc_rb_rd_addr0;
  logic [7:0]        enc_rb_rd_addr1;
  logic [31:0]       enc_rb_rd_data0;
  logic [31:0]       enc_rb_rd_data1;
  logic              desc_valid;
  logic [12:0]       desc;
  logic              desc_pop;
  logic [14:0][12:0] act_thr;
  logic [14:0][2:0]  act_step;
  logic [12:0]       act_rc_init;
  logic [9:0]        act_height;
  logic [23:0]       act_fb_base;
  logic              act_buf;
  logic              hdr_busy;
  logic              wr_frame_done;

  assign fm_wr_status_set = 16'(wr_frame_done) << fbc_pkg::ST_FRAME_DONE;
  logic              wr_frame_buf;

  fbc_enc u_enc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eol      (pix_in_eol),
    .pix_in_ready    (pix_in_ready_reg),
    .cfg_thr         (cfg_thr),
    .cfg_step        (cfg_step),
    .cfg_rc_init     (cfg_rc_init),
    .cfg_height      (cfg_height),
    .cfg_fb_base0    (cfg_fb_base0),
    .cfg_fb_base1    (cfg_fb_base1),
    .cfg_enc_en      (cfg_enc_en),
    .disp_valid      (disp_valid),
    .disp_buf        (disp_buf),
    .buf_busy        (buf_busy),
    .enc_frame_start (enc_frame_start),
    .enc_frame_coded (enc_frame_coded),
    .enc_frame_buf   (enc_frame_buf),
    .rb_rd_en        (enc_rb_rd_en),
    .rb_rd_addr0     (enc_rb_rd_addr0),
    .rb_rd_addr1     (enc_rb_rd_addr1),
    .rb_rd_data0     (enc_rb_rd_data0),
    .rb_rd_data1     (enc_rb_rd_data1),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_pop        (desc_pop),
    .act_thr         (act_thr),
    .act_step        (act_step),
    .act_rc_init     (act_rc_init),
    .act_height      (act_height),
    .act_fb_base     (act_fb_base),
    .act_buf         (act_buf),
    .hdr_busy        (hdr_busy),
    .status_set      (enc_status_set)
  );

  fbc_fm_wr u_fm_wr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fm_wr_addr    (fm_wr_addr),
    .fm_wr_data    (fm_wr_data),
    .fm_wr_valid   (fm_wr_valid_reg),
    .fm_wr_ready   (fm_wr_ready),
    .rb_rd_en      (enc_rb_rd_en),
    .rb_rd_addr0   (enc_rb_rd_addr0),
    .rb_rd_addr1   (enc_rb_rd_addr1),
    .rb_rd_data0   (enc_rb_rd_data0),
    .rb_rd_data1   (enc_rb_rd_data1),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_pop      (desc_pop),
    .act_thr       (act_thr),
    .act_step      (act_step),
    .act_rc_init   (act_rc_init),
    .act_height    (act_height),
    .act_fb_base   (act_fb_base),
    .act_buf       (act_buf),
    .hdr_busy      (hdr_busy),
    .wr_frame_done (wr_frame_done),
    .wr_frame_buf  (wr_frame_buf)
  );

  // FRAME-MEMORY READER, DECODER AND SCANOUT
  logic        rd_start;
  logic        rd_buf;
  logic        dec_flush;
  logic        line_go;
  logic        dec_idle;
  logic        dec_bad;
  logic        line_ready;
  logic        line_zero;
  logic        line_done;
  logic [9:0]  frame_height;
  logic        hdr_valid;
  logic [2:0]  hdr_beat;
  logic [63:0] hdr_data;
  logic        hdr_ok;
  logic        hdr_bad;
  logic [1:0]  dec_rb_wr_en;
  logic [7:0]  dec_rb_wr_addr0;
  logic [7:0]  dec_rb_wr_addr1;
  logic [31:0] dec_rb_wr_data0;
  logic [31:0] dec_rb_wr_data1;
  logic [1:0]  rb_release;
  logic        rd_fetched;

  fbc_fm_rd u_fm_rd (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_fb_base0     (cfg_fb_base0),
    .cfg_fb_base1     (cfg_fb_base1),
    .rd_start         (rd_start),
    .rd_buf           (rd_buf),
    .dec_flush        (dec_flush),
    .fm_rd_req_addr   (fm_rd_req_addr),
    .fm_rd_req_valid  (fm_rd_req_valid_reg),
    .fm_rd_req_ready  (fm_rd_req_ready),
    .fm_rd_data       (fm_rd_data),
    .fm_rd_data_valid (fm_rd_data_valid),
    .fm_rd_data_ready (fm_rd_data_ready_reg),
    .hdr_valid        (hdr_valid),
    .hdr_beat         (hdr_beat),
    .hdr_data         (hdr_data),
    .hdr_ok           (hdr_ok),
    .hdr_bad          (hdr_bad),
    .frame_height     (frame_height),
    .rb_wr_en         (dec_rb_wr_en),
    .rb_wr_addr0      (dec_rb_wr_addr0),
    .rb_wr_addr1      (dec_rb_wr_addr1),
    .rb_wr_data0      (dec_rb_wr_data0),
    .rb_wr_data1      (dec_rb_wr_data1),
    .rb_release       (rb_release),
    .fetched          (rd_fetched),
    .stray_count      (stray_count),
    .status_set       (fm_rd_status_set)
  );

  fbc_dec u_dec (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd_start      (rd_start),
    .dec_flush     (dec_flush),
    .line_go       (line_go),
    .dec_idle      (dec_idle),
    .dec_bad       (dec_bad),
    .line_ready    (line_ready),
    .line_zero     (line_zero),
    .line_done     (line_done),
    .frame_height  (frame_height),
    .hdr_valid     (hdr_valid),
    .hdr_beat      (hdr_beat),
    .hdr_data      (hdr_data),
    .hdr_ok        (hdr_ok),
    .hdr_bad       (hdr_bad),
    .rb_wr_en      (dec_rb_wr_en),
    .rb_wr_addr0   (dec_rb_wr_addr0),
    .rb_wr_addr1   (dec_rb_wr_addr1),
    .rb_wr_data0   (dec_rb_wr_data0),
    .rb_wr_data1   (dec_rb_wr_data1),
    .rb_release    (rb_release),
    .rd_fetched    (rd_fetched),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid_reg),
    .status_set    (dec_status_set)
  );

  fbc_scanout u_scanout (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pix_out_line_start (pix_out_line_start),
    .cfg_vblank_min     (cfg_vblank_min),
    .cfg_dec_en         (cfg_dec_en),
    .mark_pulse         (mark_pulse),
    .enc_frame_start    (enc_frame_start),
    .enc_frame_coded    (enc_frame_coded),
    .enc_frame_buf      (enc_frame_buf),
    .wr_frame_done      (wr_frame_done),
    .wr_frame_buf       (wr_frame_buf),
    .disp_valid         (disp_valid),
    .disp_buf           (disp_buf),
    .buf_busy           (buf_busy),
    .buf_state          (buf_state),
    .rd_start           (rd_start),
    .rd_buf             (rd_buf),
    .dec_flush          (dec_flush),
    .line_go            (line_go),
    .dec_idle           (dec_idle),
    .dec_bad            (dec_bad),
    .line_ready         (line_ready),
    .line_zero          (line_zero),
    .line_done          (line_done),
    .frame_height       (frame_height),
    .status_set         (scanout_status_set)
  );

  // SCAN
  // The chains are stitched in the layout flow, which also drives scan_out.
  assign scan_out = 8'h00;

endmodule
