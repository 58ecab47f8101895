// ===================================================================
// sce_result_buffer.sv  Two-entry result buffer with credit return
// ===================================================================

module sce_result_buffer #(
  parameter int WIDTH = 149
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             credit,

  output logic             valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_index,
  output logic [WIDTH-1:0] entry [2],
  input  logic             pop,
  input  logic             free
);

  logic             read_index;
  logic             write_index;
  logic [1:0]       count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= 1'b0;
      write_index <= 1'b0;
      count       <= '0;
      credit      <= 1'b0;
    end else begin
      read_index  <= read_index ^ pop;
      write_index <= write_index ^ push;
      count       <= count + 2'(push) - 2'(pop);
      credit      <= free;
    end
  end

  // An entry is read once more in the cycle after its pop, so its credit
  // waits for free, which comes with that read
  assign valid      = (count != '0);
  assign head_data  = entry[read_index];
  assign head_index = read_index;

endmodule
