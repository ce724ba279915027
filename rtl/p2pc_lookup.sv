// PORT CONTRACT ONLY: body to be written
module p2pc_lookup
  import p2pc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // I2: one slot a bank, driven by the lane arbiters before the edge that ends I2
  input  slot_t   [BANKS-1:0]   slot,
  output logic    [BANKS-1:0]   bank_hold,
  output logic    [BANKS-1:0]   mq_return,

  // B3 verdicts, registered
  output result_t [BANKS-1:0]   result,

  // slice state
  input  logic                  check_enable,
  input  logic                  epoch,
  input  logic                  fence_active,
  input  fence_t                fence,
  input  logic                  fence_start,
  output logic                  scan_done,

  // walker
  output logic                  walk_valid,
  output walk_request_t         walk,
  input  logic                  fill_valid,
  input  fill_t                 fill
);
endmodule
