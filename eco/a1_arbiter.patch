--- a/rtl/p2pc_lane_arbiter.sv
+++ b/rtl/p2pc_lane_arbiter.sv
@@ -1,8 +1,7 @@
-// Per-bank arbiter between the two ingress lanes, fixed priority to lane 0
+// Per-bank arbiter between the two ingress lanes, round-robin
 //
-// The arbiter has the round-robin form: a lane 1 priority flop steers the grants, and its next state
-// comes from p2pc_priority_next, which holds it at lane 0 in this stepping. Round-robin then changes only
-// that module's gates, off the grant paths, which have no room for more logic.
+// Lane 0 has priority after reset. After each cycle in which both lanes ask and the bank is not held, the
+// lane that lost has priority for the next one. A held cycle grants nothing and keeps the priority.
 module p2pc_lane_arbiter (
   input  logic       clk,
   input  logic       rst,
--- a/rtl/p2pc_priority_next.sv
+++ b/rtl/p2pc_priority_next.sv
@@ -1,6 +1,5 @@
 // Next state of the lane priority, kept as a module so that its gates can be found in the layout
-// Reset goes through D, because the scan flops have no reset pin. The priority stays at lane 0 once
-// reset, since a conflict can only clear it.
+// Reset goes through D, because the scan flops have no reset pin.
 module p2pc_priority_next (
   input  logic rst,
   input  logic priority_lane,
@@ -8,6 +7,6 @@
   output logic priority_lane_next
 );
 
-  assign priority_lane_next = !rst && priority_lane && conflict;
+  assign priority_lane_next = !rst && (priority_lane ^ conflict);
 
 endmodule
