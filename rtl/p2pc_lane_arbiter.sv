// Per-bank arbiter between the two ingress lanes, fixed priority to lane 0
module p2pc_lane_arbiter (
  // Clock and reset are unused while the priority is fixed. They stay on the ports because the
  // round-robin arbiter of the next stepping keeps its pointer in a spare flop on these nets.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,
  input  logic       rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] request,
  input  logic       hold,
  output logic [1:0] grant
);

  assign grant[0] = request[0] && !hold;
  assign grant[1] = request[1] && !request[0] && !hold;

endmodule
