// Invalidation port in the east column beside its pins. It takes a command, holds it for the fence
// control, and returns the completion once the fence control reports it. Its reset comes from a
// synchronizer of its own, which the fence control shares, because the core one sits in the walker
// column and its reset would not cross half the die to these flops within a cycle.
module p2pc_inv_port
  import p2pc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // invalidation port
  input  logic                 inv_valid,
  output logic                 inv_ready,
  input  logic [INV_W-1:0]     inv_data,
  output logic                 inv_done_valid,
  input  logic                 inv_done_ready,
  output logic [7:0]           inv_done_id,

  // fence control
  output logic                 command_valid,
  output logic [INV_W-9:0]     command,
  input  logic                 complete,
  output logic                 busy,
  output logic                 port_rst
);

  logic        port_rst_n;
  logic        rst;
  logic        accept;
  logic        done_taken;
  logic        ready_n;
  logic        done_valid_n;
  logic [7:0]  done_id_n;

  p2pc_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(port_rst_n)
  );

  assign rst = !port_rst_n;
  assign port_rst = rst;

  // The outputs are kept inverted in their flops, whose only output is inverted, so each flop
  // drives its pin without a gate in between.
  assign inv_ready = !ready_n;
  assign inv_done_valid = !done_valid_n;
  assign inv_done_id = ~done_id_n;
  assign accept = inv_valid && inv_ready;
  assign done_taken = !done_valid_n && inv_done_ready;

  // The command and its id load in every cycle in which the port is ready, so the valid input,
  // which arrives late from across the die, reaches none of their enables. A load without a
  // transfer is never used: the fence control copies the command in the cycle after the
  // accept, while the port is busy, and the id leaves only with the completion.
  always_ff @(posedge clk) begin
    if (inv_ready) begin
      done_id_n <= ~inv_data[7:0];
    end
  end

  p2pc_load_register #(
    .WIDTH(INV_W - 8)
  ) u_command (
    .clk    (clk),
    .enable (inv_ready),
    .scan_en(scan_en),
    .d      (inv_data[INV_W-1:8]),
    .q      (command)
  );

  // handshakes
  // The port is idle while busy is low, waits for the fence control while busy and
  // done_valid_n are high, and offers the completion while done_valid_n is low. The late inputs
  // meet these few flops through one or two gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_n <= 1'b1;
      done_valid_n <= 1'b1;
      command_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      command_valid <= accept;
      if (!busy) begin
        ready_n <= accept;
      end else if (done_taken) begin
        ready_n <= 1'b0;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (done_taken) begin
        busy <= 1'b0;
      end
      if (busy && done_valid_n && complete) begin
        done_valid_n <= 1'b0;
      end else if (done_taken) begin
        done_valid_n <= 1'b1;
      end
    end
  end

endmodule
