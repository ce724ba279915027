// Two-to-four crossbar at I2
//
// Each lane offers its older header to its bank and its younger one to another bank. An offer needs an
// output credit of its port and a free miss-queue reservation, both taken from registered at-least flags,
// so the requests, the bank arbiters and the slot mux that drives the SRAM address stay a few gates deep.
// When reservations are short they go to the older headers first, and the lane that comes first alternates
// every cycle, so that the round-robin bank arbiters of the next stepping are not undone here.
module p2pc_crossbar
  import p2pc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  slot_t [1:0]                older,
  input  logic  [1:0][BANKS-1:0]     older_bank,
  input  slot_t [1:0]                younger,
  input  logic  [1:0][BANKS-1:0]     younger_bank,
  output logic  [1:0]                older_grant,
  output logic  [1:0]                younger_grant,

  // at_least[k]: k + 1 credits or more
  input  logic  [1:0][3:0]           output_credit,
  input  logic  [3:0]                reservation,
  input  logic  [BANKS-1:0]          bank_hold,

  output slot_t [BANKS-1:0]          slot
);

  logic [1:0]             older_offer;
  logic [1:0]             younger_offer;
  logic [3:0]             offer;
  logic [3:0]             reserved;
  logic [1:0]             older_request;
  logic [1:0]             younger_request;
  logic [BANKS-1:0][1:0]  request;
  logic [BANKS-1:0][1:0]  grant;

  // offers with output credits; the younger counts on the older taking a credit too
  // A lane raises younger.valid only for a bank other than the older's.
  for (genvar l = 0; l < 2; l++) begin : g_offer
    assign older_offer[l] = older[l].valid && output_credit[l][0];
    assign younger_offer[l] = younger[l].valid && output_credit[l][1];
  end

  // miss-queue reservations in priority order
  logic turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  always_comb begin
    if (turn) begin
      offer = {younger_offer[0], younger_offer[1], older_offer[0], older_offer[1]};
    end else begin
      offer = {younger_offer[1], younger_offer[0], older_offer[1], older_offer[0]};
    end
  end

  always_comb begin
    logic [1:0] ahead;
    ahead = '0;
    for (int k = 0; k < 4; k++) begin
      reserved[k] = offer[k] && reservation[ahead];
      ahead = ahead + {1'b0, offer[k]};
    end
  end

  always_comb begin
    if (turn) begin
      older_request = {reserved[0], reserved[1]};
      younger_request = {reserved[2], reserved[3]};
    end else begin
      older_request = reserved[1:0];
      younger_request = reserved[3:2];
    end
  end

  // bank arbiters
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign request[b][l] = (older_request[l] && older_bank[l][b]) || (younger_request[l] && younger_bank[l][b]);
    end

    p2pc_lane_arbiter u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(request[b]),
      .hold   (bank_hold[b]),
      .grant  (grant[b])
    );
  end

  // grants back to the lanes
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      older_grant[l] = 1'b0;
      younger_grant[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        older_grant[l] = older_grant[l] || (grant[b][l] && older_bank[l][b] && older_request[l]);
        younger_grant[l] = younger_grant[l] || (grant[b][l] && younger_bank[l][b] && younger_request[l]);
      end
    end
  end

  // slot mux
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b][0]) begin
        slot[b] = older_bank[0][b] ? older[0] : younger[0];
      end else begin
        slot[b] = older_bank[1][b] ? older[1] : younger[1];
      end
      slot[b].valid = grant[b] != 2'b00;
    end
  end

endmodule
