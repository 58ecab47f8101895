// ===================================================================
// sce_prefix_add32.sv  32-bit Kogge-Stone adder
// ===================================================================

module sce_prefix_add32 (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic [31:0] propagate;
  logic [30:0] generate0;
  logic [30:0] generate1;
  logic [30:0] generate2;
  logic [30:0] generate3;
  logic [30:0] generate4;
  logic [30:0] generate5;
  logic [30:0] group1;
  logic [30:0] group2;
  logic [30:0] group3;
  logic [30:0] group4;

  // Bit generate and propagate
  assign propagate = augend ^ addend;
  assign generate0 = augend[30:0] & addend[30:0];

  // Prefix levels, spans 1 to 16
  assign generate1 = generate0 | (propagate[30:0] & {generate0[29:0], 1'b0});
  assign group1    = propagate[30:0] & {propagate[29:0], 1'b1};

  assign generate2 = generate1 | (group1 & {generate1[28:0], 2'b0});
  assign group2    = group1 & {group1[28:0], 2'b11};

  assign generate3 = generate2 | (group2 & {generate2[26:0], 4'b0});
  assign group3    = group2 & {group2[26:0], 4'hf};

  assign generate4 = generate3 | (group3 & {generate3[22:0], 8'b0});
  assign group4    = group3 & {group3[22:0], 8'hff};

  assign generate5 = generate4 | (group4 & {generate4[14:0], 16'b0});

  // Sum
  assign sum = propagate ^ {generate5, 1'b0};

endmodule
