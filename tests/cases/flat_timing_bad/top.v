// Four one-register slices in a row; the wire from slice 0 to slice 1 is far too slow
module timing_bad (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire n01;
 wire n12;
 wire n23;

 p2pc_slice u_slice0 (.clk(clk),
    .d(in),
    .q(n01));
 p2pc_slice u_slice1 (.clk(clk),
    .d(n01),
    .q(n12));
 p2pc_slice u_slice2 (.clk(clk),
    .d(n12),
    .q(n23));
 p2pc_slice u_slice3 (.clk(clk),
    .d(n23),
    .q(out));
endmodule
