// Cyllene-P2PC top level: four slices, walker, fence control, register block, statistics and the
// pipeline stages between them
module cyllene_p2pc
  import p2pc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reg_clk,
  input  logic                       rst_n,
  input  logic                       reg_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // headers, verdicts and retires of ports 0 to 7 
  input  logic                 hdr0_valid,
  output logic                 hdr0_ready,
  input  logic [HDR_W-1:0]     hdr0_data,
  input  logic [TAG_W-1:0]     hdr0_tag,
  input  logic                 retire0_valid,
  input  logic [TAG_W-1:0]     retire0_tag,
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [VERDICT_W-1:0] verdict0_data,

  input  logic                 hdr1_valid,
  output logic                 hdr1_ready,
  input  logic [HDR_W-1:0]     hdr1_data,
  input  logic [TAG_W-1:0]     hdr1_tag,
  input  logic                 retire1_valid,
  input  logic [TAG_W-1:0]     retire1_tag,
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [VERDICT_W-1:0] verdict1_data,

  input  logic                 hdr2_valid,
  output logic                 hdr2_ready,
  input  logic [HDR_W-1:0]     hdr2_data,
  input  logic [TAG_W-1:0]     hdr2_tag,
  input  logic                 retire2_valid,
  input  logic [TAG_W-1:0]     retire2_tag,
  output logic                 verdict2_valid,
  input  logic                 verdict2_ready,
  output logic [VERDICT_W-1:0] verdict2_data,

  input  logic                 hdr3_valid,
  output logic                 hdr3_ready,
  input  logic [HDR_W-1:0]     hdr3_data,
  input  logic [TAG_W-1:0]     hdr3_tag,
  input  logic                 retire3_valid,
  input  logic [TAG_W-1:0]     retire3_tag,
  output logic                 verdict3_valid,
  input  logic                 verdict3_ready,
  output logic [VERDICT_W-1:0] verdict3_data,

  input  logic                 hdr4_valid,
  output logic                 hdr4_ready,
  input  logic [HDR_W-1:0]     hdr4_data,
  input  logic [TAG_W-1:0]     hdr4_tag,
  input  logic                 retire4_valid,
  input  logic [TAG_W-1:0]     retire4_tag,
  output logic                 verdict4_valid,
  input  logic                 verdict4_ready,
  output logic [VERDICT_W-1:0] verdict4_data,

  input  logic                 hdr5_valid,
  output logic                 hdr5_ready,
  input  logic [HDR_W-1:0]     hdr5_data,
  input  logic [TAG_W-1:0]     hdr5_tag,
  input  logic                 retire5_valid,
  input  logic [TAG_W-1:0]     retire5_tag,
  output logic                 verdict5_valid,
  input  logic                 verdict5_ready,
  output logic [VERDICT_W-1:0] verdict5_data,

  input  logic                 hdr6_valid,
  output logic                 hdr6_ready,
  input  logic [HDR_W-1:0]     hdr6_data,
  input  logic [TAG_W-1:0]     hdr6_tag,
  input  logic                 retire6_valid,
  input  logic [TAG_W-1:0]     retire6_tag,
  output logic                 verdict6_valid,
  input  logic                 verdict6_ready,
  output logic [VERDICT_W-1:0] verdict6_data,

  input  logic                 hdr7_valid,
  output logic                 hdr7_ready,
  input  logic [HDR_W-1:0]     hdr7_data,
  input  logic [TAG_W-1:0]     hdr7_tag,
  input  logic                 retire7_valid,
  input  logic [TAG_W-1:0]     retire7_tag,
  output logic                 verdict7_valid,
  input  logic                 verdict7_ready,
  output logic [VERDICT_W-1:0] verdict7_data,

  // invalidation
  input  logic                 inv_valid,
  output logic                 inv_ready,
  input  logic [INV_W-1:0]     inv_data,
  output logic                 inv_done_valid,
  input  logic                 inv_done_ready,
  output logic [7:0]           inv_done_id,

  // register port, on reg_clk
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  // resets
  logic core_rst_n;
  logic register_rst_n;
  logic core_rst;
  logic register_rst;

  p2pc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  p2pc_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(register_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign register_rst = !register_rst_n;

  // slice side of the transport
  logic          [SLICES-1:0] slice_walk_valid;
  walk_request_t [SLICES-1:0] slice_walk;
  logic          [SLICES-1:0] slice_fill_valid;
  fill_t         [SLICES-1:0] slice_fill;
  logic          [SLICES-1:0] slice_fence_start;
  logic          [SLICES-1:0] slice_fence_lift;
  fence_t        [SLICES-1:0] slice_fence;
  logic          [SLICES-1:0] slice_fence_done;
  logic          [SLICES-1:0] slice_check_enable;
  events_t       [PORTS-1:0]  slice_events;
  logic          [PORTS-1:0]  slice_stray_retire;

  // scan chains run through the slices in turn
  logic [SLICE_SCAN_CHAINS-1:0] slice_scan [SLICES+1];

  assign slice_scan[0] = scan_in[SLICE_SCAN_CHAINS-1:0];
  assign scan_out[SLICE_SCAN_CHAINS-1:0] = slice_scan[SLICES];
  assign scan_out[TOP_SCAN_CHAINS-1] = 1'b0;

  // Chain 8 is the reg_clk chain, which the flow inserts from this input.
  /* verilator lint_off UNUSEDSIGNAL */
  logic register_scan_in;
  assign register_scan_in = scan_in[TOP_SCAN_CHAINS-1];
  /* verilator lint_on UNUSEDSIGNAL */

  // slice 0: ports 0 and 1
  p2pc_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan[0]),
    .scan_out      (slice_scan[1]),
    .hdr0_valid    (hdr0_valid),
    .hdr0_ready    (hdr0_ready),
    .hdr0_data     (hdr0_data),
    .hdr0_tag      (hdr0_tag),
    .retire0_valid (retire0_valid),
    .retire0_tag   (retire0_tag),
    .verdict0_valid(verdict0_valid),
    .verdict0_ready(verdict0_ready),
    .verdict0_data (verdict0_data),
    .hdr1_valid    (hdr1_valid),
    .hdr1_ready    (hdr1_ready),
    .hdr1_data     (hdr1_data),
    .hdr1_tag      (hdr1_tag),
    .retire1_valid (retire1_valid),
    .retire1_tag   (retire1_tag),
    .verdict1_valid(verdict1_valid),
    .verdict1_ready(verdict1_ready),
    .verdict1_data (verdict1_data),
    .walk_valid    (slice_walk_valid[0]),
    .walk_data     (slice_walk[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_data     (slice_fill[0]),
    .fence_start   (slice_fence_start[0]),
    .fence_lift    (slice_fence_lift[0]),
    .fence_data    (slice_fence[0]),
    .fence_done    (slice_fence_done[0]),
    .check_enable  (slice_check_enable[0]),
    .events0       (slice_events[0]),
    .events1       (slice_events[1]),
    .stray_retire0 (slice_stray_retire[0]),
    .stray_retire1 (slice_stray_retire[1])
  );

  // slice 1: ports 2 and 3
  p2pc_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan[1]),
    .scan_out      (slice_scan[2]),
    .hdr0_valid    (hdr2_valid),
    .hdr0_ready    (hdr2_ready),
    .hdr0_data     (hdr2_data),
    .hdr0_tag      (hdr2_tag),
    .retire0_valid (retire2_valid),
    .retire0_tag   (retire2_tag),
    .verdict0_valid(verdict2_valid),
    .verdict0_ready(verdict2_ready),
    .verdict0_data (verdict2_data),
    .hdr1_valid    (hdr3_valid),
    .hdr1_ready    (hdr3_ready),
    .hdr1_data     (hdr3_data),
    .hdr1_tag      (hdr3_tag),
    .retire1_valid (retire3_valid),
    .retire1_tag   (retire3_tag),
    .verdict1_valid(verdict3_valid),
    .verdict1_ready(verdict3_ready),
    .verdict1_data (verdict3_data),
    .walk_valid    (slice_walk_valid[1]),
    .walk_data     (slice_walk[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_data     (slice_fill[1]),
    .fence_start   (slice_fence_start[1]),
    .fence_lift    (slice_fence_lift[1]),
    .fence_data    (slice_fence[1]),
    .fence_done    (slice_fence_done[1]),
    .check_enable  (slice_check_enable[1]),
    .events0       (slice_events[2]),
    .events1       (slice_events[3]),
    .stray_retire0 (slice_stray_retire[2]),
    .stray_retire1 (slice_stray_retire[3])
  );

  // slice 2: ports 4 and 5
  p2pc_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan[2]),
    .scan_out      (slice_scan[3]),
    .hdr0_valid    (hdr4_valid),
    .hdr0_ready    (hdr4_ready),
    .hdr0_data     (hdr4_data),
    .hdr0_tag      (hdr4_tag),
    .retire0_valid (retire4_valid),
    .retire0_tag   (retire4_tag),
    .verdict0_valid(verdict4_valid),
    .verdict0_ready(verdict4_ready),
    .verdict0_data (verdict4_data),
    .hdr1_valid    (hdr5_valid),
    .hdr1_ready    (hdr5_ready),
    .hdr1_data     (hdr5_data),
    .hdr1_tag      (hdr5_tag),
    .retire1_valid (retire5_valid),
    .retire1_tag   (retire5_tag),
    .verdict1_valid(verdict5_valid),
    .verdict1_ready(verdict5_ready),
    .verdict1_data (verdict5_data),
    .walk_valid    (slice_walk_valid[2]),
    .walk_data     (slice_walk[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_data     (slice_fill[2]),
    .fence_start   (slice_fence_start[2]),
    .fence_lift    (slice_fence_lift[2]),
    .fence_data    (slice_fence[2]),
    .fence_done    (slice_fence_done[2]),
    .check_enable  (slice_check_enable[2]),
    .events0       (slice_events[4]),
    .events1       (slice_events[5]),
    .stray_retire0 (slice_stray_retire[4]),
    .stray_retire1 (slice_stray_retire[5])
  );

  // slice 3: ports 6 and 7
  p2pc_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan[3]),
    .scan_out      (slice_scan[4]),
    .hdr0_valid    (hdr6_valid),
    .hdr0_ready    (hdr6_ready),
    .hdr0_data     (hdr6_data),
    .hdr0_tag      (hdr6_tag),
    .retire0_valid (retire6_valid),
    .retire0_tag   (retire6_tag),
    .verdict0_valid(verdict6_valid),
    .verdict0_ready(verdict6_ready),
    .verdict0_data (verdict6_data),
    .hdr1_valid    (hdr7_valid),
    .hdr1_ready    (hdr7_ready),
    .hdr1_data     (hdr7_data),
    .hdr1_tag      (hdr7_tag),
    .retire1_valid (retire7_valid),
    .retire1_tag   (retire7_tag),
    .verdict1_valid(verdict7_valid),
    .verdict1_ready(verdict7_ready),
    .verdict1_data (verdict7_data),
    .walk_valid    (slice_walk_valid[3]),
    .walk_data     (slice_walk[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_data     (slice_fill[3]),
    .fence_start   (slice_fence_start[3]),
    .fence_lift    (slice_fence_lift[3]),
    .fence_data    (slice_fence[3]),
    .fence_done    (slice_fence_done[3]),
    .check_enable  (slice_check_enable[3]),
    .events0       (slice_events[6]),
    .events1       (slice_events[7]),
    .stray_retire0 (slice_stray_retire[6]),
    .stray_retire1 (slice_stray_retire[7])
  );

  // walker column side of the transport
  logic          [SLICES-1:0] walker_walk_valid;
  walk_request_t [SLICES-1:0] walker_walk;
  logic          [SLICES-1:0] walker_fill_valid;
  fill_t                      walker_fill;
  logic                       fence_start;
  logic                       fence_lift;
  logic                       fence_active;
  logic                       invalidation_busy;
  fence_t                     fence;
  logic          [SLICES-1:0] fence_done;
  logic                       check_enable;
  events_t       [PORTS-1:0]  events;
  logic          [PORTS-1:0]  stray_retire;

  p2pc_transport u_transport (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .walker_walk_valid   (walker_walk_valid),
    .walker_walk         (walker_walk),
    .walker_fill_valid   (walker_fill_valid),
    .walker_fill         (walker_fill),
    .control_fence_start (fence_start),
    .control_fence_lift  (fence_lift),
    .control_fence       (fence),
    .control_check_enable(check_enable),
    .control_fence_done  (fence_done),
    .control_events      (events),
    .control_stray_retire(stray_retire),
    .slice_walk_valid    (slice_walk_valid),
    .slice_walk          (slice_walk),
    .slice_fill_valid    (slice_fill_valid),
    .slice_fill          (slice_fill),
    .slice_fence_start   (slice_fence_start),
    .slice_fence_lift    (slice_fence_lift),
    .slice_fence         (slice_fence),
    .slice_check_enable  (slice_check_enable),
    .slice_fence_done    (slice_fence_done),
    .slice_events        (slice_events),
    .slice_stray_retire  (slice_stray_retire)
  );

  // walker
  logic               table_start;
  logic               table_range;
  logic               table_write;
  logic [11:0]        table_select;
  logic [RANGE_W-1:0] table_write_data;
  logic               table_done;
  logic [RANGE_W-1:0] table_read_data;

  p2pc_walker u_walker (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .walk_valid      (walker_walk_valid),
    .walk            (walker_walk),
    .fill_valid      (walker_fill_valid),
    .fill            (walker_fill),
    .fence_active    (fence_active),
    .fence_requester (fence.requester),
    .table_start     (table_start),
    .table_range     (table_range),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_write_data(table_write_data),
    .table_done      (table_done),
    .table_read_data (table_read_data)
  );

  // invalidation port and fence control
  logic               command_valid;
  logic [INV_W-9:0]   command_data;
  logic               command_complete;
  logic               port_busy;
  logic               port_rst;

  p2pc_inv_port u_inv_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .inv_done_valid(inv_done_valid),
    .inv_done_ready(inv_done_ready),
    .inv_done_id   (inv_done_id),
    .command_valid (command_valid),
    .command       (command_data),
    .complete      (command_complete),
    .busy          (port_busy),
    .port_rst      (port_rst)
  );

  // The fence control sits beside the port in the east, so it takes the port's reset.
  p2pc_fence_control u_fence_control (
    .clk          (clk),
    .rst          (port_rst),
    .scan_en      (scan_en),
    .command_valid(command_valid),
    .command_data (command_data),
    .complete     (command_complete),
    .port_busy    (port_busy),
    .busy         (invalidation_busy),
    .fence_active (fence_active),
    .fence        (fence),
    .fence_start  (fence_start),
    .fence_lift   (fence_lift),
    .fence_done   (fence_done)
  );

  // statistics
  logic [2:0]  counter_port;
  logic [2:0]  counter_kind;
  logic [31:0] counter_value;

  p2pc_stats u_stats (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .events    (events),
    .read_port (counter_port),
    .read_kind (counter_kind),
    .read_value(counter_value)
  );

  // fenced verdicts of every port, as the statistics count them
  logic [PORTS-1:0] fenced_verdict;

  for (genvar p = 0; p < PORTS; p++) begin : g_fenced
    assign fenced_verdict[p] = events[p].fenced;
  end

  // register port and block
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  p2pc_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (register_rst),
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  p2pc_reg_block u_reg_block (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .check_enable     (check_enable),
    .stray_retire     (stray_retire),
    .invalidation_busy(invalidation_busy),
    .fenced_verdict   (fenced_verdict),
    .counter_port     (counter_port),
    .counter_kind     (counter_kind),
    .counter_value    (counter_value),
    .table_start      (table_start),
    .table_range      (table_range),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

endmodule
