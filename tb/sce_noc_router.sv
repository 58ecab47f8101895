// ===================================================================
// sce_noc_router.sv  Credit-based NoC router model for the testbench
// ===================================================================

module sce_noc_router (
  input  logic         clk,
  input  logic         rst_n,

  output logic         noc_in_valid,
  output logic         noc_in_head,
  output logic         noc_in_tail,
  output logic [255:0] noc_in_flit,
  input  logic         noc_in_credit,

  input  logic         noc_out_valid,
  input  logic         noc_out_head,
  input  logic         noc_out_tail,
  input  logic [127:0] noc_out_flit,
  output logic         noc_out_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // =================================================================
  // Settings and state
  // =================================================================
  localparam int MAX_CREDITS  = 8;
  localparam int      RESET_SETTLE = 6;
  localparam realtime DRIVE_DELAY  = 0.05;

  typedef struct packed {
    logic         head;
    logic         tail;
    logic [255:0] flit;
  } send_t;

  send_t        send_queue[$];
  int           send_gap_percent   = 0;
  int           credit_gap_percent = 0;
  int           out_depth          = 8;
  bit           skip_credit_check  = 0;
  bit           force_send         = 0;

  longint       cycle              = 0;
  int           error_count        = 0;
  bit           settled            = 0;
  int           low_count          = 0;
  int           since_release      = 1000;
  int           credits            = 0;
  int           max_credits_seen   = 0;
  longint       flits_sent         = 0;
  longint       credits_received   = 0;
  longint       last_send_cycle    = 0;
  longint       last_credit_cycle  = 0;

  bit           out_enabled        = 0;
  longint       out_credits_given  = 0;
  longint       given_history[3]   = '{0, 0, 0};
  longint       out_flits          = 0;
  bit           head_pending       = 0;
  bit           tail_due           = 0;
  logic [127:0] pending_head;
  longint       head_cycle;

  logic [127:0] received_head [$];
  logic [127:0] received_data [$];
  longint       received_cycle[$];
  longint       packets_received   = 0;

  // =================================================================
  // Bench access
  // =================================================================
  function automatic void push(logic head, logic tail, logic [255:0] flit);
    send_queue.push_back({head, tail, flit});
  endfunction

  function automatic void flush();
    send_queue.delete();
  endfunction

  function automatic void error(string text);
    error_count++;
    $display("BENCH ERROR router cycle %0d: %s", cycle, text);
  endfunction

  // =================================================================
  // Link behaviour, one clk edge at a time
  // =================================================================
  initial begin
    noc_in_valid   = 0;
    noc_in_head    = 0;
    noc_in_tail    = 0;
    noc_in_flit    = '0;
    noc_out_credit = 0;
  end

  // Inputs are taken at the falling edge, where every output of the
  // cluster and every reset driven by the bench is stable. Sampling at the
  // rising edge itself races with the cluster's gated clock domain.
  logic         in_credit;
  logic         out_valid;
  logic         out_head;
  logic         out_tail;
  logic [127:0] out_flit;
  logic         reset_n;

  always @(negedge clk) begin
    in_credit = noc_in_credit;
    out_valid = noc_out_valid;
    out_head  = noc_out_head;
    out_tail  = noc_out_tail;
    out_flit  = noc_out_flit;
    reset_n   = rst_n;
  end

  // Outputs change a little after the edge, clear of the gated clock race
  always @(posedge clk) begin
    cycle++;
    #(DRIVE_DELAY);

    if (reset_n !== 1'b1) begin
      low_count++;
      if (low_count == 1) flush();
      if (low_count >= RESET_SETTLE) begin
        settled = 1;
        if (in_credit !== 1'b0) error("noc_in_credit not low during rst_n");
        if (out_valid !== 1'b0) error("noc_out_valid not low during rst_n");
      end
      credits           = 0;
      out_enabled       = 0;
      out_credits_given = 0;
      given_history     = '{0, 0, 0};
      out_flits         = 0;
      head_pending      = 0;
      tail_due          = 0;
      since_release     = -1;
      noc_in_valid = 0;
      noc_in_head = $urandom;
      noc_in_tail = $urandom;
      noc_in_flit = {8{$urandom}};
      noc_out_credit = 0;
    end else begin
      if (since_release < 0 && low_count < 8 && settled)
        error($sformatf("rst_n pulse of %0d cycles, shorter than the minimum", low_count));
      low_count = 0;
      since_release++;
      if (settled) begin
        check_release();
        receive_credit();
        receive_flit();
      end
      send_flit();
      give_credit();
    end
  end

  // Credit edges after E0 (since_release counts edges from E0 = 0)
  task automatic check_release();
    if (since_release >= 0 && since_release <= 2 && in_credit !== 1'b0)
      error($sformatf("noc_in_credit high at E0+%0d", since_release));
    if (since_release >= 3 && since_release <= 10 && in_credit !== 1'b1)
      error($sformatf("initial credit missing at E0+%0d", since_release));
    if (since_release <= 2 && out_valid !== 1'b0)
      error($sformatf("out_valid high at E0+%0d", since_release));
  endtask

  task automatic receive_credit();
    if ($isunknown(in_credit)) error("noc_in_credit unknown");
    if (in_credit === 1'b1) begin
      credits++;
      credits_received++;
      last_credit_cycle = cycle;
      out_enabled = 1;
      if (credits > max_credits_seen) max_credits_seen = credits;
      if (credits > MAX_CREDITS && !skip_credit_check)
        error($sformatf("router holds %0d input credits", credits));
    end
  endtask

  task automatic receive_flit();
    longint held;

    if ($isunknown(out_valid)) error("noc_out_valid unknown");
    if (tail_due && !(out_valid === 1'b1 && out_tail === 1'b1))
      error("data flit not sent right after its head with two credits held");
    tail_due = 0;

    if (out_valid === 1'b1) begin
      out_flits++;
      if (out_flits > given_history[0])
        error($sformatf("out-flit %0d sent with only %0d credits given", out_flits, given_history[0]));
      if ($isunknown({out_head, out_tail, out_flit}))
        error($sformatf("out-flit has unknown bits: head %b tail %b flit %h",
                        out_head, out_tail, out_flit));

      if (out_head === 1'b1) begin
        if (out_tail !== 1'b0) error("head flit also marked tail");
        if (head_pending) error("second head flit before a data flit");
        if (out_flit[127:30] != 0 || out_flit[27] || out_flit[23:22])
          error($sformatf("head flit reserved bits set: %h", out_flit));
        held = given_history[2] - (out_flits - 1);
        tail_due     = held >= 2;
        head_pending = 1;
        pending_head = out_flit;
        head_cycle   = cycle;
      end else begin
        if (out_tail !== 1'b1) error("data flit without tail");
        if (!head_pending) error("data flit without a head");
        else begin
          received_head.push_back(pending_head);
          received_data.push_back(out_flit);
          received_cycle.push_back(cycle);
          packets_received++;
        end
        head_pending = 0;
      end
    end
  endtask

  task automatic send_flit();
    send_t item;
    bit    allowed = (credits > 0 || force_send) && reset_n;
    if (allowed && send_queue.size() > 0 && ($urandom_range(99) >= send_gap_percent)) begin
      item = send_queue.pop_front();
      if (credits > 0) credits--;
      else force_send = 0;
      flits_sent++;
      last_send_cycle = cycle;
      noc_in_valid = 1;
      noc_in_head = item.head;
      noc_in_tail = item.tail;
      noc_in_flit = item.flit;
    end else begin
      noc_in_valid = 0;
      noc_in_head = $urandom;
      noc_in_tail = $urandom;
      noc_in_flit = {8{$urandom}};
    end
  endtask

  // The cluster may use a credit two edges after sampling it, so the
  // history keeps the totals of the last three edges.
  task automatic give_credit();
    bit grant;
    out_credits_given += noc_out_credit;
    given_history[2] = given_history[1];
    given_history[1] = given_history[0];
    given_history[0] = out_credits_given;
    grant = out_enabled && (out_credits_given - out_flits < out_depth) &&
            ($urandom_range(99) >= credit_gap_percent);
    noc_out_credit = grant;
  endtask

endmodule
