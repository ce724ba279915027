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

  // Each bit flips when every bit below it is one, written as AND trees so that the increment stays
  // shallow.
  function automatic logic [15:0] increment(input logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      increment[i] = value[i] ^ (&(value | ~((16'd1 << i) - 16'd1)));
    end
  endfunction

  // Each counter is two 16-bit halves. A registered flag says that the low half is all ones, so the
  // high half steps in the same cycle as the low half wraps and the value stays whole.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar k = 0; k < EVENT_W; k++) begin : g_kind
      logic step;
      logic low_full;

      assign step = events[p][k];

      always_ff @(posedge clk) begin
        if (rst) begin
          low_full <= 1'b0;
        end else if (step) begin
          low_full <= count[p][k][15:0] == 16'hFFFE;
        end
      end

      p2pc_load_register #(
        .WIDTH(16)
      ) u_low (
        .clk    (clk),
        .enable (rst || step),
        .scan_en(scan_en),
        .d      (rst ? 16'd0 : increment(count[p][k][15:0])),
        .q      (count[p][k][15:0])
      );

      p2pc_load_register #(
        .WIDTH(16)
      ) u_high (
        .clk    (clk),
        .enable (rst || (step && low_full)),
        .scan_en(scan_en),
        .d      (rst ? 16'd0 : increment(count[p][k][31:16])),
        .q      (count[p][k][31:16])
      );
    end
  end

  // read port, registered
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_W; k++) begin
        if (read_port == 3'(p) && read_kind == 3'(k)) begin
          selected = count[p][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_value <= selected;
  end

endmodule
