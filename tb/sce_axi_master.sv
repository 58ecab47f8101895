// ===================================================================
// sce_axi_master.sv  AXI4-Lite master on clk and the phase port
// ===================================================================

module sce_axi_master #(
  parameter int CLEAR_EDGE   = 3,
  parameter int RELEASE_EDGE = 3
) (
  input  logic        clk,
  input  logic        axi_rst_n,
  input  logic        axi_clk_phase,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // =================================================================
  // State
  // =================================================================
  localparam int      TIMEOUT_EDGES = 400;
  localparam realtime DRIVE_DELAY   = 0.05;

  longint cycle            = 0;
  int     error_count      = 0;
  bit     settled          = 0;
  int     low_count        = 0;
  longint release_cycle    = -1;
  int     enable_edges     = -1;
  bit     write_waiting    = 0;
  bit     read_waiting     = 0;
  int     writes_open      = 0;
  int     reads_open       = 0;
  longint write_accept_cycle;
  longint read_accept_cycle;
  longint axi_edges        = 0;
  bit     hold_wvalid      = 0;

  function automatic void error(string text);
    error_count++;
    $display("BENCH ERROR axi cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1;
  end

  // =================================================================
  // Sampling
  // =================================================================
  // The slave's outputs, the phase and the reset are taken at the falling
  // edge and used at the next rising edge, to stay clear of the race
  // between clk and the gated clk_axi.
  logic        phase;
  logic        reset_n;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        write_asked;
  logic        read_asked;

  always @(negedge clk) begin
    phase   = axi_clk_phase;
    reset_n = axi_rst_n;
    awready = s_axi_awready;
    wready  = s_axi_wready;
    arready = s_axi_arready;
    bvalid  = s_axi_bvalid;
    rvalid  = s_axi_rvalid;
    bresp   = s_axi_bresp;
    rresp   = s_axi_rresp;
    rdata   = s_axi_rdata;
    write_asked = s_axi_awvalid & s_axi_wvalid;
    read_asked  = s_axi_arvalid;
  end

  // =================================================================
  // Reset and protocol monitor
  // =================================================================
  // The slave clears its outputs CLEAR_EDGE edges after the first edge
  // that samples axi_rst_n low. After release it is enabled at A, the
  // first clk_axi edge after R+RELEASE_EDGE (R the first edge that samples
  // the pin high), which also holds while rst_n stops clk_axi.
  always @(posedge clk) begin
    cycle++;
    if (reset_n !== 1'b1) begin
      low_count++;
      if (low_count >= CLEAR_EDGE + 2) begin
        settled = 1;
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
          error("AXI ready or response valid high during axi_rst_n");
      end
      release_cycle = -1;
      enable_edges  = -1;
      writes_open = 0;
      reads_open  = 0;
    end else begin
      if (low_count > 0) release_cycle = cycle;
      low_count = 0;
      if (settled && phase === 1'b1) begin
        axi_edges++;
        if (enable_edges >= 0) enable_edges++;
        else if (cycle > release_cycle + RELEASE_EDGE) enable_edges = 0;
        check_edge();
      end
    end
  end

  // Synchronous reset of the master, reset_lag edges after the first
  // low sample. With drop_on_handshake each valid also falls after its
  // own handshake.
  int reset_lag         = 0;
  bit drop_on_handshake = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (low_count > reset_lag) begin
      s_axi_awvalid = 0;
      s_axi_wvalid  = 0;
      s_axi_arvalid = 0;
    end
    if (drop_on_handshake && phase === 1'b1) begin
      if (awready === 1'b1 && write_asked === 1'b1) begin
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
      end
      if (arready === 1'b1 && read_asked === 1'b1) s_axi_arvalid = 0;
    end
  end

  // Reset at the pin, with other address and data on the bus. The
  // valids drop a little after the pin, so that a transfer woken at the
  // same edge cannot raise one again.
  bit          reset_at_pin = 0;
  logic [11:0] pin_address;
  logic [31:0] pin_data;

  always @(negedge axi_rst_n) begin
    if (reset_at_pin) begin
      #(DRIVE_DELAY / 2);
      s_axi_awvalid = 0;
      s_axi_wvalid  = 0;
      s_axi_arvalid = 0;
      s_axi_awaddr  = pin_address;
      s_axi_wdata   = pin_data;
      s_axi_wstrb   = 4'hF;
    end
  end

  // Every output stays low up to the clk_axi edge after A. A request
  // standing at that edge gets its ready there, so the first handshake
  // is exactly at the second clk_axi edge after A.
  task automatic check_edge();
    if (enable_edges < 2 && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
      error($sformatf("AXI ready or response high %s", (enable_edges < 0) ? "before A" :
                      (enable_edges == 0) ? "at A" : "at the clk_axi edge after A"));
    if (enable_edges == 1) begin
      write_waiting = s_axi_awvalid && s_axi_wvalid;
      read_waiting  = s_axi_arvalid;
    end
    if (enable_edges == 2) begin
      if (write_waiting && awready !== 1'b1)
        error("write standing at the clk_axi edge after A got no awready there");
      if (read_waiting && arready !== 1'b1)
        error("read standing at the clk_axi edge after A got no arready there");
    end
    if ($isunknown({awready, wready, arready, bvalid, rvalid}))
      error("AXI handshake output unknown");
    if (awready !== wready)
      error("s_axi_awready and s_axi_wready differ");
    if (awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      error("write accepted without both valids");
    if (awready === 1'b1 && s_axi_awvalid) writes_open++;
    if (arready === 1'b1 && s_axi_arvalid) reads_open++;
    if (bvalid === 1'b1 && s_axi_bready) begin
      writes_open--;
      if (writes_open < 0) error("write response without a write");
      if (bresp !== 2'b00) error($sformatf("bresp %b", bresp));
    end
    if (rvalid === 1'b1 && s_axi_rready) begin
      reads_open--;
      if (reads_open < 0) error("read response without a read");
      if (rresp !== 2'b00) error($sformatf("rresp %b", rresp));
    end
  endtask

  // =================================================================
  // Transfers
  // =================================================================
  // Requests of the edge trials, raised together
  task automatic request(input bit write, input bit read, input logic [11:0] write_address,
                         input logic [31:0] data, input logic [11:0] read_address);
    if (write) begin
      s_axi_awaddr  = write_address;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid  = 1;
    end
    if (read) begin
      s_axi_araddr  = read_address;
      s_axi_arvalid = 1;
    end
  endtask

  // Inputs of the cluster change a little after the clk edge. Changing
  // them at the edge itself lets the simulator's gated clk_axi flops see the
  // new values.
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Next clk edge that is also a clk_axi edge, outside axi_rst_n
  task automatic wait_axi_edge();
    do step(); while (!(phase === 1'b1 && reset_n === 1'b1));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output bit done);
    int edges = 0;
    done = 0;
    wait_axi_edge();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = !hold_wvalid;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;

    forever begin
      step();
      if (reset_n !== 1'b1) return;
      if (phase !== 1'b1) continue;
      if (awready === 1'b1 && s_axi_wvalid) break;
      s_axi_wvalid = !hold_wvalid;
      if (++edges > TIMEOUT_EDGES) begin
        error($sformatf("write to %h never accepted", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    write_accept_cycle = cycle;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;

    forever begin
      step();
      if (reset_n !== 1'b1) return;
      if (phase !== 1'b1) continue;
      if (bvalid === 1'b1) break;
      if (++edges > TIMEOUT_EDGES) begin
        error($sformatf("write to %h got no response", address));
        return;
      end
    end
    done = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int edges = 0;
    done = 0;
    data = 'x;
    wait_axi_edge();
    s_axi_arvalid = 1;
    s_axi_araddr = address;

    forever begin
      step();
      if (reset_n !== 1'b1) return;
      if (phase !== 1'b1) continue;
      if (arready === 1'b1) break;
      if (++edges > TIMEOUT_EDGES) begin
        error($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 0;
        return;
      end
    end
    read_accept_cycle = cycle;
    s_axi_arvalid = 0;

    forever begin
      step();
      if (reset_n !== 1'b1) return;
      if (phase !== 1'b1) continue;
      if (rvalid === 1'b1) break;
      if (++edges > TIMEOUT_EDGES) begin
        error($sformatf("read of %h got no response", address));
        return;
      end
    end
    data = rdata;
    done = 1;
  endtask

endmodule
