// ===================================================================
// sce_requant_lane.sv  Scale, round, shift and saturate one channel
// ===================================================================

module sce_requant_lane (
  input  logic               clk,
  input  logic               advance,

  input  logic signed [31:0] acc,
  input  logic        [15:0] scale,
  input  logic        [5:0]  shift,
  input  logic               mode,

  output logic        [31:0] result
);

  localparam int PRODUCT_BITS = 41;
  localparam int SUM_BITS     = 49;

  // =================================================================
  // Stage 1  two 32x8 partial products
  // =================================================================

  logic signed [PRODUCT_BITS-1:0] acc_wide;
  logic signed [PRODUCT_BITS-1:0] scale_low;
  logic signed [PRODUCT_BITS-1:0] scale_high;
  logic signed [PRODUCT_BITS-1:0] product_low;
  logic signed [PRODUCT_BITS-1:0] product_high;
  logic        [5:0]              shift_1;
  logic                           mode_1;

  assign acc_wide   = PRODUCT_BITS'(acc);
  assign scale_low  = PRODUCT_BITS'(scale[7:0]);
  assign scale_high = PRODUCT_BITS'(scale[15:8]);

  always_ff @(posedge clk) begin
    if (advance) begin
      product_low  <= acc_wide * scale_low;
      product_high <= acc_wide * scale_high;
      shift_1      <= shift;
      mode_1       <= mode;
    end
  end

  // =================================================================
  // Stage 2  sum with the rounding term
  // =================================================================

  logic signed [SUM_BITS-1:0] round;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] sum_2;
  logic        [5:0]          shift_2;
  logic                       mode_2;

  // The product stays below 2**47 in size, so every shift of 48 or more rounds to 0 and 49 bits suffice
  assign round = (shift_1 == '0) ? '0 : SUM_BITS'(1) << (shift_1 - 1'b1);
  assign sum   = SUM_BITS'(product_low) + (SUM_BITS'(product_high) <<< 8) + round;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_2   <= sum;
      shift_2 <= shift_1;
      mode_2  <= mode_1;
    end
  end

  // =================================================================
  // Stage 3  arithmetic shift and saturation
  // =================================================================

  logic signed [SUM_BITS-1:0] shifted;
  logic        [7:0]          saturated;

  assign shifted = sum_2 >>> shift_2;

  always_comb begin
    if (shift_2 >= 6'd48) begin
      saturated = '0;
    end else if (shifted > SUM_BITS'(127)) begin
      saturated = 8'h7f;
    end else if (shifted < -SUM_BITS'(128)) begin
      saturated = 8'h80;
    end else begin
      saturated = shifted[7:0];
    end
  end

  // INT32 results enter with scale 1 and shift 0, so the sum carries them through unchanged
  always_ff @(posedge clk) begin
    if (advance) begin
      result <= mode_2 ? shifted[31:0] : {24'b0, saturated};
    end
  end

endmodule
