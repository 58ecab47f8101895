// ===================================================================
// sce_core_res.sv  Core result port and job status
// ===================================================================

module sce_core_res
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          job_start,
  input  logic                          job_mode,
  input  logic [3:0]                    job_cbase,
  input  logic [3:0]                    last_group,
  input  logic [7:0]                    last_row,
  input  logic [5:0]                    last_pixel,

  input  logic                          result_pending,
  input  logic [NUM_COLS-1:0][31:0]     accumulators,
  output logic                          advance,

  output logic                          res_valid,
  output logic [OUT_FLIT_BITS-1:0]      res_data,
  output logic [3:0]                    res_group,
  output logic [7:0]                    res_row,
  output logic [5:0]                    res_x,
  output logic                          res_mode,
  output logic                          res_row_end,
  output logic                          res_job_end,
  input  logic                          res_credit,

  output logic                          job_busy,
  output logic                          job_done
);

  localparam int CREDIT_BITS = $clog2(RES_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit_count;
  logic                   send;
  logic [5:0]             pixel;
  logic [3:0]             group;
  logic [7:0]             row;
  logic                   pixel_end;
  logic                   group_end;
  logic                   job_end;

  // ---------------------------------------------------------------
  // Credits and pipeline hold
  // ---------------------------------------------------------------

  // Both terms come straight from registers, because the hold reaches
  // every pipeline register and both SRAM address multiplexers.
  assign send    = result_pending && credit_count != '0;
  assign advance = !(result_pending && credit_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(RES_CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(res_credit) - CREDIT_BITS'(send);
    end
  end

  // ---------------------------------------------------------------
  // Result position
  // ---------------------------------------------------------------

  assign pixel_end = pixel == last_pixel;
  assign group_end = group == last_group;
  assign job_end   = pixel_end && group_end && row == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel <= '0;
      group <= '0;
      row   <= '0;
    end else if (send) begin
      pixel <= pixel_end ? '0 : pixel + 1'b1;

      if (pixel_end) begin
        group <= group_end ? '0 : group + 1'b1;
      end

      if (pixel_end && group_end) begin
        row <= job_end ? '0 : row + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= accumulators;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_group   <= '0;
      res_row     <= '0;
      res_x       <= '0;
      res_mode    <= 1'b0;
      res_row_end <= 1'b0;
      res_job_end <= 1'b0;
      job_done    <= 1'b0;
      job_busy    <= 1'b0;
    end else begin
      res_valid <= send;
      job_done  <= send && job_end;

      if (send) begin
        res_group   <= job_cbase + group;
        res_row     <= row;
        res_x       <= pixel;
        res_mode    <= job_mode;
        res_row_end <= pixel_end;
        res_job_end <= job_end;
      end

      if (job_start) begin
        job_busy <= 1'b1;
      end else if (send && job_end) begin
        job_busy <= 1'b0;
      end
    end
  end

endmodule
