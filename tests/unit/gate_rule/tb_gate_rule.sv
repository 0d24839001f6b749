// APB reset alone inside the clk cycle in which the core takes a configuration.
`timescale 1ns/1ps

module tb_gate_rule;

  import fbc_tb_pkg::*;

  localparam real CLK_HALF   = 6.1;
  localparam real APB_HALF   = 12.5;
  localparam real DRIVE_SKEW = 1.0;
  localparam real RESET_NS   = 50.0;

  // CLOCKS
  logic clk;
  logic apb_pclk;

  initial begin
    clk = 1'b0;
    #(0.1 + 0.001 * real'($urandom_range(12000)));
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(0.1 + 0.001 * real'($urandom_range(25000)));
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // DESIGN
  logic        rst_n;
  logic        apb_presetn;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  fbc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pix_in_data        (24'd0),
    .pix_in_valid       (1'b0),
    .pix_in_sof         (1'b0),
    .pix_in_eol         (1'b0),
    .pix_in_ready       (),
    .pix_out_data       (),
    .pix_out_valid      (),
    .pix_out_line_start (1'b0),
    .fm_wr_addr         (),
    .fm_wr_data         (),
    .fm_wr_valid        (),
    .fm_wr_ready        (1'b1),
    .fm_rd_req_addr     (),
    .fm_rd_req_valid    (),
    .fm_rd_req_ready    (1'b1),
    .fm_rd_data         (64'd0),
    .fm_rd_data_valid   (1'b0),
    .fm_rd_data_ready   (),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           ()
  );

  // APB MASTER
  task automatic apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge apb_pclk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail($sformatf("apb: no pready for access to %03h", addr));
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // COMMIT
  // The commit is written again until it is accepted, since the APB side
  // refuses it until both sides of the handshake are up after a reset. A write
  // that the reset met is not repeated.
  bit reset_seen;

  task automatic commit_config();
    logic [31:0] data;
    bit          error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(ADDR_COMMIT, 1'b0, 32'd0, data, error);
      if (data[0] === 1'b0) begin
        apb_access(ADDR_COMMIT, 1'b1, COMMIT_CONFIG, data, error);
        if (!error || reset_seen)
          return;
      end
      repeat (4) @(posedge apb_pclk);
    end
    fail("apb: COMMIT never accepted");
  endtask

  // MAIN
  real offsets [5] = '{0.5, 3.0, 6.1, 9.0, 11.7};
  int  resets;

  initial begin
    #(1000000.0);
    fail("watchdog: the directed run did not finish in 1 ms");
    $display("FAIL tb_gate_rule: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    resets      = 0;
    errors      = 0;
    first_error = "";
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    #1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #(2.0 * RESET_NS);
    apb_presetn = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // The take can come before the master has seen pready, so the reset is
    // timed by a process that waits for it beside the write.
    foreach (offsets[i]) begin
      reset_seen = 0;
      fork
        commit_config();
        begin
          @(posedge dut.u_regs.config_take);
          #(offsets[i]);
          if (dut.u_regs.config_take === 1'b1) begin
            $display("[%0.3f ns] APB reset alone %0.1f ns after the clk edge that raised config_take", $realtime,
                     offsets[i]);
            reset_seen  = 1;
            apb_presetn = 1'b0;
            #(RESET_NS);
            apb_presetn = 1'b1;
            resets++;
          end else begin
            fail($sformatf("the APB reset %0.1f ns into the cycle came after the configuration was taken",
                           offsets[i]));
          end
        end
      join
      repeat (20) @(posedge apb_pclk);
    end

    commit_config();
    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_gate_rule: %0d APB resets inside the configuration take", resets);
    end else begin
      $display("FAIL tb_gate_rule: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
