// ===================================================================
// sce_distrib.sv  Packet decode and broadcast to the core write ports
// ===================================================================

module sce_distrib
  import sce_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     decode_valid,
  input  logic                                     decode_head,
  input  logic                                     decode_tail,
  input  logic [IN_FLIT_BITS-1:0]                  decode_flit,
  output logic                                     decode_take,

  output logic [NUM_CORES-1:0]                     wr_valid,
  output logic [NUM_CORES-1:0][2:0]                wr_target,
  output logic [NUM_CORES-1:0][8:0]                wr_addr,
  output logic [NUM_CORES-1:0][IN_FLIT_BITS-1:0]   wr_data,
  input  logic [NUM_CORES-1:0]                     wr_credit,

  output logic                                     packet_error
);

  localparam int CREDIT_BITS = $clog2(CORE_WR_DEPTH + 1);

  // =================================================================
  // Head fields
  // =================================================================

  logic [2:0]           head_type;
  logic [NUM_CORES-1:0] head_mask;
  logic [8:0]           head_start;
  logic                 head_bad;

  assign head_type  = decode_flit[2:0];
  assign head_mask  = decode_flit[8 +: NUM_CORES];
  assign head_start = decode_flit[24:16];
  assign head_bad   = (head_type > PKT_JOB) | (head_mask == '0);

  // =================================================================
  // Packet state
  // =================================================================

  logic                 in_packet;
  logic [2:0]           packet_type;
  logic [NUM_CORES-1:0] packet_mask;
  logic [8:0]           packet_addr;

  // =================================================================
  // Write selection
  // =================================================================

  logic                 write;
  logic [NUM_CORES-1:0] write_mask;
  logic [2:0]           write_target;
  logic [8:0]           write_addr;
  logic [NUM_CORES-1:0] has_credit;
  logic                 credits_ready;
  logic                 go;

  always_comb begin
    write        = 1'b0;
    write_mask   = packet_mask;
    write_target = packet_type;
    write_addr   = (packet_type == PKT_LINE) ? packet_addr : {1'b0, packet_addr[7:0]};
    if (decode_head) begin
      write        = ~head_bad & (head_type == PKT_JOB);
      write_mask   = head_mask;
      write_target = PKT_JOB;
      write_addr   = '0;
    end else if (in_packet) begin
      write = 1'b1;
    end
  end

  // A flit waits until every core in its mask has a free write queue entry
  assign credits_ready = &(has_credit | ~write_mask);
  assign go            = decode_valid & write & credits_ready;
  assign decode_take   = decode_valid & (~write | credits_ready);

  assign packet_error = decode_valid & (decode_head ? head_bad : ~in_packet);

  // =================================================================
  // Packet state update
  // =================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (decode_take) begin
      if (decode_head) begin
        in_packet <= ~head_bad & (head_type != PKT_JOB) & ~decode_tail;
      end else if (decode_tail) begin
        in_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_type <= PKT_LINE;
      packet_mask <= '0;
      packet_addr <= '0;
    end else if (decode_take) begin
      if (decode_head) begin
        packet_type <= head_type;
        packet_mask <= head_mask;
        packet_addr <= head_start;
      end else begin
        packet_addr <= packet_addr + 1'b1;
      end
    end
  end

  // =================================================================
  // Per-core credits and output registers
  // =================================================================

  for (genvar core = 0; core < NUM_CORES; core++) begin : gen_port
    logic [CREDIT_BITS-1:0] credits;
    logic                   send;

    assign send             = go & write_mask[core];
    assign has_credit[core] = (credits != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(CORE_WR_DEPTH);
      end else begin
        credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(wr_credit[core]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[core] <= 1'b0;
      end else begin
        wr_valid[core] <= send;
      end
    end

    // Data follows the decode register on every edge and is qualified by wr_valid
    always_ff @(posedge clk) begin
      wr_target[core] <= write_target;
      wr_addr[core]   <= write_addr;
      wr_data[core]   <= decode_flit;
    end
  end

endmodule
