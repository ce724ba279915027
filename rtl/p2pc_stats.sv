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

  // read port
  // The counters lie along the die beside the slices whose events they count, so a read takes three
  // registers: the decoded select, one word for each slice, and the word itself. The register port
  // holds the address for three cycles before the access starts, which covers them.
  localparam int SLICE_PORTS = PORTS / SLICES;

  logic [EVENT_W-1:0] select [PORTS];
  logic [31:0]        slice_value [SLICES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_W; k++) begin
        select[p][k] <= read_port == 3'(p) && read_kind == 3'(k);
      end
    end
  end

  logic [31:0] slice_next [SLICES];
  logic [31:0] read_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_next[s] = '0;
      for (int n = 0; n < SLICE_PORTS; n++) begin
        for (int k = 0; k < EVENT_W; k++) begin
          slice_next[s] = slice_next[s] | (count[SLICE_PORTS * s + n][k] & {32{select[SLICE_PORTS * s + n][k]}});
        end
      end
    end
    read_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      read_next = read_next | slice_value[s];
    end
  end

  always_ff @(posedge clk) begin
    slice_value <= slice_next;
    read_value <= read_next;
  end

endmodule
