// ===================================================================
// rognac_sce.sv  Sparse convolution cluster top
// ===================================================================

module rognac_sce
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     noc_in_valid,
  input  logic                     noc_in_head,
  input  logic                     noc_in_tail,
  input  logic [IN_FLIT_BITS-1:0]  noc_in_flit,
  output logic                     noc_in_credit,

  output logic                     noc_out_valid,
  output logic                     noc_out_head,
  output logic                     noc_out_tail,
  output logic [OUT_FLIT_BITS-1:0] noc_out_flit,
  input  logic                     noc_out_credit,

  input  logic                     axi_rst_n,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  output logic                     irq,
  output logic                     axi_clk_phase,

  // Chains 48 to 51 are stitched through the top registers after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0]              scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode
);

  // =================================================================
  // Resets and clocks
  // =================================================================

  logic rst_sync_n;
  logic axi_block;
  logic axi_rst_sync_n;
  logic clk_axi;
  logic phase;

  sce_sync u_rst_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_sync_n)
  );

  sce_reset_sync u_axi_rst_sync (
    .clk       (clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .block_out (axi_block),
    .rst_out_n (axi_rst_sync_n)
  );

  sce_clock_div2 u_clock_div2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .clk_axi    (clk_axi),
    .phase      (phase),
    .phase_port (axi_clk_phase)
  );

  // =================================================================
  // NoC input and distribution
  // =================================================================

  logic                    decode_valid;
  logic                    decode_head;
  logic                    decode_tail;
  logic [IN_FLIT_BITS-1:0] decode_flit;
  logic                    decode_take;
  logic                    overflow;
  logic                    packet_error;

  sce_noc_rx u_noc_rx (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .noc_in_valid  (noc_in_valid),
    .noc_in_head   (noc_in_head),
    .noc_in_tail   (noc_in_tail),
    .noc_in_flit   (noc_in_flit),
    .noc_in_credit (noc_in_credit),
    .decode_valid  (decode_valid),
    .decode_head   (decode_head),
    .decode_tail   (decode_tail),
    .decode_flit   (decode_flit),
    .decode_take   (decode_take),
    .overflow      (overflow)
  );

  logic [NUM_CORES-1:0]                   wr_valid;
  logic [NUM_CORES-1:0][2:0]              wr_target;
  logic [NUM_CORES-1:0][8:0]              wr_addr;
  logic [NUM_CORES-1:0][IN_FLIT_BITS-1:0] wr_data;
  logic [NUM_CORES-1:0]                   wr_credit;

  sce_distrib u_distrib (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .decode_valid (decode_valid),
    .decode_head  (decode_head),
    .decode_tail  (decode_tail),
    .decode_flit  (decode_flit),
    .decode_take  (decode_take),
    .wr_valid     (wr_valid),
    .wr_target    (wr_target),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_credit    (wr_credit),
    .packet_error (packet_error)
  );

  // =================================================================
  // Cores
  // =================================================================

  logic [NUM_CORES-1:0]        core_rst_n;
  logic [NUM_CORES-1:0]        job_busy;
  logic [NUM_CORES-1:0]        core_done;
  logic [NUM_CORES-1:0]        job_error;
  logic [NUM_CORES-1:0]        res_valid;
  logic [NUM_CORES-1:0][127:0] res_data;
  logic [NUM_CORES-1:0][3:0]   res_group;
  logic [NUM_CORES-1:0][7:0]   res_row;
  logic [NUM_CORES-1:0][5:0]   res_x;
  logic [NUM_CORES-1:0]        res_mode;
  logic [NUM_CORES-1:0]        res_row_end;
  logic [NUM_CORES-1:0]        res_job_end;
  logic [NUM_CORES-1:0]        res_credit;

  for (genvar core = 0; core < NUM_CORES; core++) begin : gen_core
    // One reset register per core, placed beside it
    always_ff @(posedge clk) begin
      core_rst_n[core] <= rst_sync_n;
    end

    sce_core u_core (
      .clk         (clk),
      .rst_n       (core_rst_n[core]),
      .wr_valid    (wr_valid[core]),
      .wr_target   (wr_target[core]),
      .wr_addr     (wr_addr[core]),
      .wr_data     (wr_data[core]),
      .wr_credit   (wr_credit[core]),
      .job_busy    (job_busy[core]),
      .job_done    (core_done[core]),
      .job_error   (job_error[core]),
      .res_valid   (res_valid[core]),
      .res_data    (res_data[core]),
      .res_group   (res_group[core]),
      .res_row     (res_row[core]),
      .res_x       (res_x[core]),
      .res_mode    (res_mode[core]),
      .res_row_end (res_row_end[core]),
      .res_job_end (res_job_end[core]),
      .res_credit  (res_credit[core]),
      .scan_in     (scan_in[8*core +: 8]),
      .scan_out    (scan_out[8*core +: 8]),
      .scan_en     (scan_en),
      .test_mode   (test_mode)
    );
  end

  assign scan_out[51:48] = '0;

  // =================================================================
  // Collection and NoC output
  // =================================================================

  logic [3:0][3:0]          scale_group;
  logic [3:0][21:0]         scale_entry;
  logic                     packet_valid;
  logic                     packet_ready;
  logic                     packet_sent;
  logic                     sent_mode;
  logic [OUT_HEAD_BITS-1:0] packet_head;
  logic [OUT_FLIT_BITS-1:0] packet_data;
  logic [NUM_CORES-1:0]     job_done;

  sce_collect u_collect (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_group    (res_group),
    .res_row      (res_row),
    .res_x        (res_x),
    .res_mode     (res_mode),
    .res_row_end  (res_row_end),
    .res_job_end  (res_job_end),
    .res_credit   (res_credit),
    .scale_group  (scale_group),
    .scale_entry  (scale_entry),
    .packet_valid (packet_valid),
    .packet_ready (packet_ready),
    .packet_sent  (packet_sent),
    .sent_mode    (sent_mode),
    .packet_head  (packet_head),
    .packet_data  (packet_data)
  );

  sce_noc_tx u_noc_tx (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .packet_valid   (packet_valid),
    .packet_ready   (packet_ready),
    .packet_sent    (packet_sent),
    .sent_mode      (sent_mode),
    .packet_head    (packet_head),
    .packet_data    (packet_data),
    .noc_out_valid  (noc_out_valid),
    .noc_out_head   (noc_out_head),
    .noc_out_tail   (noc_out_tail),
    .noc_out_flit   (noc_out_flit),
    .noc_out_credit (noc_out_credit),
    .job_done       (job_done)
  );

  // =================================================================
  // Registers
  // =================================================================

  sce_axil_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .phase         (phase),
    .clk_axi       (clk_axi),
    .axi_rst_n     (axi_rst_sync_n),
    .axi_block     (axi_block),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .job_busy      (job_busy),
    .core_done     (core_done),
    .job_error     (job_error),
    .job_done      (job_done),
    .packet_error  (packet_error),
    .overflow      (overflow),
    .scale_group   (scale_group),
    .scale_entry   (scale_entry),
    .irq           (irq)
  );

endmodule
