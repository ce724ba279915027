// Bank pipelines and miss queue of one slice.
// Every bank runs B0 to B4 on its own slot and shares the miss queue, which orders each (port, requester) chain
// across replays and walks. The slice's fence, epoch and enable are used one cycle after they change, so the
// fence override, the epoch stamp and the ordering compare of a header all see one and the same fence state.
module p2pc_lookup
  import p2pc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // I2: one slot a bank, driven by the lane arbiters before the edge that ends I2
  input  slot_t   [BANKS-1:0]   slot,
  output logic    [BANKS-1:0]   bank_hold,
  output logic    [BANKS-1:0]   mq_return,

  // B3 verdicts, registered
  output result_t [BANKS-1:0]   result,

  // slice state
  input  logic                  check_enable,
  input  logic                  epoch,
  input  logic                  fence_active,
  input  fence_t                fence,
  input  logic                  fence_start,
  output logic                  scan_done,

  // walker
  output logic                  walk_valid,
  output walk_request_t         walk,
  input  logic                  fill_valid,
  input  fill_t                 fill
);

  // fence state as seen by B3
  logic fence_begin;
  logic epoch_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_begin <= 1'b0;
      epoch_stamp <= 1'b0;
    end else begin
      fence_begin <= fence_start;
      epoch_stamp <= epoch;
    end
  end

  // scan completion: low from fence_start until every bank has scanned and drained
  logic [BANKS-1:0] scan_busy;
  logic             scan_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_running <= 1'b0;
      scan_done <= 1'b0;
    end else if (fence_start || fence_begin) begin
      scan_running <= 1'b1;
      scan_done <= 1'b0;
    end else if (scan_running && scan_busy == '0) begin
      scan_running <= 1'b0;
      scan_done <= 1'b1;
    end
  end

  // bank to queue
  logic [BANKS-1:0]                 order_port;
  logic [BANKS-1:0][RID_W-1:0]      order_requester;
  logic [BANKS-1:0][MQ_ENTRIES-1:0] order_match;
  logic [MQ_ENTRIES-1:0]            open_entries;
  logic [BANKS-1:0][MQ_W-1:0]       older_entry;
  logic [BANKS-1:0]                 has_older;
  logic [BANKS-1:0]                 alloc_request;
  logic [BANKS-1:0][MQ_ENTRIES-1:0] alloc_onehot;
  logic [BANKS-1:0]                 update_valid;
  logic [BANKS-1:0][1:0]            update_action;
  logic [BANKS-1:0][MQ_W-1:0]       update_entry;
  logic [BANKS-1:0]                 write_valid;
  logic [BANKS-1:0][MQ_ENTRIES-1:0] write_onehot;
  logic [BANKS-1:0]                 write_walk;
  logic [BANKS-1:0][MQ_ENTRIES-1:0] write_older;
  logic [BANKS-1:0]                 write_port;
  logic [BANKS-1:0][RID_W-1:0]      write_requester;
  logic [BANKS-1:0][TAG_W-1:0]      write_tag;
  logic [BANKS-1:0][PAGE_W-1:0]     write_start_page;
  logic [BANKS-1:0]                 write_crosses;
  logic [BANKS-1:0]                 write_write;
  logic [BANKS-1:0]                 write_wrap;
  logic [BANKS-1:0]                 write_checked;
  logic [BANKS-1:0]                 replay_ready;
  logic [BANKS-1:0][MQ_W-1:0]       replay_entry;
  logic [BANKS-1:0][SET_W-1:0]      replay_set;
  logic [BANKS-1:0]                 replay_grant;
  logic [BANKS-1:0][MQ_W-1:0]       read_entry;
  logic [BANKS-1:0]                 read_port;
  logic [BANKS-1:0][RID_W-1:0]      read_requester;
  logic [BANKS-1:0][TAG_W-1:0]      read_tag;
  logic [BANKS-1:0][PAGE_W-1:0]     read_start_page;
  logic [BANKS-1:0]                 read_crosses;
  logic [BANKS-1:0]                 read_write;
  logic [BANKS-1:0]                 read_wrap;
  logic [BANKS-1:0]                 read_checked;
  logic [BANKS-1:0]                 read_walked;
  logic [BANKS-1:0][1:0]            read_mark;
  logic [BANKS-1:0]                 engine_ready;
  logic [BANKS-1:0]                 load_valid;
  logic [MQ_W-1:0]                  load_entry;
  range_entry_t                     load_range;
  logic [SET_W-1:0]                 load_set;
  logic [BANKS-1:0]                 fill_done;
  logic [BANKS-1:0][MQ_W-1:0]       fill_done_entry;
  logic [BANKS-1:0]                 fill_cancel;
  logic [BANKS-1:0][MQ_W-1:0]       fill_cancel_entry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    p2pc_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .slot             (slot[b]),
      .bank_hold        (bank_hold[b]),
      .mq_return        (mq_return[b]),
      .result           (result[b]),
      .check_enable     (check_enable),
      .epoch_stamp      (epoch_stamp),
      .fence_active     (fence_active),
      .fence            (fence),
      .fence_begin      (fence_begin),
      .scan_busy        (scan_busy[b]),
      .order_port       (order_port[b]),
      .order_requester  (order_requester[b]),
      .order_match      (order_match[b]),
      .open_entries     (open_entries),
      .older_entry      (older_entry[b]),
      .has_older        (has_older[b]),
      .alloc_request    (alloc_request[b]),
      .alloc_onehot     (alloc_onehot[b]),
      .update_valid     (update_valid[b]),
      .update_action    (update_action[b]),
      .update_entry     (update_entry[b]),
      .write_valid      (write_valid[b]),
      .write_onehot     (write_onehot[b]),
      .write_walk       (write_walk[b]),
      .write_older      (write_older[b]),
      .write_port       (write_port[b]),
      .write_requester  (write_requester[b]),
      .write_tag        (write_tag[b]),
      .write_start_page (write_start_page[b]),
      .write_crosses    (write_crosses[b]),
      .write_write      (write_write[b]),
      .write_wrap       (write_wrap[b]),
      .write_checked    (write_checked[b]),
      .replay_ready     (replay_ready[b]),
      .replay_entry     (replay_entry[b]),
      .replay_set       (replay_set[b]),
      .replay_grant     (replay_grant[b]),
      .read_entry       (read_entry[b]),
      .read_port        (read_port[b]),
      .read_requester   (read_requester[b]),
      .read_tag         (read_tag[b]),
      .read_start_page  (read_start_page[b]),
      .read_crosses     (read_crosses[b]),
      .read_write       (read_write[b]),
      .read_wrap        (read_wrap[b]),
      .read_checked     (read_checked[b]),
      .read_walked      (read_walked[b]),
      .read_mark        (read_mark[b]),
      .engine_ready     (engine_ready[b]),
      .load_valid       (load_valid[b]),
      .load_entry       (load_entry),
      .load_range       (load_range),
      .load_set         (load_set),
      .fill_done        (fill_done[b]),
      .fill_done_entry  (fill_done_entry[b]),
      .fill_cancel      (fill_cancel[b]),
      .fill_cancel_entry(fill_cancel_entry[b])
    );
  end

  p2pc_miss_queue u_miss_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .order_port       (order_port),
    .order_requester  (order_requester),
    .order_match      (order_match),
    .open_entries     (open_entries),
    .older_entry      (older_entry),
    .has_older        (has_older),
    .alloc_request    (alloc_request),
    .alloc_onehot     (alloc_onehot),
    .update_valid     (update_valid),
    .update_action    (update_action),
    .update_entry     (update_entry),
    .write_valid      (write_valid),
    .write_onehot     (write_onehot),
    .write_walk       (write_walk),
    .write_older      (write_older),
    .write_port       (write_port),
    .write_requester  (write_requester),
    .write_tag        (write_tag),
    .write_start_page (write_start_page),
    .write_crosses    (write_crosses),
    .write_write      (write_write),
    .write_wrap       (write_wrap),
    .write_checked    (write_checked),
    .replay_ready     (replay_ready),
    .replay_entry     (replay_entry),
    .replay_set       (replay_set),
    .replay_grant     (replay_grant),
    .read_entry       (read_entry),
    .read_port        (read_port),
    .read_requester   (read_requester),
    .read_tag         (read_tag),
    .read_start_page  (read_start_page),
    .read_crosses     (read_crosses),
    .read_write       (read_write),
    .read_wrap        (read_wrap),
    .read_checked     (read_checked),
    .read_walked      (read_walked),
    .read_mark        (read_mark),
    .fill_valid       (fill_valid),
    .fill             (fill),
    .engine_ready     (engine_ready),
    .load_valid       (load_valid),
    .load_entry       (load_entry),
    .load_range       (load_range),
    .load_set         (load_set),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .fill_cancel      (fill_cancel),
    .fill_cancel_entry(fill_cancel_entry),
    .cancel_soon      (fence_start),
    .cancel_start     (fence_begin),
    .cancel_requester (fence.requester),
    .walk_valid       (walk_valid),
    .walk             (walk)
  );

endmodule
