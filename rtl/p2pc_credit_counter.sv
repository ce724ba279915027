// Credit counter with at-least flags, from flops or, with EARLY_GIVE, counting this cycle's returns too
module p2pc_credit_counter #(
  parameter int LIMIT = 16,
  parameter int TAKE_MAX = 2,
  parameter int GIVE_MAX = 1,
  parameter bit EARLY_GIVE = 1'b0,
  localparam int COUNT_W = $clog2(LIMIT + 1),
  localparam int TAKE_W = $clog2(TAKE_MAX + 1),
  localparam int GIVE_W = $clog2(GIVE_MAX + 1)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [TAKE_W-1:0] take,
  input  logic [GIVE_W-1:0] give,
  output logic [3:0]        at_least
);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  assign count_next = count - COUNT_W'(take) + COUNT_W'(give);

  // at_least[k] means k + 1 credits or more
  logic [3:0] at_least_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= COUNT_W'(LIMIT);
      for (int k = 0; k < 4; k++) begin
        at_least_q[k] <= LIMIT >= k + 1;
      end
    end else begin
      count <= count_next;
      for (int k = 0; k < 4; k++) begin
        at_least_q[k] <= count_next >= COUNT_W'(k + 1);
      end
    end
  end

  // The returns come straight from flops, so counting them at once costs a small adder and saves a
  // cycle on every credit.
  if (EARLY_GIVE) begin : g_early
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        at_least[k] = at_least_q[k] || ({1'b0, count} + (COUNT_W + 1)'(give) >= (COUNT_W + 1)'(k + 1));
      end
    end
  end else begin : g_registered
    assign at_least = at_least_q;
  end

  // never more taken than held, never more given back than the limit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + (COUNT_W + 1)'(give) >= (COUNT_W + 1)'(take));
      assert ({1'b0, count} + (COUNT_W + 1)'(give) - (COUNT_W + 1)'(take) <= (COUNT_W + 1)'(LIMIT));
    end
  end

endmodule
