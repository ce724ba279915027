// Next state of the lane priority, kept as a module so that its gates can be found in the layout
// Reset goes through D, because the scan flops have no reset pin. The priority stays at lane 0 once
// reset, since a conflict can only clear it.
module p2pc_priority_next (
  input  logic rst,
  input  logic priority_lane,
  input  logic conflict,
  output logic priority_lane_next
);

  assign priority_lane_next = !rst && priority_lane && conflict;

endmodule
