// Output queue of one port
//
// Every bank can finish a verdict for this port in the same cycle, so the queue takes up to BANKS writes a
// cycle, in bank order, at consecutive places behind its tail. The head moves into the verdict register
// whenever that register is empty or being read. Output credits keep the queue from overflowing, because a
// header enters I2 only with a credit that comes back when its verdict leaves.
module p2pc_output_queue
  import p2pc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  result_t [BANKS-1:0]   result,

  output logic                  verdict_valid,
  input  logic                  verdict_ready,
  output verdict_t              verdict,
  output logic                  verdict_epoch
);

  localparam int PLACE_W = $clog2(OUTQ_DEPTH);
  localparam int COUNT_W = $clog2(OUTQ_DEPTH + 1);

  typedef struct packed {
    logic     epoch;
    verdict_t verdict;
  } entry_t;

  logic [BANKS-1:0]                 write;
  logic [BANKS-1:0][PLACE_W-1:0]    place;
  logic [COUNT_W-1:0]               writes;
  logic [PLACE_W-1:0]               tail;
  logic [PLACE_W-1:0]               head;
  logic [COUNT_W-1:0]               count;
  entry_t [OUTQ_DEPTH-1:0]          entry;
  logic                             valid_q;
  entry_t                           output_q;
  logic                             pop;

  // places of this cycle's writes
  always_comb begin
    logic [PLACE_W-1:0] offset;
    offset = '0;
    for (int b = 0; b < BANKS; b++) begin
      write[b] = result[b].valid && (result[b].port == PORT);
      place[b] = tail + offset;
      offset = offset + PLACE_W'(write[b]);
    end
    writes = COUNT_W'(offset);
  end

  // storage
  for (genvar i = 0; i < OUTQ_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    logic   load;
    entry_t data;
    entry_t entry_q;

    always_comb begin
      load = 1'b0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (write[b] && (place[b] == PLACE_W'(i))) begin
          load = 1'b1;
          data = data | {result[b].epoch, result[b].verdict};
        end
      end
    end

    p2pc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= data;
    end

    assign entry[i] = entry_q;
  end

  // head into the verdict register
  // verdict_ready arrives late from the port, so it only selects between counts formed without it.
  logic [COUNT_W-1:0] count_kept;

  assign count_kept = count + writes;
  assign pop = (count != '0) && (!valid_q || verdict_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      valid_q <= 1'b0;
    end else begin
      tail <= tail + PLACE_W'(writes);
      head <= head + PLACE_W'(pop);
      count <= pop ? count_kept - COUNT_W'(1) : count_kept;
      valid_q <= pop || (valid_q && !verdict_ready);
    end
  end

  logic output_clk;

  p2pc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= entry[head];
  end

  assign verdict_valid = valid_q;
  assign verdict = output_q.verdict;
  assign verdict_epoch = output_q.epoch;

  // credits must keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, writes} <= (COUNT_W + 1)'(OUTQ_DEPTH));
    end
  end

endmodule
