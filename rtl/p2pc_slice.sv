// PORT CONTRACT ONLY: body to be written
module p2pc_slice
  import p2pc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // port 0
  input  logic                 hdr0_valid,
  output logic                 hdr0_ready,
  input  logic [HDR_W-1:0]     hdr0_data,
  input  logic [TAG_W-1:0]     hdr0_tag,
  input  logic                 retire0_valid,
  input  logic [TAG_W-1:0]     retire0_tag,
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [VERDICT_W-1:0] verdict0_data,

  // port 1
  input  logic                 hdr1_valid,
  output logic                 hdr1_ready,
  input  logic [HDR_W-1:0]     hdr1_data,
  input  logic [TAG_W-1:0]     hdr1_tag,
  input  logic                 retire1_valid,
  input  logic [TAG_W-1:0]     retire1_tag,
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [VERDICT_W-1:0] verdict1_data,

  // walker and fence control, all registered at this boundary
  output logic                 walk_valid,
  output logic [WALK_W-1:0]    walk_data,
  input  logic                 fill_valid,
  input  logic [FILL_W-1:0]    fill_data,
  input  logic                 fence_start,
  input  logic                 fence_lift,
  input  logic [FENCE_W-1:0]   fence_data,
  output logic                 fence_done,
  input  logic                 check_enable,

  // statistics and status
  output logic [EVENT_W-1:0]   events0,
  output logic [EVENT_W-1:0]   events1,
  output logic                 stray_retire0,
  output logic                 stray_retire1
);
endmodule
