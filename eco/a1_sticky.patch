--- a/rtl/p2pc_reg_block.sv
+++ b/rtl/p2pc_reg_block.sv
@@ -126,8 +126,8 @@
   end
 
   // fenced verdict flag
-  // STATUS[PORTS+1] reads a flop whose next state comes from p2pc_sticky_next, which holds it clear in
-  // this stepping. A sticky flag of fenced verdicts then changes only that module's gates.
+  // Fenced verdicts set STATUS[PORTS+1] until a write of one clears it, and an event in the clearing cycle
+  // keeps it set.
   assign fenced_clear = register_write && is_status && write_data[PORTS+1];
 
   p2pc_sticky_next u_fenced_next (
--- a/rtl/p2pc_sticky_next.sv
+++ b/rtl/p2pc_sticky_next.sv
@@ -1,6 +1,5 @@
 // Next state of a status flag, kept as a module so that its gates can be found in the layout
-// Reset goes through D, because the scan flops have no reset pin. The flag stays clear once reset, since
-// it can only be kept when an event and no clear come together.
+// Reset goes through D, because the scan flops have no reset pin.
 module p2pc_sticky_next (
   input  logic rst,
   input  logic seen,
@@ -9,6 +8,6 @@
   output logic next
 );
 
-  assign next = !rst && seen && !clear && event_in;
+  assign next = !rst && ((seen && !clear) || event_in);
 
 endmodule
