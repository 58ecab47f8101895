// ===================================================================
// sce_collect.sv  Result arbitration, requantization and packing
// ===================================================================

module sce_collect
  import sce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [NUM_CORES-1:0]                   res_valid,
  input  logic [NUM_CORES-1:0][127:0]            res_data,
  input  logic [NUM_CORES-1:0][3:0]              res_group,
  input  logic [NUM_CORES-1:0][7:0]              res_row,
  input  logic [NUM_CORES-1:0][5:0]              res_x,
  input  logic [NUM_CORES-1:0]                   res_mode,
  input  logic [NUM_CORES-1:0]                   res_row_end,
  input  logic [NUM_CORES-1:0]                   res_job_end,
  output logic [NUM_CORES-1:0]                   res_credit,

  output logic [3:0][3:0]                        scale_group,
  input  logic [3:0][21:0]                       scale_entry,

  output logic                                   packet_valid,
  input  logic                                   packet_ready,
  input  logic                                   packet_sent,
  input  logic                                   sent_mode,
  output logic [OUT_HEAD_BITS-1:0]               packet_head,
  output logic [OUT_FLIT_BITS-1:0]               packet_data
);

  localparam int RESULT_BITS = 128 + 4 + 8 + 6 + 3 + 3;
  localparam int GROUP_LSB   = RESULT_BITS - 128 - 4;

  // =================================================================
  // Result buffers
  // =================================================================

  // A core's results keep their order, so the slot of each result in its
  // output flit is counted as it arrives and stored with it
  logic [NUM_CORES-1:0][1:0]             push_slot;
  logic [NUM_CORES-1:0]                  push_emit;
  logic [NUM_CORES-1:0]                  buffer_valid;
  logic [NUM_CORES-1:0][RESULT_BITS-1:0] buffer_head;
  logic [NUM_CORES-1:0]                  buffer_index;
  logic [RESULT_BITS-1:0]                buffer_entry [NUM_CORES][2];
  logic [NUM_CORES-1:0]                  buffer_pop;
  logic [NUM_CORES-1:0]                  buffer_free;
  logic [NUM_CORES-1:0]                  head_emit;
  logic [NUM_CORES-1:0]                  head_mode;

  for (genvar core = 0; core < NUM_CORES; core++) begin : gen_buffer
    assign push_emit[core] = res_mode[core] | res_row_end[core] | res_job_end[core]
                           | (push_slot[core] == 2'd3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_slot[core] <= '0;
      end else if (res_valid[core]) begin
        push_slot[core] <= push_emit[core] ? 2'd0 : push_slot[core] + 1'b1;
      end
    end

    sce_result_buffer #(
      .WIDTH (RESULT_BITS)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (res_valid[core]),
      .push_data  ({res_data[core], res_group[core], res_row[core], res_x[core],
                    res_mode[core], res_row_end[core], res_job_end[core],
                    push_slot[core], push_emit[core]}),
      .credit     (res_credit[core]),
      .valid      (buffer_valid[core]),
      .head_data  (buffer_head[core]),
      .head_index (buffer_index[core]),
      .entry      (buffer_entry[core]),
      .pop        (buffer_pop[core]),
      .free       (buffer_free[core])
    );

    assign head_mode[core] = buffer_head[core][5];
    assign head_emit[core] = buffer_head[core][0];
  end

  // =================================================================
  // Round-robin arbiter
  // =================================================================

  // INT8 results that finish a flit are held back while three packets are already
  // on their way out. Other cores' results fill those cycles, which spreads the
  // cores' flit ends apart and keeps the lanes from stalling on the out queue.
  // INT32 results are not held, since each of them ends a packet.
  logic                 advance;
  logic [1:0]           packets_out;
  logic [1:0]           packets_next;
  logic                 packet_issued;
  logic                 packet_left;
  logic                 emit_allowed;
  logic [NUM_CORES-1:0] eligible;
  logic [2:0]           last_grant;
  logic [NUM_CORES-1:0] after_last;
  logic                 grant_valid;
  logic [2:0]           grant;

  assign eligible     = buffer_valid & (~head_emit | head_mode | {NUM_CORES{emit_allowed}});

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      after_last[core] = (3'(core) > last_grant);
    end
  end

  always_comb begin
    grant = '0;
    for (int core = NUM_CORES - 1; core >= 0; core--) begin
      if (eligible[core]) begin
        grant = 3'(core);
      end
    end
    for (int core = NUM_CORES - 1; core >= 0; core--) begin
      if (eligible[core] & after_last[core]) begin
        grant = 3'(core);
      end
    end
  end

  assign grant_valid = advance & (eligible != '0);

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      buffer_pop[core] = grant_valid & (grant == 3'(core));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'(NUM_CORES - 1);
    end else if (grant_valid) begin
      last_grant <= grant;
    end
  end

  // =================================================================
  // Issue
  // =================================================================

  logic       issue_mode;
  logic       issue_emit;
  logic [3:0] issue_group;

  always_comb begin
    issue_mode  = 1'b0;
    issue_emit  = 1'b0;
    issue_group = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (grant == 3'(core)) begin
        issue_mode  = head_mode[core];
        issue_emit  = head_emit[core];
        issue_group = buffer_head[core][GROUP_LSB +: 4];
      end
    end
  end

  // INT8 packets issued and not yet sent
  assign packet_issued = grant_valid & issue_emit & ~issue_mode;
  assign packet_left   = packet_sent & ~sent_mode;

  assign packets_next = packets_out + 2'(packet_issued) - 2'(packet_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_out  <= '0;
      emit_allowed <= 1'b1;
    end else begin
      packets_out  <= packets_next;
      emit_allowed <= (packets_next != 2'd3);
    end
  end

  // =================================================================
  // Pick register
  // =================================================================

  // The grant is registered as a one-hot select of the granted entry, together
  // with the channel group that addresses the scale table. The entry itself is
  // read in the next cycle, and its credit returns only then.
  logic                      pick_valid;
  logic [NUM_CORES-1:0][1:0] pick_select;
  logic [2:0]                pick_core;
  logic [3:0][3:0]           pick_group;
  logic [3:0]                pick_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= grant_valid;
    end
  end

  // The data stages run on a clock gated by advance, which keeps hold muxes off the lane paths
  logic pipeline_clk;

  sce_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // One copy of the group and mode for each lane's scale read
  always_ff @(posedge pipeline_clk) begin
    pick_core  <= grant;
    pick_group <= {4{issue_group}};
    pick_mode  <= {4{issue_mode}};
    for (int core = 0; core < NUM_CORES; core++) begin
      pick_select[core][0] <= grant_valid & (grant == 3'(core)) & ~buffer_index[core];
      pick_select[core][1] <= grant_valid & (grant == 3'(core)) & buffer_index[core];
    end
  end

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      buffer_free[core] = advance & (pick_select[core] != '0);
    end
  end

  // =================================================================
  // Stage 0 register
  // =================================================================

  logic [127:0] picked_data;
  logic [3:0]   picked_group;
  logic [7:0]   picked_row;
  logic [5:0]   picked_x;
  logic         picked_mode;
  logic         picked_row_end;
  logic         picked_job_end;
  logic [1:0]   picked_slot;
  logic         picked_emit;

  always_comb begin
    logic [RESULT_BITS-1:0] picked;
    picked = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      for (int index = 0; index < 2; index++) begin
        picked = picked | ({RESULT_BITS{pick_select[core][index]}} & buffer_entry[core][index]);
      end
    end
    {picked_data, picked_group, picked_row, picked_x, picked_mode,
     picked_row_end, picked_job_end, picked_slot, picked_emit} = picked;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scale_group[lane] = pick_group[lane];
    end
  end

  logic       stage0_valid;
  logic [2:0] stage0_core;
  logic [3:0] stage0_group;
  logic [7:0] stage0_row;
  logic [5:0] stage0_x;
  logic       stage0_mode;
  logic       stage0_row_end;
  logic       stage0_job_end;
  logic [1:0] stage0_slot;
  logic       stage0_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= pick_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage0_core    <= pick_core;
    stage0_group   <= picked_group;
    stage0_row     <= picked_row;
    stage0_x       <= picked_x;
    stage0_mode    <= picked_mode;
    stage0_row_end <= picked_row_end;
    stage0_job_end <= picked_job_end;
    stage0_slot    <= picked_slot;
    stage0_emit    <= picked_emit;
  end

  // =================================================================
  // Requantization lanes
  // =================================================================

  // Each lane holds its own stage 0 register, level with the one above
  logic [3:0][31:0] lane_result;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    sce_requant_lane u_lane (
      .clk     (pipeline_clk),
      .acc     (picked_data[32*lane +: 32]),
      .scale   (scale_entry[lane][15:0]),
      .shift   (scale_entry[lane][21:16]),
      .mode    (pick_mode[lane]),
      .result  (lane_result[lane])
    );
  end

  // =================================================================
  // Side pipeline next to the lanes
  // =================================================================

  localparam int SIDE_BITS = 3 + 4 + 8 + 6 + 1 + 1 + 1 + 2 + 1;

  logic [2:0][SIDE_BITS-1:0] side;
  logic [2:0]                side_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else if (advance) begin
      side_valid <= {side_valid[1:0], stage0_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    side[0] <= {stage0_core, stage0_group, stage0_row, stage0_x, stage0_mode,
                stage0_row_end, stage0_job_end, stage0_slot, stage0_emit};
    side[1] <= side[0];
    side[2] <= side[1];
  end

  logic       result_valid;
  logic [2:0] result_core;
  logic [3:0] result_group;
  logic [7:0] result_row;
  logic [5:0] result_x;
  logic       result_mode;
  logic       result_row_end;
  logic       result_job_end;
  logic [1:0] result_slot;
  logic       result_emit;

  assign result_valid = side_valid[2];
  assign {result_core, result_group, result_row, result_x, result_mode,
          result_row_end, result_job_end, result_slot, result_emit} = side[2];

  // =================================================================
  // Packing and output
  // =================================================================

  logic [5:0] packet_x;

  sce_out_packer u_packer (
    .clk         (clk),
    .load        (result_valid & advance),
    .emit        (result_emit),
    .core        (result_core),
    .slot        (result_slot),
    .x           (result_x),
    .mode        (result_mode),
    .values      (lane_result),
    .packet_data (packet_data),
    .packet_x    (packet_x)
  );

  // The whole pipeline holds while a finished flit waits for room in the out-flit queue
  assign packet_valid = result_valid & result_emit;
  assign advance      = ~packet_valid | packet_ready;

  always_comb begin
    packet_head        = '0;
    packet_head[2:0]   = result_core;
    packet_head[3]     = result_mode;
    packet_head[7:4]   = result_group;
    packet_head[15:8]  = result_row;
    packet_head[21:16] = packet_x;
    packet_head[26:24] = 3'(result_slot) + 3'd1;
    packet_head[28]    = result_row_end;
    packet_head[29]    = result_job_end;
  end

endmodule
