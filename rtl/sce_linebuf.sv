// ===================================================================
// sce_linebuf.sv  Line buffer banks, staged read and fill state
// ===================================================================

module sce_linebuf
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    line_load,
  input  logic [8:0]              head_addr,
  input  logic [IN_FLIT_BITS-1:0] head_data,
  output logic                    line_ready,

  input  logic                    advance,
  input  logic                    read_r0,
  input  logic [7:0]              address_r0,
  input  logic                    read_r1,
  input  logic [7:0]              address_r1,
  output logic [511:0]            staged_data,

  input  logic                    release_valid,
  input  logic [1:0]              release_slot,
  input  logic                    release_all,
  input  logic [5:0]              release_pointer,
  input  logic                    discard_valid,
  input  logic [1:0]              discard_slot,
  output logic [3:0]              row_complete
);

  localparam int BANKS = 8;

  logic                    stage_valid;
  logic [7:0]              stage_address;
  logic                    stage_half;
  logic [IN_FLIT_BITS-1:0] stage_data;
  logic                    stage_clk;

  logic                    read_now;
  logic [7:0]              read_address;
  logic                    write_now;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic                    staged_clk;

  logic [3:0]              slot_live;
  logic [3:0]              slot_discard;
  logic [3:0][6:0]         slot_count;
  logic [3:0][5:0]         slot_release;
  logic [1:0]              head_slot;
  logic [5:0]              head_pixel;
  logic                    head_writable;

  // ---------------------------------------------------------------
  // Write staging
  // ---------------------------------------------------------------

  assign head_slot     = head_addr[8:7];
  assign head_pixel    = head_addr[6:1];
  assign head_writable = !slot_live[head_slot] || head_pixel < slot_release[head_slot];

  assign line_ready = (!stage_valid || write_now) && head_writable;

  sce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_address <= head_addr[8:1];
    stage_half    <= head_addr[0];
    stage_data    <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (line_load) begin
      stage_valid <= 1'b1;
    end else if (write_now) begin
      stage_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------

  // While the pipeline holds, the banks re-read the address of the
  // operation in R1 so that its read data stays valid at their outputs.
  assign read_now     = advance ? read_r0 : read_r1;
  assign read_address = advance ? address_r0 : address_r1;
  assign write_now    = stage_valid && !read_now;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic bank_write;

    assign bank_write = write_now && stage_half == (bank >= BANKS / 2);

    sce_sram_256x64 u_ram (
      .clk          (clk),
      .chip_enable  (read_now || bank_write),
      .write_enable (bank_write),
      .address      (read_now ? read_address : stage_address),
      .write_data   (stage_data[64 * (bank % (BANKS / 2)) +: 64]),
      .read_data    (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------
  // Staged read
  // ---------------------------------------------------------------

  sce_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (advance && read_r1),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= bank_read_data;
  end

  // ---------------------------------------------------------------
  // Fill state
  // ---------------------------------------------------------------

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic write_here;
    logic row_done;
    logic discard_here;
    logic release_here;

    assign write_here   = write_now && stage_address[7:6] == 2'(slot);
    assign row_done     = write_here && slot_count[slot] == 7'd127;
    assign discard_here = discard_valid && discard_slot == 2'(slot);
    assign release_here = release_valid && release_slot == 2'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_live[slot]    <= 1'b0;
        slot_discard[slot] <= 1'b0;
        slot_count[slot]   <= '0;
        slot_release[slot] <= '0;
      end else begin
        if (write_here) begin
          slot_count[slot] <= slot_count[slot] + 1'b1;
        end

        // A row that no output row reads is dropped as it completes
        if (row_done) begin
          slot_live[slot]    <= !(slot_discard[slot] || discard_here);
          slot_discard[slot] <= 1'b0;
          slot_release[slot] <= '0;
        end else begin
          if ((release_here && release_all) || (discard_here && slot_live[slot])) begin
            slot_live[slot] <= 1'b0;
          end

          if (discard_here && !slot_live[slot]) begin
            slot_discard[slot] <= 1'b1;
          end

          if (release_here) begin
            slot_release[slot] <= release_pointer;
          end
        end
      end
    end
  end

  assign row_complete = slot_live;

endmodule
