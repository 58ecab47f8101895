// ===================================================================
// sce_permtab.sv  Double-buffered permutation table and select decode
// ===================================================================

module sce_permtab
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          perm_load,
  input  logic [1:0]                    head_addr,
  input  logic [31:0][5:0]              head_entries,

  input  logic                          advance,
  input  logic                          valid_r1,
  input  logic                          table_r1,
  input  logic [$clog2(GROUPS)-1:0]     group_r1,
  output logic [DENSE_CH-1:0][63:0]     select_onehot
);

  localparam int PART_ENTRIES = 32;

  logic [1:0][63:0][5:0]            table_entries;
  logic [DENSE_CH-1:0][63:0]        decoded;

  // ---------------------------------------------------------------
  // Table storage
  // ---------------------------------------------------------------

  for (genvar table_index = 0; table_index < 2; table_index++) begin : gen_table
    for (genvar part = 0; part < 64 / PART_ENTRIES; part++) begin : gen_part
      logic                         part_clk;
      logic [PART_ENTRIES-1:0][5:0] part_entries;

      sce_clock_gate u_gate (
        .clk         (clk),
        .enable      (perm_load && head_addr == {1'(table_index), 1'(part)}),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part_entries <= head_entries;
      end

      assign table_entries[table_index][PART_ENTRIES * part +: PART_ENTRIES] = part_entries;
    end
  end

  // ---------------------------------------------------------------
  // Select decode
  // ---------------------------------------------------------------

  for (genvar lane = 0; lane < DENSE_CH; lane++) begin : gen_lane
    logic [5:0] source;

    assign source = table_entries[table_r1][DENSE_CH * group_r1 + lane];

    for (genvar channel = 0; channel < 64; channel++) begin : gen_channel
      assign decoded[lane][channel] = source == 6'(channel);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_r1) begin
      select_onehot <= decoded;
    end
  end

endmodule
