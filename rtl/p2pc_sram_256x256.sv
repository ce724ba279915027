// 256x256 SRAM wrapper
// The macro's clock runs through a clock gate, so its clock pin toggles only in cycles with clock_enable,
// which must cover every cycle with enable or write. scan_en opens the gate as it does the design's others.
module p2pc_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  p2pc_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
