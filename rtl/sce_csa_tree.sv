// ===================================================================
// sce_csa_tree.sv  Carry-save reduction of rows to two
// ===================================================================

// The rows must be non-negative and sum to less than 2**WIDTH. The carry
// out of the top bit of each compressor is then always zero and is not
// formed.
module sce_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ---------------------------------------------------------------
  // Level plan
  // ---------------------------------------------------------------

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > 2) begin
        count  = (count / 3) * 2 + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  function automatic int base_at(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + rows_at(step);
    end
    return offset;
  endfunction

  localparam int LEVELS     = level_count();
  localparam int TOTAL_ROWS = base_at(LEVELS) + 2;

  // Every level's rows sit one after another in one array
  logic [TOTAL_ROWS-1:0][WIDTH-1:0] tree_rows;

  assign tree_rows[ROWS-1:0] = rows;

  // ---------------------------------------------------------------
  // 3:2 levels
  // ---------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int IN_BASE  = base_at(level);
    localparam int OUT_BASE = base_at(level + 1);
    localparam int TRIPLES  = IN_ROWS / 3;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : gen_compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first    = tree_rows[IN_BASE + 3 * triple];
      assign second   = tree_rows[IN_BASE + 3 * triple + 1];
      assign third    = tree_rows[IN_BASE + 3 * triple + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);

      assign tree_rows[OUT_BASE + 2 * triple]     = first ^ second ^ third;
      assign tree_rows[OUT_BASE + 2 * triple + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : gen_pass
      assign tree_rows[OUT_BASE + 2 * TRIPLES + rest] = tree_rows[IN_BASE + 3 * TRIPLES + rest];
    end
  end

  assign sum   = tree_rows[TOTAL_ROWS - 2];
  assign carry = tree_rows[TOTAL_ROWS - 1];

endmodule
