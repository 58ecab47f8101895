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
  // Stage 0  input register and Booth recoding
  // =================================================================

  // INT32 results pass with scale 1 and shift 0
  logic [17:0]       multiplier;
  logic [DIGITS-1:0] negate;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;

  assign multiplier = mode ? 18'd1 : {2'b00, scale};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] triple;
      triple       = (digit == 0) ? {multiplier[1:0], 1'b0} : multiplier[2*digit-1 +: 3];
      negate[digit] = triple[2];
      one[digit]    = triple[1] ^ triple[0];
      two[digit]    = (triple == 3'b100) | (triple == 3'b011);
    end
  end

  logic signed [31:0] acc_0;
  logic [DIGITS-1:0]  negate_0;
  logic [DIGITS-1:0]  one_0;
  logic [DIGITS-1:0]  two_0;
  logic [5:0]         shift_0;
  logic               mode_0;

  always_ff @(posedge clk) begin
    acc_0    <= acc;
    negate_0 <= negate;
    one_0    <= one;
    two_0    <= two;
    shift_0  <= mode ? 6'd0 : shift;
    mode_0   <= mode;
  end

  // =================================================================
  // Stage 1  Booth rows to carry-save form
  // =================================================================

  // Rows are formed modulo 2**49. The product and rounding term always fit,
  // so the carries lost off the top never change the result.
  logic [DIGITS-1:0][SUM_BITS-1:0] rows;

  // The +1 of each negated row sits in the empty low bits of the next row.
  // Every bit of a row above its 34-bit multiple copies one extension bit,
  // which keeps the sign of the accumulator off a wide fan-out.
  logic [33:0] multiplicand;

  assign multiplicand = 34'(acc_0);

  always_comb begin
    logic [33:0] selected;
    logic [33:0] multiple;
    logic        extension;

    for (int digit = 0; digit < DIGITS; digit++) begin
      selected  = ({34{one_0[digit]}} & multiplicand)
                | ({34{two_0[digit]}} & (multiplicand << 1));
      multiple  = selected ^ {34{negate_0[digit]}};
      extension = multiple[33];
      rows[digit] = '0;
      for (int bit_index = 0; bit_index < SUM_BITS; bit_index++) begin
        if (bit_index >= 2 * digit) begin
          rows[digit][bit_index] = (bit_index - 2 * digit < 34) ? multiple[bit_index - 2 * digit]
                                                                : extension;
        end
      end
      if (digit > 0) begin
        rows[digit][2*digit-2] = negate_0[digit-1];
      end
    end
  end

  // Four 3:2 levels take nine rows to two
  logic [5:0][SUM_BITS-1:0] level_1;
  logic [3:0][SUM_BITS-1:0] level_2;
  logic [2:0][SUM_BITS-1:0] level_3;
  logic [SUM_BITS-1:0]      tree_sum;
  // Bit 0 of the carry row is always 0 and is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_BITS-1:0]      tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */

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
  logic [SUM_BITS-1:1] carry_1;
  logic [5:0]          shift_1;
  logic                mode_1;

  always_ff @(posedge clk) begin
    sum_1   <= tree_sum;
    carry_1 <= tree_carry[SUM_BITS-1:1];
    shift_1 <= shift_0;
    mode_1  <= mode_0;
  end

  // Shift selects one-hot
  logic [5:0] coarse;
  logic [7:0] fine;

  always_comb begin
    for (int step = 0; step < 6; step++) begin
      coarse[step] = (shift_0[5:3] == 3'(step));
    end
    for (int step = 0; step < 8; step++) begin
      fine[step] = (shift_0[2:0] == 3'(step));
    end
  end

  logic [5:0] coarse_1;
  logic [7:0] fine_1;
  logic       zero_1;

  always_ff @(posedge clk) begin
    coarse_1 <= coarse;
    fine_1   <= fine;
    zero_1   <= (shift_0 >= 6'd48);
  end

  // =================================================================
  // Stage 2  carry-propagate sum
  // =================================================================

  // The rounding term is not added here. Adding 2**(shift-1) before the shift
  // equals adding bit shift-1 of the sum after it, which stage 3 does on 8 bits.

  logic signed [SUM_BITS-1:0] sum;
  logic        [SUM_BITS-1:0] upper_mask;
  logic signed [SUM_BITS-1:0] sum_2;
  logic        [SUM_BITS-1:0] upper_mask_2;
  logic        [5:0]          coarse_low_2;
  logic        [5:0]          coarse_high_2;
  logic        [7:0]          fine_2;
  logic                       zero_2;
  logic                       mode_2;

  assign sum = sum_1 + {carry_1, 1'b0};

  // Sum bits from shift + 7 up must all equal the sign, or the shifted value leaves INT8
  assign upper_mask = ({SUM_BITS{1'b1}} << 7) << shift_1;

  // Each half of the coarse step drives eight bits, to keep its fan-out low
  always_ff @(posedge clk) begin
    sum_2         <= sum;
    upper_mask_2  <= upper_mask;
    coarse_low_2  <= coarse_1;
    coarse_high_2 <= coarse_1;
    fine_2        <= fine_1;
    zero_2        <= zero_1;
    mode_2        <= mode_1;
  end

  // =================================================================
  // Stage 3  arithmetic shift and saturation
  // =================================================================

  logic [SUM_BITS:0] doubled;
  logic [15:0]       coarse_shifted;
  logic [8:0]        window;
  logic [7:0]        truncated;
  logic [7:0]        rounded;
  logic              round_bit;
  logic              sticky;
  logic              increment;
  logic              negative;
  logic              above;
  logic              below;
  logic [7:0]        saturated;

  // The window holds the 8 shifted bits over the bit below them, which is 0 at shift 0
  assign doubled = {sum_2, 1'b0};

  always_comb begin
    coarse_shifted = '0;
    for (int step = 0; step < 6; step++) begin
      if (coarse_low_2[step]) begin
        coarse_shifted[7:0] = coarse_shifted[7:0] | 8'($signed(doubled) >>> (8 * step));
      end
      if (coarse_high_2[step]) begin
        coarse_shifted[15:8] = coarse_shifted[15:8] | 8'($signed(doubled) >>> (8 * step + 8));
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

  // Sticky bit: any sum bit below the round bit, from the whole bytes
  // under the coarse step and the low bits of the coarse-shifted byte.
  // Without it a negative tie cannot be told from a value past the tie.
  always_comb begin
    sticky = 1'b0;
    for (int step = 1; step < 6; step++) begin
      if (coarse_low_2[step]) begin
        sticky = sticky | ((doubled & ((50'b1 << (8 * step)) - 50'b1)) != '0);
      end
    end
    for (int step = 1; step < 8; step++) begin
      if (fine_2[step]) begin
        sticky = sticky | ((coarse_shifted[7:0] & ((8'b1 << step) - 8'b1)) != '0);
      end
    end
  end

  // A negative tie rounds away from zero, so it keeps the truncated value
  assign increment = round_bit & (~negative | sticky);
  assign rounded   = truncated + 8'(increment);
  assign above     = ~negative & ((sum_2 & upper_mask_2) != '0);
  assign below     = negative & ((~sum_2 & upper_mask_2) != '0);

  // The product stays below 2**47 in size, so every shift of 48 or more gives 0.
  // Rounding up from 127 is the only way out of range inside the window.
  always_comb begin
    if (zero_2) begin
      saturated = '0;
    end else if (above | (~negative & round_bit & (truncated == 8'h7f))) begin
      saturated = 8'h7f;
    end else if (below) begin
      saturated = 8'h80;
    end else begin
      saturated = rounded;
    end
  end

  // INT32 results enter with scale 1 and shift 0, so the sum carries them through unchanged
  always_ff @(posedge clk) begin
    result <= mode_2 ? sum_2[31:0] : {24'b0, saturated};
  end

endmodule
