// ===================================================================
// sce_booth_pp.sv  Radix-4 Booth partial products of INT8
// ===================================================================

// The rows sum exactly to product + 2**15, every row being non-negative,
// so a carry-save pair of them can be zero-extended later. The sign bits
// are inverted and the constant 0x2B00 (2**15 - 85 * 2**8) is merged into
// row 0.
module sce_booth_pp (
  input  logic [7:0]           multiplicand,
  input  logic [3:0][2:0]      digits,
  output logic [4:0][15:0]     rows
);

  logic [3:0]      negate;
  logic [3:0][8:0] selected;
  logic [3:0][8:0] flipped;
  logic [3:0]      sign;

  // Digit fields are {negate, two, one}
  for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
    assign negate[digit]   = digits[digit][2];
    assign selected[digit] = ({9{digits[digit][0]}} & {multiplicand[7], multiplicand})
                           | ({9{digits[digit][1]}} & {multiplicand, 1'b0});
    assign flipped[digit]  = selected[digit] ^ {9{negate[digit]}};
    assign sign[digit]     = flipped[digit][8];
  end

  assign rows[0] = {2'b00, 1'b1, 1'b0, 1'b1, !sign[0], sign[0], sign[0], flipped[0][7:0]};
  assign rows[1] = {5'b0, !sign[1], flipped[1][7:0], 1'b0, negate[0]};
  assign rows[2] = {3'b0, !sign[2], flipped[2][7:0], 1'b0, negate[1], 2'b0};
  assign rows[3] = {1'b0, !sign[3], flipped[3][7:0], 1'b0, negate[2], 4'b0};
  assign rows[4] = {9'b0, negate[3], 6'b0};

endmodule
