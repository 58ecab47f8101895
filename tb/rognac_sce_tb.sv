// ===================================================================
// rognac_sce_tb.sv  Self-checking system testbench of rognac_sce
// ===================================================================

module rognac_sce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sce_model_pkg::*;

  // =================================================================
  // Clock, resets and ports
  // =================================================================
  localparam int  ERROR_LIMIT     = 12;
  localparam int      MACS_PER_RESULT = 1152;
  localparam realtime DRIVE_DELAY     = 0.05;

  // Reset and clear edges. F and S are the first clk edges that sample
  // rst_n and axi_rst_n low, E0 and R the first that sample them high
  // again, W the handshake edge of a W1C write.
  localparam int RST_PORTS_LOW      = 2;   // F+2 on: ports low while rst_n is held
  localparam int RST_LAST_AXI_EDGE  = 2;   // F+2: last clk_axi edge in rst_n
  localparam int RELEASE_AXI_EDGE   = 3;   // E0+3: first clk_axi edge after rst_n
  localparam int STATUS_SEEN_READ   = 5;   // E0+5 on: read handshakes see the reset-seen flag
  localparam int AXI_LAST_WRITE     = 1;   // S+1: last write handshake that takes effect
  localparam int AXI_LAST_REPLY     = 1;   // S+1: last handshake that gets a response
  localparam int AXI_CLEAR          = 3;   // S+3: AXI registers cleared
  localparam int AXI_IRQ_LOW        = 4;   // S+4 on: irq low
  localparam int AXI_RELEASE        = 3;   // R+3: AXI registers released
  localparam int AXI_READY_ON_EDGE  = 6;   // R+6: first ready, R a clk_axi edge
  localparam int AXI_READY_OFF_EDGE = 7;   // R+7: first ready, R between clk_axi edges
  localparam int STOPPED_READY      = 5;   // E0+5: first ready when R+3 is before E0+3
  localparam int W1C_IRQ_LOW        = 2;   // W+2: irq low, first read of the cleared flag

  real          period_ns = 0.709;
  logic         clk       = 0;
  logic         rst_n     = 0;
  logic         axi_rst_n = 0;

  logic         noc_in_valid;
  logic         noc_in_head;
  logic         noc_in_tail;
  logic [255:0] noc_in_flit;
  logic         noc_in_credit;
  logic         noc_out_valid;
  logic         noc_out_head;
  logic         noc_out_tail;
  logic [127:0] noc_out_flit;
  logic         noc_out_credit;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         irq;
  logic         axi_clk_phase;
  logic [51:0]  scan_out;

  initial begin
    int  total_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns  = (total_ps / 2) / 1000.0;
    low_ns   = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns)  clk = 1;
      #(high_ns) clk = 0;
    end
  end

  rognac_sce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .noc_in_valid   (noc_in_valid),
    .noc_in_head    (noc_in_head),
    .noc_in_tail    (noc_in_tail),
    .noc_in_flit    (noc_in_flit),
    .noc_in_credit  (noc_in_credit),
    .noc_out_valid  (noc_out_valid),
    .noc_out_head   (noc_out_head),
    .noc_out_tail   (noc_out_tail),
    .noc_out_flit   (noc_out_flit),
    .noc_out_credit (noc_out_credit),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .axi_clk_phase  (axi_clk_phase),
    .scan_in        (52'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  sce_noc_router u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .noc_in_valid   (noc_in_valid),
    .noc_in_head    (noc_in_head),
    .noc_in_tail    (noc_in_tail),
    .noc_in_flit    (noc_in_flit),
    .noc_in_credit  (noc_in_credit),
    .noc_out_valid  (noc_out_valid),
    .noc_out_head   (noc_out_head),
    .noc_out_tail   (noc_out_tail),
    .noc_out_flit   (noc_out_flit),
    .noc_out_credit (noc_out_credit)
  );

  sce_axi_master #(
    .CLEAR_EDGE     (AXI_CLEAR),
    .RELEASE_EDGE   (AXI_RELEASE)
  ) u_axi (
    .clk            (clk),
    .axi_rst_n      (axi_rst_n),
    .axi_clk_phase  (axi_clk_phase),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // =================================================================
  // Bench state
  // =================================================================
  sce_model model = new();

  typedef string string_list_t[$];
  string    test_name       = "workload";
  int       seed            = 1;
  longint   watchdog_cycles = 200000;
  longint   cycle           = 0;
  int       errors          = 0;
  bit       finishing       = 0;

  bit       phase_at  [longint];
  logic     irq_at    [longint];
  longint   done_edge     [NUM_CORES];
  longint   error_edge    [3];
  longint   first_arrival [NUM_CORES];
  longint   last_arrival  [NUM_CORES];
  int       first_count   [NUM_CORES];
  int       arrived       [NUM_CORES];
  longint   job_end_cycle [NUM_CORES];
  longint   irq_rise_cycle  = -1;
  bit       irq_previous    = 0;
  int       rst_low_count   = 0;
  int       axi_low_count   = 0;

  // Flits of the next row that send_rows sends with pattern 2
  logic [255:0] directed_row [ROW_FLITS];

  // A tie case is a scale entry and the weight sum of its column. It
  // names the ties that its lane must requantize at least once.
  typedef struct {
    int sum;
    int scale;
    int shift;
    bit negative;
    bit positive;
  } tie_case_t;

  tie_case_t tie_cases [NUM_CHANNELS];
  int        tie_total = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_router.error_count + u_axi.error_count;
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    drain_scoreboard();
    if (total_errors() == 0) $display("BENCH PASS");
    else begin
      $display("BENCH %s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // =================================================================
  // Monitors: watchdog, phase, irq and the scoreboard
  // =================================================================
  // Outputs and resets are taken at the falling edge, where all are stable
  logic   irq_sampled;
  logic   phase_sampled;
  logic   rst_sampled;
  logic   axi_rst_sampled;
  int     since_release = 1000;
  bit     settled       = 0;

  logic   [5:0]   ports_sampled;
  logic   [127:0] out_flit_sampled;
  bit             irq_was_high = 0;
  int             job_end_sampled = -1;
  bit             axi_rise_seen = 0;
  longint         rst_fall_edge = 0;
  longint         rst_rise_edge = 0;

  // AXI pins before every edge, kept while record_axi is set
  typedef struct packed {
    logic        reset_n;
    logic        awvalid;
    logic        wvalid;
    logic        awready;
    logic        bvalid;
    logic        bready;
    logic        arvalid;
    logic        arready;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
  } axi_sample_t;

  bit          record_axi = 0;
  axi_sample_t axi_sampled;
  axi_sample_t axi_at [longint];

  always @(negedge clk) begin
    irq_sampled      = irq;
    phase_sampled    = axi_clk_phase;
    rst_sampled      = rst_n;
    axi_rst_sampled  = axi_rst_n;
    ports_sampled    = {noc_in_credit, noc_out_valid, noc_out_head, noc_out_tail, irq, axi_clk_phase};
    out_flit_sampled = noc_out_flit;
    axi_sampled      = {axi_rst_n, s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_bvalid,
                        s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready,
                        s_axi_rdata};
    job_end_sampled  = -1;
    if (noc_out_valid === 1'b1 && noc_out_head === 1'b0 && noc_out_tail === 1'b1 &&
        u_router.head_pending && u_router.pending_head[29] === 1'b1)
      job_end_sampled = int'(u_router.pending_head[2:0]);
  end

  // clk_axi rises at the end of every clk cycle in which axi_clk_phase is
  // high, so the bench tells its edges from the port
  always @(posedge clk) if (phase_sampled === 1'b1) axi_rise_seen = 1;

  // clk_axi edges while rst_n is held and right after its release
  always @(negedge clk) begin
    if (axi_rise_seen) begin
      axi_rise_seen = 0;
      if (rst_low_count > 0 && cycle - rst_fall_edge > RST_LAST_AXI_EDGE)
        fail($sformatf("clk_axi rose at F+%0d with rst_n held", cycle - rst_fall_edge));
      if (rst_low_count == 0 && rst_rise_edge > 0 && cycle - rst_rise_edge < RELEASE_AXI_EDGE)
        fail($sformatf("clk_axi rose at E0+%0d", cycle - rst_rise_edge));
    end
  end

  always @(posedge clk) begin
    bit rst_was_low;
    cycle++;
    phase_at[cycle] = phase_sampled;
    irq_at[cycle]   = irq_sampled;
    if (phase_at.exists(cycle - 4096)) phase_at.delete(cycle - 4096);
    if (irq_at.exists(cycle - 4096)) irq_at.delete(cycle - 4096);
    if (record_axi) axi_at[cycle] = axi_sampled;
    if (axi_at.exists(cycle - 4096)) axi_at.delete(cycle - 4096);
    // A job's done flag sets at the edge at which the router takes the
    // job's last data flit. An error flag set at edge E raises irq at
    // E+1, seen here at E+2; the W1C trials start with every flag clear,
    // so the first rise after a trigger dates the error from the ports.
    if (job_end_sampled >= 0 && job_end_sampled < NUM_CORES) done_edge[job_end_sampled] = cycle;
    if (irq_sampled === 1'b1 && !irq_was_high) begin
      foreach (error_edge[source]) error_edge[source] = cycle - 2;
    end
    irq_was_high = (irq_sampled === 1'b1);

    rst_was_low = (rst_low_count > 0);
    if (rst_sampled !== 1'b1) begin
      rst_low_count++;
      if (rst_low_count == 1) rst_fall_edge = cycle;
      since_release = -1;
      if (rst_low_count >= 6) settled = 1;
    end else begin
      if (rst_low_count > 0) rst_rise_edge = cycle;
      rst_low_count = 0;
      since_release++;
    end
    axi_low_count = (axi_rst_sampled === 1'b1) ? 0 : axi_low_count + 1;

    // Ports after the edge before this one, while rst_n is held
    if (rst_was_low && cycle - 1 - rst_fall_edge >= RST_PORTS_LOW) begin
      if (ports_sampled !== 6'd0 || out_flit_sampled !== '0)
        fail($sformatf("at F+%0d credit, out valid, head, tail, irq, phase = %b, out flit %h",
                       cycle - 1 - rst_fall_edge, ports_sampled, out_flit_sampled));
    end

    // axi_clk_phase around E0 and during rst_n
    if (rst_low_count >= 6 && phase_sampled !== 1'b0)
      fail("axi_clk_phase not low during rst_n");
    if (settled && since_release >= 0 && since_release <= 5) begin
      if (phase_sampled !== (since_release == 3 || since_release == 5))
        fail($sformatf("axi_clk_phase %b at E0+%0d", phase_sampled, since_release));
    end

    // irq is gated by IRQ_ENABLE, which axi_rst_n clears
    if (settled) begin
      if ($isunknown(irq_sampled)) fail("irq unknown");
      if (axi_low_count >= AXI_IRQ_LOW + 2 && irq_sampled !== 1'b0)
        fail($sformatf("irq high at S+%0d of axi_rst_n", axi_low_count - 2));
      if (irq_sampled === 1'b1 && !irq_previous && irq_rise_cycle < 0) irq_rise_cycle = cycle;
      irq_previous = (irq_sampled === 1'b1);
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d packets still expected", cycle, model.pending()));
      finish_run();
    end
    if (total_errors() >= ERROR_LIMIT) finish_run();
  end

  always @(negedge clk) drain_scoreboard();

  function automatic void drain_scoreboard();
    while (u_router.received_head.size() > 0) begin
      logic [127:0] head = u_router.received_head.pop_front();
      logic [127:0] data = u_router.received_data.pop_front();
      longint       when = u_router.received_cycle.pop_front();
      int           core = int'(head[2:0]);
      string        report;
      bit           job_end;
      if (!model.check_packet(head, data, report, job_end)) fail(report);
      if (core < NUM_CORES) begin
        if (arrived[core] == 0) begin
          first_arrival[core] = when;
          first_count[core]   = int'(head[26:24]);
        end
        last_arrival[core] = when;
        arrived[core] += int'(head[26:24]);
        if (job_end) job_end_cycle[core] = when;
      end
    end
  endfunction

  function automatic void clear_arrivals();
    foreach (arrived[core]) begin
      arrived[core]       = 0;
      first_arrival[core] = 0;
      last_arrival[core]  = 0;
      job_end_cycle[core] = -1;
    end
  endfunction

  // =================================================================
  // Resets
  // =================================================================
  // Resets change a little after the edge, as the router's flits do
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic power_up();
    rst_n     = 0;
    axi_rst_n = 0;
    wait_cycles(16);
    model.core_reset();
    model.axi_reset();
    model.reset_seen = 1;
    rst_n     = 1;
    axi_rst_n = 1;
    wait_cycles(12);
  endtask

  // Assert one or both resets for length cycles, starting at the next edge
  task automatic pulse_reset(bit core, bit axi, int length);
    step();
    if (core) rst_n = 0;
    if (axi)  axi_rst_n = 0;
    @(negedge clk);
    drain_scoreboard();
    if (core) model.core_reset();
    if (axi)  model.axi_reset();
    if (core) model.reset_seen = 1;
    repeat (length) step();
    if (core) rst_n = 1;
    if (axi)  axi_rst_n = 1;
  endtask

  // =================================================================
  // Registers
  // =================================================================
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    u_axi.write(address, data, strobe, done);
    if (done) model.write_register(address, data, strobe);
    else fail($sformatf("write to %h dropped", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    u_axi.read(address, data, done);
    if (!done) fail($sformatf("read of %h dropped", address));
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] got;
    bit [31:0]   want;
    bit          known;
    reg_read(address, got);
    want = model.read_register(address, known);
    if ($isunknown(got) && known) fail($sformatf("register %h reads %h", address, got));
    else if (known && got !== want)
      fail($sformatf("register %h reads %h, expected %h", address, got, want));
  endtask

  task automatic check_status(logic [5:0] busy);
    logic [31:0] got;
    reg_read(REG_STATUS, got);
    if (got !== {23'd0, model.reset_seen, 2'b00, busy})
      fail($sformatf("STATUS reads %h, expected reset seen %b and busy %b",
                     got, model.reset_seen, busy));
  endtask

  // Compare every register of the clk domain and irq at an idle point
  task automatic check_registers();
    wait_cycles(24);
    reg_check(REG_ID);
    reg_check(REG_CONFIG);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_IRQ_ENABLE);
    reg_check(REG_ERROR);
    check_status(6'd0);
    for (int core = 0; core < NUM_CORES; core++) reg_check(REG_JOB_COUNT + 4 * core);
    if (irq_sampled !== model.irq_expected())
      fail($sformatf("irq %b, expected %b", irq_sampled, model.irq_expected()));
  endtask

  task automatic clear_irq_status();
    reg_write(REG_IRQ_STATUS, 32'h3F);
    reg_write(REG_ERROR, 32'h7);
  endtask

  task automatic program_scales(int shift_low, int shift_high);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      reg_write(REG_SCALE + 4 * ch, {10'd0, 6'($urandom_range(shift_high, shift_low)), 16'($urandom)});
  endtask

  // =================================================================
  // NoC traffic
  // =================================================================
  task automatic send_packet(logic [2:0] kind, logic [5:0] mask, logic [8:0] start,
                             logic [255:0] data[$]);
    u_router.push(1, data.size() == 0, head_flit(kind, mask, start));
    foreach (data[i]) u_router.push(0, i == data.size() - 1, data[i]);
  endtask

  function automatic logic [255:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Weights and metadata for words [first, first+count) of a half
  task automatic load_weights(logic [5:0] mask, bit whalf, int count, bit per_core = 1,
                              int pattern = 0);
    logic [5:0] targets[$];
    if (per_core) begin
      for (int core = 0; core < NUM_CORES; core++) if (mask[core]) targets.push_back(6'(1 << core));
    end else targets.push_back(mask);
    foreach (targets[t]) begin
      logic [255:0] weights[$];
      logic [255:0] meta[$];
      for (int w = 0; w < count; w++) begin
        logic [255:0] word = random_flit();
        logic [63:0]  positions = {$urandom, $urandom};
        if (pattern == 1) word = {32{8'h80}};
        if (pattern == 2) word = {{128{$urandom_range(1)}}, {64{8'h7F}}, {64{8'h80}}};

        // Nonzero weights, and column c takes position (c + i) mod 4 for
        // nonzero i, so that some column reads each of the 16 lanes
        if (pattern == 3) begin
          for (int b = 0; b < 32; b++) if (word[8*b +: 8] == 0) word[8*b +: 8] = 8'h01;
          for (int column = 0; column < 4; column++)
            for (int i = 0; i < 8; i++) positions[16*column + 2*i +: 2] = 2'(column + i);
        end
        weights.push_back(word);
        meta.push_back({192'd0, positions});
        for (int core = 0; core < NUM_CORES; core++)
          if (targets[t][core]) begin
            model.write_weight(core, HALF_WORDS * whalf + w, weights[w]);
            model.write_meta(core, HALF_WORDS * whalf + w, meta[w]);
          end
      end
      send_packet(TYPE_WEIGHT, targets[t], 9'(HALF_WORDS * whalf), weights);
      send_packet(TYPE_META, targets[t], 9'(HALF_WORDS * whalf), meta);
    end
  endtask

  // Weight and metadata words from address first on, one packet of each
  task automatic send_words(logic [5:0] mask, int first, logic [255:0] weights[$],
                            logic [255:0] meta[$]);
    foreach (weights[w])
      for (int core = 0; core < NUM_CORES; core++)
        if (mask[core]) begin
          model.write_weight(core, first + w, weights[w]);
          model.write_meta(core, first + w, meta[w]);
        end
    send_packet(TYPE_WEIGHT, mask, 9'(first), weights);
    send_packet(TYPE_META, mask, 9'(first), meta);
  endtask

  // One word to every core per packet, each followed by four PERM flits
  // into table 1. PERM writes take no issue slot from a running job, so
  // the core issues between the weight writes.
  task automatic load_weights_spaced(bit whalf, int count);
    for (int kind = 0; kind < 2; kind++)
      for (int w = 0; w < count; w++) begin
        int           address = HALF_WORDS * whalf + w;
        logic [255:0] word    = (kind == 0) ? random_flit() : {192'd0, $urandom, $urandom};
        logic [255:0] single[$];
        single.push_back(word);
        for (int core = 0; core < NUM_CORES; core++) begin
          if (kind == 0) model.write_weight(core, address, word);
          else model.write_meta(core, address, word);
        end
        send_packet(kind == 0 ? TYPE_WEIGHT : TYPE_META, 6'h3F, 9'(address), single);
        repeat (2) load_perm(6'h3F, 1, 0);
      end
  endtask

  // Upper start bits of a PERM packet are ignored, so they are randomised
  task automatic load_perm(logic [5:0] mask, bit table_select, bit per_core = 1);
    for (int core = 0; core < NUM_CORES; core++) begin
      logic [255:0] parts[$];
      logic [5:0]   target = per_core ? 6'(1 << core) : mask;
      logic [8:0]   start  = {$urandom_range(127), table_select, 1'b0};
      if (!mask[core]) continue;
      parts.push_back(random_flit());
      parts.push_back(random_flit());
      for (int other = 0; other < NUM_CORES; other++)
        if (target[other]) begin
          model.write_perm(other, {table_select, 1'b0}, parts[0]);
          model.write_perm(other, {table_select, 1'b1}, parts[1]);
        end
      send_packet(TYPE_PERM, target, start, parts);
      if (!per_core) break;
    end
  endtask

  // Input rows go to slot n mod 4, split into packets of random length
  task automatic send_rows(logic [5:0] mask, int count, int pattern = 0);
    int first = -1;
    for (int core = 0; core < NUM_CORES; core++) if (mask[core]) begin
      if (first < 0) first = core;
      else if (model.next_row[core] != model.next_row[first])
        fail($sformatf("bench: cores %0d and %0d at different rows", first, core));
    end
    repeat (count) begin
      int           row  = model.next_row[first];
      logic [8:0]   base = {2'(row % NUM_SLOTS), 7'd0};
      logic [255:0] chunk[$];
      int           chunk_start = 0;
      for (int core = 0; core < NUM_CORES; core++) if (mask[core]) begin
        if (row >= NUM_SLOTS && row - NUM_SLOTS >= model.row_count[core])
          fail($sformatf("bench: row %0d for core %0d would wait forever", row, core));
      end
      for (int i = 0; i < ROW_FLITS; i++) begin
        logic [255:0] data = (pattern == 1) ? {32{8'h80}} :
                             (pattern == 2) ? directed_row[i] : random_flit();
        for (int core = 0; core < NUM_CORES; core++)
          if (mask[core]) model.write_line(core, row, i / 2, i % 2, data);
        chunk.push_back(data);
        if (i == ROW_FLITS - 1 || $urandom_range(63) == 0) begin
          send_packet(TYPE_LINE, mask, base + 9'(chunk_start), chunk);
          chunk.delete();
          chunk_start = i + 1;
        end
      end
      for (int core = 0; core < NUM_CORES; core++) if (mask[core]) model.next_row[core]++;
    end
  endtask

  function automatic descriptor_t make_job(logic [5:0] mask, bit kernel3, bit stride2, int rows,
                                           int groups, int cbase = 0, bit whalf = 0,
                                           bit table_select = 0, bit int32 = 0);
    descriptor_t desc;
    desc.mask         = mask;
    desc.kernel3      = kernel3;
    desc.stride2      = stride2;
    desc.whalf        = whalf;
    desc.table_select = table_select;
    desc.int32        = int32;
    desc.rows         = 8'(rows);
    desc.groups       = 5'(groups);
    desc.cbase        = 4'(cbase);
    return desc;
  endfunction

  task automatic send_job(descriptor_t desc);
    string problem;
    u_router.push(1, 1, job_flit(desc));
    for (int core = 0; core < NUM_CORES; core++)
      if (desc.mask[core]) begin
        void'(model.start_job(core, desc, problem));
        if (problem != "") fail({"bench: ", problem});
      end
    if (!descriptor_ok(desc)) model.error_flags[ERROR_DESCRIPTOR] = 1;
  endtask

  // Wait until every expected packet has arrived and the router is empty
  task automatic wait_quiet(int limit = 60000);
    int waited = 0;
    while (model.pending() != 0 || u_router.send_queue.size() != 0 || u_router.head_pending) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("packets still missing after %0d cycles, per core%s, %0d flits unsent",
                       limit, model.pending_by_core(), u_router.send_queue.size()));
        finish_run();
      end
    end
    @(negedge clk);
    drain_scoreboard();
  endtask

  task automatic wait_results(int core, int count, int limit = 60000);
    int waited = 0;
    while (model.results[core] < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("core %0d stuck at %0d results", core, model.results[core]));
        finish_run();
      end
    end
  endtask

  task automatic wait_credit_stall(int quiet_cycles, int limit = 5000);
    int waited = 0;
    wait_cycles(quiet_cycles);
    while (cycle - u_router.last_credit_cycle < quiet_cycles) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("input credits never stopped");
        return;
      end
    end
  endtask

  // Longest pause between input credits from start until only behind
  // flits are left in the router
  task automatic longest_credit_gap(int behind, longint start, output longint longest);
    longint last_credit = start;
    longest = 0;
    while (u_router.send_queue.size() > behind) begin
      @(posedge clk);
      if (u_router.last_credit_cycle > last_credit) begin
        if (u_router.last_credit_cycle - last_credit > longest)
          longest = u_router.last_credit_cycle - last_credit;
        last_credit = u_router.last_credit_cycle;
      end
    end
  endtask

  // Shared start: resets, interrupts on, scales written
  task automatic bring_up(int shift_low = 22, int shift_high = 28);
    logic [31:0] value;
    power_up();
    check_status(6'd0);
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    program_scales(shift_low, shift_high);
  endtask

  // =================================================================
  // Runs
  // =================================================================
  // -----------------------------------------------------------------
  // Workload: six cores on one 3x3 job
  // -----------------------------------------------------------------
  // The rate of a core is the MACs of every result after its first
  // out-packet, divided by the cycles from that packet to its last one.
  // Each 3x3 result holds 1152 nonzero MACs. The figure is the mean over
  // the six cores.
  task automatic test_workload();
    descriptor_t desc = make_job(6'h3F, 1, 0, 4, 1, $urandom_range(15));
    longint      start;
    longint      finish;
    real         rate = 0.0;

    bring_up(25, 28);
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);
    start = u_router.cycle;
    send_job(desc);
    send_rows(6'h3F, 6);

    wait_results(0, 62);
    check_status(6'h3F);
    wait_quiet();
    check_registers();

    finish = 0;
    for (int core = 0; core < NUM_CORES; core++) begin
      real core_rate = real'(arrived[core] - first_count[core]) * MACS_PER_RESULT /
                       real'(last_arrival[core] - first_arrival[core]);
      $display("BENCH core %0d: %0d results, first at %0d, last at %0d, %0.2f MACs per cycle",
               core, arrived[core], first_arrival[core], last_arrival[core], core_rate);
      rate += core_rate / NUM_CORES;
      if (last_arrival[core] > finish) finish = last_arrival[core];
    end
    $display("FIGURE macs_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", finish - start);
    if (rate < 30.4) fail($sformatf("%0.2f MACs per cycle, below 30.4", rate));
  endtask

  // -----------------------------------------------------------------
  // Line buffer overwrite: many rows at the full credit rate
  // -----------------------------------------------------------------
  task automatic test_linebuf();
    descriptor_t desc = make_job(6'h3F, 1, 0, 8, 1, $urandom_range(15));
    longint      longest_gap;
    bring_up(25, 28);
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);
    send_job(desc);
    send_rows(6'h3F, 10);

    // Rows 4 to 9 stream in behind the job, each into the slot of the row
    // in its last use. Every result frees one pixel, two flits, so the
    // credits must keep pace with the 36-cycle results in every slot.
    longest_credit_gap(0, u_router.cycle, longest_gap);
    $display("BENCH longest gap between input credits with rows behind the job: %0d cycles",
             longest_gap);
    if (longest_gap > 48)
      fail($sformatf("rows behind the job stalled for %0d cycles, over one result time", longest_gap));
    wait_quiet();

    // A second job must find its rows in the slots after the first
    desc = make_job(6'h3F, 0, 0, 2, 2, 3, 0, 0);
    send_job(desc);
    send_rows(6'h3F, 2);
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Ordering: other cores' traffic ahead of a job's weights
  // -----------------------------------------------------------------
  task automatic test_ordering();
    bring_up(22, 26);
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);
    send_rows(6'h01, 3);

    // Rows 4 to 7 of cores 1 to 5 wait for the first job to release slots
    send_job(make_job(6'h3E, 1, 0, 2, 1, 2));
    send_rows(6'h3E, 8);

    // New weights for core 0 queue behind them, then its job
    load_weights(6'h01, 0, 36);
    send_job(make_job(6'h01, 1, 0, 1, 1, 5));
    send_job(make_job(6'h3E, 1, 0, 2, 1, 7));
    wait_results(0, 4);
    wait_quiet();

    // Each descriptor after the first waits at the head of the write queue
    // for the job before it, between PERM and LINE entries. A row, two
    // PERM flits and the descriptor take 131 entries, 5 mod 6, so the six
    // that wait sit in every queue position of every core.
    for (int round = 0; round < 7; round++) begin
      send_rows(6'h01, 1);
      send_rows(6'h3E, 1);
      load_perm(6'h3F, 1, 0);
      send_job(make_job(6'h3F, 0, 0, 1, 4, round));
    end
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Double buffering of weights and permutation tables
  // -----------------------------------------------------------------
  task automatic test_dbuf();
    int     behind;
    longint load_start;
    longint longest_gap;

    bring_up(25, 28);
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);
    send_job(make_job(6'h07, 1, 0, 3, 1, 1, 0, 0));
    send_job(make_job(6'h38, 0, 0, 4, 2, 4, 0, 0));
    send_rows(6'h3F, 2);
    send_rows(6'h07, 3);

    // Pass k+1 loads into the other half and table halfway through pass k,
    // while rows 2 and 3 of cores 3 to 5 go into free slots behind it
    wait_results(0, 93);
    load_start = u_router.cycle;
    load_weights(6'h07, 1, 36);
    load_perm(6'h07, 1);
    send_rows(6'h38, 2);
    behind = u_router.send_queue.size();
    send_job(make_job(6'h07, 1, 0, 3, 1, 9, 1, 1));
    send_rows(6'h07, 5);
    behind = u_router.send_queue.size() - behind;
    longest_credit_gap(behind, load_start, longest_gap);
    $display("BENCH longest gap between input credits after the load at cycle %0d: %0d cycles",
             load_start, longest_gap);
    if (longest_gap > 16) fail($sformatf("input stalled for %0d cycles during the weight load", longest_gap));
    wait_quiet();

    // Back-to-back passes on different tables and halves
    send_job(make_job(6'h07, 0, 0, 1, 2, 0, 0, 0));
    send_rows(6'h07, 1);
    send_job(make_job(6'h07, 0, 0, 1, 2, 0, 1, 1));
    send_rows(6'h07, 1);
    wait_quiet();

    // Sixteen tables, each written while the job on the other one runs,
    // take every lane of every core through all 64 channels. Lane l of
    // cycle g reads channel l + g + 4 * sweep (mod 64). INT32 results keep
    // a wrong channel from being rounded away.
    load_weights(6'h3F, 0, 4, 1, 3);
    for (int sweep = 0; sweep < 16; sweep++) begin
      bit               table_select = sweep % 2;
      logic [1:0][255:0] table_parts;
      logic [255:0]     parts[$];
      for (int entry = 0; entry < TABLE_SIZE; entry++)
        table_parts[entry / 32][8 * (entry % 32) +: 8] =
          {2'($urandom), 6'(entry % 16 + entry / 16 + 4 * sweep)};
      parts.push_back(table_parts[0]);
      parts.push_back(table_parts[1]);
      for (int core = 0; core < NUM_CORES; core++) begin
        model.write_perm(core, {table_select, 1'b0}, parts[0]);
        model.write_perm(core, {table_select, 1'b1}, parts[1]);
      end
      send_packet(TYPE_PERM, 6'h3F, {7'd0, table_select, 1'b0}, parts);
      send_rows(6'h07, 1);
      send_rows(6'h38, 1);
      send_job(make_job(6'h3F, 0, 1, 1, 1, sweep, 0, table_select, 1));
    end
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // 1x1 on six cores, INT8 then INT32 with throttled out-credits
  // -----------------------------------------------------------------
  task automatic test_pointwise();
    longint first;
    longint last;
    int     total;
    real    rate;

    bring_up(20, 25);
    load_weights(6'h3F, 0, 32);
    load_perm(6'h3F, 0);
    send_rows(6'h3F, 4);
    send_job(make_job(6'h3F, 0, 0, 4, 4, 0));
    wait_quiet();
    first = first_arrival[0];
    last  = 0;
    total = 0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (first_arrival[core] < first) first = first_arrival[core];
      if (last_arrival[core] > last) last = last_arrival[core];
      total += arrived[core];
    end
    rate = real'(total) / real'(last - first + 1);
    $display("FIGURE pointwise_results_per_cycle %0.3f", rate);
    if (rate < 0.9) fail($sformatf("1x1 INT8 rate %0.3f results per cycle, below 0.9", rate));

    clear_arrivals();
    send_rows(6'h3F, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 2, 6, 0, 0, 1));
    wait_quiet();
    first = first_arrival[0];
    last  = 0;
    total = 0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (first_arrival[core] < first) first = first_arrival[core];
      if (last_arrival[core] > last) last = last_arrival[core];
      total += arrived[core];
    end
    rate = real'(total) / real'(last - first + 1);
    $display("FIGURE pointwise_int32_results_per_cycle %0.3f", rate);
    if (rate < 0.45) fail($sformatf("1x1 INT32 rate %0.3f results per cycle, below 0.45", rate));

    u_router.credit_gap_percent = 60;
    u_router.out_depth = 3;
    send_rows(6'h3F, 2);
    send_job(make_job(6'h3F, 0, 1, 1, 8, 8, 0, 0, 0));

    // The other half is written while the job holds for out-credits. A
    // weight write staged just before a hold must wait for the bank port
    // and still land, which the last job checks.
    load_weights_spaced(1, 32);
    send_job(make_job(6'h3F, 0, 0, 1, 3, 1, 0, 0, 1));
    send_job(make_job(6'h3F, 0, 0, 1, 8, 0, 1, 0, 1));
    send_rows(6'h3F, 1);
    wait_quiet();
    u_router.credit_gap_percent = 0;
    u_router.out_depth = 8;
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Credits and resets of the links
  // -----------------------------------------------------------------
  task automatic test_credits();
    int           held;
    logic [255:0] data[$];
    logic [31:0]  value;

    u_router.out_depth = 1000;
    bring_up(20, 25);
    load_weights(6'h3F, 0, 16);
    load_perm(6'h3F, 0);
    send_rows(6'h3F, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 4, 0));
    wait_quiet();
    check_registers();

    // Rows 0 to 3 fill one core with no job, so row 4 can only queue up.
    // Row 4 waits at the head of the core's write queue. Its 12 data flits
    // fill the 6 write credits and the decode stage, and 5 stay in the
    // input queue, so 8 credits came back for the 13 flits sent. Each core
    // in turn, since each has its own write credit count.
    for (int core = 0; core < NUM_CORES; core++) begin
      pulse_reset(1, 0, 8);
      send_rows(6'(1 << core), 4);
      data.delete();
      for (int i = 0; i < 12; i++) data.push_back(random_flit());
      send_packet(TYPE_LINE, 6'(1 << core), 9'd0, data);
      wait_credit_stall(48);
      held = u_router.credits;
      $display("BENCH input queue holds row 4 of core %0d with %0d credits left", core, held);
      if (held != 3)
        fail($sformatf("%0d input credits left with row 4 of core %0d held, expected 3", held, core));
    end

    pulse_reset(0, 1, 8);
    wait_cycles(40);
    if (u_router.credits != held)
      fail($sformatf("credits moved from %0d to %0d across axi_rst_n", held, u_router.credits));
    reg_check(REG_IRQ_ENABLE);

    // More of row 4 than the queues hold must stop at the router
    data.delete();
    for (int i = 0; i < 30; i++) data.push_back(random_flit());
    send_packet(TYPE_LINE, 6'h20, 9'd12, data);
    wait_credit_stall(48);
    $display("BENCH input blocked with %0d credits held, %0d flits waiting in the router",
             u_router.credits, u_router.send_queue.size());
    if (u_router.send_queue.size() == 0)
      fail("row 4 was accepted into the slot of row 0, which no job has read");

    // A flit without a credit into the full queue is dropped
    if (u_router.send_queue.size() > 0) begin
      logic [255:0] copy = u_router.send_queue[0].flit;
      u_router.send_queue.push_front({1'b0, 1'b0, copy});
      u_router.force_send = 1;
      wait_cycles(8);
      model.error_flags[ERROR_OVERFLOW] = 1;
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
    end

    // rst_n clears the queues and the line buffer fill state
    pulse_reset(1, 0, 8);
    wait_cycles(12);
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    check_registers();
    load_weights(6'h3F, 1, 16);
    send_rows(6'h3F, 2);
    send_job(make_job(6'h3F, 0, 0, 2, 4, 8, 1, 0));
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Resets alone and together
  // -----------------------------------------------------------------
  task automatic small_job(logic [5:0] mask = 6'h3F, int groups = 1);
    send_rows(mask, 1);
    send_job(make_job(mask, 0, 0, 1, groups, 0));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit          done;

    bring_up(20, 25);
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);

    // rst_n alone in mid-job, first accesses in the first cycles after
    send_job(make_job(6'h3F, 1, 0, 2, 1, 0));
    send_rows(6'h3F, 4);
    wait_results(0, 20);
    fork
      pulse_reset(1, 0, 8);
      begin
        wait_cycles(3);
        small_job();
        reg_check(REG_IRQ_ENABLE);
      end
    join
    wait_quiet();
    check_registers();

    // axi_rst_n alone in mid-job, with irq high before it
    send_job(make_job(6'h3F, 1, 0, 1, 1, 0));
    send_rows(6'h3F, 3);
    wait_results(0, 20);
    if (irq_sampled !== 1'b1) fail("irq low with job done bits set and enabled");
    fork
      pulse_reset(0, 1, 8);
      begin
        wait_cycles(3);
        reg_check(REG_STATUS);
        reg_check(REG_IRQ_ENABLE);
      end
    join
    wait_quiet();
    check_registers();
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // Both together
    send_job(make_job(6'h3F, 1, 0, 1, 1, 0));
    send_rows(6'h3F, 3);
    wait_results(0, 10);
    fork
      pulse_reset(1, 1, 8);
      begin
        wait_cycles(3);
        small_job();
        reg_check(REG_JOB_COUNT);
      end
    join
    wait_quiet();
    check_registers();
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // Each reset in the cycles around a job's last out-flit
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        small_job();
        while (!(u_router.head_pending && u_router.pending_head[29])) @(posedge clk);
        wait_cycles(offset);
        pulse_reset(kind == 0, kind == 1, 8);
        wait_cycles(12);
        wait_quiet();
        if (kind == 1) reg_write(REG_IRQ_ENABLE, 32'h7F);
        check_registers();
        if (kind == 1) clear_irq_status();
      end

    // Random points and lengths
    for (int trial = 0; trial < 3; trial++) begin
      int kind = $urandom_range(2);
      send_job(make_job(6'h3F, 1, 0, 1, 1, 0));
      send_rows(6'h3F, 3);
      wait_cycles($urandom_range(900, 50));
      pulse_reset(kind != 1, kind != 0, $urandom_range(20, 8));
      wait_cycles(12);
      wait_quiet();
      reg_write(REG_IRQ_ENABLE, 32'h7F);
      check_registers();
      clear_irq_status();
      small_job();
      wait_quiet();
    end

    // axi_rst_n between AWVALID and AWREADY drops the write
    reg_write(REG_SCALE + 4 * 5, 32'h0012_3456);
    u_axi.hold_wvalid = 1;
    fork
      begin
        bit landed;
        u_axi.write(REG_SCALE + 4 * 5, 32'h0021_6543, 4'hF, landed);
        if (landed) fail("write completed although axi_rst_n cut it");
      end
      begin
        wait_cycles(8);
        pulse_reset(0, 1, 8);
      end
    join
    u_axi.hold_wvalid = 0;
    reg_check(REG_SCALE + 4 * 5);
    reg_check(REG_IRQ_ENABLE);
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // Resets in each cycle of a transfer between the clocks
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        u_router.push(1, 1, head_flit(3'd6, 6'h01, 9'd0));
        wait_cycles(12);
        model.error_flags[ERROR_PACKET] = 1;
        reg_check(REG_ERROR);
        fork
          begin
            bit landed;
            u_axi.write(REG_ERROR, 32'h2, 4'hF, landed);
          end
          begin
            while (u_axi.write_accept_cycle < cycle - 2) @(posedge clk);
            wait_cycles(offset);
            pulse_reset(kind == 0, kind == 1, 8);
          end
        join
        wait_cycles(12);
        reg_read(REG_ERROR, value);
        if (kind == 0 && value !== 32'h0) fail($sformatf("ERROR %h after rst_n", value));
        if (kind == 1 && value !== 32'h0 && value !== 32'h2)
          fail($sformatf("ERROR %h after axi_rst_n cut a clearing write", value));
        model.error_flags = value[2:0];
        reg_write(REG_IRQ_ENABLE, 32'h7F);
        clear_irq_status();

        // A read of the clk domain cut the same way
        small_job();
        wait_quiet();
        fork
          begin
            bit got;
            u_axi.read(REG_JOB_COUNT, value, got);
            if (got && value !== 32'd0 && value !== 32'(model.job_count[0]) && value !== 32'(model.job_count[0] + 1))
              fail($sformatf("JOB_COUNT0 read %h across a reset", value));
          end
          begin
            while (u_axi.read_accept_cycle < cycle - 2) @(posedge clk);
            wait_cycles(offset);
            pulse_reset(kind == 0, kind == 1, 8);
          end
        join
        wait_cycles(12);
        reg_write(REG_IRQ_ENABLE, 32'h7F);
        check_registers();
        clear_irq_status();
      end

    small_job();
    wait_quiet();
    check_registers();

    // rst_n halfway through a row while the next row streams into its
    // slot. The fill state starts over, so a fresh job's rows must all be
    // written and read again from slot 0.
    send_job(make_job(6'h3F, 1, 0, 3, 1, 2));
    send_rows(6'h3F, 6);
    wait_results(0, model.results[0] + 62 + 31);
    pulse_reset(1, 0, 8);
    wait_cycles(12);
    send_job(make_job(6'h3F, 1, 0, 2, 1, 6));
    send_rows(6'h3F, 5);
    send_job(make_job(6'h3F, 0, 0, 2, 2, 10));
    send_rows(6'h3F, 2);
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Jobs finishing on both parities of clk_axi
  // -----------------------------------------------------------------
  task automatic test_parity();
    bit parity_seen[2] = '{0, 0};
    bit [5:0] order;

    bring_up(20, 25);
    load_weights(6'h3F, 0, 4);
    load_perm(6'h3F, 0);
    for (int round = 0; round < 4; round++) begin
      send_rows(6'h3F, 1);
      for (int k = 0; k < NUM_CORES; k++) begin
        int core = (k + round) % NUM_CORES;
        if (round % 2) repeat (core % 3) u_router.push(1, 1, head_flit(TYPE_LINE, 6'h00, 9'd0));
        send_job(make_job(6'(1 << core), 0, 0, 1, 1, core));
      end
      if (round % 2) model.error_flags[ERROR_PACKET] = 1;
      wait_quiet();
      for (int core = 0; core < NUM_CORES; core++) begin
        bit phase = phase_at.exists(job_end_cycle[core]) ? phase_at[job_end_cycle[core]] : 0;
        parity_seen[phase] = 1;
      end
      check_registers();
      clear_irq_status();
      reg_check(REG_IRQ_STATUS);
    end
    $display("BENCH done parities seen: even %b odd %b", parity_seen[0], parity_seen[1]);
    if (!parity_seen[0] || !parity_seen[1]) fail("jobs did not finish on both clk_axi parities");
  endtask

  // -----------------------------------------------------------------
  // Requantization extremes, ties and INT32
  // -----------------------------------------------------------------
  localparam int TIE_NAMED = 30;

  function automatic logic [31:0] tie_entry(tie_case_t tie);
    return {10'd0, 6'(tie.shift), 16'(tie.scale)};
  endfunction

  // Fails a case whose lane never requantized the tie it was built for
  function automatic void judge_tie(tie_case_t tie, int channel, string part, bit show);
    int negative = model.negative_ties[channel];
    int positive = model.positive_ties[channel];
    if (show)
      $display("BENCH requant %s channel %0d scale %0d shift %0d sum %0d: %0d negative ties, %0d positive",
               part, channel, tie.scale, tie.shift, tie.sum, negative, positive);
    if (tie.negative && negative == 0)
      fail($sformatf("%s channel %0d scale %0d shift %0d: no negative tie reached the lane",
                     part, channel, tie.scale, tie.shift));
    if (tie.positive && positive == 0)
      fail($sformatf("%s channel %0d scale %0d shift %0d: no positive tie reached the lane",
                     part, channel, tie.scale, tie.shift));
    tie_total += negative;
  endfunction

  // Zero, -128 and the values below with both signs hold every count of
  // low zero bits from 0 to 7, and random values fill the row. Channel ch
  // of pixel x takes value (x + ch) mod 64, so every channel sees each
  // value once a row.
  task automatic fill_tie_row();
    byte fixed[23] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 24, 31, 32, 33, 48, 63,
                       64, 65, 96, 127};
    byte values[NUM_PIXELS];
    values[0] = 0;
    values[1] = -128;
    foreach (fixed[i]) begin
      values[2 + 2 * i] = fixed[i];
      values[3 + 2 * i] = -fixed[i];
    end
    for (int index = 48; index < NUM_PIXELS; index++) values[index] = byte'($urandom);
    for (int i = 0; i < ROW_FLITS; i++)
      for (int j = 0; j < 32; j++)
        directed_row[i][8*j +: 8] = values[(i / 2 + 32 * (i % 2) + j) % NUM_PIXELS];
  endtask

  // 1x1 on 16 groups with one lane per channel. Group o, column c has
  // weight 1 in the slot whose entry of table 1 names channel 4o+c, and
  // 0 elsewhere, so its accumulator is that channel's activation.
  task automatic tie_channels();
    tie_case_t named[TIE_NAMED] = '{
      '{1, 1,     1,  1, 1},   // -0.5, -1.5, 0.5, 1.5
      '{1, 255,   1,  1, 1},   // -127.5, 127.5
      '{1, 257,   1,  1, 1},   // -128.5
      '{1, 1,     2,  1, 1},   // -0.5, -0.75, -0.25
      '{1, 3,     2,  1, 0},
      '{1, 1,     7,  1, 1},
      '{1, 3,     7,  1, 0},
      '{1, 64,    7,  1, 1},
      '{1, 1,     8,  1, 0},
      '{1, 128,   8,  1, 1},
      '{1, 3,     8,  1, 0},
      '{1, 16384, 15, 1, 1},
      '{1, 24576, 15, 1, 1},
      '{1, 32768, 16, 1, 1},   // -3 * 2**15
      '{1, 65535, 16, 0, 0},   // no tie
      '{1, 32768, 23, 1, 0},
      '{1, 5,     3,  1, 1},
      '{1, 4096,  13, 1, 1},
      '{1, 1,     0,  0, 0},
      '{1, 3,     0,  0, 0},   // -3 at shift 0
      '{1, 65535, 47, 0, 0},
      '{1, 65535, 48, 0, 0},
      '{1, 65535, 63, 0, 0},
      '{1, 0,     1,  0, 0},
      '{1, 1,     40, 0, 0},   // every product gives 0
      '{1, 3,     40, 0, 0},
      '{1, 65535, 40, 0, 0},
      '{1, 1,     41, 0, 0},
      '{1, 1,     44, 0, 0},
      '{1, 1,     46, 0, 0}
    };
    logic [255:0]      weights[$];
    logic [255:0]      meta[$];
    logic [255:0]      parts[$];
    logic [1:0][255:0] table_parts;
    int                target[NUM_CORES];
    int                fewest;

    // Named cases, then random lanes. A scale of 2**low times an odd
    // number with a shift from low+1 to low+8 meets a negative tie at
    // the activation of matching low zero bits.
    foreach (tie_cases[k]) begin
      if (k < TIE_NAMED) tie_cases[k] = named[k];
      else begin
        int low = $urandom_range(14);
        tie_cases[k].sum      = 1;
        tie_cases[k].scale    = (2 * $urandom_range((1 << (15 - low)) - 1) + 1) << low;
        tie_cases[k].shift    = low + 1 + $urandom_range(7);
        tie_cases[k].negative = 1;
        tie_cases[k].positive = 0;
      end
    end

    // Weights, identity table 1, scales
    for (int word = 0; word < 64; word++) begin
      int           group    = word / 4;
      logic [255:0] weight   = '0;
      logic [255:0] position = '0;
      for (int column = 0; column < 4; column++) begin
        for (int i = 0; i < 8; i++) position[16*column + 2*i +: 2] = 2'(column);
        if (word % 4 == group / 4) weight[64*column + 16*(group % 4) +: 8] = 8'd1;
      end
      weights.push_back(weight);
      meta.push_back(position);
    end
    send_words(6'h3F, 0, weights, meta);
    for (int entry = 0; entry < TABLE_SIZE; entry++)
      table_parts[entry / 32][8 * (entry % 32) +: 8] = 8'(entry);
    parts.push_back(table_parts[0]);
    parts.push_back(table_parts[1]);
    for (int core = 0; core < NUM_CORES; core++) begin
      model.write_perm(core, 2'b10, parts[0]);
      model.write_perm(core, 2'b11, parts[1]);
    end
    send_packet(TYPE_PERM, 6'h3F, 9'b10, parts);
    foreach (tie_cases[k]) reg_write(12'(REG_SCALE + 4 * k), tie_entry(tie_cases[k]));

    // Row 0 of a two-row job, which then waits for its second row
    model.clear_ties();
    foreach (target[core]) target[core] = model.results[core] + NUM_PIXELS * 16;
    send_job(make_job(6'h3F, 0, 0, 2, 16, 0, 0, 1));
    fill_tie_row();
    send_rows(6'h3F, 1, 2);
    foreach (target[core]) wait_results(core, target[core]);
    fewest = -1;
    foreach (tie_cases[k]) begin
      judge_tie(tie_cases[k], k, "row 0", k < TIE_NAMED);
      if (k >= TIE_NAMED && (fewest < 0 || model.negative_ties[k] < fewest))
        fewest = model.negative_ties[k];
    end
    $display("BENCH requant row 0: %0d random lanes, fewest negative ties %0d",
             NUM_CHANNELS - TIE_NAMED, fewest);

    // Every case moves one channel up while the job waits. No result is
    // in flight, so all of row 1 enters the lanes after the writes.
    foreach (tie_cases[k])
      reg_write(12'(REG_SCALE + 4 * ((k + 1) % NUM_CHANNELS)), tie_entry(tie_cases[k]));
    model.rescale_pending();
    model.clear_ties();
    fill_tie_row();
    send_rows(6'h3F, 1, 2);
    wait_quiet();
    fewest = -1;
    foreach (tie_cases[k]) begin
      int channel = (k + 1) % NUM_CHANNELS;
      judge_tie(tie_cases[k], channel, "row 1", k < TIE_NAMED);
      if (k >= TIE_NAMED && (fewest < 0 || model.negative_ties[channel] < fewest))
        fewest = model.negative_ties[channel];
    end
    $display("BENCH requant row 1: %0d random lanes, fewest negative ties %0d",
             NUM_CHANNELS - TIE_NAMED, fewest);
    check_scale_table("the writes during a job");

    // The same lanes in INT32 show each accumulator
    fill_tie_row();
    send_job(make_job(6'h3F, 0, 0, 1, 16, 0, 0, 1, 1));
    send_rows(6'h3F, 1, 2);
    wait_quiet();
  endtask

  // 3x3 on three groups with every activation -128, so each column's
  // accumulator is -128 times the sum of its 288 weights. This reaches
  // the largest products, and ties up to shift 38. Each pass loads its
  // own sums into 12 channels.
  task automatic tie_wide();
    tie_case_t wide[24] = '{
      '{32768, 32768, 38, 1, 0},   // -2**37, the highest tie
      '{32768, 49152, 37, 1, 0},
      '{32768, 16384, 37, 1, 0},
      '{24576, 32768, 36, 1, 0},
      '{36576, 65535, 47, 0, 0},   // largest negative product
      '{36576, 65535, 38, 0, 0},
      '{1024,  8192,  31, 1, 0},
      '{255,   32768, 23, 1, 0},
      '{257,   32768, 23, 1, 0},
      '{-255,  32768, 23, 0, 1},
      '{3,     1,     8,  1, 0},
      '{1,     3,     0,  0, 0},

      // The largest products from shift 39 up. Past shift 39 none reaches
      // half a step, so every one of them gives 0.
      '{36576,  65535, 39, 0, 0},   // -0.56
      '{36576,  65535, 40, 0, 0},   // -0.28
      '{36576,  65535, 41, 0, 0},
      '{36576,  65535, 42, 0, 0},
      '{36576,  65535, 43, 0, 0},
      '{36576,  65535, 44, 0, 0},
      '{36576,  65535, 45, 0, 0},
      '{36576,  65535, 46, 0, 0},
      '{-36864, 65535, 40, 0, 0},   // largest positive product
      '{-36864, 65535, 41, 0, 0},
      '{-36864, 65535, 44, 0, 0},
      '{-36864, 65535, 46, 0, 0}
    };

    for (int pass = 0; pass < 2; pass++) begin
      int           first = 12 * pass;
      int           cbase = 4 + 3 * pass;
      logic [255:0] weights[$];
      logic [255:0] meta[$];
      int           left[12];
      string        part = $sformatf("3x3 pass %0d", pass);

      // Weights of 127 (or -128) until the sum is reached, then 0
      foreach (left[k]) left[k] = wide[first + k].sum;
      for (int word = 0; word < 3 * 36; word++) begin
        logic [255:0] weight = '0;
        for (int column = 0; column < 4; column++)
          for (int i = 0; i < 8; i++) begin
            int k     = 4 * (word / 36) + column;
            int value = (left[k] > 127) ? 127 : (left[k] < -128) ? -128 : left[k];
            weight[64*column + 8*i +: 8] = 8'(value);
            left[k] -= value;
          end
        weights.push_back(weight);
        meta.push_back({192'd0, $urandom, $urandom});
      end
      foreach (left[k])
        if (left[k] != 0) fail($sformatf("bench: weight sum %0d out of reach", wide[first + k].sum));
      send_words(6'h3F, HALF_WORDS, weights, meta);
      foreach (left[k])
        reg_write(12'(REG_SCALE + 4 * (4 * cbase + k)), tie_entry(wide[first + k]));

      model.clear_ties();
      send_job(make_job(6'h3F, 1, 0, 1, 3, cbase, 1, 0));
      send_rows(6'h3F, 3, 1);
      wait_quiet();
      foreach (left[k]) judge_tie(wide[first + k], 4 * cbase + k, part, 1);

      // INT32 shows the accumulators
      send_job(make_job(6'h3F, 1, 0, 1, 3, cbase, 1, 0, 1));
      send_rows(6'h3F, 3, 1);
      wait_quiet();
    end
  endtask

  task automatic test_requant();
    int shifts[5] = '{0, 1, 47, 48, 63};
    int scales[4] = '{65535, 1, 0, 32768};

    bring_up(20, 25);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      reg_write(REG_SCALE + 4 * ch, {10'd0, 6'(shifts[ch % 5]), 16'(scales[(ch / 5) % 4])});

    // Extreme operands, 1x1 over all 64 channels
    load_weights(6'h3F, 0, 64, 1, 2);
    load_perm(6'h3F, 0);
    send_rows(6'h3F, 1, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 16, 0));
    wait_quiet();

    // All operands -128 on a 3x3 job, INT8 and INT32
    load_weights(6'h3F, 1, 108, 0, 1);
    send_rows(6'h3F, 3, 1);
    send_job(make_job(6'h3F, 1, 0, 1, 3, 13, 1, 0));
    wait_quiet();
    send_rows(6'h3F, 3, 1);
    send_job(make_job(6'h3F, 1, 0, 1, 3, 0, 1, 0, 1));
    wait_quiet();

    // Random operands, rounding at the shifts above
    load_weights(6'h3F, 0, 64);
    send_rows(6'h3F, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 16, 0));
    wait_quiet();

    // The ID names the rounding rule, then ties at chosen products and
    // at the largest ones
    reg_check(REG_ID);
    tie_channels();
    tie_wide();
    $display("FIGURE requant_negative_ties %0d", tie_total);
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Stride 2 in 3x3 and 1x1, irq after the last out-flit
  // -----------------------------------------------------------------
  task automatic test_stride2();
    real per_result;

    bring_up(25, 28);
    load_weights(6'h3F, 0, 72);
    load_perm(6'h3F, 0);
    send_job(make_job(6'h3F, 1, 1, 3, 2, 6));
    send_rows(6'h3F, 7);
    wait_quiet();
    per_result = real'(last_arrival[0] - first_arrival[0]) / real'(arrived[0] - first_count[0]);
    $display("FIGURE stride2_cycles_per_pixel %0.2f", per_result);
    check_registers();
    clear_irq_status();

    reg_write(REG_IRQ_ENABLE, 32'h01);
    wait_cycles(8);
    clear_arrivals();
    irq_rise_cycle = -1;
    send_job(make_job(6'h01, 1, 0, 3, 1, 2));
    send_rows(6'h01, 5);
    wait_quiet();
    wait_cycles(40);
    if (arrived[0] != 3 * 62) fail($sformatf("3-row job gave %0d results, expected 186", arrived[0]));
    $display("BENCH last out-flit at %0d, irq rose at %0d", job_end_cycle[0], irq_rise_cycle);
    if (irq_rise_cycle < 0) fail("irq never rose after the job");
    else if (irq_rise_cycle < job_end_cycle[0]) fail("irq rose before the last out-flit");
    else if (irq_rise_cycle > job_end_cycle[0] + 32) fail("irq rose more than 32 cycles after the last out-flit");
    check_registers();

    // 1x1 stride 2 with its odd rows complete before the job starts. The
    // rows after them can only enter once the odd rows are released.
    if (model.next_row[0] % NUM_SLOTS != 0) fail("bench: 1x1 stride-2 part expects slot 0 first");
    send_rows(6'h01, 4);
    send_job(make_job(6'h01, 0, 1, 4, 2, 5));
    send_rows(6'h01, 3);
    send_job(make_job(6'h01, 0, 0, 3, 1, 9));
    send_rows(6'h01, 3);
    wait_quiet();

    // Again with each odd row sent only after the job has reached it
    send_job(make_job(6'h01, 0, 1, 3, 2, 12));
    for (int row = 0; row < 5; row++) begin
      send_rows(6'h01, 1);
      while (u_router.send_queue.size() != 0) @(posedge clk);
      wait_cycles(row % 2 ? 40 : 160);
    end
    send_job(make_job(6'h01, 0, 0, 4, 1, 3));
    send_rows(6'h01, 4);
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // Register map, access rules and error paths
  // -----------------------------------------------------------------
  task automatic test_registers();
    logic [11:0]  unmapped[] = '{12'h008, 12'h00C, 12'h01C, 12'h024, 12'h03C, 12'h058,
                                 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
    logic [31:0]  value;
    logic [255:0] data[$];
    longint       accepted_write;
    longint       accepted_read;
    int           same_cycle = 0;

    bring_up(20, 25);
    model.reset_seen = 1;
    check_registers();
    reg_write(REG_STATUS, 32'h100);
    check_status(6'd0);

    // Fields, reserved bits, strobes and the low address bits
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'h0);
    reg_check(REG_IRQ_ENABLE);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0015, 4'h1);
    reg_check(REG_IRQ_ENABLE + 2);
    // Each SCALE entry with every byte strobe low in turn. Each write
    // carries new values in the bytes that its strobes leave out, so a
    // strobe taken as high shows in the read-back.
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      logic [11:0] address = 12'(REG_SCALE + 4 * ch);
      logic [31:0] stored;
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address);
      reg_write(address, $urandom & 32'hFFC0_FEFE, 4'b0011);
      reg_check(address + 1);
      stored = {10'd0, model.scale_mem[ch]};
      reg_write(address, {10'($urandom), 6'($urandom) & 6'h3E, ~stored[15:0]}, 4'b0100);
      reg_check(address + 2);
      stored = {10'd0, model.scale_mem[ch]};
      reg_write(address, ~stored, 4'b1000);
      reg_check(address);
    end

    // A write that also lands on another entry shows only here
    for (int ch = 0; ch < NUM_CHANNELS; ch++) reg_check(12'(REG_SCALE + 4 * ch));
    program_scales(20, 25);
    reg_check(REG_ID + 3);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_JOB_COUNT + 8, 32'hFFFF);
    reg_write(REG_STATUS, 32'h3F);
    check_registers();

    // A read and a write together
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] old_value = {25'd0, model.irq_enable};
      logic [31:0] new_value = 32'($urandom_range(127));
      fork
        begin
          bit done;
          u_axi.write(REG_IRQ_ENABLE, new_value, 4'hF, done);
          if (done) model.write_register(REG_IRQ_ENABLE, new_value, 4'hF);
        end
        begin
          bit done;
          u_axi.read(REG_IRQ_ENABLE, value, done);
        end
      join
      accepted_write = u_axi.write_accept_cycle;
      accepted_read  = u_axi.read_accept_cycle;
      if (accepted_read <= accepted_write && value !== old_value)
        fail($sformatf("read with a write in the same cycle gave %h, expected %h", value, old_value));
      if (accepted_read > accepted_write && value !== new_value)
        fail($sformatf("read after a write gave %h, expected %h", value, new_value));
      if (accepted_read == accepted_write) same_cycle++;
    end
    $display("BENCH %0d of 4 read and write pairs accepted in the same cycle", same_cycle);
    if (same_cycle == 0) fail("no read and write were accepted in the same cycle");
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // Rejected descriptors
    load_weights(6'h3F, 0, 36);
    load_perm(6'h3F, 0);
    begin
      descriptor_t bad[6];
      bad[0] = make_job(6'h01, 1, 0, 0, 1, 0);
      bad[1] = make_job(6'h02, 1, 0, 1, 0, 0);
      bad[2] = make_job(6'h04, 0, 0, 1, 17, 0);
      bad[3] = make_job(6'h08, 0, 0, 1, 4, 13);
      bad[4] = make_job(6'h10, 1, 0, 1, 4, 0);
      bad[5] = make_job(6'h20, 0, 0, 1, 31, 0);
      foreach (bad[i]) begin
        send_job(bad[i]);
        while (u_router.send_queue.size() != 0) @(posedge clk);
        wait_cycles(24);
        reg_check(REG_ERROR);
        reg_check(REG_IRQ_STATUS);
        if (irq_sampled !== 1'b1) fail("irq low with ERROR set and enabled");
        reg_write(REG_ERROR, 32'h1);
        reg_check(REG_ERROR);
      end
    end

    // A JOB head without tail opens no packet, so the flit after it is
    // stray and must not reach core 1 as a second descriptor
    u_router.push(1, 0, job_flit(make_job(6'h02, 0, 0, 0, 1, 0)));
    u_router.push(0, 1, random_flit());
    model.error_flags[ERROR_DESCRIPTOR] = 1;
    model.error_flags[ERROR_PACKET]     = 1;
    while (u_router.send_queue.size() != 0) @(posedge clk);
    wait_cycles(24);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h3);
    reg_check(REG_ERROR);

    send_job(make_job(6'h3F, 1, 0, 1, 1, 4));
    send_rows(6'h3F, 3);
    wait_quiet();
    check_registers();
    clear_irq_status();

    // Packet errors: unknown types, empty mask, stray data flits, JOB without tail
    for (int kind = 5; kind < 8; kind++) begin
      data.delete();
      data.push_back(random_flit());
      data.push_back(random_flit());
      send_packet(3'(kind), 6'h3F, 9'd0, data);
    end
    data.delete();
    data.push_back(random_flit());
    send_packet(TYPE_LINE, 6'h00, 9'd0, data);
    u_router.push(0, 1, random_flit());
    u_router.push(1, 0, job_flit(make_job(6'h00, 0, 0, 1, 1, 0)));
    u_router.push(0, 1, random_flit());
    model.error_flags[ERROR_PACKET] = 1;
    wait_cycles(40);
    reg_check(REG_ERROR);
    reg_check(REG_IRQ_STATUS);
    send_rows(6'h3F, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 2, 2));
    wait_quiet();
    check_registers();
    clear_irq_status();
    check_registers();

    // W1C of a job done bit swept across the done cycle
    for (int offset = 0; offset < 10; offset++) begin
      bit done;
      irq_rise_cycle = -1;
      small_job(6'h01);
      while (!(u_router.head_pending && u_router.pending_head[29])) @(posedge clk);
      wait_cycles(offset);
      u_axi.write(REG_IRQ_STATUS, 32'h1, 4'hF, done);
      wait_quiet();
      wait_cycles(8);
      if (irq_rise_cycle < 0) begin
        reg_read(REG_IRQ_STATUS, value);
        if (value[0] !== 1'b1)
          fail($sformatf("job done lost under a W1C write %0d cycles after the last head flit", offset));
      end
      model.irq_status[0] = 1;
      reg_check(REG_JOB_COUNT);
      clear_irq_status();
    end

    // W1C of ERROR swept across a packet error
    for (int offset = 0; offset < 10; offset++) begin
      bit done;
      irq_rise_cycle = -1;
      u_router.push(1, 1, head_flit(3'd5, 6'h01, 9'd0));
      wait_cycles(offset);
      u_axi.write(REG_ERROR, 32'h2, 4'hF, done);
      wait_cycles(24);
      if (irq_rise_cycle < 0) begin
        reg_read(REG_ERROR, value);
        if (value[1] !== 1'b1)
          fail($sformatf("packet error lost under a W1C write at offset %0d", offset));
      end
      model.error_flags[ERROR_PACKET] = 1;
      clear_irq_status();
    end
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // One flit per cycle into one core
  // -----------------------------------------------------------------
  task automatic test_stream();
    longint start_cycle;
    longint start_sent;
    real    rate;

    bring_up(22, 26);
    load_weights(6'h3F, 0, 4);
    load_perm(6'h3F, 0);
    wait_quiet();
    start_sent  = u_router.flits_sent;
    start_cycle = u_router.cycle;
    send_rows(6'h01, 4);
    while (u_router.send_queue.size() != 0) @(posedge clk);
    rate = real'(u_router.flits_sent - start_sent) / real'(u_router.last_send_cycle - start_cycle);
    $display("FIGURE stream_flits_per_cycle %0.3f", rate);
    if (rate < 0.95) fail($sformatf("stream into core 0 ran at %0.3f flits per cycle", rate));
    send_job(make_job(6'h01, 0, 0, 4, 1, 0));
    wait_quiet();

    // All cores at once
    start_sent  = u_router.flits_sent;
    start_cycle = u_router.cycle;
    send_rows(6'h3E, 4);
    while (u_router.send_queue.size() != 0) @(posedge clk);
    rate = real'(u_router.flits_sent - start_sent) / real'(u_router.last_send_cycle - start_cycle);
    $display("FIGURE stream_broadcast_flits_per_cycle %0.3f", rate);
    if (rate < 0.95) fail($sformatf("broadcast stream ran at %0.3f flits per cycle", rate));
    send_job(make_job(6'h3E, 0, 0, 4, 1, 1));
    wait_quiet();

    // Output rows past 16 carry the upper bits of the row field
    send_job(make_job(6'h01, 0, 0, 20, 1, 2));
    send_rows(6'h01, 20);
    wait_quiet();
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // axi_rst_n around a scale write, with jobs on every core
  // -----------------------------------------------------------------
  // The write waits with wvalid low until the clk_axi edge after the
  // next one, so its handshake edge is known before axi_rst_n falls.
  // With apply_reset, the first low sample of axi_rst_n falls at the
  // handshake edge plus point.
  task automatic held_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            int latency, int point, bit apply_reset,
                            output longint release_edge, output bit done);
    longint handshake;
    longint first_low;
    done = 0;
    u_axi.hold_wvalid = 1;
    fork
      u_axi.write(address, data, strobe, done);
      begin
        wait (s_axi_awvalid === 1'b1);
        step();
        while (!phase_at[cycle]) step();
        step();
        step();
        @(negedge clk);
        u_axi.hold_wvalid = 0;
        release_edge = cycle + 2;
        handshake    = release_edge + latency;
        first_low    = handshake + point;
        if (apply_reset) begin
          if (first_low - 2 < cycle) fail($sformatf("bench: axi_rst_n point %0d out of reach", point));
          while (cycle < first_low - 2) step();
          pulse_reset(0, 1, 8);
        end
      end
    join
    u_axi.hold_wvalid = 0;
  endtask

  function automatic logic [21:0] merge_scale(logic [21:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe);
    logic [21:0] mask;
    for (int b = 0; b < 22; b++) mask[b] = strobe[b / 8];
    return (old_value & ~mask) | (data[21:0] & mask);
  endfunction

  // New bytes differ from the old ones, and the shift stays in a range
  // that leaves requantized results unsaturated
  function automatic logic [31:0] scale_data(logic [21:0] old_value);
    logic [5:0] shift = 6'($urandom_range(27, 23));
    if (shift == old_value[21:16]) shift = (shift == 27) ? 6'd23 : shift + 1;
    return {10'($urandom), shift, old_value[15:8] ^ 8'($urandom_range(255, 1)),
            old_value[7:0] ^ 8'($urandom_range(255, 1))};
  endfunction

  task automatic check_scale_table(string after);
    logic [31:0] value;
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      reg_read(12'(REG_SCALE + 4 * ch), value);
      if (value !== {10'd0, model.scale_mem[ch]}) begin
        fail($sformatf("SCALE%0d reads %h after %s, expected %h", ch, value, after,
                       model.scale_mem[ch]));
        model.scale_mem[ch] = value[21:0];
      end
    end
  endtask

  // The master drops its valids in the cycle in which axi_rst_n falls and
  // drives another address and data, while awready is high for the write
  // it held. Point 0 puts that awready at S, point -1 at S+1. Neither the
  // held write nor the bus contents may take effect or get a response.
  task automatic pin_reset_trial(int channel, int point, bit to_status, int latency,
                                 output int ready_edge);
    int          other   = (channel + 17) % NUM_CHANNELS;
    logic [11:0] address = 12'(REG_SCALE + 4 * channel);
    logic [31:0] data    = scale_data(model.scale_mem[channel]);
    string       trial;
    longint      release_edge;
    longint      first_low;
    bit          done;
    bit          watching  = 1;
    int          responses = 0;

    u_axi.pin_address  = to_status ? REG_IRQ_STATUS : 12'(REG_SCALE + 4 * other);
    u_axi.pin_data     = to_status ? 32'h3F : scale_data(model.scale_mem[other]);
    u_axi.reset_at_pin = 1;
    trial = $sformatf("axi_rst_n at the pin, point %0d, write to SCALE%0d, bus %h = %h",
                      point, channel, u_axi.pin_address, u_axi.pin_data);
    ready_edge = -1;
    if (to_status && model.irq_status == 0) fail("bench: IRQ_STATUS clear before a pin reset");

    fork
      begin
        held_write(address, data, 4'hF, latency, point, 1, release_edge, done);
        wait_cycles(16);
        watching = 0;
      end

      // Bus before every edge from S on
      begin
        wait (axi_rst_n === 1'b0);
        first_low = cycle + 1;
        while (watching) begin
          @(negedge clk);
          if (axi_clk_phase === 1'b1 && s_axi_awready === 1'b1 && cycle + 1 - first_low <= 1 &&
              s_axi_awvalid === 1'b0 && s_axi_wvalid === 1'b0)
            ready_edge = int'(cycle + 1 - first_low);
          if (s_axi_bvalid !== 1'b0) responses++;
        end
      end
    join
    u_axi.reset_at_pin = 0;

    if (done) fail({trial, ": the held write completed"});
    if (ready_edge != -point)
      fail($sformatf("bench: %s, awready with the valids low not found at S+%0d", trial, -point));
    if (responses != 0)
      fail($sformatf("%s: bvalid high at %0d edges", trial, responses));
    wait_quiet();
    check_scale_table(trial);
    check_registers();
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // A job on every core sets IRQ_STATUS again for the next trial
    send_rows(6'h3F, 1);
    send_job(make_job(6'h3F, 0, 0, 1, 1, channel / 4));
    wait_quiet();
  endtask

  task automatic test_axi_reset();
    int          channels[4] = '{3, 22, 45, 63};
    logic [3:0]  strobes[4]  = '{4'hF, 4'b0011, 4'b0100, 4'b0101};
    int          latency;
    int          kept    = 0;
    int          dropped = 0;
    bit          point_parity[2] = '{0, 0};
    int          pin_edges[2]    = '{0, 0};
    longint      release_edge;
    bit          done;

    bring_up(23, 27);
    load_weights(6'h3F, 0, 64);
    load_perm(6'h3F, 0);
    small_job();
    wait_quiet();

    // Handshake edge relative to the wvalid release
    held_write(REG_SCALE + 4 * 9, {10'd0, model.scale_mem[9]}, 4'hF, 0, 0, 0, release_edge, done);
    latency = int'(u_axi.write_accept_cycle - release_edge);
    $display("BENCH scale write handshake %0d cycles after the wvalid release", latency);
    if (!done || latency < 2) fail("bench: calibration write failed");

    // The master's own reset waits until S+3, so the held write stays up
    // at every edge at which awready can be high and the block alone decides
    u_axi.reset_lag = AXI_CLEAR;
    foreach (channels[i])
      for (int point = -4; point <= 3; point++) begin
        int          channel   = channels[i];
        int          group     = channel / 4;
        int          busy      = (group < 8) ? 10 : 2;
        logic [11:0] address   = 12'(REG_SCALE + 4 * channel);
        logic [21:0] old_value = model.scale_mem[channel];
        logic [31:0] data      = scale_data(old_value);
        logic [21:0] new_value = merge_scale(old_value, data, strobes[i]);
        logic [21:0] want      = (point < -AXI_LAST_WRITE) ? old_value : new_value;
        logic [31:0] value;

        // A job on every core that reads other groups, and the next row streaming in
        send_rows(6'h3F, 1);
        send_job(make_job(6'h3F, 0, 0, 1, 2, busy));
        send_rows(6'h3F, 1);
        wait_results(0, model.results[0] + 16);
        if (irq_sampled !== 1'b1) fail("irq low before axi_rst_n with done bits enabled");

        held_write(address, data, strobes[i], latency, point, 1, release_edge, done);
        point_parity[phase_at.exists(release_edge + latency + point) ?
                     phase_at[release_edge + latency + point] : 0] = 1;
        wait_cycles(12);
        reg_check(REG_IRQ_ENABLE);
        wait_quiet();

        // Whole table
        for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
          reg_read(12'(REG_SCALE + 4 * ch), value);
          if (ch != channel) begin
            if (value !== {10'd0, model.scale_mem[ch]})
              fail($sformatf("SCALE%0d reads %h after axi_rst_n at point %0d of a write to SCALE%0d, expected %h",
                             ch, value, point, channel, model.scale_mem[ch]));
          end else begin
            if (value === {10'd0, want}) begin
              if (want == new_value) kept++;
              else dropped++;
            end else if (value === {10'd0, old_value} || value === {10'd0, new_value})
              fail($sformatf("SCALE%0d strobe %b with axi_rst_n at point %0d: write %s, expected %s",
                             channel, strobes[i], point,
                             (value === {10'd0, old_value}) ? "dropped" : "taken",
                             (want == new_value) ? "taken" : "dropped"));
            else
              fail($sformatf("SCALE%0d strobe %b with axi_rst_n at point %0d reads %h, old %h, new %h",
                             channel, strobes[i], point, value, old_value, new_value));
            model.scale_mem[ch] = value[21:0];
          end
        end

        // Results after it requantize with the table read back
        reg_write(REG_IRQ_ENABLE, 32'h7F);
        send_job(make_job(6'h3F, 0, 0, 1, 1, group));
        wait_quiet();
      end
    $display("BENCH scale writes taken %0d, dropped %0d, reset points on clk_axi edges %b, between %b",
             kept, dropped, point_parity[1], point_parity[0]);

    u_axi.reset_lag = 0;

    // Valids dropped at the pin, awready at S and at S+1
    foreach (channels[i])
      for (int point = -1; point <= 0; point++) begin
        int ready_edge;
        pin_reset_trial(channels[i], point, i % 2, latency, ready_edge);
        if (ready_edge >= 0) pin_edges[ready_edge]++;
      end
    $display("BENCH pin resets with awready at S %0d, at S+1 %0d", pin_edges[0], pin_edges[1]);
    if (pin_edges[0] == 0 || pin_edges[1] == 0) fail("bench: pin resets on one divider phase only");
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // W1C writes against new events
  // -----------------------------------------------------------------
  // The sources are the job done of core 0, a rejected descriptor and a
  // NoC packet error. The delays from a trigger to the event edge E and
  // from a call to the handshake edge W are measured first, then each
  // trial aims at one distance E - W and is judged on the one it got.
  localparam int W1C_FIRST = -1;
  localparam int W1C_LAST  = 2;

  int w1c_covered [3][W1C_LAST - W1C_FIRST + 1];
  int event_delay [3];
  int write_delay;
  int read_delay;

  function automatic string from_w(longint distance);
    return (distance < 0) ? $sformatf("W-%0d", -distance) : $sformatf("W+%0d", distance);
  endfunction

  task automatic wait_until(longint at);
    if (at < cycle) fail($sformatf("bench: cycle %0d already passed", at));
    while (cycle < at) step();
  endtask

  // First clk_axi edge a transfer called now can use
  function automatic longint start_edge(longint called);
    return phase_at[called + 1] ? called + 1 : called + 2;
  endfunction

  task automatic raise_error(int source);
    if (source == 1) u_router.push(1, 1, job_flit(make_job(6'h01, 1, 0, 0, 1, 0)));
    else             u_router.push(1, 1, head_flit(3'd5, 6'h01, 9'd0));
  endtask

  task automatic start_core_job(output longint anchor);
    longint packets = u_router.packets_received;
    send_rows(6'h01, 1);
    send_job(make_job(6'h01, 0, 0, 1, 1, 0));
    while (u_router.packets_received < packets + 15) @(posedge clk);
    step();
    anchor = cycle;
  endtask

  task automatic quiet_status();
    clear_irq_status();
    wait_cycles(4);
    if (irq_sampled !== 1'b0) fail("bench: irq high before a W1C trial");
  endtask

  task automatic w1c_calibrate();
    longint      called;
    longint      anchor;
    logic [31:0] value;
    bit          done;

    quiet_status();
    called = cycle;
    u_axi.write(REG_ERROR, 32'h0, 4'hF, done);
    write_delay = int'(u_axi.write_accept_cycle - start_edge(called));
    called = cycle;
    u_axi.read(REG_ERROR, value, done);
    read_delay = int'(u_axi.read_accept_cycle - start_edge(called));

    start_core_job(anchor);
    wait_quiet();
    event_delay[0] = int'(done_edge[0] - anchor);
    for (int source = 1; source < 3; source++) begin
      quiet_status();
      called = cycle;
      raise_error(source);
      wait_cycles(40);
      event_delay[source] = int'(error_edge[source - 1] - called);
      model.error_flags[source - 1] = 1;
    end
    $display("BENCH W1C delays: write %0d, read %0d, events %0d %0d %0d", write_delay, read_delay,
             event_delay[0], event_delay[1], event_delay[2]);
    quiet_status();
  endtask

  // Write aimed at W, with a read whose address handshake is at W+2
  task automatic w1c_write(logic [11:0] address, logic [31:0] data, longint aim,
                           output longint handshake, output logic [31:0] value,
                           output longint read_handshake);
    fork
      begin
        bit done;
        wait_until(aim - write_delay - 1);
        u_axi.write(address, data, 4'hF, done);
        if (!done) fail($sformatf("W1C write to %h dropped", address));
        handshake = u_axi.write_accept_cycle;
      end
      begin
        bit done;
        wait_until(aim + W1C_IRQ_LOW - read_delay - 1);
        u_axi.read(address, value, done);
        read_handshake = u_axi.read_accept_cycle;
      end
    join
  endtask

  // State, irq and read-back against the rule for the distance obtained
  task automatic w1c_judge(int source, longint event_edge, longint handshake, logic [31:0] early,
                           longint read_handshake, string name);
    longint      distance = event_edge - handshake;
    bit          kept     = distance >= 0;
    logic [11:0] address  = (source == 0) ? REG_IRQ_STATUS : REG_ERROR;
    int          position = (source == 0) ? 0 : source - 1;
    logic [31:0] value;

    if (distance >= W1C_FIRST && distance <= W1C_LAST) w1c_covered[source][distance - W1C_FIRST]++;
    if (cycle < handshake + 14) wait_until(handshake + 14);
    if (kept) begin
      for (longint at = event_edge + 1; at <= handshake + 12; at++)
        if (irq_at.exists(at + 1) && irq_at[at + 1] !== 1'b1) begin
          fail($sformatf("%s at %s: irq low at %s", name, from_w(distance), from_w(at - handshake)));
          break;
        end
    end else begin
      if (irq_at[handshake + W1C_IRQ_LOW] !== 1'b1)
        fail($sformatf("%s at %s: irq low before W+%0d", name, from_w(distance), W1C_IRQ_LOW));
      for (longint at = handshake + W1C_IRQ_LOW; at <= handshake + 12; at++)
        if (irq_at[at + 1] !== 1'b0) begin
          fail($sformatf("%s at %s: irq high at %s after the clear", name, from_w(distance),
                         from_w(at - handshake)));
          break;
        end
    end

    // The first read that must see the clear, then a late one
    if (read_handshake != handshake + W1C_IRQ_LOW)
      fail($sformatf("bench: read handshake at %s, not at W+%0d", from_w(read_handshake - handshake),
                     W1C_IRQ_LOW));
    else if (distance < W1C_IRQ_LOW && early[position] !== kept)
      fail($sformatf("%s at %s: read at W+%0d gives %h", name, from_w(distance), W1C_IRQ_LOW, early));
    reg_read(address, value);
    if (value[position] !== kept)
      fail($sformatf("%s at %s: bit reads %b after the W1C write", name, from_w(distance),
                     value[position]));
  endtask

  task automatic w1c_job_trial(int target, bit shift);
    longint      anchor;
    longint      handshake;
    longint      read_handshake;
    logic [31:0] early;

    quiet_status();
    if (shift) step();
    start_core_job(anchor);
    w1c_write(REG_IRQ_STATUS, 32'h1, anchor + event_delay[0] - target, handshake, early,
              read_handshake);
    wait_quiet();
    wait_cycles(4);
    if (done_edge[0] <= anchor) fail("bench: no job done event seen");
    else w1c_judge(0, done_edge[0], handshake, early, read_handshake, "job done");
    model.irq_status[0] = 1;
  endtask

  task automatic w1c_error_trial(int source, int target, bit shift);
    longint      trigger;
    longint      handshake;
    longint      read_handshake;
    logic [31:0] early;
    string       name = (source == 1) ? "rejected descriptor" : "packet error";

    quiet_status();
    if (shift) step();
    trigger = cycle + 12;
    fork
      w1c_write(REG_ERROR, 32'(1 << (source - 1)), trigger + event_delay[source] - target,
                handshake, early, read_handshake);
      begin
        wait_until(trigger);
        raise_error(source);
      end
    join
    wait_cycles(40);
    if (error_edge[source - 1] <= trigger) fail($sformatf("bench: no %s event seen", name));
    else w1c_judge(source, error_edge[source - 1], handshake, early, read_handshake, name);
    model.error_flags[source - 1] = 1;
  endtask

  task automatic test_w1c();
    bit parity_seen[2] = '{0, 0};

    bring_up(20, 25);
    load_weights(6'h3F, 0, 4);
    load_perm(6'h3F, 0);
    foreach (w1c_covered[source, distance]) w1c_covered[source][distance] = 0;
    w1c_calibrate();

    // Each distance from both clk phases
    for (int target = W1C_FIRST - 2; target <= W1C_LAST + 1; target++)
      for (int shift = 0; shift < 2; shift++) begin
        w1c_job_trial(target, shift);
        parity_seen[phase_at[done_edge[0]]] = 1;
        for (int source = 1; source < 3; source++) w1c_error_trial(source, target, shift);
      end
    // The event's delay after its trigger moves by a cycle with the
    // state the run starts from, so a distance that the sweep missed is
    // aimed at again from its neighbours, on both phases
    for (int attempt = 0; attempt < 6; attempt++)
      for (int source = 0; source < 3; source++)
        for (int distance = W1C_FIRST; distance <= W1C_LAST; distance++)
          if (w1c_covered[source][distance - W1C_FIRST] == 0) begin
            int target = distance + (attempt / 2 == 1 ? -1 : attempt / 2 == 2 ? 1 : 0);
            if (source == 0) begin
              w1c_job_trial(target, attempt % 2);
              parity_seen[phase_at[done_edge[0]]] = 1;
            end else w1c_error_trial(source, target, attempt % 2);
          end
    clear_irq_status();

    for (int source = 0; source < 3; source++) begin
      string text = "";
      for (int distance = W1C_FIRST; distance <= W1C_LAST; distance++) begin
        text = {text, $sformatf(" %s:%0d", from_w(distance), w1c_covered[source][distance - W1C_FIRST])};
        if (w1c_covered[source][distance - W1C_FIRST] == 0)
          fail($sformatf("bench: source %0d never placed at %s", source, from_w(distance)));
      end
      $display("BENCH W1C source %0d events%s", source, text);
    end
    if (!parity_seen[0] || !parity_seen[1]) fail("bench: job done events on one clk phase only");
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // rst_n of the minimum length with the NoC output held
  // -----------------------------------------------------------------
  // rst_n falls 0 to 15 cycles after the out-credits stop, so the
  // collector's side buffer is caught both filling and full.
  task automatic test_reset_hold();
    int held = 0;

    bring_up(24, 27);
    load_weights(6'h3F, 0, 64);
    load_perm(6'h3F, 0);
    for (int point = 0; point < 16; point++) begin
      logic [5:0] mask   = 6'($urandom_range(63, 1));
      int         groups = $urandom_range(4, 1);
      longint     flits  = u_router.out_flits + $urandom_range(24, 2);
      int         waited = 0;
      // Random traffic and credits, then the output held
      u_router.send_gap_percent   = $urandom_range(40);
      u_router.credit_gap_percent = $urandom_range(70);
      u_router.out_depth          = $urandom_range(8, 1);
      send_rows(mask, 1);
      send_job(make_job(mask, 0, 0, 1, groups, $urandom_range(16 - groups)));
      while (u_router.out_flits < flits && waited < 4000) begin
        step();
        waited++;
      end
      u_router.credit_gap_percent = 100;
      wait_cycles(point);

      // Results still behind the held output: the job's last packet has
      // not left yet
      if (u_router.received_head.size() == 0 || u_router.received_head[$][29] !== 1'b1) held++;
      pulse_reset(1, 0, 8);

      // Nothing may leave before the next job
      wait_cycles(24);
      u_router.send_gap_percent   = 0;
      u_router.credit_gap_percent = 0;
      u_router.out_depth          = 8;
      wait_cycles(64);
      if (u_router.out_flits != 0)
        fail($sformatf("%0d out-flits left after rst_n at point %0d before any job",
                       u_router.out_flits, point));
      send_rows(6'h3F, 1);
      send_job(make_job(6'h3F, 0, 0, 1, 2, $urandom_range(14)));
      wait_quiet();
    end
    $display("BENCH output held before the job's last packet at %0d of 16 resets", held);
    if (held == 0) fail("bench: no reset came while results waited for the output");
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    check_registers();
  endtask

  // -----------------------------------------------------------------
  // AXI handshakes at the exact edges of both resets
  // -----------------------------------------------------------------
  // Each trial raises its requests at a chosen edge and is judged
  // afterwards on the pins recorded before every edge. A ready rises at
  // edge X when it is low before X and high after it.
  localparam int EDGE_PULSE = 8;

  function automatic logic asked_at(bit read, longint at);
    axi_sample_t sample = axi_at[at];
    return read ? sample.arvalid : sample.awvalid & sample.wvalid;
  endfunction

  function automatic logic ready_at(bit read, longint at);
    axi_sample_t sample = axi_at[at];
    return read ? sample.arready : sample.awready;
  endfunction

  function automatic logic response_at(bit read, longint at);
    axi_sample_t sample = axi_at[at];
    return read ? sample.rvalid & sample.rready : sample.bvalid & sample.bready;
  endfunction

  function automatic longint find_rise(bit read, longint from, longint to);
    for (longint at = from; at <= to; at++)
      if (ready_at(read, at) !== 1'b1 && ready_at(read, at + 1) === 1'b1) return at;
    return -1;
  endfunction

  function automatic longint find_handshake(bit read, longint from, longint to);
    for (longint at = from; at <= to; at++)
      if (phase_at[at] && asked_at(read, at) === 1'b1 && ready_at(read, at) === 1'b1) return at;
    return -1;
  endfunction

  function automatic longint find_response(bit read, longint from, longint to);
    for (longint at = from; at <= to; at++)
      if (phase_at[at] && response_at(read, at) === 1'b1) return at;
    return -1;
  endfunction

  // clk_axi edges that sample axi_rst_n low
  function automatic int count_low_edges(longint from, longint to);
    int count = 0;
    for (longint at = from; at <= to; at++) begin
      axi_sample_t sample = axi_at[at];
      if (phase_at[at] && sample.reset_n !== 1'b1) count++;
    end
    return count;
  endfunction

  function automatic string edge_name(string base, longint origin, longint at);
    if (at < 0) return "none";
    if (at < origin) return $sformatf("%s-%0d", base, origin - at);
    return $sformatf("%s+%0d", base, at - origin);
  endfunction

  function automatic void expect_edge(string trial, string what, longint got, longint want,
                                      string base, longint origin);
    if (got != want)
      fail($sformatf("%s: %s at %s, expected %s", trial, what, edge_name(base, origin, got),
                     edge_name(base, origin, want)));
  endfunction

  // First ready after axi_rst_n, from the release table
  // While clk_axi is stopped, the phase of R follows the clk_axi edges
  // from E0+3 on, so R at E0+1 counts as on an edge
  function automatic longint first_ready(longint r_edge, longint e0_edge);
    bit on_edge;
    if (r_edge + AXI_RELEASE < e0_edge + RELEASE_AXI_EDGE) return e0_edge + STOPPED_READY;
    if (r_edge >= e0_edge && r_edge < e0_edge + RELEASE_AXI_EDGE)
      on_edge = ((e0_edge + RELEASE_AXI_EDGE - r_edge) % 2) == 0;
    else
      on_edge = phase_at[r_edge];
    return r_edge + (on_edge ? AXI_READY_ON_EDGE : AXI_READY_OFF_EDGE);
  endfunction

  // axi_rst_n alone, S on a clk_axi edge or between two. A write and a
  // read are raised so that their readies rise at S+rise, and again at R.
  // Writes go to ID, where they change nothing.
  task automatic axi_pulse_trial(bit on_edge, int rise);
    longint s_edge;
    longint r_edge;
    longint handshake;
    longint reply;
    longint ready;
    string  trial;

    step();
    while ((axi_clk_phase === 1'b1) != on_edge) step();
    s_edge = cycle + 5;
    r_edge = s_edge + EDGE_PULSE;
    trial  = $sformatf("axi_rst_n with S %s, readies at %s",
                       on_edge ? "on a clk_axi edge" : "between clk_axi edges",
                       edge_name("S", s_edge, s_edge + rise));

    // The master's own reset waits until S+3, so the requests stand at
    // every edge at which the slave can still answer
    u_axi.reset_lag         = AXI_CLEAR;
    u_axi.drop_on_handshake = 1;
    fork
      begin
        wait_until(s_edge - 2);
        pulse_reset(0, 1, EDGE_PULSE);
      end
      begin
        wait_until(s_edge + rise - 1);
        u_axi.request(1, 1, REG_ID, 32'h0, REG_ID);
      end
    join
    u_axi.reset_lag = 0;
    wait_until(r_edge);
    u_axi.request(1, 1, REG_ID, 32'h0, REG_ID);
    wait_until(r_edge + 16);
    u_axi.drop_on_handshake = 0;

    if (phase_at[s_edge] !== on_edge || phase_at[r_edge] !== on_edge)
      fail({"bench: ", trial, ": S or R on the other phase"});
    handshake = (rise + 2 <= AXI_CLEAR) ? s_edge + rise + 2 : -1;
    reply     = (handshake >= 0 && handshake <= s_edge + AXI_LAST_REPLY) ? handshake + 2 : -1;
    ready     = first_ready(r_edge, rst_rise_edge);
    for (int read = 0; read < 2; read++) begin
      string name = read ? "read" : "write";
      expect_edge(trial, {name, " ready rises"}, find_rise(read, s_edge - 4, s_edge + AXI_CLEAR),
                  s_edge + rise, "S", s_edge);
      expect_edge(trial, {name, " handshake"}, find_handshake(read, s_edge - 4, r_edge - 1),
                  handshake, "S", s_edge);
      expect_edge(trial, {name, " response"}, find_response(read, s_edge - 4, ready + 2),
                  reply, "S", s_edge);
      expect_edge(trial, {name, " ready rises after release"}, find_rise(read, r_edge, r_edge + 12),
                  ready, "R", r_edge);
      expect_edge(trial, {name, " first handshake"}, find_handshake(read, r_edge, r_edge + 12),
                  ready + 2, "R", r_edge);
    end
  endtask

  // rst_n of length cycles with a write and a read response held in the
  // slave. An axi_rst_n pulse of width cycles starts at F+offset (none at
  // width 0), and seen is the number of clk_axi edges that must sample
  // it low (not checked when negative).
  task automatic stop_trial(int length, int offset, int width, int seen);
    longint      f_edge;
    longint      e0_edge;
    longint      s_edge;
    longint      r_edge;
    longint      ready;
    logic [31:0] held;
    logic [31:0] value;
    string       trial;

    reg_write(REG_STATUS, 32'h100);
    u_axi.s_axi_bready = 0;
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    u_axi.s_axi_rready = 0;
    reg_read(REG_ID, held);

    step();
    f_edge  = cycle + 3;
    e0_edge = f_edge + length;
    s_edge  = f_edge + offset;
    r_edge  = s_edge + width;
    trial   = (width == 0) ? $sformatf("rst_n of %0d cycles alone", length) :
              $sformatf("axi_rst_n in rst_n with S at %s and R at %s", edge_name("F", f_edge, s_edge),
                        edge_name("E0", e0_edge, r_edge));

    // The responses are taken from F+3 on, where clk_axi has stopped
    u_axi.drop_on_handshake = 1;
    fork
      begin
        wait_until(f_edge - 2);
        pulse_reset(1, 0, length);
      end
      begin
        if (width > 0) begin
          wait_until(s_edge - 2);
          pulse_reset(0, 1, width);
        end
      end
      begin
        wait_until(f_edge + RST_LAST_AXI_EDGE + 1);
        u_axi.s_axi_bready = 1;
        u_axi.s_axi_rready = 1;
      end
      begin
        if (width > 0) begin
          wait_until(r_edge);
          u_axi.request(1, 1, REG_ID, 32'h0, REG_ID);
        end
      end
    join
    wait_until(((r_edge > e0_edge) ? r_edge : e0_edge) + 20);
    u_axi.drop_on_handshake = 0;

    if (seen >= 0 && count_low_edges(f_edge - 4, r_edge + 2) != seen)
      fail($sformatf("%s: axi_rst_n low at %0d clk_axi edges, expected %0d", trial,
                     count_low_edges(f_edge - 4, r_edge + 2), seen));
    if (width == 0) begin
      for (int read = 0; read < 2; read++)
        expect_edge(trial, read ? "held read response" : "held write response",
                    find_response(read, f_edge, e0_edge + RELEASE_AXI_EDGE + 2),
                    e0_edge + RELEASE_AXI_EDGE, "E0", e0_edge);
      value = axi_at[e0_edge + RELEASE_AXI_EDGE].rdata;
      if (value !== held)
        fail($sformatf("%s: held read gives %h, expected %h", trial, value, held));
    end else begin
      ready = first_ready(r_edge, e0_edge);
      for (int read = 0; read < 2; read++) begin
        string name = read ? "read" : "write";
        expect_edge(trial, {"held ", name, " response"}, find_response(read, f_edge, ready + 2),
                    -1, "E0", e0_edge);
        expect_edge(trial, {name, " ready rises after release"}, find_rise(read, r_edge, ready + 8),
                    ready, "E0", e0_edge);
        expect_edge(trial, {name, " first handshake"}, find_handshake(read, r_edge, ready + 8),
                    ready + 2, "E0", e0_edge);
      end
    end

    // IRQ_ENABLE shows whether the slave was reset
    reg_check(REG_IRQ_ENABLE);
    reg_write(REG_STATUS, 32'h100);
  endtask

  // STATUS read across the clk_axi stop of rst_n, F on a clk_axi edge or
  // between two. With held, arready rises at the last clk_axi edge
  // before the stop, else the read is raised during the stop.
  task automatic status_trial(bit on_edge, bit held);
    longint      f_edge;
    longint      e0_edge;
    longint      last_edge;
    longint      ready;
    longint      handshake;
    logic [31:0] want;
    logic [31:0] value;
    string       trial = $sformatf("STATUS read %s the clk_axi stop, F %s",
                                   held ? "ready across" : "raised in",
                                   on_edge ? "on a clk_axi edge" : "between clk_axi edges");

    reg_write(REG_STATUS, 32'h100);
    check_status(6'd0);

    step();
    while ((axi_clk_phase === 1'b1) != on_edge) step();
    f_edge    = cycle + 5;
    e0_edge   = f_edge + EDGE_PULSE;
    last_edge = on_edge ? f_edge + RST_LAST_AXI_EDGE : f_edge + RST_LAST_AXI_EDGE - 1;
    ready     = held ? last_edge : e0_edge + RELEASE_AXI_EDGE;
    handshake = held ? e0_edge + RELEASE_AXI_EDGE : e0_edge + STATUS_SEEN_READ;
    want      = held ? 32'h0 : 32'h100;

    u_axi.drop_on_handshake = 1;
    fork
      begin
        wait_until(f_edge - 2);
        pulse_reset(1, 0, EDGE_PULSE);
      end
      begin
        wait_until(held ? last_edge - 1 : f_edge + RST_LAST_AXI_EDGE + 1);
        u_axi.request(0, 1, REG_ID, 32'h0, REG_STATUS);
      end
    join
    wait_until(e0_edge + 12);
    u_axi.drop_on_handshake = 0;

    expect_edge(trial, "arready rises", find_rise(1, f_edge - 4, e0_edge + 8), ready,
                held ? "F" : "E0", held ? f_edge : e0_edge);
    expect_edge(trial, "handshake", find_handshake(1, f_edge - 4, e0_edge + 8), handshake,
                "E0", e0_edge);
    expect_edge(trial, "response", find_response(1, f_edge - 4, e0_edge + 10), handshake + 2,
                "E0", e0_edge);
    value = axi_at[handshake + 2].rdata;
    if (value !== want)
      fail($sformatf("%s: STATUS reads %h for the handshake at %s, expected %h", trial, value,
                     edge_name("E0", e0_edge, handshake), want));

    // A later read sees the flag
    check_status(6'd0);
    reg_write(REG_STATUS, 32'h100);
  endtask

  task automatic test_axi_edges();
    longint started;

    power_up();
    started    = cycle;
    record_axi = 1;
    check_status(6'd0);

    // axi_rst_n alone, readies from S-2 to S+2 on both phases
    axi_pulse_trial(1, -2);
    axi_pulse_trial(1, 0);
    axi_pulse_trial(1, 2);
    axi_pulse_trial(0, -1);
    axi_pulse_trial(0, 1);

    // rst_n alone, pulses within the clk_axi stop, an overlapping pulse,
    // R at E0, E0+1 and E0+2, and the shortest pulse from after F+2 that two clk_axi
    // edges see, with one cycle less
    stop_trial(8, 0, 0, -1);
    stop_trial(12, 3, 8, 0);
    stop_trial(8, 3, 8, 0);
    stop_trial(12, 0, 8, -1);
    stop_trial(12, 4, 8, 0);
    stop_trial(12, 5, 8, 0);
    stop_trial(12, 6, 8, 0);
    stop_trial(8, 4, 10, 2);
    stop_trial(8, 4, 9, 1);

    // Reset-seen flag for handshakes at E0+3 and E0+5
    for (int on_edge = 0; on_edge < 2; on_edge++) begin
      status_trial(on_edge, 1);
      status_trial(on_edge, 0);
    end

    record_axi = 0;
    $display("BENCH axi edges: 18 trials in %0d cycles", cycle - started);
    check_registers();
  endtask

  // Splits a run's test list at its commas
  function automatic string_list_t test_list(string text);
    string_list_t names;
    int           start = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    return names;
  endfunction

  initial begin
    string_list_t tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    clear_arrivals();
    $display("BENCH %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // A run names one test or several joined by commas ("registers,w1c");
    // the tests of a run follow one another, each from its own power-up.
    tests = test_list(test_name);
    foreach (tests[index]) begin
      string name;
      name = tests[index];
      clear_arrivals();
      irq_rise_cycle = -1;
      $display("BENCH test %s", name);
      case (name)
        "workload":   test_workload();
        "linebuf":    test_linebuf();
        "ordering":   test_ordering();
        "dbuf":       test_dbuf();
        "pointwise":  test_pointwise();
        "credits":    test_credits();
        "resets":     test_resets();
        "parity":     test_parity();
        "requant":    test_requant();
        "stride2":    test_stride2();
        "registers":  test_registers();
        "stream":     test_stream();
        "axi_reset":  test_axi_reset();
        "w1c":        test_w1c();
        "reset_hold": test_reset_hold();
        "axi_edges":  test_axi_edges();
        default:      fail({"unknown test ", name});
      endcase
    end

    finish_run();
  end

endmodule
