// ===================================================================
// latency_tb.sv  Flit-to-line-buffer write latency check
// ===================================================================

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sce_model_pkg::*;

  // =================================================================
  // Clock, resets and ports
  // =================================================================
  localparam int      TRIALS      = 6;
  localparam realtime DRIVE_DELAY = 0.05;

  real          period_ns = 0.709;
  int           limit     = 5;
  logic         clk       = 0;
  logic         rst_n     = 0;
  logic         axi_rst_n = 0;

  logic         noc_in_valid;
  logic         noc_in_head;
  logic         noc_in_tail;
  logic [255:0] noc_in_flit;
  logic         noc_in_credit;
  logic         noc_out_valid;
  logic         noc_out_head;
  logic         noc_out_tail;
  logic [127:0] noc_out_flit;
  logic         noc_out_credit;
  logic         irq;
  logic         axi_clk_phase;
  logic [51:0]  scan_out;
  logic         awready;
  logic         wready;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arready;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  initial begin
    int total_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit=%d", limit));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((total_ps - total_ps / 2) / 1000.0) clk = 1;
      #((total_ps / 2) / 1000.0)            clk = 0;
    end
  end

  rognac_sce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .noc_in_valid   (noc_in_valid),
    .noc_in_head    (noc_in_head),
    .noc_in_tail    (noc_in_tail),
    .noc_in_flit    (noc_in_flit),
    .noc_in_credit  (noc_in_credit),
    .noc_out_valid  (noc_out_valid),
    .noc_out_head   (noc_out_head),
    .noc_out_tail   (noc_out_tail),
    .noc_out_flit   (noc_out_flit),
    .noc_out_credit (noc_out_credit),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .irq            (irq),
    .axi_clk_phase  (axi_clk_phase),
    .scan_in        (52'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  sce_noc_router u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .noc_in_valid   (noc_in_valid),
    .noc_in_head    (noc_in_head),
    .noc_in_tail    (noc_in_tail),
    .noc_in_flit    (noc_in_flit),
    .noc_in_credit  (noc_in_credit),
    .noc_out_valid  (noc_out_valid),
    .noc_out_head   (noc_out_head),
    .noc_out_tail   (noc_out_tail),
    .noc_out_flit   (noc_out_flit),
    .noc_out_credit (noc_out_credit)
  );

  // =================================================================
  // Pins of core 0, line buffer bank 0 (channels 0 to 7, half 0)
  // =================================================================
  wire        ram_ce   = dut.gen_core[0].u_core.u_linebuf.gen_bank[0].u_ram.u_ram.ce_in;
  wire        ram_we   = dut.gen_core[0].u_core.u_linebuf.gen_bank[0].u_ram.u_ram.we_in;
  wire [7:0]  ram_addr = dut.gen_core[0].u_core.u_linebuf.gen_bank[0].u_ram.u_ram.addr_in;
  wire [63:0] ram_data = dut.gen_core[0].u_core.u_linebuf.gen_bank[0].u_ram.u_ram.wd_in;

  // Values at the falling edge are the ones the next rising edge samples
  longint       edge_count = 0;
  logic         pin_valid;
  logic         pin_head;
  logic [255:0] pin_flit;
  logic         write_seen;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;

  always @(negedge clk) begin
    pin_valid  = noc_in_valid;
    pin_head   = noc_in_head;
    pin_flit   = noc_in_flit;
    write_seen = ram_ce && ram_we;
    write_addr = ram_addr;
    write_data = ram_data;
  end

  always @(posedge clk) edge_count++;

  // =================================================================
  // Trials
  // =================================================================
  initial begin
    int worst;
    int failed;

    worst  = 0;
    failed = 0;
    noc_out_credit = 0;
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n     = 1;
    axi_rst_n = 1;
    repeat (20) @(posedge clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      logic [255:0] flit;
      logic [7:0]   address;
      longint       arrival;
      longint       written;

      flit    = {8{$urandom}};
      address = {2'(trial), 6'($urandom)};
      arrival = -1;
      written = -1;

      // One LINE flit of half 0 into core 0, queues empty
      u_router.push(1, 0, head_flit(TYPE_LINE, 6'h01, {address, 1'b0}));
      u_router.push(0, 1, flit);
      while (written < 0 && (arrival < 0 || edge_count - arrival < 40)) begin
        @(posedge clk);
        if (arrival < 0 && pin_valid === 1'b1 && pin_head === 1'b0 && pin_flit === flit)
          arrival = edge_count;
        if (arrival >= 0 && write_seen === 1'b1 && write_addr === address && write_data === flit[63:0])
          written = edge_count;
      end

      if (written < 0) begin
        $display("latency trial %0d: flit at E1 = %0d never written", trial, arrival);
        failed++;
      end else begin
        $display("latency trial %0d: flit at E1 = %0d, written at E1+%0d", trial, arrival,
                 written - arrival);
        if (written - arrival > worst) worst = written - arrival;
        if (written - arrival > limit) failed++;
      end
      repeat (20) @(posedge clk);
    end

    $display("latency E1+%0d measured, limit E1+%0d", worst, limit);
    if (failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(100000 * period_ns);
    $display("latency watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
