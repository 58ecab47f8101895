// ===================================================================
// sce_core_wr.sv  Core write queue and head dispatch
// ===================================================================

module sce_core_wr
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    wr_valid,
  input  logic [2:0]              wr_target,
  input  logic [8:0]              wr_addr,
  input  logic [IN_FLIT_BITS-1:0] wr_data,
  output logic                    wr_credit,

  output logic [8:0]              head_addr,
  output logic [IN_FLIT_BITS-1:0] head_data,

  input  logic                    line_ready,
  output logic                    line_load,
  input  logic                    weight_ready,
  input  logic                    advance,
  output logic                    weight_load,
  output logic                    meta_select,
  output logic                    perm_load,
  input  logic                    job_busy,
  output logic                    job_start,
  output logic                    job_error
);

  localparam int DEPTH        = CORE_WR_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 3 + 9 + IN_FLIT_BITS;

  // Largest group count whose weight words fit in one bank half
  localparam int GROUP_LIMIT_1X1 = 128 / GROUPS;
  localparam int GROUP_LIMIT_3X3 = 128 / (9 * GROUPS);

  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS:0]            entry_count;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-4:0]            head_entry;
  logic [2:0]                       head_target;
  logic [POINTER_BITS-1:0]          next_read_pointer;
  logic [2:0]                       stored_target;
  logic                             incoming_head;
  logic [2:0]                       next_head_target;
  logic                             head_valid;
  logic                             push;
  logic                             pop;
  logic                             job_take;
  logic                             job_accepted;
  logic                             drop;

  logic                             kernel_3x3;
  logic [7:0]                       job_rows;
  logic [4:0]                       job_groups;
  logic [3:0]                       job_cbase;
  logic [5:0]                       channel_end;
  logic [5:0]                       group_limit;

  // ---------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------

  assign push = wr_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_value;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {wr_target, wr_addr, wr_data};
    end

    assign entries[entry] = entry_value;
  end

  assign head_valid = entry_count != '0;

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_entry = entries[entry][ENTRY_BITS-4:0];
      end
    end
  end

  assign {head_addr, head_data} = head_entry;

  // The head type is kept in a register of its own, because it starts the
  // weight stall, which reaches the line buffer address pins in the same
  // cycle. It follows the entry that the read pointer moves to, or the
  // incoming entry when that one is written there. The incoming entry
  // joins only at the last multiplexer, to keep the input ports off the
  // entry select.
  assign next_read_pointer = pop ? (read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1) : read_pointer;

  always_comb begin
    stored_target = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (next_read_pointer == POINTER_BITS'(entry)) begin
        stored_target = entries[entry][ENTRY_BITS-1 -: 3];
      end
    end
  end

  assign incoming_head    = write_pointer == next_read_pointer;
  assign next_head_target = push && incoming_head ? wr_target : stored_target;

  always_ff @(posedge clk) begin
    head_target <= next_head_target;
  end

  // ---------------------------------------------------------------
  // Descriptor check
  // ---------------------------------------------------------------

  assign kernel_3x3  = head_data[16];
  assign job_rows    = head_data[31:24];
  assign job_groups  = head_data[36:32];
  assign job_cbase   = head_data[43:40];
  assign channel_end = {2'b00, job_cbase} + {1'b0, job_groups};
  assign group_limit = kernel_3x3 ? 6'(GROUP_LIMIT_3X3) : 6'(GROUP_LIMIT_1X1);

  assign job_accepted = job_rows != '0
                     && job_groups != '0
                     && job_groups <= 5'd16
                     && channel_end <= 6'd16
                     && {1'b0, job_groups} <= group_limit;

  // ---------------------------------------------------------------
  // Head dispatch
  // ---------------------------------------------------------------

  assign meta_select = head_target == PKT_META;

  assign line_load   = head_valid && head_target == PKT_LINE && line_ready;
  assign weight_load = head_valid
                    && (head_target == PKT_WEIGHT || head_target == PKT_META)
                    && weight_ready
                    && advance;
  assign perm_load   = head_valid && head_target == PKT_PERM;
  assign job_take    = head_valid && head_target == PKT_JOB && !job_busy;
  assign job_start   = job_take && job_accepted;

  // Codes above JOB never reach a core; popping them keeps the queue moving
  assign drop = head_valid && head_target > PKT_JOB;

  assign pop = line_load || weight_load || perm_load || job_take || drop;

  // ---------------------------------------------------------------
  // Pointers, credit and error pulse
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
      wr_credit     <= 1'b0;
      job_error     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end

      read_pointer <= next_read_pointer;

      entry_count <= entry_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      wr_credit   <= pop;
      job_error   <= job_take && !job_accepted;
    end
  end

endmodule
