--- a/tb/rognac_sce_tb.sv
+++ b/tb/rognac_sce_tb.sv
@@ -192,6 +192,22 @@
   int       rst_low_count   = 0;
   int       axi_low_count   = 0;
 
+  // Flits of the next row that send_rows sends with pattern 2
+  logic [255:0] directed_row [ROW_FLITS];
+
+  // A tie case is a scale entry and the weight sum of its column. It
+  // names the ties that its lane must requantize at least once.
+  typedef struct {
+    int sum;
+    int scale;
+    int shift;
+    bit negative;
+    bit positive;
+  } tie_case_t;
+
+  tie_case_t tie_cases [NUM_CHANNELS];
+  int        tie_total = 0;
+
   function automatic void fail(string text);
     errors++;
     $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
@@ -525,6 +541,19 @@
     end
   endtask
 
+  // Weight and metadata words from address first on, one packet of each
+  task automatic send_words(logic [5:0] mask, int first, logic [255:0] weights[$],
+                            logic [255:0] meta[$]);
+    foreach (weights[w])
+      for (int core = 0; core < NUM_CORES; core++)
+        if (mask[core]) begin
+          model.write_weight(core, first + w, weights[w]);
+          model.write_meta(core, first + w, meta[w]);
+        end
+    send_packet(TYPE_WEIGHT, mask, 9'(first), weights);
+    send_packet(TYPE_META, mask, 9'(first), meta);
+  endtask
+
   // One word to every core per packet, each followed by four PERM flits
   // into table 1. PERM writes take no issue slot from a running job, so
   // the core issues between the weight writes.
@@ -581,7 +610,8 @@
           fail($sformatf("bench: row %0d for core %0d would wait forever", row, core));
       end
       for (int i = 0; i < ROW_FLITS; i++) begin
-        logic [255:0] data = (pattern == 1) ? {32{8'h80}} : random_flit();
+        logic [255:0] data = (pattern == 1) ? {32{8'h80}} :
+                             (pattern == 2) ? directed_row[i] : random_flit();
         for (int core = 0; core < NUM_CORES; core++)
           if (mask[core]) model.write_line(core, row, i / 2, i % 2, data);
         chunk.push_back(data);
@@ -1206,8 +1236,251 @@
   endtask
 
   // -----------------------------------------------------------------
-  // Requantization extremes and INT32
+  // Requantization extremes, ties and INT32
   // -----------------------------------------------------------------
+  localparam int TIE_NAMED = 30;
+
+  function automatic logic [31:0] tie_entry(tie_case_t tie);
+    return {10'd0, 6'(tie.shift), 16'(tie.scale)};
+  endfunction
+
+  // Fails a case whose lane never requantized the tie it was built for
+  function automatic void judge_tie(tie_case_t tie, int channel, string part, bit show);
+    int negative = model.negative_ties[channel];
+    int positive = model.positive_ties[channel];
+    if (show)
+      $display("BENCH requant %s channel %0d scale %0d shift %0d sum %0d: %0d negative ties, %0d positive",
+               part, channel, tie.scale, tie.shift, tie.sum, negative, positive);
+    if (tie.negative && negative == 0)
+      fail($sformatf("%s channel %0d scale %0d shift %0d: no negative tie reached the lane",
+                     part, channel, tie.scale, tie.shift));
+    if (tie.positive && positive == 0)
+      fail($sformatf("%s channel %0d scale %0d shift %0d: no positive tie reached the lane",
+                     part, channel, tie.scale, tie.shift));
+    tie_total += negative;
+  endfunction
+
+  // Zero, -128 and the values below with both signs hold every count of
+  // low zero bits from 0 to 7, and random values fill the row. Channel ch
+  // of pixel x takes value (x + ch) mod 64, so every channel sees each
+  // value once a row.
+  task automatic fill_tie_row();
+    byte fixed[23] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 24, 31, 32, 33, 48, 63,
+                       64, 65, 96, 127};
+    byte values[NUM_PIXELS];
+    values[0] = 0;
+    values[1] = -128;
+    foreach (fixed[i]) begin
+      values[2 + 2 * i] = fixed[i];
+      values[3 + 2 * i] = -fixed[i];
+    end
+    for (int index = 48; index < NUM_PIXELS; index++) values[index] = byte'($urandom);
+    for (int i = 0; i < ROW_FLITS; i++)
+      for (int j = 0; j < 32; j++)
+        directed_row[i][8*j +: 8] = values[(i / 2 + 32 * (i % 2) + j) % NUM_PIXELS];
+  endtask
+
+  // 1x1 on 16 groups with one lane per channel. Group o, column c has
+  // weight 1 in the slot whose entry of table 1 names channel 4o+c, and
+  // 0 elsewhere, so its accumulator is that channel's activation.
+  task automatic tie_channels();
+    tie_case_t named[TIE_NAMED] = '{
+      '{1, 1,     1,  1, 1},   // -0.5, -1.5, 0.5, 1.5
+      '{1, 255,   1,  1, 1},   // -127.5, 127.5
+      '{1, 257,   1,  1, 1},   // -128.5
+      '{1, 1,     2,  1, 1},   // -0.5, -0.75, -0.25
+      '{1, 3,     2,  1, 0},
+      '{1, 1,     7,  1, 1},
+      '{1, 3,     7,  1, 0},
+      '{1, 64,    7,  1, 1},
+      '{1, 1,     8,  1, 0},
+      '{1, 128,   8,  1, 1},
+      '{1, 3,     8,  1, 0},
+      '{1, 16384, 15, 1, 1},
+      '{1, 24576, 15, 1, 1},
+      '{1, 32768, 16, 1, 1},   // -3 * 2**15
+      '{1, 65535, 16, 0, 0},   // no tie
+      '{1, 32768, 23, 1, 0},
+      '{1, 5,     3,  1, 1},
+      '{1, 4096,  13, 1, 1},
+      '{1, 1,     0,  0, 0},
+      '{1, 3,     0,  0, 0},   // -3 at shift 0
+      '{1, 65535, 47, 0, 0},
+      '{1, 65535, 48, 0, 0},
+      '{1, 65535, 63, 0, 0},
+      '{1, 0,     1,  0, 0},
+      '{1, 1,     40, 0, 0},   // every product gives 0
+      '{1, 3,     40, 0, 0},
+      '{1, 65535, 40, 0, 0},
+      '{1, 1,     41, 0, 0},
+      '{1, 1,     44, 0, 0},
+      '{1, 1,     46, 0, 0}
+    };
+    logic [255:0]      weights[$];
+    logic [255:0]      meta[$];
+    logic [255:0]      parts[$];
+    logic [1:0][255:0] table_parts;
+    int                target[NUM_CORES];
+    int                fewest;
+
+    // Named cases, then random lanes. A scale of 2**low times an odd
+    // number with a shift from low+1 to low+8 meets a negative tie at
+    // the activation of matching low zero bits.
+    foreach (tie_cases[k]) begin
+      if (k < TIE_NAMED) tie_cases[k] = named[k];
+      else begin
+        int low = $urandom_range(14);
+        tie_cases[k].sum      = 1;
+        tie_cases[k].scale    = (2 * $urandom_range((1 << (15 - low)) - 1) + 1) << low;
+        tie_cases[k].shift    = low + 1 + $urandom_range(7);
+        tie_cases[k].negative = 1;
+        tie_cases[k].positive = 0;
+      end
+    end
+
+    // Weights, identity table 1, scales
+    for (int word = 0; word < 64; word++) begin
+      int           group    = word / 4;
+      logic [255:0] weight   = '0;
+      logic [255:0] position = '0;
+      for (int column = 0; column < 4; column++) begin
+        for (int i = 0; i < 8; i++) position[16*column + 2*i +: 2] = 2'(column);
+        if (word % 4 == group / 4) weight[64*column + 16*(group % 4) +: 8] = 8'd1;
+      end
+      weights.push_back(weight);
+      meta.push_back(position);
+    end
+    send_words(6'h3F, 0, weights, meta);
+    for (int entry = 0; entry < TABLE_SIZE; entry++)
+      table_parts[entry / 32][8 * (entry % 32) +: 8] = 8'(entry);
+    parts.push_back(table_parts[0]);
+    parts.push_back(table_parts[1]);
+    for (int core = 0; core < NUM_CORES; core++) begin
+      model.write_perm(core, 2'b10, parts[0]);
+      model.write_perm(core, 2'b11, parts[1]);
+    end
+    send_packet(TYPE_PERM, 6'h3F, 9'b10, parts);
+    foreach (tie_cases[k]) reg_write(12'(REG_SCALE + 4 * k), tie_entry(tie_cases[k]));
+
+    // Row 0 of a two-row job, which then waits for its second row
+    model.clear_ties();
+    foreach (target[core]) target[core] = model.results[core] + NUM_PIXELS * 16;
+    send_job(make_job(6'h3F, 0, 0, 2, 16, 0, 0, 1));
+    fill_tie_row();
+    send_rows(6'h3F, 1, 2);
+    foreach (target[core]) wait_results(core, target[core]);
+    fewest = -1;
+    foreach (tie_cases[k]) begin
+      judge_tie(tie_cases[k], k, "row 0", k < TIE_NAMED);
+      if (k >= TIE_NAMED && (fewest < 0 || model.negative_ties[k] < fewest))
+        fewest = model.negative_ties[k];
+    end
+    $display("BENCH requant row 0: %0d random lanes, fewest negative ties %0d",
+             NUM_CHANNELS - TIE_NAMED, fewest);
+
+    // Every case moves one channel up while the job waits. No result is
+    // in flight, so all of row 1 enters the lanes after the writes.
+    foreach (tie_cases[k])
+      reg_write(12'(REG_SCALE + 4 * ((k + 1) % NUM_CHANNELS)), tie_entry(tie_cases[k]));
+    model.rescale_pending();
+    model.clear_ties();
+    fill_tie_row();
+    send_rows(6'h3F, 1, 2);
+    wait_quiet();
+    fewest = -1;
+    foreach (tie_cases[k]) begin
+      int channel = (k + 1) % NUM_CHANNELS;
+      judge_tie(tie_cases[k], channel, "row 1", k < TIE_NAMED);
+      if (k >= TIE_NAMED && (fewest < 0 || model.negative_ties[channel] < fewest))
+        fewest = model.negative_ties[channel];
+    end
+    $display("BENCH requant row 1: %0d random lanes, fewest negative ties %0d",
+             NUM_CHANNELS - TIE_NAMED, fewest);
+    check_scale_table("the writes during a job");
+
+    // The same lanes in INT32 show each accumulator
+    fill_tie_row();
+    send_job(make_job(6'h3F, 0, 0, 1, 16, 0, 0, 1, 1));
+    send_rows(6'h3F, 1, 2);
+    wait_quiet();
+  endtask
+
+  // 3x3 on three groups with every activation -128, so each column's
+  // accumulator is -128 times the sum of its 288 weights. This reaches
+  // the largest products, and ties up to shift 38. Each pass loads its
+  // own sums into 12 channels.
+  task automatic tie_wide();
+    tie_case_t wide[24] = '{
+      '{32768, 32768, 38, 1, 0},   // -2**37, the highest tie
+      '{32768, 49152, 37, 1, 0},
+      '{32768, 16384, 37, 1, 0},
+      '{24576, 32768, 36, 1, 0},
+      '{36576, 65535, 47, 0, 0},   // largest negative product
+      '{36576, 65535, 38, 0, 0},
+      '{1024,  8192,  31, 1, 0},
+      '{255,   32768, 23, 1, 0},
+      '{257,   32768, 23, 1, 0},
+      '{-255,  32768, 23, 0, 1},
+      '{3,     1,     8,  1, 0},
+      '{1,     3,     0,  0, 0},
+
+      // The largest products from shift 39 up. Past shift 39 none reaches
+      // half a step, so every one of them gives 0.
+      '{36576,  65535, 39, 0, 0},   // -0.56
+      '{36576,  65535, 40, 0, 0},   // -0.28
+      '{36576,  65535, 41, 0, 0},
+      '{36576,  65535, 42, 0, 0},
+      '{36576,  65535, 43, 0, 0},
+      '{36576,  65535, 44, 0, 0},
+      '{36576,  65535, 45, 0, 0},
+      '{36576,  65535, 46, 0, 0},
+      '{-36864, 65535, 40, 0, 0},   // largest positive product
+      '{-36864, 65535, 41, 0, 0},
+      '{-36864, 65535, 44, 0, 0},
+      '{-36864, 65535, 46, 0, 0}
+    };
+
+    for (int pass = 0; pass < 2; pass++) begin
+      int           first = 12 * pass;
+      int           cbase = 4 + 3 * pass;
+      logic [255:0] weights[$];
+      logic [255:0] meta[$];
+      int           left[12];
+      string        part = $sformatf("3x3 pass %0d", pass);
+
+      // Weights of 127 (or -128) until the sum is reached, then 0
+      foreach (left[k]) left[k] = wide[first + k].sum;
+      for (int word = 0; word < 3 * 36; word++) begin
+        logic [255:0] weight = '0;
+        for (int column = 0; column < 4; column++)
+          for (int i = 0; i < 8; i++) begin
+            int k     = 4 * (word / 36) + column;
+            int value = (left[k] > 127) ? 127 : (left[k] < -128) ? -128 : left[k];
+            weight[64*column + 8*i +: 8] = 8'(value);
+            left[k] -= value;
+          end
+        weights.push_back(weight);
+        meta.push_back({192'd0, $urandom, $urandom});
+      end
+      foreach (left[k])
+        if (left[k] != 0) fail($sformatf("bench: weight sum %0d out of reach", wide[first + k].sum));
+      send_words(6'h3F, HALF_WORDS, weights, meta);
+      foreach (left[k])
+        reg_write(12'(REG_SCALE + 4 * (4 * cbase + k)), tie_entry(wide[first + k]));
+
+      model.clear_ties();
+      send_job(make_job(6'h3F, 1, 0, 1, 3, cbase, 1, 0));
+      send_rows(6'h3F, 3, 1);
+      wait_quiet();
+      foreach (left[k]) judge_tie(wide[first + k], 4 * cbase + k, part, 1);
+
+      // INT32 shows the accumulators
+      send_job(make_job(6'h3F, 1, 0, 1, 3, cbase, 1, 0, 1));
+      send_rows(6'h3F, 3, 1);
+      wait_quiet();
+    end
+  endtask
+
   task automatic test_requant();
     int shifts[5] = '{0, 1, 47, 48, 63};
     int scales[4] = '{65535, 1, 0, 32768};
@@ -1237,6 +1510,13 @@
     send_rows(6'h3F, 1);
     send_job(make_job(6'h3F, 0, 0, 1, 16, 0));
     wait_quiet();
+
+    // The ID names the rounding rule, then ties at chosen products and
+    // at the largest ones
+    reg_check(REG_ID);
+    tie_channels();
+    tie_wide();
+    $display("FIGURE requant_negative_ties %0d", tie_total);
     check_registers();
   endtask
 
--- a/tb/sce_model_pkg.sv
+++ b/tb/sce_model_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] REG_JOB_COUNT  = 12'h040;
   localparam logic [11:0] REG_SCALE      = 12'h100;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0101;
   localparam logic [31:0] CONFIG_VALUE = 32'h0000_0610;
 
   localparam int ERROR_DESCRIPTOR = 0;
@@ -116,19 +116,42 @@
   // =================================================================
   function automatic logic [7:0] requantize(int acc, bit [21:0] entry);
     longint product;
-    longint rounding;
+    longint magnitude;
     longint value;
     int     shift;
 
-    shift    = int'(entry[21:16]);
-    product  = longint'(acc) * longint'({48'd0, entry[15:0]});
-    rounding = (shift == 0) ? 64'sd0 : (64'sd1 <<< (shift - 1));
-    value    = (product + rounding) >>> shift;
+    shift     = int'(entry[21:16]);
+    product   = longint'(acc) * longint'({48'd0, entry[15:0]});
+    magnitude = (product < 0) ? -product : product;
+
+    // A tie rounds away from zero
+    if (shift == 0) value = product;
+    else if (shift >= 48) value = 0;
+    else begin
+      value = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
+      if (product < 0) value = -value;
+    end
     if (value > 127)  value = 127;
     if (value < -128) value = -128;
     return value[7:0];
   endfunction
 
+  // Sign of a product that lies exactly halfway between two steps, else 0
+  function automatic int tie_sign(int acc, bit [21:0] entry);
+    longint product;
+    longint magnitude;
+    longint half;
+    int     shift;
+
+    shift     = int'(entry[21:16]);
+    product   = longint'(acc) * longint'({48'd0, entry[15:0]});
+    magnitude = (product < 0) ? -product : product;
+    if (shift == 0 || shift >= 48 || product == 0) return 0;
+    half = 64'sd1 <<< (shift - 1);
+    if ((magnitude & ((half <<< 1) - 1)) != half) return 0;
+    return (product < 0) ? -1 : 1;
+  endfunction
+
   // =================================================================
   // Cluster model
   // =================================================================
@@ -165,6 +188,10 @@
     int          jobs_done  [NUM_CORES];
     int          results    [NUM_CORES];
 
+    // Ties requantized per channel, counted as packets are checked
+    int          negative_ties [NUM_CHANNELS];
+    int          positive_ties [NUM_CHANNELS];
+
     function new();
       foreach (scale_known[ch]) scale_known[ch] = 0;
       foreach (row_count[core]) begin
@@ -196,6 +223,13 @@
       reset_seen  = 1;
     endfunction
 
+    function void clear_ties();
+      foreach (negative_ties[ch]) begin
+        negative_ties[ch] = 0;
+        positive_ties[ch] = 0;
+      end
+    endfunction
+
     function void axi_reset();
       irq_enable = 0;
       reset_seen = 0;
@@ -327,6 +361,15 @@
       return 1;
     endfunction
 
+    // Results that enter the lanes after a SCALE write take the new entry.
+    // Call this only while no result of a pending job is in flight.
+    function void rescale_pending();
+      bit pending_job [int];
+      foreach (expected[index]) pending_job[expected[index].job] = 1;
+      foreach (pending_job[job])
+        for (int ch = 0; ch < NUM_CHANNELS; ch++) job_scale[job * NUM_CHANNELS + ch] = scale_mem[ch];
+    endfunction
+
     function int accumulate(int job, int y, int o, int x, int column, output bit missing);
       descriptor_t desc  = job_desc[job];
       int          core  = job_core[job];
@@ -390,9 +433,14 @@
           missing |= gap;
           if (desc.int32)
             data[32*column +: 32] = acc;
-          else
-            data[32*k + 8*column +: 8] =
-              requantize(acc, job_scale[job * NUM_CHANNELS + 4 * group + column]);
+          else begin
+            int        channel = 4 * group + column;
+            bit [21:0] entry   = job_scale[job * NUM_CHANNELS + channel];
+            int        sign    = tie_sign(acc, entry);
+            data[32*k + 8*column +: 8] = requantize(acc, entry);
+            if (sign < 0) negative_ties[channel]++;
+            if (sign > 0) positive_ties[channel]++;
+          end
         end
     endfunction
 
