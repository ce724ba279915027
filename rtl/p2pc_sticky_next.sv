// Next state of a status flag, kept as a module so that its gates can be found in the layout
// Reset goes through D, because the scan flops have no reset pin. The flag stays clear once reset, since
// it can only be kept when an event and no clear come together.
module p2pc_sticky_next (
  input  logic rst,
  input  logic seen,
  input  logic clear,
  input  logic event_in,
  output logic next
);

  assign next = !rst && seen && !clear && event_in;

endmodule
