// ===================================================================
// sce_axil_regs.sv  AXI4-Lite slave, registers and scale table
// ===================================================================

module sce_axil_regs
  import sce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      phase,

  input  logic                      clk_axi,
  input  logic                      axi_rst_n,
  input  logic                      axi_block,
  input  logic                      scan_en,

  // Address bits [1:0], wdata[31:22] and wstrb[3] select nothing in the map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  input  logic [NUM_CORES-1:0]      job_busy,
  input  logic [NUM_CORES-1:0]      core_done,
  input  logic [NUM_CORES-1:0]      job_error,
  input  logic [NUM_CORES-1:0]      job_done,
  input  logic                      packet_error,
  input  logic                      overflow,

  input  logic [3:0][3:0]           scale_group,
  output logic [3:0][21:0]          scale_entry,

  output logic                      irq
);

  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0101;
  localparam logic [31:0] CONFIG_VALUE = {20'b0, 4'(NUM_CORES), 8'(DENSE_CH)};

  // Word addresses
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CONFIG     = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_ERROR      = 10'h006;
  localparam logic [9:0] WORD_STATUS     = 10'h008;
  localparam logic [9:0] WORD_JOB_COUNT  = 10'h010;
  localparam logic [3:0] PAGE_SCALE      = 4'h1;

  // =================================================================
  // Write channel
  // =================================================================

  logic       slave_enable;
  logic       write_accept;
  logic [9:0] write_word;

  // The valids qualify the write, since a master in reset can drop them
  // while awready is still high in the cycles before the AXI reset acts
  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid & ~axi_block;
  assign write_word   = s_axi_awaddr[11:2];
  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp  = 2'b00;

  // One quiet clk_axi edge after reset before the first request is taken
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      slave_enable  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      slave_enable  <= 1'b1;
      s_axi_awready <= slave_enable & ~s_axi_awready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // =================================================================
  // AXI-side registers
  // =================================================================

  logic [6:0]           irq_enable;
  logic [NUM_CORES-1:0] irq_clear;
  logic [2:0]           error_clear;
  logic                 reset_seen;
  logic                 reset_ack;
  logic                 reset_pending;

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq_enable  <= '0;
      irq_clear   <= '0;
      error_clear <= '0;
      reset_seen  <= 1'b0;
      reset_ack   <= 1'b0;
    end else begin
      irq_clear   <= '0;
      error_clear <= '0;
      reset_ack   <= reset_pending & ~reset_ack;
      if (write_accept & (write_word == WORD_IRQ_ENABLE) & s_axi_wstrb[0]) begin
        irq_enable <= s_axi_wdata[6:0];
      end
      if (write_accept & (write_word == WORD_IRQ_STATUS)) begin
        irq_clear <= s_axi_wdata[NUM_CORES-1:0];
      end
      if (write_accept & (write_word == WORD_ERROR)) begin
        error_clear <= s_axi_wdata[2:0];
      end
      if (reset_pending & ~reset_ack) begin
        reset_seen <= 1'b1;
      end else if (write_accept & (write_word == WORD_STATUS) & s_axi_wdata[8]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // =================================================================
  // Scale table
  // =================================================================

  logic [21:0] scale_table [64];

  for (genvar channel = 0; channel < 64; channel++) begin : gen_scale
    logic        scale_write;
    logic        scale_clk;
    logic [21:0] value;

    assign scale_write = write_accept & (write_word[9:6] == PAGE_SCALE)
                       & (write_word[5:0] == 6'(channel)) & (s_axi_wstrb[2:0] != '0);

    sce_clock_gate u_gate (
      .clk         (clk_axi),
      .enable      (scale_write),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      if (s_axi_wstrb[0]) begin
        value[7:0] <= s_axi_wdata[7:0];
      end
      if (s_axi_wstrb[1]) begin
        value[15:8] <= s_axi_wdata[15:8];
      end
      if (s_axi_wstrb[2]) begin
        value[21:16] <= s_axi_wdata[21:16];
      end
    end

    assign scale_table[channel] = value;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scale_entry[lane] = scale_table[{scale_group[lane], 2'(lane)}];
    end
  end

  // =================================================================
  // Core-side status
  // =================================================================

  logic [NUM_CORES-1:0]       irq_status;
  logic [2:0]                 error;
  logic [2:0]                 error_event;
  logic [NUM_CORES-1:0]       job_done_q;
  logic [2:0]                 error_event_q;
  logic [NUM_CORES-1:0]       job_busy_q;
  logic [NUM_CORES-1:0]       draining;
  logic [NUM_CORES-1:0][15:0] job_count;
  logic                       reset_armed;
  logic [NUM_CORES-1:0]       clear_status;
  logic [2:0]                 clear_error;

  assign error_event = {overflow, packet_error, |job_error};

  // A clear strobe holds for two clk cycles from the write edge and acts in the first, where
  // phase is low. Bits set at the write edge itself are spared, so no later event is lost.
  assign clear_status = phase ? '0 : irq_clear & ~job_done_q;
  assign clear_error  = phase ? '0 : error_clear & ~error_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status    <= '0;
      error         <= '0;
      job_done_q    <= '0;
      error_event_q <= '0;
      job_busy_q    <= '0;
      draining      <= '0;
      job_count     <= '0;
    end else begin
      irq_status    <= (irq_status & ~clear_status) | job_done;
      error         <= (error & ~clear_error) | error_event;
      job_done_q    <= job_done;
      error_event_q <= error_event;
      job_busy_q    <= job_busy;
      draining      <= (draining & ~job_done) | core_done;
      for (int core = 0; core < NUM_CORES; core++) begin
        job_count[core] <= job_count[core] + 16'(job_done[core]);
      end
    end
  end

  // The flag waits for an acknowledge that was raised after this reset, since one left over
  // from before it may still be high when clk_axi restarts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      reset_armed   <= 1'b0;
    end else if (phase) begin
      reset_armed <= reset_pending;
      if (reset_ack & reset_armed) begin
        reset_pending <= 1'b0;
      end
    end
  end

  // =================================================================
  // Interrupt
  // =================================================================

  logic [6:0] irq_source;

  assign irq_source = {|error, irq_status};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_source & irq_enable);
    end
  end

  // =================================================================
  // Read channel
  // =================================================================

  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign s_axi_rresp = 2'b00;

  // The address is taken as arready rises, a cycle before the handshake, because the
  // master holds it from then on and the port delay leaves too little time for the decode
  always_ff @(posedge clk_axi) begin
    read_word <= s_axi_araddr[11:2];
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONFIG:     read_value = CONFIG_VALUE;
      WORD_IRQ_STATUS: read_value = 32'(irq_source);
      WORD_IRQ_ENABLE: read_value = 32'(irq_enable);
      WORD_ERROR:      read_value = 32'(error);
      WORD_STATUS:     read_value = {23'b0, reset_seen, 2'b0, job_busy_q | draining};
      default: begin
        if (read_word[9:6] == PAGE_SCALE) begin
          read_value = 32'(scale_table[read_word[5:0]]);
        end
        for (int core = 0; core < NUM_CORES; core++) begin
          if (read_word == WORD_JOB_COUNT + 10'(core)) begin
            read_value = 32'(job_count[core]);
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
    end else begin
      s_axi_arready <= slave_enable & ~s_axi_arready & ~s_axi_rvalid & s_axi_arvalid;
      if (s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
