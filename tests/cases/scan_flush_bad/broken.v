// Two short scan chains; the scan input of flop f3 of chain 1 is open
module scan_bad (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q0_inverted;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire open_link;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .QN(q0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R i0 (.A(q0),
    .Y(q0_inverted));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0_inverted));
 BUFx2_ASAP7_75t_R b0 (.A(q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .QN(q2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk),
    .QN(q3),
    .D(rst_n),
    .SE(scan_en),
    .SI(open_link));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk),
    .QN(q4),
    .D(q3),
    .SE(scan_en),
    .SI(q3));
 BUFx2_ASAP7_75t_R b1 (.A(q4),
    .Y(scan_out[1]));
endmodule
