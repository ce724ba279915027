// Credit counter with registered at-least flags
module p2pc_credit_counter #(
  parameter int LIMIT = 16,
  parameter int TAKE_MAX = 2,
  parameter int GIVE_MAX = 1,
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
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= COUNT_W'(LIMIT);
      for (int k = 0; k < 4; k++) begin
        at_least[k] <= LIMIT >= k + 1;
      end
    end else begin
      count <= count_next;
      for (int k = 0; k < 4; k++) begin
        at_least[k] <= count_next >= COUNT_W'(k + 1);
      end
    end
  end

  // never more taken than held, never more given back than the limit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + (COUNT_W + 1)'(give) >= (COUNT_W + 1)'(take));
      assert ({1'b0, count} + (COUNT_W + 1)'(give) - (COUNT_W + 1)'(take) <= (COUNT_W + 1)'(LIMIT));
    end
  end

endmodule
