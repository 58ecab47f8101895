--- a/rtl/sce_requant_lane.sv
+++ b/rtl/sce_requant_lane.sv
@@ -198,6 +198,8 @@
   logic [7:0]        truncated;
   logic [7:0]        rounded;
   logic              round_bit;
+  logic              sticky;
+  logic              increment;
   logic              negative;
   logic              above;
   logic              below;
@@ -226,8 +228,28 @@
 
   assign truncated = window[8:1];
   assign round_bit = window[0];
-  assign rounded   = truncated + 8'(round_bit);
   assign negative  = sum_2[SUM_BITS-1];
+
+  // Sticky bit: any sum bit below the round bit, from the whole bytes
+  // under the coarse step and the low bits of the coarse-shifted byte.
+  // Without it a negative tie cannot be told from a value past the tie.
+  always_comb begin
+    sticky = 1'b0;
+    for (int step = 1; step < 6; step++) begin
+      if (coarse_low_2[step]) begin
+        sticky = sticky | ((doubled & ((50'b1 << (8 * step)) - 50'b1)) != '0);
+      end
+    end
+    for (int step = 1; step < 8; step++) begin
+      if (fine_2[step]) begin
+        sticky = sticky | ((coarse_shifted[7:0] & ((8'b1 << step) - 8'b1)) != '0);
+      end
+    end
+  end
+
+  // A negative tie rounds away from zero, so it keeps the truncated value
+  assign increment = round_bit & (~negative | sticky);
+  assign rounded   = truncated + 8'(increment);
   assign above     = ~negative & ((sum_2 & upper_mask_2) != '0);
   assign below     = negative & ((~sum_2 & upper_mask_2) != '0);
 
--- a/rtl/sce_axil_regs.sv
+++ b/rtl/sce_axil_regs.sv
@@ -48,7 +48,7 @@
   output logic                      irq
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5CE0_0101;
   localparam logic [31:0] CONFIG_VALUE = {20'b0, 4'(NUM_CORES), 8'(DENSE_CH)};
 
   // Word addresses
