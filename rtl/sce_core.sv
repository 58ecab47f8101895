// ===================================================================
// sce_core.sv  Sparse convolution core partition
// ===================================================================

module sce_core
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wr_valid,
  input  logic [2:0]               wr_target,
  input  logic [8:0]               wr_addr,
  input  logic [IN_FLIT_BITS-1:0]  wr_data,
  output logic                     wr_credit,

  output logic                     job_busy,
  output logic                     job_done,
  output logic                     job_error,

  output logic                     res_valid,
  output logic [OUT_FLIT_BITS-1:0] res_data,
  output logic [3:0]               res_group,
  output logic [7:0]               res_row,
  output logic [5:0]               res_x,
  output logic                     res_mode,
  output logic                     res_row_end,
  output logic                     res_job_end,
  input  logic                     res_credit,

  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  // Queue head and dispatch
  logic [8:0]                       head_addr;
  logic [IN_FLIT_BITS-1:0]          head_data;
  logic [21:0]                      descriptor;
  logic [31:0][5:0]                 head_entries;
  logic                             line_ready;
  logic                             line_load;
  logic                             weight_ready;
  logic                             weight_load;
  logic                             meta_select;
  logic                             perm_load;
  logic                             job_start;

  // Sequencer to line buffer
  logic                             read_r0;
  logic [7:0]                       address_r0;
  logic                             release_valid;
  logic [1:0]                       release_slot;
  logic                             release_all;
  logic [5:0]                       release_pointer;
  logic                             discard_valid;
  logic [1:0]                       discard_slot;
  logic [3:0]                       row_complete;

  // Pipeline control
  logic                             advance;
  logic                             valid_r1;
  logic                             read_r1;
  logic [7:0]                       address_r1;
  logic [GROUP_BITS-1:0]            group_r1;
  logic                             table_r1;
  logic [7:0]                       word_r1;
  logic                             valid_r2;
  logic [7:0]                       word_r2;
  logic                             valid_r3;
  logic                             valid_r4;
  logic                             valid_r5;
  logic                             valid_r6;
  logic                             first_r5;
  logic                             result_pending;

  // Job fields for the result port
  logic                             job_mode;
  logic [3:0]                       job_cbase;
  logic [3:0]                       last_group;
  logic [7:0]                       last_row;
  logic [5:0]                       last_pixel;

  // Datapath
  logic [511:0]                     staged_data;
  logic [DENSE_CH-1:0][63:0]        select_onehot;
  logic [DENSE_CH-1:0][7:0]         xbar_bytes;
  logic [WEIGHT_BITS-1:0]           weights;
  logic [META_BITS-1:0]             meta;
  logic [NUM_COLS-1:0][31:0]        accumulators;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Descriptor fields and permutation entries of the head flit
  assign descriptor = {head_data[43:40], head_data[36:32], head_data[31:24], head_data[20:16]};

  for (genvar entry = 0; entry < 32; entry++) begin : gen_perm_entry
    assign head_entries[entry] = head_data[8 * entry +: 6];
  end

  // ---------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------

  sce_core_wr u_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_target    (wr_target),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_credit    (wr_credit),
    .head_addr    (head_addr),
    .head_data    (head_data),
    .line_ready   (line_ready),
    .line_load    (line_load),
    .weight_ready (weight_ready),
    .advance      (advance),
    .weight_load  (weight_load),
    .meta_select  (meta_select),
    .perm_load    (perm_load),
    .job_busy     (job_busy),
    .job_start    (job_start),
    .job_error    (job_error)
  );

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  sce_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .descriptor      (descriptor),
    .advance         (advance),
    .weight_stall    (weight_load),
    .row_complete    (row_complete),
    .read_r0         (read_r0),
    .address_r0      (address_r0),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_all     (release_all),
    .release_pointer (release_pointer),
    .discard_valid   (discard_valid),
    .discard_slot    (discard_slot),
    .valid_r1        (valid_r1),
    .read_r1         (read_r1),
    .address_r1      (address_r1),
    .group_r1        (group_r1),
    .table_r1        (table_r1),
    .word_r1         (word_r1),
    .valid_r2        (valid_r2),
    .word_r2         (word_r2),
    .valid_r3        (valid_r3),
    .valid_r4        (valid_r4),
    .valid_r5        (valid_r5),
    .valid_r6        (valid_r6),
    .first_r5        (first_r5),
    .result_pending  (result_pending),
    .job_mode        (job_mode),
    .job_cbase       (job_cbase),
    .last_group      (last_group),
    .last_row        (last_row),
    .last_pixel      (last_pixel)
  );

  // ---------------------------------------------------------------
  // Line buffer, permutation table and crossbar
  // ---------------------------------------------------------------

  sce_linebuf u_linebuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .line_load       (line_load),
    .head_addr       (head_addr),
    .head_data       (head_data),
    .line_ready      (line_ready),
    .advance         (advance),
    .read_r0         (read_r0),
    .address_r0      (address_r0),
    .read_r1         (read_r1),
    .address_r1      (address_r1),
    .staged_data     (staged_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_all     (release_all),
    .release_pointer (release_pointer),
    .discard_valid   (discard_valid),
    .discard_slot    (discard_slot),
    .row_complete    (row_complete)
  );

  sce_permtab u_permtab (
    .clk           (clk),
    .scan_en       (scan_en),
    .perm_load     (perm_load),
    .head_addr     (head_addr[1:0]),
    .head_entries  (head_entries),
    .advance       (advance),
    .valid_r1      (valid_r1),
    .table_r1      (table_r1),
    .group_r1      (group_r1),
    .select_onehot (select_onehot)
  );

  sce_xbar u_xbar (
    .clk           (clk),
    .advance       (advance),
    .valid_r2      (valid_r2),
    .staged_data   (staged_data),
    .select_onehot (select_onehot),
    .xbar_bytes    (xbar_bytes)
  );

  // ---------------------------------------------------------------
  // Weight banks
  // ---------------------------------------------------------------

  sce_wbank u_wbank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .weight_load  (weight_load),
    .meta_select  (meta_select),
    .head_addr    (head_addr[7:0]),
    .head_data    (head_data),
    .weight_ready (weight_ready),
    .advance      (advance),
    .valid_r1     (valid_r1),
    .word_r1      (word_r1),
    .valid_r2     (valid_r2),
    .word_r2      (word_r2),
    .weights      (weights),
    .meta         (meta)
  );

  // ---------------------------------------------------------------
  // MAC columns
  // ---------------------------------------------------------------

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
    sce_mac_col u_mac_col (
      .clk         (clk),
      .advance     (advance),
      .valid_r3    (valid_r3),
      .valid_r4    (valid_r4),
      .valid_r5    (valid_r5),
      .valid_r6    (valid_r6),
      .first_r5    (first_r5),
      .xbar_bytes  (xbar_bytes),
      .weights     (weights[NZ_PER_COL * 8 * column +: NZ_PER_COL * 8]),
      .meta        (meta[NZ_PER_COL * 2 * column +: NZ_PER_COL * 2]),
      .accumulator (accumulators[column])
    );
  end

  // ---------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------

  sce_core_res u_res (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_start      (job_start),
    .job_mode       (job_mode),
    .job_cbase      (job_cbase),
    .last_group     (last_group),
    .last_row       (last_row),
    .last_pixel     (last_pixel),
    .result_pending (result_pending),
    .accumulators   (accumulators),
    .advance        (advance),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_group      (res_group),
    .res_row        (res_row),
    .res_x          (res_x),
    .res_mode       (res_mode),
    .res_row_end    (res_row_end),
    .res_job_end    (res_job_end),
    .res_credit     (res_credit),
    .job_busy       (job_busy),
    .job_done       (job_done)
  );

endmodule
