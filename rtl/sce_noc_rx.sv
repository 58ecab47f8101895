// ===================================================================
// sce_noc_rx.sv  NoC input register, input queue and credit return
// ===================================================================

module sce_noc_rx
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    noc_in_valid,
  input  logic                    noc_in_head,
  input  logic                    noc_in_tail,
  input  logic [IN_FLIT_BITS-1:0] noc_in_flit,
  output logic                    noc_in_credit,

  output logic                    decode_valid,
  output logic                    decode_head,
  output logic                    decode_tail,
  output logic [IN_FLIT_BITS-1:0] decode_flit,
  input  logic                    decode_take,

  output logic                    overflow
);

  localparam int ENTRY_BITS = IN_FLIT_BITS + 2;
  localparam int INDEX_BITS = $clog2(IN_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(IN_QUEUE_DEPTH + 1);

  // =================================================================
  // Input register
  // =================================================================

  logic                    input_valid;
  logic                    input_head;
  logic                    input_tail;
  logic [IN_FLIT_BITS-1:0] input_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= noc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_head <= noc_in_head;
    input_tail <= noc_in_tail;
    input_flit <= noc_in_flit;
  end

  // =================================================================
  // Input queue
  // =================================================================

  logic [ENTRY_BITS-1:0] queue_entry [IN_QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  decode_free;
  logic                  bypass;
  logic                  pop;
  logic                  push;

  assign queue_empty = (queue_count == '0);
  assign queue_full  = (queue_count == COUNT_BITS'(IN_QUEUE_DEPTH));
  assign decode_free = ~decode_valid | decode_take;

  // An empty queue is skipped so that the flit reaches the decode register one edge after the pins
  assign bypass = decode_free & queue_empty & input_valid;
  assign pop    = decode_free & ~queue_empty;
  assign push   = input_valid & ~bypass & (~queue_full | pop);

  assign overflow = input_valid & ~bypass & queue_full & ~pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[write_index] <= {input_head, input_tail, input_flit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // =================================================================
  // Decode register
  // =================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_free) begin
      decode_valid <= pop | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {decode_head, decode_tail, decode_flit} <= queue_entry[read_index];
    end else if (bypass) begin
      {decode_head, decode_tail, decode_flit} <= {input_head, input_tail, input_flit};
    end
  end

  // =================================================================
  // Credit return
  // =================================================================

  // Eight credits are owed from reset, and one more for every flit that leaves the queue
  logic [COUNT_BITS-1:0] credits_owed;
  logic [COUNT_BITS-1:0] credits_due;

  assign credits_due = credits_owed + COUNT_BITS'(pop | bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed  <= COUNT_BITS'(IN_QUEUE_DEPTH);
      noc_in_credit <= 1'b0;
    end else begin
      noc_in_credit <= (credits_due != '0);
      if (credits_due != '0) begin
        credits_owed <= credits_due - 1'b1;
      end
    end
  end

endmodule
