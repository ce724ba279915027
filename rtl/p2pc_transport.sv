// Pipeline stages on the north routing strip between the walker column and the slices. Fills and
// fence commands take the same number of stages, so a slice sees them in the order they were sent.
// Each slice gets its own copy of the fill bus, placed near its pins.
module p2pc_transport
  import p2pc_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // walker column side
  output logic          [SLICES-1:0]   walker_walk_valid,
  output walk_request_t [SLICES-1:0]   walker_walk,
  input  logic          [SLICES-1:0]   walker_fill_valid,
  input  fill_t                        walker_fill,
  input  logic                         control_fence_start,
  input  logic                         control_fence_lift,
  input  fence_t                       control_fence,
  input  logic                         control_check_enable,
  output logic          [SLICES-1:0]   control_fence_done,
  output events_t       [PORTS-1:0]    control_events,
  output logic          [PORTS-1:0]    control_stray_retire,

  // slice side
  input  logic          [SLICES-1:0]   slice_walk_valid,
  input  walk_request_t [SLICES-1:0]   slice_walk,
  output logic          [SLICES-1:0]   slice_fill_valid,
  output fill_t         [SLICES-1:0]   slice_fill,
  output logic          [SLICES-1:0]   slice_fence_start,
  output logic          [SLICES-1:0]   slice_fence_lift,
  output fence_t        [SLICES-1:0]   slice_fence,
  output logic          [SLICES-1:0]   slice_check_enable,
  input  logic          [SLICES-1:0]   slice_fence_done,
  input  events_t       [PORTS-1:0]    slice_events,
  input  logic          [PORTS-1:0]    slice_stray_retire
);

  // Control bits of one slice in either direction, all reset
  localparam int DOWN_W = 4;
  localparam int UP_W = 1 + 1 + 2 * EVENT_W + 2;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic          [DOWN_W-1:0] down [STAGES+1];
    logic          [UP_W-1:0]   up [STAGES+1];
    fill_t                      fill [STAGES+1];
    fence_t                     fence [STAGES+1];
    walk_request_t              walk [STAGES+1];

    assign down[0] = {walker_fill_valid[s], control_fence_start, control_fence_lift, control_check_enable};
    assign fill[0] = walker_fill;
    assign fence[0] = control_fence;
    assign up[0] = {slice_walk_valid[s], slice_fence_done[s], slice_events[2 * s + 1], slice_events[2 * s],
                    slice_stray_retire[2 * s + 1], slice_stray_retire[2 * s]};
    assign walk[0] = slice_walk[s];

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
      always_ff @(posedge clk) begin
        if (rst) begin
          down[k + 1] <= '0;
          up[k + 1] <= '0;
        end else begin
          down[k + 1] <= down[k];
          up[k + 1] <= up[k];
        end
      end

      p2pc_load_register #(
        .WIDTH(FILL_W)
      ) u_fill (
        .clk    (clk),
        .enable (down[k][3]),
        .scan_en(scan_en),
        .d      (fill[k]),
        .q      (fill[k + 1])
      );

      p2pc_load_register #(
        .WIDTH(FENCE_W)
      ) u_fence (
        .clk    (clk),
        .enable (down[k][2]),
        .scan_en(scan_en),
        .d      (fence[k]),
        .q      (fence[k + 1])
      );

      p2pc_load_register #(
        .WIDTH(WALK_W)
      ) u_walk (
        .clk    (clk),
        .enable (up[k][UP_W-1]),
        .scan_en(scan_en),
        .d      (walk[k]),
        .q      (walk[k + 1])
      );
    end

    assign slice_fill_valid[s] = down[STAGES][3];
    assign slice_fence_start[s] = down[STAGES][2];
    assign slice_fence_lift[s] = down[STAGES][1];
    assign slice_check_enable[s] = down[STAGES][0];
    assign slice_fill[s] = fill[STAGES];
    assign slice_fence[s] = fence[STAGES];

    assign walker_walk_valid[s] = up[STAGES][UP_W-1];
    assign walker_walk[s] = walk[STAGES];
    assign control_fence_done[s] = up[STAGES][UP_W-2];
    assign control_events[2 * s + 1] = up[STAGES][UP_W-3 -: EVENT_W];
    assign control_events[2 * s] = up[STAGES][UP_W-3-EVENT_W -: EVENT_W];
    assign control_stray_retire[2 * s + 1] = up[STAGES][1];
    assign control_stray_retire[2 * s] = up[STAGES][0];
  end

endmodule
