// ===================================================================
// sce_reset_sync.sv  Reset with asynchronous assert, synchronous release
// ===================================================================

module sce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_async_n;
  logic stage1;
  logic stage2;

  // Test mode holds the reset off so that shift never clears the chains
  assign rst_async_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The stages hold scan data in shift, so the output is forced off too
  assign rst_out_n = stage2 | test_mode;

endmodule
