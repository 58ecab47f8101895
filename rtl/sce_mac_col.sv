// ===================================================================
// sce_mac_col.sv  One MAC column from metadata select to accumulator
// ===================================================================

module sce_mac_col
  import sce_pkg::*;
(
  input  logic                        clk,
  input  logic                        advance,
  input  logic                        valid_r3,
  input  logic                        valid_r4,
  input  logic                        valid_r5,
  input  logic                        valid_r6,
  input  logic                        first_r5,

  input  logic [DENSE_CH-1:0][7:0]    xbar_bytes,
  input  logic [NZ_PER_COL-1:0][7:0]  weights,
  input  logic [NZ_PER_COL-1:0][1:0]  meta,
  output logic [31:0]                 accumulator
);

  localparam int PRODUCT_ROWS = 2 * NZ_PER_COL;

  logic [NZ_PER_COL-1:0][7:0]            operand;
  logic [NZ_PER_COL-1:0][3:0][2:0]       digits;
  logic [NZ_PER_COL-1:0][7:0]            operand_r3;
  logic [NZ_PER_COL-1:0][3:0][2:0]       digits_r3;

  logic [NZ_PER_COL-1:0][15:0]           product_sum;
  logic [NZ_PER_COL-1:0][15:0]           product_carry;
  logic [NZ_PER_COL-1:0][15:0]           product_sum_r4;
  logic [NZ_PER_COL-1:0][15:0]           product_carry_r4;

  logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] column_rows;
  logic [SUM_BITS-1:0]                   column_sum;
  logic [SUM_BITS-1:0]                   column_carry;
  logic [SUM_BITS-1:0]                   column_sum_r5;
  logic [SUM_BITS-1:0]                   column_carry_r5;

  logic                                  first_low_r6;
  logic                                  first_high_r6;
  logic [31:0]                           base;
  logic [31:0]                           sum_extended;
  logic [31:0]                           carry_extended;
  logic [31:0]                           row_sum;
  logic [30:0]                           row_majority;
  logic [31:0]                           accumulator_next;

  // ---------------------------------------------------------------
  // R3  metadata select and Booth recoding
  // ---------------------------------------------------------------

  for (genvar nonzero = 0; nonzero < NZ_PER_COL; nonzero++) begin : gen_select
    logic [8:0] recode_bits;

    assign operand[nonzero] = xbar_bytes[4 * (nonzero / 2) + meta[nonzero]];
    assign recode_bits      = {weights[nonzero], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
      logic low;
      logic middle;
      logic high;

      assign low    = recode_bits[2 * digit];
      assign middle = recode_bits[2 * digit + 1];
      assign high   = recode_bits[2 * digit + 2];

      assign digits[nonzero][digit][0] = middle ^ low;
      assign digits[nonzero][digit][1] = (high & !middle & !low) | (!high & middle & low);
      assign digits[nonzero][digit][2] = high;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_r3) begin
      operand_r3 <= operand;
      digits_r3  <= digits;
    end
  end

  // ---------------------------------------------------------------
  // R4  products as carry-save pairs
  // ---------------------------------------------------------------

  for (genvar nonzero = 0; nonzero < NZ_PER_COL; nonzero++) begin : gen_product
    logic [4:0][15:0] partial_rows;

    sce_booth_pp u_booth (
      .multiplicand (operand_r3[nonzero]),
      .digits       (digits_r3[nonzero]),
      .rows         (partial_rows)
    );

    sce_csa_tree #(
      .ROWS  (5),
      .WIDTH (16)
    ) u_tree (
      .rows  (partial_rows),
      .sum   (product_sum[nonzero]),
      .carry (product_carry[nonzero])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && valid_r4) begin
      product_sum_r4   <= product_sum;
      product_carry_r4 <= product_carry;
    end
  end

  // ---------------------------------------------------------------
  // R5  column sum as a carry-save pair
  // ---------------------------------------------------------------

  for (genvar nonzero = 0; nonzero < NZ_PER_COL; nonzero++) begin : gen_column_row
    assign column_rows[2 * nonzero]     = SUM_BITS'(product_sum_r4[nonzero]);
    assign column_rows[2 * nonzero + 1] = SUM_BITS'(product_carry_r4[nonzero]);
  end

  sce_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (SUM_BITS)
  ) u_column_tree (
    .rows  (column_rows),
    .sum   (column_sum),
    .carry (column_carry)
  );

  always_ff @(posedge clk) begin
    if (advance && valid_r5) begin
      column_sum_r5   <= column_sum;
      column_carry_r5 <= column_carry;
    end
  end

  // Two local copies of the clear flag keep its load off the
  // accumulator loop
  always_ff @(posedge clk) begin
    if (advance) begin
      first_low_r6  <= first_r5;
      first_high_r6 <= first_r5;
    end
  end

  // ---------------------------------------------------------------
  // R6  accumulate or clear
  // ---------------------------------------------------------------

  // Each product carries a bias of 2**15, so the pair sums to the column
  // total plus 2**(SUM_BITS-1). Inverting the top carry bit and reading
  // that row as signed removes the bias without an extra adder row.
  assign base           = {first_high_r6 ? 16'h0 : accumulator[31:16], first_low_r6 ? 16'h0 : accumulator[15:0]};
  assign sum_extended   = 32'(column_sum_r5);
  assign carry_extended = {{(33 - SUM_BITS){!column_carry_r5[SUM_BITS-1]}}, column_carry_r5[SUM_BITS-2:0]};

  assign row_sum      = base ^ sum_extended ^ carry_extended;
  assign row_majority = (base[30:0] & sum_extended[30:0])
                      | (base[30:0] & carry_extended[30:0])
                      | (sum_extended[30:0] & carry_extended[30:0]);

  sce_prefix_add32 u_adder (
    .augend (row_sum),
    .addend ({row_majority, 1'b0}),
    .sum    (accumulator_next)
  );

  always_ff @(posedge clk) begin
    if (advance && valid_r6) begin
      accumulator <= accumulator_next;
    end
  end

endmodule
