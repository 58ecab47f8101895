// ===================================================================
// sce_requant_lane.sv  Scale, round, shift and saturate one channel
// ===================================================================

module sce_requant_lane (
  input  logic               clk,

  input  logic signed [31:0] acc,
  input  logic        [15:0] scale,
  input  logic        [5:0]  shift,
  input  logic               mode,

  output logic        [31:0] result
);

  localparam int SUM_BITS = 49;
  localparam int DIGITS   = 9;

  // =================================================================
  // Stage 1  Booth rows to carry-save form
  // =================================================================

  // Rows are formed modulo 2**49. The product and rounding term always fit,
  // so the carries lost off the top never change the result.
  logic [SUM_BITS-1:0]              multiplicand;
  logic [17:0]                      multiplier;
  logic [DIGITS-1:0][SUM_BITS-1:0]  rows;

  assign multiplicand = SUM_BITS'(acc);
  assign multiplier   = {2'b00, scale};

  // The +1 of each negated row sits in the empty low bits of the next row
  always_comb begin
    logic                negate;
    logic                one;
    logic                two;
    logic                negate_last;
    logic [SUM_BITS-1:0] selected;

    negate_last = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] triple;
      triple   = (digit == 0) ? {multiplier[1:0], 1'b0} : multiplier[2*digit-1 +: 3];
      negate   = triple[2];
      one      = triple[1] ^ triple[0];
      two      = (triple == 3'b100) | (triple == 3'b011);
      selected = ({SUM_BITS{one}} & multiplicand) | ({SUM_BITS{two}} & (multiplicand << 1));
      rows[digit] = ((selected ^ {SUM_BITS{negate}}) << (2 * digit));
      if (digit > 0) begin
        rows[digit][2*digit-2] = negate_last;
      end
      negate_last = negate;
    end
  end

  // Four 3:2 levels take nine rows to two
  logic [5:0][SUM_BITS-1:0] level_1;
  logic [3:0][SUM_BITS-1:0] level_2;
  logic [2:0][SUM_BITS-1:0] level_3;
  logic [SUM_BITS-1:0]      tree_sum;
  logic [SUM_BITS-1:0]      tree_carry;

  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] first,
                                                        input logic [SUM_BITS-1:0] second,
                                                        input logic [SUM_BITS-1:0] third);
    logic [SUM_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority << 1, first ^ second ^ third};
  endfunction

  assign level_1[1:0] = compress(rows[0], rows[1], rows[2]);
  assign level_1[3:2] = compress(rows[3], rows[4], rows[5]);
  assign level_1[5:4] = compress(rows[6], rows[7], rows[8]);
  assign level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
  assign level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
  assign level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
  assign level_3[2]   = level_2[3];

  assign {tree_carry, tree_sum} = compress(level_3[0], level_3[1], level_3[2]);

  logic [SUM_BITS-1:0] sum_1;
  logic [SUM_BITS-1:0] carry_1;
  logic [5:0]          shift_1;
  logic                mode_1;

  always_ff @(posedge clk) begin
    sum_1   <= tree_sum;
    carry_1 <= tree_carry;
    shift_1 <= shift;
    mode_1  <= mode;
  end

  // =================================================================
  // Stage 2  carry-propagate sum
  // =================================================================

  // The rounding term is not added here. Adding 2**(shift-1) before the shift
  // equals adding bit shift-1 of the sum after it, which stage 3 does on 8 bits.

  logic signed [SUM_BITS-1:0] sum;
  logic        [SUM_BITS-1:0] upper_mask;
  logic        [5:0]          coarse;
  logic        [7:0]          fine;
  logic signed [SUM_BITS-1:0] sum_2;
  logic        [SUM_BITS-1:0] upper_mask_2;
  logic        [5:0]          coarse_2;
  logic        [7:0]          fine_2;
  logic                       zero_2;
  logic                       mode_2;

  assign sum = sum_1 + carry_1;

  // Sum bits from shift + 7 up must all equal the sign, or the shifted value leaves INT8
  assign upper_mask = ({SUM_BITS{1'b1}} << 7) << shift_1;

  // The shift is split into one-hot steps of 8 bits and of 1 bit for the next stage
  always_comb begin
    for (int step = 0; step < 6; step++) begin
      coarse[step] = (shift_1[5:3] == 3'(step));
    end
    for (int step = 0; step < 8; step++) begin
      fine[step] = (shift_1[2:0] == 3'(step));
    end
  end

  always_ff @(posedge clk) begin
    sum_2        <= sum;
    upper_mask_2 <= upper_mask;
    coarse_2     <= coarse;
    fine_2       <= fine;
    zero_2       <= (shift_1 >= 6'd48);
    mode_2       <= mode_1;
  end

  // =================================================================
  // Stage 3  arithmetic shift and saturation
  // =================================================================

  logic [SUM_BITS:0] doubled;
  logic [15:0]       coarse_shifted;
  logic [8:0]        window;
  logic [7:0]        truncated;
  logic              round_bit;
  logic              negative;
  logic              above;
  logic              below;
  logic [7:0]        saturated;

  // The window holds the 8 shifted bits over the bit below them, which is 0 at shift 0
  assign doubled = {sum_2, 1'b0};

  always_comb begin
    coarse_shifted = '0;
    for (int step = 0; step < 6; step++) begin
      if (coarse_2[step]) begin
        coarse_shifted = coarse_shifted | 16'($signed(doubled) >>> (8 * step));
      end
    end
    window = '0;
    for (int step = 0; step < 8; step++) begin
      if (fine_2[step]) begin
        window = window | 9'(coarse_shifted >> step);
      end
    end
  end

  assign truncated = window[8:1];
  assign round_bit = window[0];
  assign negative  = sum_2[SUM_BITS-1];
  assign above     = ~negative & ((sum_2 & upper_mask_2) != '0);
  assign below     = negative & ((~sum_2 & upper_mask_2) != '0);

  // The product stays below 2**47 in size, so every shift of 48 or more gives 0
  always_comb begin
    if (zero_2) begin
      saturated = '0;
    end else if (above) begin
      saturated = 8'h7f;
    end else if (below) begin
      saturated = 8'h80;
    end else if (truncated == 8'h7f) begin
      saturated = 8'h7f;
    end else begin
      saturated = truncated + 8'(round_bit);
    end
  end

  // INT32 results enter with scale 1 and shift 0, so the sum carries them through unchanged
  always_ff @(posedge clk) begin
    result <= mode_2 ? sum_2[31:0] : {24'b0, saturated};
  end

endmodule
