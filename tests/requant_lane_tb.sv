// ===================================================================
// requant_lane_tb.sv  Requantization lane against the rounding rule
// ===================================================================

module requant_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // =================================================================
  // Clock and lane
  // =================================================================
  localparam int RANDOM_VECTORS = 120000;
  localparam int MAX_LATENCY    = 8;
  localparam int REPORT_LIMIT   = 20;

  // Quotients of +-0.5, 1.5, 2.5 and of the ties around the INT8 limits
  localparam int TIE_ODD [7] = '{1, 3, 5, 253, 255, 257, 259};

  logic               clk = 0;
  logic signed [31:0] acc;
  logic        [15:0] scale;
  logic        [5:0]  shift;
  logic               mode;
  logic        [31:0] result;

  always #0.5 clk = ~clk;

  sce_requant_lane dut (
    .clk    (clk),
    .acc    (acc),
    .scale  (scale),
    .shift  (shift),
    .mode   (mode),
    .result (result)
  );

  // =================================================================
  // Reference rule
  // =================================================================
  function automatic logic [31:0] expected_result(input logic signed [31:0] value,
                                                  input logic        [15:0] factor,
                                                  input logic        [5:0]  amount,
                                                  input logic               int32);
    longint product;
    longint magnitude;
    longint quotient;

    if (int32) return value;

    product = longint'(value) * longint'({48'b0, factor});
    if (amount == 0) begin
      quotient = product;
    end else if (amount >= 48) begin
      quotient = 0;
    end else begin
      magnitude = (product < 0) ? -product : product;
      magnitude = (magnitude + (64'sd1 <<< (amount - 1))) >>> amount;
      quotient  = (product < 0) ? -magnitude : magnitude;
    end

    if (quotient > 127)  quotient = 127;
    if (quotient < -128) quotient = -128;
    return {24'b0, quotient[7:0]};
  endfunction

  // =================================================================
  // Scoreboard
  // =================================================================
  int latency  = 0;
  int vectors  = 0;
  int failures = 0;
  int skipped  = 0;

  logic [31:0] pending_expected [MAX_LATENCY];
  logic [31:0] pending_acc      [MAX_LATENCY];
  logic [15:0] pending_scale    [MAX_LATENCY];
  logic [5:0]  pending_shift    [MAX_LATENCY];
  logic        pending_mode     [MAX_LATENCY];
  logic        pending_valid    [MAX_LATENCY];
  int          slot = 0;

  // Inputs change on the falling edge. The entry issued exactly latency
  // cycles earlier is checked first, before the slot is reused.
  task automatic issue(input logic signed [31:0] value,
                       input logic        [15:0] factor,
                       input logic        [5:0]  amount,
                       input logic               int32,
                       input logic               checked = 1'b1);
    int oldest;

    @(negedge clk);
    oldest = (slot + MAX_LATENCY - latency) % MAX_LATENCY;
    if (pending_valid[oldest]) begin
      logic [31:0] observed;
      observed = pending_mode[oldest] ? result : {24'b0, result[7:0]};
      if (observed !== pending_expected[oldest] || (!pending_mode[oldest] && result[31:8] !== 24'b0)) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("mismatch: acc %0d scale %0d shift %0d mode %0b result %h expected %h",
                   $signed(pending_acc[oldest]), pending_scale[oldest], pending_shift[oldest],
                   pending_mode[oldest], result, pending_expected[oldest]);
        end
      end
      pending_valid[oldest] = 1'b0;
    end

    acc   = value;
    scale = factor;
    shift = amount;
    mode  = int32;
    pending_expected[slot] = expected_result(value, factor, amount, int32);
    pending_acc[slot]      = value;
    pending_scale[slot]    = factor;
    pending_shift[slot]    = amount;
    pending_mode[slot]     = int32;
    pending_valid[slot]    = checked;
    if (checked) vectors++;
    slot = (slot + 1) % MAX_LATENCY;
  endtask

  task automatic drain();
    repeat (latency + 1) issue(32'sd0, 16'd0, 6'd0, 1'b1, 1'b0);
  endtask

  // =================================================================
  // Tie construction
  // =================================================================
  // A product odd * 2**(shift-1) is split between acc and scale. Where
  // no split fits, the tie cannot reach the lane and is counted as skipped.
  task automatic tie_with_neighbours(input int odd, input int amount, input bit negative);
    longint magnitude_acc;
    longint signed_acc;
    longint factor;
    int     exponent;
    bit     found;

    exponent = amount - 1;
    found    = 1'b0;

    for (int scale_exponent = 0; scale_exponent <= 15 && !found; scale_exponent++) begin
      if (scale_exponent > exponent) break;

      // Odd factor in acc
      magnitude_acc = longint'(odd) <<< (exponent - scale_exponent);
      signed_acc    = negative ? -magnitude_acc : magnitude_acc;
      if (signed_acc >= -(64'sd1 <<< 31) && signed_acc < (64'sd1 <<< 31)) begin
        factor = 64'sd1 <<< scale_exponent;
        found  = 1'b1;
        break;
      end

      // Odd factor in scale
      factor = longint'(odd) <<< scale_exponent;
      magnitude_acc = 64'sd1 <<< (exponent - scale_exponent);
      signed_acc    = negative ? -magnitude_acc : magnitude_acc;
      if (factor < 65536 && signed_acc >= -(64'sd1 <<< 31) && signed_acc < (64'sd1 <<< 31)) begin
        found = 1'b1;
        break;
      end
    end

    if (!found) begin
      skipped++;
      return;
    end

    // One acc LSB is one scale step in the product, which stays well
    // inside half a quotient LSB, so both neighbours miss the tie.
    issue(32'(signed_acc), 16'(factor), 6'(amount), 1'b0);
    if (signed_acc > -(64'sd1 <<< 31)) issue(32'(signed_acc - 1), 16'(factor), 6'(amount), 1'b0);
    if (signed_acc < (64'sd1 <<< 31) - 1) issue(32'(signed_acc + 1), 16'(factor), 6'(amount), 1'b0);
  endtask

  // =================================================================
  // Stimulus
  // =================================================================
  initial begin
    int probe_cycles;

    foreach (pending_valid[index]) pending_valid[index] = 1'b0;
    acc   = '0;
    scale = '0;
    shift = '0;
    mode  = 1'b1;

    // Latency probe
    // Four registers lie between the inputs and result (stage 0, sum,
    // carry-propagate sum, output), so the probe is expected to read 4.
    repeat (MAX_LATENCY) @(negedge clk);
    acc = 32'h5a5a_a5a5;
    probe_cycles = 0;
    while (result !== 32'h5a5a_a5a5 && probe_cycles < MAX_LATENCY) begin
      @(posedge clk);
      #0.1;
      acc = '0;
      probe_cycles++;
    end
    if (result !== 32'h5a5a_a5a5) begin
      $display("LANE FAIL latency probe saw no result within %0d cycles", MAX_LATENCY);
      $error("requantization lane latency probe failed");
      $finish;
    end
    latency = probe_cycles;
    $display("lane latency %0d cycles", latency);

    // Worked cases
    issue(-32'sd1, 16'd1, 6'd1, 1'b0);
    issue(-32'sd3, 16'd1, 6'd1, 1'b0);
    issue(-32'sd2, 16'd1, 6'd2, 1'b0);
    issue(-32'sd3, 16'd1, 6'd2, 1'b0);
    issue(-32'sd1, 16'd1, 6'd2, 1'b0);
    issue(32'sd1, 16'd1, 6'd1, 1'b0);
    issue(32'sd3, 16'd1, 6'd1, 1'b0);
    issue(-32'sd3, 16'd32768, 6'd16, 1'b0);
    issue(-32'sd2147483648, 16'd32768, 6'd47, 1'b0);
    issue(-32'sd257, 16'd1, 6'd1, 1'b0);
    issue(-32'sd255, 16'd1, 6'd1, 1'b0);
    issue(32'sd255, 16'd1, 6'd1, 1'b0);
    issue(-32'sd3, 16'd1, 6'd0, 1'b0);

    // Ties at every shift
    // A positive tie at shift 47 needs a product of 2**46 or more with an
    // odd quotient, which no 32-bit acc and 16-bit scale can form.
    for (int amount = 1; amount <= 47; amount++) begin
      foreach (TIE_ODD[index]) begin
        tie_with_neighbours(TIE_ODD[index], amount, 1'b1);
        tie_with_neighbours(TIE_ODD[index], amount, 1'b0);
      end
    end

    // Extreme products
    for (int amount = 0; amount < 64; amount++) begin
      issue(-32'sd2147483648, 16'hffff, 6'(amount), 1'b0);
      issue(32'sd2147483647,  16'hffff, 6'(amount), 1'b0);
      issue(-32'sd2147483648, 16'h8000, 6'(amount), 1'b0);
      issue(-32'sd2147483647, 16'hffff, 6'(amount), 1'b0);
      issue(32'sd0,           16'hffff, 6'(amount), 1'b0);
    end

    // Shift 0 and large shifts
    for (int index = 0; index < 400; index++) begin
      issue($signed(32'($urandom_range(511))) - 32'sd256, 16'($urandom_range(3)), 6'd0, 1'b0);
      issue($signed($urandom()), 16'($urandom()), 6'd0, 1'b0);
      issue($signed($urandom()), 16'($urandom()), 6'd48, 1'b0);
      issue($signed($urandom()), 16'($urandom()), 6'd63, 1'b0);
      issue($signed($urandom()), 16'($urandom()), 6'(48 + $urandom_range(15)), 1'b0);
    end

    // INT32 mode
    for (int index = 0; index < 5000; index++) begin
      issue($signed($urandom()), 16'($urandom()), 6'($urandom()), 1'b1);
    end
    issue(-32'sd2147483648, 16'hffff, 6'd63, 1'b1);
    issue(32'sd2147483647,  16'hffff, 6'd1,  1'b1);

    // Random vectors
    // Most shifts are placed near the product's own width so that the
    // quotient lands in or just beyond the INT8 range.
    for (int index = 0; index < RANDOM_VECTORS; index++) begin
      logic signed [31:0] value;
      logic        [15:0] factor;
      logic        [5:0]  amount;
      longint             product;
      int                 width;

      value  = $signed($urandom()) >>> $urandom_range(31);
      factor = 16'($urandom()) >> $urandom_range(15);
      product = longint'(value) * longint'({48'b0, factor});
      width = 0;
      while (width < 63 && ((product < 0 ? -product : product) >> width) != 0) width++;

      case ($urandom_range(3))
        0:       amount = 6'($urandom());
        1, 2:    amount = 6'((width > 9) ? width - 9 + $urandom_range(3) : $urandom_range(3));
        default: amount = 6'((width > 3) ? width - $urandom_range(3) : $urandom_range(2));
      endcase

      // Set the low bits of acc to a half step, a tie whenever scale is odd
      if ($urandom_range(7) == 0 && amount > 0 && amount < 32) begin
        value = (value & ~((32'sd1 <<< amount) - 32'sd1)) | (32'sd1 <<< (amount - 1));
      end

      issue(value, factor, amount, ($urandom_range(15) == 0));
    end

    drain();

    // Verdict
    if (failures == 0) begin
      $display("%0d ties out of reach of the lane", skipped);
      $display("LANE PASS %0d vectors", vectors);
    end else begin
      $display("LANE FAIL %0d of %0d vectors mismatched", failures, vectors);
      $error("requantization lane mismatches");
    end
    $finish;
  end

endmodule
