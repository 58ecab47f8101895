// ===================================================================
// sce_xbar.sv  64-to-16 byte crossbar
// ===================================================================

module sce_xbar
  import sce_pkg::*;
(
  input  logic                      clk,
  input  logic                      advance,
  input  logic                      valid_r2,
  input  logic [511:0]              staged_data,
  input  logic [DENSE_CH-1:0][63:0] select_onehot,
  output logic [DENSE_CH-1:0][7:0]  xbar_bytes
);

  logic [7:0][63:0]         bit_planes;
  logic [DENSE_CH-1:0][7:0] picked;

  // Bit b of all 64 staged bytes
  for (genvar plane = 0; plane < 8; plane++) begin : gen_plane
    for (genvar channel = 0; channel < 64; channel++) begin : gen_channel
      assign bit_planes[plane][channel] = staged_data[8 * channel + plane];
    end
  end

  // AND-OR select
  for (genvar lane = 0; lane < DENSE_CH; lane++) begin : gen_lane
    for (genvar plane = 0; plane < 8; plane++) begin : gen_plane
      assign picked[lane][plane] = |(select_onehot[lane] & bit_planes[plane]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_r2) begin
      xbar_bytes <= picked;
    end
  end

endmodule
