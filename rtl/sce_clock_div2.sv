// ===================================================================
// sce_clock_div2.sv  Half-rate AXI clock from the core clock
// ===================================================================

module sce_clock_div2 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic phase,
  output logic phase_port
);

  logic toggle;
  logic phase_out;

  // A twin of the toggle drives the port alone, to keep the gate and its other loads off the output budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle    <= 1'b0;
      phase_out <= 1'b0;
    end else begin
      toggle    <= ~toggle;
      phase_out <= ~toggle;
    end
  end

  // The gate passes the edge that ends each cycle with toggle high
  sce_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  assign phase      = toggle;
  assign phase_port = phase_out;

endmodule
