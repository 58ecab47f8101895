// ===================================================================
// sce_noc_tx.sv  Out-flit queue, output register and out credits
// ===================================================================

module sce_noc_tx
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     packet_valid,
  output logic                     packet_ready,
  output logic                     packet_sent,
  output logic                     sent_mode,
  input  logic [OUT_HEAD_BITS-1:0] packet_head,
  input  logic [OUT_FLIT_BITS-1:0] packet_data,

  output logic                     noc_out_valid,
  output logic                     noc_out_head,
  output logic                     noc_out_tail,
  output logic [OUT_FLIT_BITS-1:0] noc_out_flit,
  input  logic                     noc_out_credit,

  output logic [NUM_CORES-1:0]     job_done
);

  localparam int PACKETS      = OUT_QUEUE_DEPTH / 2;
  localparam int CREDIT_BITS  = 8;
  localparam int JOB_END_BIT  = 29;

  // =================================================================
  // Out-flit queue
  // =================================================================

  // Each entry holds one packet, its head fields and its data flit, so two entries hold four flits
  logic [OUT_HEAD_BITS-1:0] queue_head [PACKETS];
  logic [OUT_FLIT_BITS-1:0] queue_data [PACKETS];
  logic                     read_index;
  logic                     write_index;
  logic [1:0]               queue_count;
  logic                     head_sent;
  logic                     send;
  logic                     pop;
  logic                     push;

  assign pop          = send & head_sent;
  assign packet_ready = (queue_count != 2'(PACKETS)) | pop;
  assign push         = packet_valid & packet_ready;
  assign packet_sent  = pop;
  assign sent_mode    = queue_head[read_index][3];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_head[write_index] <= packet_head;
      queue_data[write_index] <= packet_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= 1'b0;
      write_index <= 1'b0;
      queue_count <= '0;
      head_sent   <= 1'b0;
    end else begin
      read_index  <= read_index ^ pop;
      write_index <= write_index ^ push;
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (send) begin
        head_sent <= ~head_sent;
      end
    end
  end

  // =================================================================
  // Out credits
  // =================================================================

  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;

  assign send = (queue_count != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= noc_out_credit;
      credits   <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // =================================================================
  // Output register
  // =================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_out_valid <= 1'b0;
      noc_out_head  <= 1'b0;
      noc_out_tail  <= 1'b0;
      noc_out_flit  <= '0;
    end else begin
      noc_out_valid <= send;
      noc_out_head  <= send & ~head_sent;
      noc_out_tail  <= send & head_sent;
      if (send) begin
        noc_out_flit <= head_sent ? queue_data[read_index]
                                  : OUT_FLIT_BITS'(queue_head[read_index]);
      end
    end
  end

  // =================================================================
  // Job done
  // =================================================================

  logic [OUT_HEAD_BITS-1:0] sent_head;

  assign sent_head = queue_head[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= '0;
    end else begin
      for (int core = 0; core < NUM_CORES; core++) begin
        job_done[core] <= pop & sent_head[JOB_END_BIT] & (sent_head[2:0] == 3'(core));
      end
    end
  end

endmodule
