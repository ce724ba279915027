--- a/rtl/p2pc_reg_block.sv
+++ b/rtl/p2pc_reg_block.sv
@@ -21,6 +21,7 @@
   output logic                 check_enable,
   input  logic [PORTS-1:0]     stray_retire,
   input  logic                 invalidation_busy,
+  input  logic [PORTS-1:0]     fenced_verdict,
 
   // counters
   output logic [2:0]           counter_port,
@@ -96,6 +97,8 @@
   // The fence control sits in the east, so its busy bit takes two registers across the die.
   logic [PORTS-1:0] stray;
   logic [1:0]       busy_seen;
+  logic             fenced_seen;
+  logic             fenced_clear;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -121,6 +124,18 @@
     end
   end
 
+  // Fenced verdicts set STATUS[9] until a write of one clears it, and an event in the clearing cycle
+  // keeps it set. The bit sits in a spare scan flop, which has no reset pin, so reset goes through D.
+  assign fenced_clear = register_write && is_status && write_data[PORTS+1];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fenced_seen <= 1'b0;
+    end else begin
+      fenced_seen <= (fenced_seen && !fenced_clear) || (|fenced_verdict);
+    end
+  end
+
   // table registers
   logic [11:0]        index_select;
   logic [INDEX_W-1:0] index_data;
@@ -211,6 +226,7 @@
       if (is_status) begin
         read_value[PORTS-1:0] = stray;
         read_value[PORTS] = busy_seen[1];
+        read_value[PORTS+1] = fenced_seen;
       end
       if (is_index_select) begin
         read_value[11:0] = index_select;
--- a/rtl/cyllene_p2pc.sv
+++ b/rtl/cyllene_p2pc.sv
@@ -451,6 +451,13 @@
     .read_value(counter_value)
   );
 
+  // fenced verdicts of every port, as the statistics count them
+  logic [PORTS-1:0] fenced_verdict;
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_fenced
+    assign fenced_verdict[p] = events[p].fenced;
+  end
+
   // register port and block
   logic        access_valid;
   logic        access_write;
@@ -492,6 +499,7 @@
     .check_enable     (check_enable),
     .stray_retire     (stray_retire),
     .invalidation_busy(invalidation_busy),
+    .fenced_verdict   (fenced_verdict),
     .counter_port     (counter_port),
     .counter_kind     (counter_kind),
     .counter_value    (counter_value),
