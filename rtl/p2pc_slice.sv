// Slice partition: ingress, crossbar, banks and miss queue, output queues and tag tables of two ports
module p2pc_slice
  import p2pc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  // scan chains are stitched by the flow, so the RTL leaves scan_in open and ties scan_out low
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // port 0
  input  logic                 hdr0_valid,
  output logic                 hdr0_ready,
  input  logic [HDR_W-1:0]     hdr0_data,
  input  logic [TAG_W-1:0]     hdr0_tag,
  input  logic                 retire0_valid,
  input  logic [TAG_W-1:0]     retire0_tag,
  output logic                 verdict0_valid,
  input  logic                 verdict0_ready,
  output logic [VERDICT_W-1:0] verdict0_data,

  // port 1
  input  logic                 hdr1_valid,
  output logic                 hdr1_ready,
  input  logic [HDR_W-1:0]     hdr1_data,
  input  logic [TAG_W-1:0]     hdr1_tag,
  input  logic                 retire1_valid,
  input  logic [TAG_W-1:0]     retire1_tag,
  output logic                 verdict1_valid,
  input  logic                 verdict1_ready,
  output logic [VERDICT_W-1:0] verdict1_data,

  // walker and fence control, all registered at this boundary
  output logic                 walk_valid,
  output logic [WALK_W-1:0]    walk_data,
  input  logic                 fill_valid,
  input  logic [FILL_W-1:0]    fill_data,
  input  logic                 fence_start,
  input  logic                 fence_lift,
  input  logic [FENCE_W-1:0]   fence_data,
  output logic                 fence_done,
  input  logic                 check_enable,

  // statistics and status
  output logic [EVENT_W-1:0]   events0,
  output logic [EVENT_W-1:0]   events1,
  output logic                 stray_retire0,
  output logic                 stray_retire1
);

  logic rst_n_sync;
  logic rst;

  // reset and scan
  p2pc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_n_sync)
  );

  assign rst = !rst_n_sync;
  assign scan_out = '0;

  // ports as arrays
  logic [1:0]              hdr_valid;
  logic [1:0]              hdr_ready;
  logic [1:0][HDR_W-1:0]   hdr_data;
  logic [1:0][TAG_W-1:0]   hdr_tag;
  logic [1:0]              retire_valid;
  logic [1:0][TAG_W-1:0]   retire_tag;
  logic [1:0]              verdict_valid;
  logic [1:0]              verdict_ready;
  verdict_t [1:0]          verdict;
  logic [1:0]              verdict_epoch;

  assign hdr_valid = {hdr1_valid, hdr0_valid};
  assign hdr_data = {hdr1_data, hdr0_data};
  assign hdr_tag = {hdr1_tag, hdr0_tag};
  assign hdr0_ready = hdr_ready[0];
  assign hdr1_ready = hdr_ready[1];
  assign retire_valid = {retire1_valid, retire0_valid};
  assign retire_tag = {retire1_tag, retire0_tag};
  assign verdict_ready = {verdict1_ready, verdict0_ready};
  assign verdict0_valid = verdict_valid[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict0_data = verdict[0];
  assign verdict1_data = verdict[1];

  // walker-facing port registers
  logic   fill_valid_q;
  fill_t  fill_q;
  logic   fence_start_q;
  logic   fence_lift_q;
  fence_t fence_q;
  logic   check_enable_q;
  logic   fill_clk;
  logic   fence_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
      fence_start_q <= 1'b0;
      fence_lift_q <= 1'b0;
      check_enable_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fence_start_q <= fence_start;
      fence_lift_q <= fence_lift;
      check_enable_q <= check_enable;
    end
  end

  p2pc_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q <= fill_t'(fill_data);
  end

  // The fence register loads straight from the port and holds the fence while it stands.
  p2pc_clock_gate u_fence_gate (
    .clk        (clk),
    .enable     (fence_start),
    .test_enable(scan_en),
    .gated_clk  (fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    fence_q <= fence_t'(fence_data);
  end

  // ingress lanes
  slot_t [1:0]            older;
  logic  [1:0][BANKS-1:0] older_bank;
  slot_t [1:0]            younger;
  logic  [1:0][BANKS-1:0] younger_bank;
  logic  [1:0]            older_grant;
  logic  [1:0]            younger_grant;

  for (genvar p = 0; p < 2; p++) begin : g_ingress
    p2pc_ingress #(
      .PORT(1'(p))
    ) u_ingress (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .hdr_valid    (hdr_valid[p]),
      .hdr_ready    (hdr_ready[p]),
      .hdr_data     (hdr_data[p]),
      .hdr_tag      (hdr_tag[p]),
      .older        (older[p]),
      .older_bank   (older_bank[p]),
      .younger      (younger[p]),
      .younger_bank (younger_bank[p]),
      .older_grant  (older_grant[p]),
      .younger_grant(younger_grant[p])
    );
  end

  // credits
  logic [1:0][3:0]  output_credit;
  logic [3:0]       reservation;
  logic [BANKS-1:0] mq_return;
  logic [1:0]       verdict_taken;

  for (genvar p = 0; p < 2; p++) begin : g_output_credit
    assign verdict_taken[p] = verdict_valid[p] && verdict_ready[p];

    p2pc_credit_counter #(
      .LIMIT     (OUTQ_DEPTH),
      .TAKE_MAX  (2),
      .GIVE_MAX  (1),
      .EARLY_GIVE(1'b0)
    ) u_output_credit (
      .clk     (clk),
      .rst     (rst),
      .take    ({older_grant[p], younger_grant[p]}),
      .give    (verdict_taken[p]),
      .at_least(output_credit[p])
    );
  end

  p2pc_credit_counter #(
    .LIMIT     (MQ_ENTRIES),
    .TAKE_MAX  (4),
    .GIVE_MAX  (BANKS),
    .EARLY_GIVE(1'b1)
  ) u_reservation (
    .clk     (clk),
    .rst     (rst),
    .take    ({older_grant, younger_grant}),
    .give    (mq_return),
    .at_least(reservation)
  );

  // I2 crossbar
  slot_t [BANKS-1:0] slot;
  logic  [BANKS-1:0] bank_hold;

  p2pc_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .older        (older),
    .older_bank   (older_bank),
    .younger      (younger),
    .younger_bank (younger_bank),
    .older_grant  (older_grant),
    .younger_grant(younger_grant),
    .output_credit(output_credit),
    .reservation  (reservation),
    .bank_hold    (bank_hold),
    .slot         (slot)
  );

  // fence state
  logic          epoch;
  logic          fence_active;
  logic          fence_load;
  logic          scan_done;
  logic          scan_started;
  logic          fence_done_q;
  logic [1:0][1:0] drained;
  logic          old_epoch_drained;

  assign old_epoch_drained = drained[0][!epoch] && drained[1][!epoch];

  // The bank scans start a cycle after the fence loads, so fence_done waits until scan_done has been
  // seen low once for this fence before it trusts scan_done high.
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 1'b0;
      fence_active <= 1'b0;
      fence_load <= 1'b0;
      scan_started <= 1'b0;
      fence_done_q <= 1'b0;
    end else begin
      fence_load <= fence_start_q;
      if (fence_start_q) begin
        epoch <= !epoch;
        fence_active <= 1'b1;
        scan_started <= 1'b0;
      end else if (fence_lift_q) begin
        fence_active <= 1'b0;
      end else if (fence_active && !scan_done) begin
        scan_started <= 1'b1;
      end
      fence_done_q <= fence_active && !fence_start_q && !fence_lift_q && scan_started && scan_done && old_epoch_drained;
    end
  end

  // banks and miss queue
  result_t [BANKS-1:0] result;
  logic                lookup_walk_valid;
  walk_request_t       lookup_walk;

  p2pc_lookup u_lookup (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .slot        (slot),
    .bank_hold   (bank_hold),
    .mq_return   (mq_return),
    .result      (result),
    .check_enable(check_enable_q),
    .epoch       (epoch),
    .fence_active(fence_active),
    .fence       (fence_q),
    .fence_start (fence_load),
    .scan_done   (scan_done),
    .walk_valid  (lookup_walk_valid),
    .walk        (lookup_walk),
    .fill_valid  (fill_valid_q),
    .fill        (fill_q)
  );

  // walk request register
  logic          walk_valid_q;
  walk_request_t walk_q;
  logic          walk_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid_q <= 1'b0;
    end else begin
      walk_valid_q <= lookup_walk_valid;
    end
  end

  p2pc_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (lookup_walk_valid),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_q <= lookup_walk;
  end

  assign walk_valid = walk_valid_q;
  assign walk_data = walk_q;
  assign fence_done = fence_done_q;

  // output side of each port
  events_t [1:0] events_q;
  logic    [1:0] stray;

  for (genvar p = 0; p < 2; p++) begin : g_output
    p2pc_output_queue #(
      .PORT(1'(p))
    ) u_output_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .result       (result),
      .verdict_valid(verdict_valid[p]),
      .verdict_ready(verdict_ready[p]),
      .verdict      (verdict[p]),
      .verdict_epoch(verdict_epoch[p])
    );

    p2pc_tag_table #(
      .PORT(1'(p))
    ) u_tag_table (
      .clk         (clk),
      .rst         (rst),
      .result      (result),
      .issue_valid (verdict_taken[p] && (verdict[p].decision == DEC_DIRECT)),
      .issue_tag   (verdict[p].tag),
      .issue_epoch (verdict_epoch[p]),
      .retire_valid(retire_valid[p]),
      .retire_tag  (retire_tag[p]),
      .drained     (drained[p]),
      .stray       (stray[p])
    );

    // event strobes at the verdict handshake
    always_ff @(posedge clk) begin
      if (rst || !verdict_taken[p]) begin
        events_q[p] <= '0;
      end else begin
        events_q[p].checked <= verdict[p].decision != DEC_BYPASS;
        events_q[p].direct <= verdict[p].decision == DEC_DIRECT;
        events_q[p].upstream <= verdict[p].decision != DEC_DIRECT;
        events_q[p].missed <= verdict[p].walked;
        events_q[p].fenced <= verdict[p].decision == DEC_FENCED;
      end
    end
  end

  assign events0 = events_q[0];
  assign events1 = events_q[1];
  assign stray_retire0 = stray[0];
  assign stray_retire1 = stray[1];

endmodule
