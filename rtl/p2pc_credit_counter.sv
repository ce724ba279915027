// Credit counter with at-least flags, from flops or, with EARLY_GIVE, counting this cycle's returns too
module p2pc_credit_counter #(
  parameter int LIMIT = 16,
  parameter int TAKE_MAX = 2,
  parameter int GIVE_MAX = 1,
  parameter bit EARLY_GIVE = 1'b0,
  localparam int COUNT_W = $clog2(LIMIT + 1)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [TAKE_MAX-1:0] take,
  input  logic [GIVE_MAX-1:0] give,
  output logic [3:0]          at_least
);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] taken;
  logic [COUNT_W-1:0] given;

  always_comb begin
    taken = '0;
    for (int i = 0; i < TAKE_MAX; i++) begin
      taken = taken + COUNT_W'(take[i]);
    end
    given = '0;
    for (int i = 0; i < GIVE_MAX; i++) begin
      given = given + COUNT_W'(give[i]);
    end
  end

  assign count_next = count - taken + given;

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

  // The returns come straight from flops. Counting them at once saves a cycle on every credit, and the
  // one-hot small counts keep that to a few gates ahead of the arbiters.
  if (EARLY_GIVE) begin : g_early
    logic [3:0] exactly_q;
    logic [4:1] give_at_least;

    // exactly_q[c] means c credits
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int c = 0; c < 4; c++) begin
          exactly_q[c] <= LIMIT == c;
        end
      end else begin
        for (int c = 0; c < 4; c++) begin
          exactly_q[c] <= count_next == COUNT_W'(c);
        end
      end
    end

    always_comb begin
      for (int j = 1; j <= 4; j++) begin
        give_at_least[j] = given >= COUNT_W'(j);
      end
      for (int k = 0; k < 4; k++) begin
        at_least[k] = at_least_q[k];
        for (int c = 0; c <= k; c++) begin
          at_least[k] = at_least[k] || (exactly_q[c] && give_at_least[k + 1 - c]);
        end
      end
    end
  end else begin : g_registered
    assign at_least = at_least_q;
  end

  // never more taken than held, never more given back than the limit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, given} >= {1'b0, taken});
      assert ({1'b0, count} + {1'b0, given} - {1'b0, taken} <= (COUNT_W + 1)'(LIMIT));
    end
  end

endmodule
