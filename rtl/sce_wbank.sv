// ===================================================================
// sce_wbank.sv  Weight and metadata banks with write staging
// ===================================================================

module sce_wbank
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    weight_load,
  input  logic                    meta_select,
  input  logic [7:0]              head_addr,
  input  logic [IN_FLIT_BITS-1:0] head_data,
  output logic                    weight_ready,

  input  logic                    advance,
  input  logic                    valid_r1,
  input  logic [7:0]              word_r1,
  input  logic                    valid_r2,
  input  logic [7:0]              word_r2,
  output logic [WEIGHT_BITS-1:0]  weights,
  output logic [META_BITS-1:0]    meta
);

  logic                    stage_valid;
  logic                    stage_meta;
  logic [7:0]              stage_address;
  logic [WEIGHT_BITS-1:0]  stage_data;
  logic                    stage_clk;

  logic                    read_now;
  logic [7:0]              read_word;
  logic                    write_now;
  logic                    weight_write;
  logic                    meta_write;
  logic [7:0]              port_address;
  logic [WEIGHT_BITS-1:0]  weight_read_data;
  logic [META_BITS-1:0]    meta_read_data;

  // ---------------------------------------------------------------
  // Write staging
  // ---------------------------------------------------------------

  sce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_meta    <= meta_select;
    stage_address <= head_addr;
    stage_data    <= head_data[WEIGHT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (weight_load) begin
      stage_valid <= 1'b1;
    end else if (write_now) begin
      stage_valid <= 1'b0;
    end
  end

  assign weight_ready = !stage_valid || write_now;

  // ---------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------

  // A held pipeline re-reads the word of the operation in R2, whose data
  // is still at the bank outputs. The sequencer issues nothing in the
  // cycle that stages a write, so the port is free for it at the next
  // advance.
  assign read_now     = advance ? valid_r1 : valid_r2;
  assign read_word    = advance ? word_r1 : word_r2;
  assign write_now    = stage_valid && !read_now;
  assign weight_write = write_now && !stage_meta;
  assign meta_write   = write_now && stage_meta;
  assign port_address = read_now ? read_word : stage_address;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_weight_bank
    sce_sram_256x128 u_ram (
      .clk          (clk),
      .chip_enable  (read_now || weight_write),
      .write_enable (weight_write),
      .address      (port_address),
      .write_data   (stage_data[BANK_BITS * bank +: BANK_BITS]),
      .read_data    (weight_read_data[BANK_BITS * bank +: BANK_BITS])
    );
  end

  sce_sram_256x64 u_meta_ram (
    .clk          (clk),
    .chip_enable  (read_now || meta_write),
    .write_enable (meta_write),
    .address      (port_address),
    .write_data   (stage_data[META_BITS-1:0]),
    .read_data    (meta_read_data)
  );

  // ---------------------------------------------------------------
  // R2 registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (advance && valid_r2) begin
      weights <= weight_read_data;
      meta    <= meta_read_data;
    end
  end

endmodule
