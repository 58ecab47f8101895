// ===================================================================
// sce_seq.sv  Job sequencer and core pipeline control
// ===================================================================

module sce_seq
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    job_start,
  input  logic [21:0]             descriptor,
  input  logic                    advance,
  input  logic                    weight_stall,
  input  logic [3:0]              row_complete,

  output logic                    read_r0,
  output logic [7:0]              address_r0,

  output logic                    release_valid,
  output logic [1:0]              release_slot,
  output logic                    release_all,
  output logic [5:0]              release_pointer,
  output logic                    discard_valid,
  output logic [1:0]              discard_slot,

  output logic                    valid_r1,
  output logic                    read_r1,
  output logic [7:0]              address_r1,
  output logic [$clog2(GROUPS)-1:0] group_r1,
  output logic                    table_r1,
  output logic [7:0]              word_r1,
  output logic                    valid_r2,
  output logic [7:0]              word_r2,
  output logic                    valid_r3,
  output logic                    valid_r4,
  output logic                    valid_r5,
  output logic                    valid_r6,
  output logic                    first_r5,
  output logic                    result_pending,

  output logic                    job_mode,
  output logic [3:0]              job_cbase,
  output logic [3:0]              last_group,
  output logic [7:0]              last_row,
  output logic [5:0]              last_pixel
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN
  } state_t;

  state_t          state;

  logic            descriptor_clk;
  logic            kernel_3x3;
  logic            stride_2;
  logic            word_half;
  logic            table_select;
  logic [7:0]      job_rows;
  logic [4:0]      job_groups;

  logic [7:0]      row;
  logic [3:0]      group;
  logic [5:0]      pixel;
  logic [1:0]      tap_row;
  logic [1:0]      tap_column;
  logic [GROUP_BITS-1:0] cycle;
  logic [6:0]      op_index;
  logic [1:0]      row_slot;
  logic [5:0]      pixel_base;
  logic [6:0]      group_word;

  logic [1:0]      tap_last;
  logic [1:0]      stride;
  logic [6:0]      ops_per_pixel;
  logic            cycle_end;
  logic            column_end;
  logic            tap_end;
  logic            pixel_end;
  logic            group_end;
  logic            row_end;
  logic            job_end;
  logic            rows_ready;
  logic            issue;
  logic            last_use;
  logic            first_r0;
  logic            last_r0;
  logic [7:0]      word_r0;

  logic            first_r1;
  logic            last_r1;
  logic            first_r2;
  logic            last_r2;
  logic            first_r3;
  logic            last_r3;
  logic            first_r4;
  logic            last_r4;
  logic            last_r5;
  logic            last_r6;

  // ---------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------

  sce_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    kernel_3x3   <= descriptor[0];
    stride_2     <= descriptor[1];
    word_half    <= descriptor[2];
    table_select <= descriptor[3];
    job_mode     <= descriptor[4];
    job_rows     <= descriptor[12:5];
    job_groups   <= descriptor[17:13];
    job_cbase    <= descriptor[21:18];
  end

  assign tap_last      = kernel_3x3 ? 2'd2 : 2'd0;
  assign stride        = stride_2 ? 2'd2 : 2'd1;
  assign ops_per_pixel = kernel_3x3 ? 7'(9 * GROUPS) : 7'(GROUPS);
  assign last_group    = 4'(job_groups - 1'b1);
  assign last_row      = job_rows - 1'b1;

  always_comb begin
    case ({kernel_3x3, stride_2})
      2'b00:   last_pixel = 6'd63;
      2'b01:   last_pixel = 6'd31;
      2'b10:   last_pixel = 6'd61;
      default: last_pixel = 6'd30;
    endcase
  end

  // ---------------------------------------------------------------
  // Loop ends
  // ---------------------------------------------------------------

  assign cycle_end  = cycle == GROUP_BITS'(GROUPS - 1);
  assign column_end = tap_column == tap_last;
  assign tap_end    = tap_row == tap_last;
  assign pixel_end  = cycle_end && column_end && tap_end;
  assign row_end    = pixel == last_pixel;
  assign group_end  = group == last_group;
  assign job_end    = row == last_row;

  // All input rows of the output row must be complete
  assign rows_ready = row_complete[row_slot]
                   && (!kernel_3x3 || (row_complete[row_slot + 2'd1] && row_complete[row_slot + 2'd2]));

  assign issue = state == STATE_RUN && !weight_stall;

  // ---------------------------------------------------------------
  // R0 operation
  // ---------------------------------------------------------------

  assign first_r0   = op_index == '0;
  assign last_r0    = pixel_end;
  assign word_r0    = {word_half, group_word + op_index};
  assign read_r0    = issue && cycle == '0;
  assign address_r0 = {row_slot + tap_row, pixel_base + 6'(tap_column)};

  // Pixels of a row in its last use are released behind the last group
  assign last_use        = tap_row < stride || job_end;
  assign release_valid   = advance && read_r0 && group_end && column_end && last_use;
  assign release_slot    = row_slot + tap_row;
  assign release_all     = row_end;
  assign release_pointer = pixel_base + 6'(stride);

  // The odd rows of a 1x1 stride-2 job are never read
  assign discard_valid = advance
                      && state == STATE_WAIT
                      && rows_ready
                      && !kernel_3x3
                      && stride_2
                      && !job_end;
  assign discard_slot  = row_slot + 2'd1;

  // ---------------------------------------------------------------
  // Loop counters
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      row        <= '0;
      group      <= '0;
      pixel      <= '0;
      tap_row    <= '0;
      tap_column <= '0;
      cycle      <= '0;
      op_index   <= '0;
      row_slot   <= '0;
      pixel_base <= '0;
      group_word <= '0;
    end else if (state == STATE_IDLE) begin
      if (job_start) begin
        state <= STATE_WAIT;
      end
    end else if (advance) begin
      if (state == STATE_WAIT) begin
        if (rows_ready) begin
          state <= STATE_RUN;
        end
      end else if (issue) begin
        cycle    <= cycle_end ? '0 : cycle + 1'b1;
        op_index <= pixel_end ? '0 : op_index + 1'b1;

        if (cycle_end) begin
          tap_column <= column_end ? '0 : tap_column + 1'b1;
        end

        if (cycle_end && column_end) begin
          tap_row <= tap_end ? '0 : tap_row + 1'b1;
        end

        if (pixel_end) begin
          pixel      <= row_end ? '0 : pixel + 1'b1;
          pixel_base <= row_end ? '0 : pixel_base + 6'(stride);
        end

        if (pixel_end && row_end) begin
          group      <= group_end ? '0 : group + 1'b1;
          group_word <= group_end ? '0 : group_word + ops_per_pixel;
        end

        // The row count after a job is n0 + (rows - 1) * stride + kernel
        if (pixel_end && row_end && group_end) begin
          row      <= job_end ? '0 : row + 1'b1;
          row_slot <= row_slot + (job_end ? tap_last + 2'd1 : stride);
          state    <= job_end ? STATE_IDLE : STATE_WAIT;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r1       <= 1'b0;
      read_r1        <= 1'b0;
      valid_r2       <= 1'b0;
      valid_r3       <= 1'b0;
      valid_r4       <= 1'b0;
      valid_r5       <= 1'b0;
      valid_r6       <= 1'b0;
      result_pending <= 1'b0;
    end else if (advance) begin
      valid_r1       <= issue;
      read_r1        <= read_r0;
      valid_r2       <= valid_r1;
      valid_r3       <= valid_r2;
      valid_r4       <= valid_r3;
      valid_r5       <= valid_r4;
      valid_r6       <= valid_r5;
      result_pending <= valid_r6 && last_r6;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address_r1 <= address_r0;
      group_r1   <= cycle;
      table_r1   <= table_select;
      word_r1    <= word_r0;
      first_r1   <= first_r0;
      last_r1    <= last_r0;
      word_r2    <= word_r1;
      first_r2   <= first_r1;
      last_r2    <= last_r1;
      first_r3   <= first_r2;
      last_r3    <= last_r2;
      first_r4   <= first_r3;
      last_r4    <= last_r3;
      first_r5   <= first_r4;
      last_r5    <= last_r4;
      last_r6    <= last_r5;
    end
  end

endmodule
