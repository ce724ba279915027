// A slice of one register between an input and an output
module p2pc_slice (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire d_qn;

 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(d),
    .QN(d_qn));
 BUFx2_ASAP7_75t_R b0 (.A(d_qn),
    .Y(q));
endmodule
