// ===================================================================
// reset_xcheck_tb.sv  Control outputs known after minimum resets
// ===================================================================

`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int OUTPUTS      = 13;

  logic         clk;
  logic         rst_n;
  logic         noc_in_valid;
  logic         noc_in_head;
  logic         noc_in_tail;
  logic [255:0] noc_in_flit;
  wire          noc_in_credit;
  wire          noc_out_valid;
  wire          noc_out_head;
  wire          noc_out_tail;
  wire  [127:0] noc_out_flit;
  logic         noc_out_credit;
  logic         axi_rst_n;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  wire          axi_clk_phase;
  logic [51:0]  scan_in;
  wire  [51:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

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
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .axi_clk_phase  (axi_clk_phase),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ===================================================================
  // Clock, 709 ps
  // ===================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #355 clk = 1'b1;
      #354 clk = 1'b0;
    end
  end

  // ===================================================================
  // Control outputs
  // ===================================================================

  wire [OUTPUTS-1:0] control = {noc_in_credit, noc_out_valid, noc_out_head, noc_out_tail,
                                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                                s_axi_rvalid, ^s_axi_bresp, ^s_axi_rresp,
                                irq, axi_clk_phase};

  string names [OUTPUTS] = '{"noc_in_credit", "noc_out_valid", "noc_out_head", "noc_out_tail",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "irq", "axi_clk_phase"};

  int first_unknown [OUTPUTS];
  int unknown_cycles[OUTPUTS];
  int failures;

  initial begin
    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    noc_in_valid   = 1'b0;
    noc_in_head    = 1'b0;
    noc_in_tail    = 1'b0;
    noc_in_flit    = '0;
    noc_out_credit = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
    scan_in        = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index]  = -1;
      unknown_cycles[index] = 0;
    end

    // Both resets for exactly the minimum number of rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Sample every cycle from the release on
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[OUTPUTS-1-index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
      @(negedge clk);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("XCHECK %s unknown in %0d of %0d cycles, first %0d cycles after release",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end
    end
    if (failures != 0) begin
      $display("XCHECK FAIL %0d of %0d control outputs unknown", failures, OUTPUTS);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS %0d control outputs known for %0d cycles after release", OUTPUTS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
