// ===================================================================
// sce_reset_sync.sv  Synchronous reset with an early write block
// ===================================================================

module sce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic block_out,
  output logic rst_out_n
);

  logic rst_held_n;
  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Test mode holds the reset off so that shift never clears the chains
  assign rst_held_n = rst_in_n | test_mode;

  // Both edges pass the same four stages on clk
  always_ff @(posedge clk) begin
    stage1 <= rst_held_n;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // The block starts two cycles ahead of the reset and ends with it, so
  // that no write is under way when the reset clears its registers.
  // The stages hold scan data in shift, so both outputs are forced off too.
  assign block_out = ~(stage2 & stage4) & ~test_mode;
  assign rst_out_n = stage4 | test_mode;

endmodule
