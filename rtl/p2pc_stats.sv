// Per-port event counters, 32 bits and wrapping
module p2pc_stats
  import p2pc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  events_t [PORTS-1:0]      events,
  input  logic [2:0]               read_port,
  input  logic [2:0]               read_kind,
  output logic [31:0]              read_value
);

  logic [31:0] count [PORTS][EVENT_W];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar k = 0; k < EVENT_W; k++) begin : g_kind
      p2pc_load_register #(
        .WIDTH(32)
      ) u_count (
        .clk    (clk),
        .enable (rst || events[p][k]),
        .scan_en(scan_en),
        .d      (rst ? 32'd0 : count[p][k] + 32'd1),
        .q      (count[p][k])
      );
    end
  end

  // read port
  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_W; k++) begin
        if (read_port == 3'(p) && read_kind == 3'(k)) begin
          read_value = count[p][k];
        end
      end
    end
  end

endmodule
