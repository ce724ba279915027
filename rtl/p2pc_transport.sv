// Pipeline stages on the north routing strip between the top's logic and the slices. Fills and fence
// commands take the same stages to a slice, so the slice sees them in the order they entered them.
// The far slices 0 and 3 get two stages for fills and fence, and the fence takes one more register
// from the fence control, which sits in the east, to slices 0 and 1 before it joins their fills.
module p2pc_transport
  import p2pc_pkg::*;
(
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

  localparam int MAX_STAGES = 2;

  // fence towards the slices west of the walker column
  logic   west_start;
  logic   west_lift;
  fence_t west_fence;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_start <= 1'b0;
      west_lift <= 1'b0;
    end else begin
      west_start <= control_fence_start;
      west_lift <= control_fence_lift;
    end
  end

  p2pc_load_register #(
    .WIDTH(FENCE_W)
  ) u_west_fence (
    .clk    (clk),
    .enable (control_fence_start),
    .scan_en(scan_en),
    .d      (control_fence),
    .q      (west_fence)
  );

  // The enable comes from the register block, which is not beside the walker column, so it takes one
  // more register on its way to the far slices.
  logic check_enable_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_enable_early <= 1'b0;
    end else begin
      check_enable_early <= control_check_enable;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // stages of fills and fence, and whether the fence takes the west register first
    localparam int STAGES = (s == 0 || s == SLICES - 1) ? MAX_STAGES : 1;
    localparam bit WEST = s < SLICES / 2;

    // down: fill valid, fence start, fence lift, check enable
    logic          [3:0]         down [MAX_STAGES+1];
    fill_t                       fill [MAX_STAGES+1];
    fence_t                      fence [MAX_STAGES+1];
    logic                        walk_valid [2];
    walk_request_t               walk [2];
    logic [2*EVENT_W+1:0]        report [3];

    if (WEST) begin : g_west
      assign down[0] = {walker_fill_valid[s], west_start, west_lift, check_enable_early};
      assign fence[0] = west_fence;
    end else begin : g_east
      assign down[0] = {walker_fill_valid[s], control_fence_start, control_fence_lift, check_enable_early};
      assign fence[0] = control_fence;
    end
    assign fill[0] = walker_fill;

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
      always_ff @(posedge clk) begin
        if (rst) begin
          down[k + 1] <= '0;
        end else begin
          down[k + 1] <= down[k];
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
    end

    assign slice_fill_valid[s] = down[STAGES][3];
    assign slice_fence_start[s] = down[STAGES][2];
    assign slice_fence_lift[s] = down[STAGES][1];
    assign slice_check_enable[s] = down[STAGES][0];
    assign slice_fill[s] = fill[STAGES];
    assign slice_fence[s] = fence[STAGES];

    // up: walk requests take one stage
    assign walk_valid[0] = slice_walk_valid[s];
    assign walk[0] = slice_walk[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        walk_valid[1] <= 1'b0;
      end else begin
        walk_valid[1] <= walk_valid[0];
      end
    end

    p2pc_load_register #(
      .WIDTH(WALK_W)
    ) u_walk (
      .clk    (clk),
      .enable (walk_valid[0]),
      .scan_en(scan_en),
      .d      (walk[0]),
      .q      (walk[1])
    );

    assign walker_walk_valid[s] = walk_valid[1];
    assign walker_walk[s] = walk[1];

    // Events and stray retires feed counters and a sticky bit only, so they take two stages to the
    // register block in the walker column.
    assign report[0] = {slice_events[2 * s + 1], slice_events[2 * s], slice_stray_retire[2 * s + 1],
                        slice_stray_retire[2 * s]};

    always_ff @(posedge clk) begin
      if (rst) begin
        report[1] <= '0;
        report[2] <= '0;
      end else begin
        report[1] <= report[0];
        report[2] <= report[1];
      end
    end

    assign control_events[2 * s + 1] = report[2][2*EVENT_W+1 -: EVENT_W];
    assign control_events[2 * s] = report[2][EVENT_W+1 -: EVENT_W];
    assign control_stray_retire[2 * s + 1] = report[2][1];
    assign control_stray_retire[2 * s] = report[2][0];

    // fence_done: one stage, and two more from the west slices to the fence control
    logic done;

    always_ff @(posedge clk) begin
      if (rst) begin
        done <= 1'b0;
      end else begin
        done <= slice_fence_done[s];
      end
    end

    if (WEST) begin : g_done_west
      logic [1:0] done_west;

      always_ff @(posedge clk) begin
        if (rst) begin
          done_west <= '0;
        end else begin
          done_west <= {done_west[0], done};
        end
      end

      assign control_fence_done[s] = done_west[1];
    end else begin : g_done_east
      assign control_fence_done[s] = done;
    end
  end

endmodule
