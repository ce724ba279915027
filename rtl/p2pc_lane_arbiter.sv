// Per-bank arbiter between the two ingress lanes, fixed priority to lane 0
//
// The arbiter has the round-robin form: a lane 1 priority flop steers the grants, and its next state
// comes from p2pc_priority_next, which holds it at lane 0 in this stepping. Round-robin then changes only
// that module's gates, off the grant paths, which have no room for more logic.
module p2pc_lane_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] request,
  input  logic       hold,
  output logic [1:0] grant
);

  logic priority_lane;
  logic priority_lane_next;
  logic conflict;

  assign conflict = request[0] && request[1] && !hold;
  assign grant[0] = request[0] && !hold && !(priority_lane && request[1]);
  assign grant[1] = request[1] && !hold && (priority_lane || !request[0]);

  p2pc_priority_next u_priority_next (
    .rst               (rst),
    .priority_lane     (priority_lane),
    .conflict          (conflict),
    .priority_lane_next(priority_lane_next)
  );

  always_ff @(posedge clk) begin
    priority_lane <= priority_lane_next;
  end

endmodule
