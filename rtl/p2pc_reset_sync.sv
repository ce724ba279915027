// Reset synchronizer: asserts at once, releases on the second clock edge
module p2pc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit's only resettable flop has QN alone, so the first stage is cleared and the second is set.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (stage2_qn)
  );

  // scan bypass
  // The two terms are kept wires, so the bypass stays a plain AND-OR that test_mode = 0 closes.
  // Synthesis otherwise adds the consensus term rst_n & stage2_qn, through which the raw reset
  // reaches every functional flop in the functional mode as well.
  (* keep *) logic bypass_term;
  (* keep *) logic sync_term;

  assign bypass_term = test_mode & rst_n;
  assign sync_term = ~test_mode & stage2_qn;
  assign rst_n_sync = bypass_term | sync_term;

endmodule
