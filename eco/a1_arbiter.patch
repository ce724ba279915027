--- a/rtl/p2pc_lane_arbiter.sv
+++ b/rtl/p2pc_lane_arbiter.sv
@@ -1,17 +1,29 @@
-// Per-bank arbiter between the two ingress lanes, fixed priority to lane 0
+// Per-bank arbiter between the two ingress lanes, round-robin
+//
+// Lane 0 has priority after reset. After each cycle in which both lanes ask and the bank is not held, the
+// lane that lost has priority for the next one. A held cycle grants nothing and keeps the priority.
 module p2pc_lane_arbiter (
-  // Clock and reset are unused while the priority is fixed. They stay on the ports because the
-  // round-robin arbiter of the next stepping keeps its pointer in a spare flop on these nets.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic       clk,
   input  logic       rst,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0] request,
   input  logic       hold,
   output logic [1:0] grant
 );
 
-  assign grant[0] = request[0] && !hold;
-  assign grant[1] = request[1] && !request[0] && !hold;
+  logic priority_lane;
+  logic conflict;
+
+  assign conflict = request[0] && request[1] && !hold;
+  assign grant[0] = request[0] && !hold && !(priority_lane && request[1]);
+  assign grant[1] = request[1] && !hold && (priority_lane || !request[0]);
+
+  // The priority sits in a spare scan flop, which has no reset pin, so reset goes through D.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      priority_lane <= 1'b0;
+    end else begin
+      priority_lane <= priority_lane ^ conflict;
+    end
+  end
 
 endmodule
