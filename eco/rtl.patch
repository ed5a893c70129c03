--- a/rtl/top/event_counters.sv
+++ b/rtl/top/event_counters.sv
@@ -22,13 +22,28 @@
 
   localparam int COUNTERS = 5;
 
+  // Error counters stop at all ones, the others wrap
+  localparam logic [COUNTERS-1:0] HOLD_AT_FULL = 5'b10110;
+
   logic [COUNTERS-1:0]       event_seen;
   logic [COUNTERS-1:0][15:0] count_low;
   logic [COUNTERS-1:0][15:0] count_high;
   logic [COUNTERS-1:0]       low_full;
+  logic [COUNTERS-1:0]       count_full;
+  logic [COUNTERS-1:0]       count_step;
 
   assign event_seen = {record_evicted, record_written, window_repeated, window_malformed, window_counted};
 
+  // The count is all ones exactly when low_full is set and the high half is
+  // all ones. The gate reads low_full and not the low half, because a 32-bit
+  // compare differs where low_full is set and the low half is not all ones,
+  // a state never reached but one that equivalence still compares.
+  for (genvar index = 0; index < COUNTERS; index++) begin : g_count_full
+    assign count_full[index] = low_full[index] & (&count_high[index]);
+  end
+
+  assign count_step = event_seen & ~(count_full & HOLD_AT_FULL);
+
   // Each counter steps its high half on a registered flag that the low half
   // is all ones, so no carry runs through all 32 bits in one cycle. The flag
   // moves with the low half, and the count is exact in every cycle.
@@ -39,7 +54,7 @@
       low_full   <= '0;
     end else begin
       for (int index = 0; index < COUNTERS; index++) begin
-        if (event_seen[index]) begin
+        if (count_step[index]) begin
           count_low[index] <= count_low[index] + 16'd1;
           low_full[index]  <= count_low[index] == 16'hFFFE;
           if (low_full[index]) begin
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -59,7 +59,7 @@
   localparam logic [5:0] REGISTER_CNT_WINDOWS    = 6'h20;
   localparam logic [5:0] REGISTER_CNT_EVICTIONS  = 6'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4450_0101;
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  INSTRUCTION_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  INSTRUCTION_MBIST_RESULT = 4'b1001;
   localparam logic [3:0]  INSTRUCTION_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE             = 32'h1D91_5001;
+  localparam logic [31:0] IDCODE_VALUE             = 32'h2D91_5001;
   localparam int          RESULT_BITS              = 698;
 
   typedef enum logic [3:0] {
