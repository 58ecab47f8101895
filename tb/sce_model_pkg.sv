// ===================================================================
// sce_model_pkg.sv  Reference model of the convolution cluster
// ===================================================================

package sce_model_pkg;

  // =================================================================
  // Sizes and codes
  // =================================================================
  localparam int NUM_CORES    = 6;
  localparam int NUM_PIXELS   = 64;
  localparam int NUM_SLOTS    = 4;
  localparam int ROW_FLITS    = 128;
  localparam int BANK_WORDS   = 256;
  localparam int HALF_WORDS   = 128;
  localparam int TABLE_SIZE   = 64;
  localparam int NUM_CHANNELS = 64;

  localparam logic [2:0] TYPE_LINE   = 3'd0;
  localparam logic [2:0] TYPE_WEIGHT = 3'd1;
  localparam logic [2:0] TYPE_META   = 3'd2;
  localparam logic [2:0] TYPE_PERM   = 3'd3;
  localparam logic [2:0] TYPE_JOB    = 3'd4;

  // Register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_ERROR      = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h020;
  localparam logic [11:0] REG_JOB_COUNT  = 12'h040;
  localparam logic [11:0] REG_SCALE      = 12'h100;

  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0101;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0610;

  localparam int ERROR_DESCRIPTOR = 0;
  localparam int ERROR_PACKET     = 1;
  localparam int ERROR_OVERFLOW   = 2;

  // =================================================================
  // Job descriptor
  // =================================================================
  typedef struct packed {
    logic [5:0] mask;
    logic       kernel3;
    logic       stride2;
    logic       whalf;
    logic       table_select;
    logic       int32;
    logic [7:0] rows;
    logic [4:0] groups;
    logic [3:0] cbase;
  } descriptor_t;

  typedef struct {
    int core;
    int job;
    int row;
    int group;
    int x;
    int count;
    bit row_end;
    bit job_end;
  } expect_t;

  function automatic logic [255:0] head_flit(logic [2:0] kind, logic [5:0] mask, logic [8:0] start);
    logic [255:0] flit = '0;
    flit[2:0]   = kind;
    flit[13:8]  = mask;
    flit[24:16] = start;
    return flit;
  endfunction

  function automatic logic [255:0] job_flit(descriptor_t desc);
    logic [255:0] flit = '0;
    flit[2:0]   = TYPE_JOB;
    flit[13:8]  = desc.mask;
    flit[16]    = desc.kernel3;
    flit[17]    = desc.stride2;
    flit[18]    = desc.whalf;
    flit[19]    = desc.table_select;
    flit[20]    = desc.int32;
    flit[31:24] = desc.rows;
    flit[36:32] = desc.groups;
    flit[43:40] = desc.cbase;
    return flit;
  endfunction

  function automatic int taps_of(descriptor_t desc);
    return desc.kernel3 ? 9 : 1;
  endfunction

  function automatic int stride_of(descriptor_t desc);
    return desc.stride2 ? 2 : 1;
  endfunction

  function automatic int width_of(descriptor_t desc);
    if (desc.kernel3) return desc.stride2 ? 31 : 62;
    return desc.stride2 ? 32 : 64;
  endfunction

  function automatic int rows_read(descriptor_t desc);
    return (int'(desc.rows) - 1) * stride_of(desc) + (desc.kernel3 ? 3 : 1);
  endfunction

  function automatic bit descriptor_ok(descriptor_t desc);
    if (desc.rows == 0 || desc.groups == 0 || desc.groups > 16) return 0;
    if (int'(desc.cbase) + int'(desc.groups) > 16) return 0;
    return int'(desc.groups) * taps_of(desc) * 4 <= HALF_WORDS;
  endfunction

  // =================================================================
  // Requantization
  // =================================================================
  function automatic logic [7:0] requantize(int acc, bit [21:0] entry);
    longint product;
    longint magnitude;
    longint value;
    int     shift;

    shift     = int'(entry[21:16]);
    product   = longint'(acc) * longint'({48'd0, entry[15:0]});
    magnitude = (product < 0) ? -product : product;

    // A tie rounds away from zero
    if (shift == 0) value = product;
    else if (shift >= 48) value = 0;
    else begin
      value = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
      if (product < 0) value = -value;
    end
    if (value > 127)  value = 127;
    if (value < -128) value = -128;
    return value[7:0];
  endfunction

  // Sign of a product that lies exactly halfway between two steps, else 0
  function automatic int tie_sign(int acc, bit [21:0] entry);
    longint product;
    longint magnitude;
    longint half;
    int     shift;

    shift     = int'(entry[21:16]);
    product   = longint'(acc) * longint'({48'd0, entry[15:0]});
    magnitude = (product < 0) ? -product : product;
    if (shift == 0 || shift >= 48 || product == 0) return 0;
    half = 64'sd1 <<< (shift - 1);
    if ((magnitude & ((half <<< 1) - 1)) != half) return 0;
    return (product < 0) ? -1 : 1;
  endfunction

  // =================================================================
  // Cluster model
  // =================================================================
  class sce_model;

    // Core memories, indexed by core * size + address
    bit [255:0] weight_mem [NUM_CORES * BANK_WORDS];
    bit [63:0]  meta_mem   [NUM_CORES * BANK_WORDS];
    bit [5:0]   perm_mem   [NUM_CORES * 2 * TABLE_SIZE];
    bit [21:0]  scale_mem  [NUM_CHANNELS];
    bit         scale_known[NUM_CHANNELS];

    // Input rows by absolute row number since the last rst_n
    bit [255:0] line_data [longint];
    int         row_count    [NUM_CORES];
    int         next_row     [NUM_CORES];

    // Accepted jobs and their snapshots
    descriptor_t job_desc   [$];
    int          job_core   [$];
    int          job_first  [$];
    bit [255:0]  job_weight [$];
    bit [63:0]   job_meta   [$];
    bit [5:0]    job_perm   [$];
    bit [21:0]   job_scale  [$];
    expect_t     expected   [$];

    // Register state
    bit [5:0]    irq_status;
    bit [6:0]    irq_enable;
    bit [2:0]    error_flags;
    bit          reset_seen;
    int          job_count  [NUM_CORES];
    int          jobs_done  [NUM_CORES];
    int          results    [NUM_CORES];

    // Ties requantized per channel, counted as packets are checked
    int          negative_ties [NUM_CHANNELS];
    int          positive_ties [NUM_CHANNELS];

    function new();
      foreach (scale_known[ch]) scale_known[ch] = 0;
      foreach (row_count[core]) begin
        row_count[core] = 0;
        next_row[core]  = 0;
        job_count[core] = 0;
        jobs_done[core] = 0;
        results[core]   = 0;
      end
      irq_status  = 0;
      irq_enable  = 0;
      error_flags = 0;
      reset_seen  = 1;
    endfunction

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------
    function void core_reset();
      line_data.delete();
      foreach (row_count[core]) begin
        row_count[core] = 0;
        next_row[core]  = 0;
        job_count[core] = 0;
      end
      expected.delete();
      irq_status  = 0;
      error_flags = 0;
      reset_seen  = 1;
    endfunction

    function void clear_ties();
      foreach (negative_ties[ch]) begin
        negative_ties[ch] = 0;
        positive_ties[ch] = 0;
      end
    endfunction

    function void axi_reset();
      irq_enable = 0;
      reset_seen = 0;
    endfunction

    // ---------------------------------------------------------------
    // Memory writes
    // ---------------------------------------------------------------
    function void write_line(int core, int row, int pixel, int half, bit [255:0] data);
      line_data[line_key(core, row, pixel, half)] = data;
    endfunction

    function void write_weight(int core, int word, bit [255:0] data);
      weight_mem[core * BANK_WORDS + (word % BANK_WORDS)] = data;
    endfunction

    function void write_meta(int core, int word, bit [255:0] data);
      meta_mem[core * BANK_WORDS + (word % BANK_WORDS)] = data[63:0];
    endfunction

    function void write_perm(int core, int address, bit [255:0] data);
      int table_select = (address >> 1) & 1;
      int part         = address & 1;
      for (int j = 0; j < 32; j++)
        perm_mem[(core * 2 + table_select) * TABLE_SIZE + 32 * part + j] = data[8*j +: 6];
    endfunction

    function longint line_key(int core, int row, int pixel, int half);
      return (longint'(core) << 40) | (longint'(row) << 8) | longint'(pixel << 1) | longint'(half);
    endfunction

    // ---------------------------------------------------------------
    // Register file
    // ---------------------------------------------------------------
    function bit [31:0] read_register(bit [11:0] address, output bit known);
      bit [11:0] word = {address[11:2], 2'b00};
      known = 1;
      case (word)
        REG_ID:         return ID_VALUE;
        REG_CONFIG:     return CONFIG_VALUE;
        REG_IRQ_STATUS: return {25'd0, error_flags != 0, irq_status};
        REG_IRQ_ENABLE: return {25'd0, irq_enable};
        REG_ERROR:      return {29'd0, error_flags};
        REG_STATUS:     begin known = 0; return {23'd0, reset_seen, 8'd0}; end
        default: begin
          if (word >= REG_JOB_COUNT && word < REG_JOB_COUNT + 4 * NUM_CORES)
            return {16'd0, 16'(job_count[(word - REG_JOB_COUNT) >> 2])};
          if (word >= REG_SCALE && word < REG_SCALE + 4 * NUM_CHANNELS) begin
            known = scale_known[(word - REG_SCALE) >> 2];
            return {10'd0, scale_mem[(word - REG_SCALE) >> 2]};
          end
          return 0;
        end
      endcase
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] word = {address[11:2], 2'b00};
      bit [31:0] mask;
      for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
      case (word)
        REG_IRQ_STATUS: irq_status  &= ~(data[5:0] & mask[5:0]);
        REG_IRQ_ENABLE: irq_enable   = (irq_enable & ~mask[6:0]) | (data[6:0] & mask[6:0]);
        REG_ERROR:      error_flags &= ~(data[2:0] & mask[2:0]);
        REG_STATUS:     if (data[8] && mask[8]) reset_seen = 0;
        default:
          if (word >= REG_SCALE && word < REG_SCALE + 4 * NUM_CHANNELS) begin
            int channel = (word - REG_SCALE) >> 2;
            if (!scale_known[channel] && strobe[2:0] != 3'b111) return;
            scale_mem[channel]   = (scale_mem[channel] & ~mask[21:0]) | (data[21:0] & mask[21:0]);
            scale_known[channel] = 1;
          end
      endcase
    endfunction

    function bit irq_expected();
      return ((irq_status & irq_enable[5:0]) != 0) || (error_flags != 0 && irq_enable[6]);
    endfunction

    // ---------------------------------------------------------------
    // Jobs
    // ---------------------------------------------------------------
    function bit start_job(int core, descriptor_t desc, output string problem);
      int job;
      int width;
      int step;
      int half_base;
      problem = "";
      if (!descriptor_ok(desc)) begin
        error_flags[ERROR_DESCRIPTOR] = 1;
        return 0;
      end

      job       = job_desc.size();
      half_base = core * BANK_WORDS + HALF_WORDS * int'(desc.whalf);
      job_desc.push_back(desc);
      job_core.push_back(core);
      job_first.push_back(row_count[core]);
      for (int w = 0; w < HALF_WORDS; w++) begin
        job_weight.push_back(weight_mem[half_base + w]);
        job_meta.push_back(meta_mem[half_base + w]);
      end
      for (int e = 0; e < TABLE_SIZE; e++)
        job_perm.push_back(perm_mem[(core * 2 + int'(desc.table_select)) * TABLE_SIZE + e]);
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        job_scale.push_back(scale_mem[ch]);
        if (!desc.int32 && !scale_known[ch] && ch >= 4 * desc.cbase && ch < 4 * (desc.cbase + desc.groups))
          problem = $sformatf("scale of channel %0d never written", ch);
      end
      row_count[core] += rows_read(desc);

      // Packets in the order row, group, pixel
      width = width_of(desc);
      step  = desc.int32 ? 1 : 4;
      for (int y = 0; y < int'(desc.rows); y++)
        for (int o = 0; o < int'(desc.groups); o++)
          for (int x = 0; x < width; x += step) begin
            expect_t entry;
            entry.core    = core;
            entry.job     = job;
            entry.row     = y;
            entry.group   = o;
            entry.x       = x;
            entry.count   = (width - x < step) ? width - x : step;
            entry.row_end = (x + step >= width);
            entry.job_end = entry.row_end && (y == int'(desc.rows) - 1) && (o == int'(desc.groups) - 1);
            expected.push_back(entry);
          end
      return 1;
    endfunction

    // Results that enter the lanes after a SCALE write take the new entry.
    // Call this only while no result of a pending job is in flight.
    function void rescale_pending();
      bit pending_job [int];
      foreach (expected[index]) pending_job[expected[index].job] = 1;
      foreach (pending_job[job])
        for (int ch = 0; ch < NUM_CHANNELS; ch++) job_scale[job * NUM_CHANNELS + ch] = scale_mem[ch];
    endfunction

    function int accumulate(int job, int y, int o, int x, int column, output bit missing);
      descriptor_t desc  = job_desc[job];
      int          core  = job_core[job];
      int          taps  = taps_of(desc);
      int          s     = stride_of(desc);
      int          acc   = 0;
      missing = 0;
      for (int t = 0; t < taps; t++) begin
        int ky    = desc.kernel3 ? t / 3 : 0;
        int kx    = desc.kernel3 ? t % 3 : 0;
        int row   = job_first[job] + y * s + ky;
        int pixel = x * s + kx;
        bit [511:0] channels;
        for (int half = 0; half < 2; half++) begin
          longint key = line_key(core, row, pixel, half);
          if (!line_data.exists(key)) missing = 1;
          else channels[256*half +: 256] = line_data[key];
        end
        for (int g = 0; g < 4; g++) begin
          int        word   = job * HALF_WORDS + o * taps * 4 + t * 4 + g;
          bit [255:0] weights = job_weight[word];
          bit [63:0]  meta    = job_meta[word];
          for (int i = 0; i < 8; i++) begin
            int      entry   = 16 * g + 4 * (i / 2) + int'(meta[16*column + 2*i +: 2]);
            int      channel = int'(job_perm[job * TABLE_SIZE + entry]);
            byte     act     = channels[8*channel +: 8];
            byte     weight  = weights[64*column + 8*i +: 8];
            acc += int'(act) * int'(weight);
          end
        end
      end
      return acc;
    endfunction

    // Head and data flits of one entry of the expected queue
    function void expected_packet(int index, output bit [127:0] head,
                                  output bit [127:0] data, output bit missing);
      int          core    = expected[index].core;
      int          job     = expected[index].job;
      int          row     = expected[index].row;
      int          group_o = expected[index].group;
      int          x       = expected[index].x;
      int          count   = expected[index].count;
      descriptor_t desc    = job_desc[job];
      int          group   = int'(desc.cbase) + group_o;
      bit          gap;
      head = '0;
      data = '0;
      missing = 0;
      head[2:0]   = core[2:0];
      head[3]     = desc.int32;
      head[7:4]   = group[3:0];
      head[15:8]  = row[7:0];
      head[21:16] = x[5:0];
      head[26:24] = count[2:0];
      head[28]    = expected[index].row_end;
      head[29]    = expected[index].job_end;
      for (int k = 0; k < count; k++)
        for (int column = 0; column < 4; column++) begin
          int acc = accumulate(job, row, group_o, x + k, column, gap);
          missing |= gap;
          if (desc.int32)
            data[32*column +: 32] = acc;
          else begin
            int        channel = 4 * group + column;
            bit [21:0] entry   = job_scale[job * NUM_CHANNELS + channel];
            int        sign    = tie_sign(acc, entry);
            data[32*k + 8*column +: 8] = requantize(acc, entry);
            if (sign < 0) negative_ties[channel]++;
            if (sign > 0) positive_ties[channel]++;
          end
        end
    endfunction

    // Compare one out-packet with the next one expected of its core
    function bit check_packet(bit [127:0] head, bit [127:0] data, output string report,
                              output bit job_end);
      int         core = int'(head[2:0]);
      int         row;
      int         x;
      int         job;
      int         group_o;
      int         index;
      bit [127:0] want_head;
      bit [127:0] want_data;
      bit         missing;
      report  = "";
      job_end = 0;
      if (core >= NUM_CORES) begin
        report = $sformatf("packet names core %0d, head %h", core, head);
        return 0;
      end
      index = first_expected(core);
      if (index < 0) begin
        report = $sformatf("unexpected packet from core %0d, head %h data %h", core, head, data);
        return 0;
      end

      expected_packet(index, want_head, want_data, missing);
      row     = expected[index].row;
      x       = expected[index].x;
      job     = expected[index].job;
      group_o = expected[index].group;
      results[core] += expected[index].count;
      job_end = expected[index].job_end;
      expected.delete(index);
      if (job_end) begin
        jobs_done[core]++;
        job_count[core]++;
        irq_status[core] = 1;
      end
      if (missing) begin
        report = $sformatf("core %0d row %0d x %0d reads an input row the bench never sent",
                           core, row, x);
        return 0;
      end
      if (head !== want_head || data !== want_data) begin
        report = $sformatf("core %0d job %0d row %0d group %0d x %0d\n  head want %h got %h\n  data want %h got %h",
                           core, job, row, group_o, x,
                           want_head, head, want_data, data);
        return 0;
      end
      return 1;
    endfunction

    // Packets are checked per core in order, across cores in any order
    function int first_expected(int core);
      foreach (expected[index]) if (expected[index].core == core) return index;
      return -1;
    endfunction

    function int pending();
      return expected.size();
    endfunction

    function string pending_by_core();
      int count[NUM_CORES];
      string text = "";
      foreach (expected[index]) count[expected[index].core]++;
      foreach (count[core]) text = {text, $sformatf(" %0d", count[core])};
      return text;
    endfunction

  endclass

endpackage
