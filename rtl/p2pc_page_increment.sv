// Page number plus one bit, with the carry formed as a tree over 4-bit groups rather than a ripple chain
module p2pc_page_increment
  import p2pc_pkg::*;
(
  input  logic [PAGE_W-1:0] page,
  input  logic              increment,
  output logic [PAGE_W-1:0] sum
);

  localparam int GROUPS = PAGE_W / 4;

  // carry into each group: the increment and all lower groups at all ones
  logic [GROUPS-2:0] all_ones;
  logic [GROUPS-1:0] carry_in;

  always_comb begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      all_ones[g] = &page[4 * g +: 4];
    end
  end

  // prefix AND of the group flags in log steps
  always_comb begin
    logic [GROUPS-1:0] prefix;
    prefix = {all_ones, increment};
    for (int step = 1; step < GROUPS; step = step * 2) begin
      for (int g = GROUPS - 1; g >= step; g--) begin
        prefix[g] = prefix[g] && prefix[g - step];
      end
    end
    carry_in = prefix;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sum[4 * g +: 4] = page[4 * g +: 4] + 4'(carry_in[g]);
    end
  end

endmodule
