// ===================================================================
// sce_pkg.sv  Shared sizes and codes of the cluster
// ===================================================================

package sce_pkg;

  // Sizing
  localparam int DENSE_CH    = 16;
  localparam int NUM_CORES   = 6;
  localparam int GROUPS      = 64 / DENSE_CH;
  localparam int NZ_PER_COL  = DENSE_CH / 2;
  localparam int NUM_COLS    = 4;
  localparam int WEIGHT_BITS = NUM_COLS * NZ_PER_COL * 8;
  localparam int META_BITS   = NUM_COLS * NZ_PER_COL * 2;
  localparam int BANK_BITS   = WEIGHT_BITS / 2;
  localparam int SUM_BITS    = 16 + $clog2(NZ_PER_COL);

  // Flit widths
  localparam int IN_FLIT_BITS  = 256;
  localparam int OUT_FLIT_BITS = 128;
  localparam int OUT_HEAD_BITS = 30;

  // Packet types
  localparam logic [2:0] PKT_LINE   = 3'd0;
  localparam logic [2:0] PKT_WEIGHT = 3'd1;
  localparam logic [2:0] PKT_META   = 3'd2;
  localparam logic [2:0] PKT_PERM   = 3'd3;
  localparam logic [2:0] PKT_JOB    = 3'd4;

  // Queue depths
  localparam int IN_QUEUE_DEPTH  = 8;
  localparam int CORE_WR_DEPTH   = 6;
  localparam int RES_CREDITS     = 2;
  localparam int OUT_QUEUE_DEPTH = 4;

endpackage
