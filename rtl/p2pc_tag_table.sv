// Tag table and drain counters of one port
//
// A direct verdict counts its epoch up when it is formed at B3, and marks its tag outstanding with that
// epoch when it leaves the verdict register. A retire of an outstanding tag clears it and counts its epoch
// down. A retire of a tag that is not outstanding changes nothing and pulses stray.
module p2pc_tag_table
  import p2pc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  input  result_t [BANKS-1:0] result,

  // verdict handshake and retire, both as seen at the port
  input  logic                issue_valid,
  input  logic [TAG_W-1:0]    issue_tag,
  input  logic                issue_epoch,
  input  logic                retire_valid,
  input  logic [TAG_W-1:0]    retire_tag,

  output logic [1:0]          drained,
  output logic                stray
);

  localparam int TAGS = 1 << TAG_W;
  localparam int DRAIN_W = 9;
  localparam int FORMED_W = $clog2(BANKS + 1);

  logic [TAGS-1:0]               outstanding;
  logic [TAGS-1:0]               tag_epoch;
  logic                          issue_q;
  logic [TAG_W-1:0]              issue_tag_q;
  logic                          issue_epoch_q;
  logic                          retire_q;
  logic [TAG_W-1:0]              retire_tag_q;
  logic                          retire_hit;
  logic                          retire_epoch;
  logic [1:0]                    release_q;
  logic [1:0][FORMED_W-1:0]      formed;
  logic [1:0][DRAIN_W-1:0]       drain;
  logic [1:0][DRAIN_W-1:0]       drain_next;

  // port registers, so the 256-way read of a retire starts from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      issue_q <= issue_valid;
      retire_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag_q <= issue_tag;
    issue_epoch_q <= issue_epoch;
    retire_tag_q <= retire_tag;
  end

  assign retire_hit = retire_q && outstanding[retire_tag_q];
  assign retire_epoch = tag_epoch[retire_tag_q];

  // outstanding bits
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      tag_epoch <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue_q && (issue_tag_q == TAG_W'(t))) begin
          outstanding[t] <= 1'b1;
          tag_epoch[t] <= issue_epoch_q;
        end else if (retire_q && (retire_tag_q == TAG_W'(t))) begin
          outstanding[t] <= 1'b0;
        end
      end
    end
  end

  // direct verdicts formed this cycle, by epoch
  always_comb begin
    formed = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result[b].valid && (result[b].port == PORT) && (result[b].verdict.decision == DEC_DIRECT)) begin
        formed[result[b].epoch] = formed[result[b].epoch] + FORMED_W'(1);
      end
    end
  end

  // The count down of a retire waits a cycle behind the 256-way read, which only delays fence_done.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= '0;
      stray <= 1'b0;
    end else begin
      release_q[0] <= retire_hit && !retire_epoch;
      release_q[1] <= retire_hit && retire_epoch;
      stray <= retire_q && !outstanding[retire_tag_q];
    end
  end

  // drain counters
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      drain_next[e] = drain[e] + DRAIN_W'(formed[e]) - DRAIN_W'(release_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
      drained <= 2'b11;
    end else begin
      drain <= drain_next;
      drained[0] <= drain_next[0] == '0;
      drained[1] <= drain_next[1] == '0;
    end
  end

  // a retire only ever follows a counted direct verdict
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!release_q[0] || (drain[0] != '0) || (formed[0] != '0));
      assert (!release_q[1] || (drain[1] != '0) || (formed[1] != '0));
    end
  end

endmodule
