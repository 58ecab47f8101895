// ===================================================================
// reset_stub_bad.sv  Cluster ports with an AXI register left unreset
// ===================================================================

module rognac_sce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_in_valid,
  input  logic         noc_in_head,
  input  logic         noc_in_tail,
  input  logic [255:0] noc_in_flit,
  output logic         noc_in_credit,
  output logic         noc_out_valid,
  output logic         noc_out_head,
  output logic         noc_out_tail,
  output logic [127:0] noc_out_flit,
  input  logic         noc_out_credit,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,
  output logic         axi_clk_phase,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic [1:0] rst_stages;
  logic       rst_sync_n;
  logic [2:0] credit_count;
  logic       phase;
  logic       irq_status;
  logic       axi_busy;

  // Core reset synchronizer
  always_ff @(posedge clk) rst_stages <= {rst_stages[0], rst_n};
  assign rst_sync_n = rst_stages[1];

  // NoC side
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_count  <= '0;
      noc_in_credit <= 1'b0;
      phase         <= 1'b0;
      irq_status    <= 1'b0;
    end else begin
      noc_in_credit <= credit_count != 3'd7;
      credit_count  <= credit_count + 3'(credit_count != 3'd7);
      phase         <= ~phase;
      irq_status    <= irq_status | noc_in_valid;
    end
  end

  assign noc_out_valid = 1'b0;
  assign noc_out_head  = 1'b0;
  assign noc_out_tail  = 1'b0;
  assign noc_out_flit  = '0;
  assign axi_clk_phase = phase;
  assign irq           = irq_status & axi_busy;

  // AXI side
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) axi_busy <= axi_busy;
    else            axi_busy <= s_axi_awvalid | s_axi_arvalid;
  end

  assign s_axi_awready = axi_busy;
  assign s_axi_wready  = axi_busy;
  assign s_axi_bvalid  = 1'b0;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = axi_busy;
  assign s_axi_rvalid  = 1'b0;
  assign s_axi_rdata   = '0;
  assign s_axi_rresp   = 2'b00;
  assign scan_out      = scan_in;

endmodule
