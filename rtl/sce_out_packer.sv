// ===================================================================
// sce_out_packer.sv  Packs INT8 results four to an output flit
// ===================================================================

module sce_out_packer
  import sce_pkg::*;
(
  input  logic                     clk,

  input  logic                     load,
  input  logic                     emit,
  input  logic [2:0]               core,
  input  logic [1:0]               slot,
  input  logic [5:0]               x,
  input  logic                     mode,
  input  logic [3:0][31:0]         values,

  output logic [OUT_FLIT_BITS-1:0] packet_data,
  output logic [5:0]               packet_x
);

  logic [31:0] stored  [NUM_CORES][3];
  logic [5:0]  first_x [NUM_CORES];
  logic [31:0] bytes_word;

  assign bytes_word = {values[3][7:0], values[2][7:0], values[1][7:0], values[0][7:0]};

  // =================================================================
  // Partial flit storage
  // =================================================================

  // Slot 3 always completes a flit, so only slots 0 to 2 are stored
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_CORES; index++) begin
      if (load & ~emit & (core == 3'(index))) begin
        for (int position = 0; position < 3; position++) begin
          if (slot == 2'(position)) begin
            stored[index][position] <= bytes_word;
          end
        end
        if (slot == 2'd0) begin
          first_x[index] <= x;
        end
      end
    end
  end

  // =================================================================
  // Flit assembly
  // =================================================================

  logic [31:0] core_stored  [3];
  logic [5:0]  core_first_x;

  always_comb begin
    core_stored  = '{default: '0};
    core_first_x = '0;
    for (int index = 0; index < NUM_CORES; index++) begin
      if (core == 3'(index)) begin
        core_stored  = stored[index];
        core_first_x = first_x[index];
      end
    end
  end

  always_comb begin
    packet_x    = (slot == 2'd0) ? x : core_first_x;
    packet_data = '0;
    if (mode) begin
      packet_data = values;
    end else begin
      for (int position = 0; position < 3; position++) begin
        if (2'(position) < slot) begin
          packet_data[32*position +: 32] = core_stored[position];
        end
      end
      // A case per slot, because one reader sized 32*slot to two bits
      case (slot)
        2'd0:    packet_data[31:0]   = bytes_word;
        2'd1:    packet_data[63:32]  = bytes_word;
        2'd2:    packet_data[95:64]  = bytes_word;
        default: packet_data[127:96] = bytes_word;
      endcase
    end
  end

endmodule
