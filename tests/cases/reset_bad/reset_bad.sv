// A port whose done flag is never reset, so it stays unknown after reset
module reset_bad
  import p2pc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_data,
  output logic         out_valid,
  output logic [7:0]   out_data,
  output logic         out_done
);

  logic valid_q;
  logic [7:0] data_q;
  logic done_q;

  always_ff @(posedge clk) begin
    valid_q <= rst_n & in_valid;
    data_q <= in_data;
    done_q <= done_q | (valid_q & data_q[0]);
  end

  assign in_ready = rst_n;
  assign out_valid = valid_q;
  assign out_data = data_q;
  assign out_done = done_q;

endmodule
