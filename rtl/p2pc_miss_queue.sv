// Miss queue of one slice, shared by all banks.
// An entry holds a header that missed or that found an older open entry of its (port, requester) chain, and
// replays it into its bank once every older entry of the chain has replayed ahead of it. A per-entry row of the
// age matrix names the older open entries of the same chain, so the order check at B3 is one row read. The queue
// also issues walk requests one a cycle, keeps the walker's fill responses until the bank's fill engine takes
// them, and cancels waiting fills of a fenced requester.
module p2pc_miss_queue
  import p2pc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // ordering compare at B2
  input  logic [BANKS-1:0]                    order_port,
  input  logic [BANKS-1:0][RID_W-1:0]         order_requester,
  output logic [BANKS-1:0][MQ_ENTRIES-1:0]    order_match,
  output logic [MQ_ENTRIES-1:0]               open_entries,

  // B3: order check of a replay, allocation and entry update
  input  logic [BANKS-1:0][MQ_W-1:0]          older_entry,
  output logic [BANKS-1:0]                    has_older,
  input  logic [BANKS-1:0]                    alloc_request,
  output logic [BANKS-1:0][MQ_ENTRIES-1:0]    alloc_onehot,
  input  logic [BANKS-1:0]                    update_valid,
  input  logic [BANKS-1:0][1:0]               update_action,
  input  logic [BANKS-1:0][MQ_W-1:0]          update_entry,

  // B4: entry write
  input  logic [BANKS-1:0]                    write_valid,
  input  logic [BANKS-1:0][MQ_ENTRIES-1:0]    write_onehot,
  input  logic [BANKS-1:0]                    write_walk,
  input  logic [BANKS-1:0][MQ_ENTRIES-1:0]    write_older,
  input  logic [BANKS-1:0]                    write_port,
  input  logic [BANKS-1:0][RID_W-1:0]         write_requester,
  input  logic [BANKS-1:0][TAG_W-1:0]         write_tag,
  input  logic [BANKS-1:0][PAGE_W-1:0]        write_start_page,
  input  logic [BANKS-1:0]                    write_crosses,
  input  logic [BANKS-1:0]                    write_write,
  input  logic [BANKS-1:0]                    write_wrap,
  input  logic [BANKS-1:0]                    write_checked,

  // replay choice and entry read at I2
  output logic [BANKS-1:0]                    replay_ready,
  output logic [BANKS-1:0][MQ_W-1:0]          replay_entry,
  output logic [BANKS-1:0][SET_W-1:0]         replay_set,
  input  logic [BANKS-1:0]                    replay_grant,
  input  logic [BANKS-1:0][MQ_W-1:0]          read_entry,
  output logic [BANKS-1:0]                    read_port,
  output logic [BANKS-1:0][RID_W-1:0]         read_requester,
  output logic [BANKS-1:0][TAG_W-1:0]         read_tag,
  output logic [BANKS-1:0][PAGE_W-1:0]        read_start_page,
  output logic [BANKS-1:0]                    read_crosses,
  output logic [BANKS-1:0]                    read_write,
  output logic [BANKS-1:0]                    read_wrap,
  output logic [BANKS-1:0]                    read_checked,
  output logic [BANKS-1:0]                    read_walked,
  output logic [BANKS-1:0][1:0]               read_mark,

  // fill responses and the banks' fill engines
  input  logic                                fill_valid,
  input  fill_t                               fill,
  input  logic [BANKS-1:0]                    engine_ready,
  output logic [BANKS-1:0]                    load_valid,
  output logic [MQ_W-1:0]                     load_entry,
  output range_entry_t                        load_range,
  output logic [SET_W-1:0]                    load_set,
  input  logic [BANKS-1:0]                    fill_done,
  input  logic [BANKS-1:0][MQ_W-1:0]          fill_done_entry,
  input  logic [BANKS-1:0]                    fill_cancel,
  input  logic [BANKS-1:0][MQ_W-1:0]          fill_cancel_entry,
  input  logic                                cancel_soon,
  input  logic                                cancel_start,
  input  logic [RID_W-1:0]                    cancel_requester,

  // walker
  output logic                                walk_valid,
  output walk_request_t                       walk
);

  localparam int N = MQ_ENTRIES;

  // update actions from B3
  localparam logic [1:0] ACTION_FREE    = 2'd0;
  localparam logic [1:0] ACTION_WALK    = 2'd1;
  localparam logic [1:0] ACTION_REQUEUE = 2'd2;

  // marks left by a walk response
  localparam logic [1:0] MARK_NONE      = 2'd0;
  localparam logic [1:0] MARK_NO_RANGE  = 2'd1;
  localparam logic [1:0] MARK_NO_PERMIT = 2'd2;

  typedef enum logic [2:0] {
    STATE_READY     = 3'd0,
    STATE_WALK_SEND = 3'd1,
    STATE_WALK_WAIT = 3'd2,
    STATE_FILL_WAIT = 3'd3,
    STATE_FILL_BUSY = 3'd4
  } entry_state_t;

  // entry control
  logic [N-1:0]             busy;
  logic [N-1:0]             open;
  logic [N-1:0]             inflight;
  logic [N-1:0]             walked;
  entry_state_t             state [N];
  logic [1:0]               mark [N];
  logic [BANKS-1:0]         owner [N];
  logic [N-1:0]             older [N];

  // entry payload, behind clock gates
  typedef struct packed {
    logic              port;
    logic [RID_W-1:0]  requester;
    logic [TAG_W-1:0]  tag;
    logic [PAGE_W-1:0] start_page;
    logic              crosses;
    logic              write;
    logic              wrap;
    logic              checked;
  } entry_header_t;

  typedef struct packed {
    logic [PAGE_W-1:0] base_page;
    logic [PAGE_W-1:0] limit_page;
    logic [2:0]        peer;
    logic              read_permit;
    logic              write_permit;
  } entry_fill_t;

  entry_header_t            header [N];
  entry_fill_t              response [N];

  // ordering compare
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < N; i++) begin
        order_match[b][i] = open[i]
                          && header[i].port == order_port[b]
                          && header[i].requester == order_requester[b];
      end
    end
  end

  assign open_entries = open;

  // order check of a replay
  // Entry numbers 12 to 15 select nothing, so an idle bank's held entry number never reads past the
  // arrays.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_older[b] = 1'b0;
      for (int i = 0; i < N; i++) begin
        if (older_entry[b] == MQ_W'(i)) begin
          has_older[b] = has_older[b] | (|older[i]);
        end
      end
    end
  end

  // allocation: bank b takes the k-th free entry, k = requests of the lower banks
  // Ranks come from a count of the free entries below each one, not a chain of priority encoders, to keep
  // the path short next to the B3 decision.
  logic [N-1:0] free_rank [BANKS];

  always_comb begin
    logic [BANK_W:0] below;
    for (int k = 0; k < BANKS; k++) begin
      free_rank[k] = '0;
    end
    for (int i = 0; i < N; i++) begin
      below = '0;
      for (int j = 0; j < i; j++) begin
        if (!busy[j] && below != (BANK_W + 1)'(BANKS)) begin
          below = below + 1'b1;
        end
      end
      for (int k = 0; k < BANKS; k++) begin
        free_rank[k][i] = !busy[i] && below == (BANK_W + 1)'(k);
      end
    end
  end

  always_comb begin
    logic [BANK_W-1:0] rank;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      alloc_onehot[b] = '0;
      if (alloc_request[b]) begin
        alloc_onehot[b] = free_rank[rank];
        rank = rank + 1'b1;
      end
    end
  end

  // entries freed, written and updated this cycle
  logic [N-1:0] free_now;
  logic [N-1:0] walk_now;
  logic [N-1:0] requeue_now;
  logic [N-1:0] alloc_now;
  logic [N-1:0] write_now;
  logic [N-1:0] grant_now;
  logic [N-1:0] fill_done_now;
  logic [N-1:0] engine_cancel_now;

  always_comb begin
    free_now = '0;
    walk_now = '0;
    requeue_now = '0;
    alloc_now = '0;
    grant_now = '0;
    fill_done_now = '0;
    engine_cancel_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (update_valid[b] && update_action[b] == ACTION_FREE) begin
        free_now[update_entry[b]] = 1'b1;
      end
      if (update_valid[b] && update_action[b] == ACTION_WALK) begin
        walk_now[update_entry[b]] = 1'b1;
      end
      if (update_valid[b] && update_action[b] == ACTION_REQUEUE) begin
        requeue_now[update_entry[b]] = 1'b1;
      end
      alloc_now = alloc_now | alloc_onehot[b];
      if (replay_grant[b]) begin
        grant_now[replay_entry[b]] = 1'b1;
      end
      if (fill_done[b]) begin
        fill_done_now[fill_done_entry[b]] = 1'b1;
      end
      if (fill_cancel[b]) begin
        engine_cancel_now[fill_cancel_entry[b]] = 1'b1;
      end
    end
  end

  // B4 writes, selected by one-hot entry so the payload multiplexers are AND-OR
  logic [BANKS-1:0]  write_select [N];
  logic              write_walk_of [N];
  logic [N-1:0]      write_older_of [N];
  entry_header_t     write_header_of [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      write_walk_of[i] = 1'b0;
      write_older_of[i] = '0;
      write_header_of[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        write_select[i][b] = write_valid[b] && write_onehot[b][i];
        if (write_select[i][b]) begin
          write_walk_of[i] = write_walk_of[i] | write_walk[b];
          write_older_of[i] = write_older_of[i] | write_older[b];
          write_header_of[i].port = write_header_of[i].port | write_port[b];
          write_header_of[i].requester = write_header_of[i].requester | write_requester[b];
          write_header_of[i].tag = write_header_of[i].tag | write_tag[b];
          write_header_of[i].start_page = write_header_of[i].start_page | write_start_page[b];
          write_header_of[i].crosses = write_header_of[i].crosses | write_crosses[b];
          write_header_of[i].write = write_header_of[i].write | write_write[b];
          write_header_of[i].wrap = write_header_of[i].wrap | write_wrap[b];
          write_header_of[i].checked = write_header_of[i].checked | write_checked[b];
        end
      end
      write_now[i] = |write_select[i];
    end
  end

  // replay choice: ready, not in flight, and every older entry of the chain already in flight
  logic [N-1:0] replay_candidate;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      replay_candidate[i] = open[i]
                          && state[i] == STATE_READY
                          && !inflight[i]
                          && !(|(older[i] & ~inflight));
    end
  end

  // the set goes with the choice, so the held cycle drives the SRAM address from a register
  logic [SET_W-1:0] entry_set [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_set[i] = set_of(header[i].start_page, header[i].requester);
    end
  end

  always_comb begin
    logic [N-1:0] bank_candidate;
    logic [N-1:0] first;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < N; i++) begin
        bank_candidate[i] = replay_candidate[i] && owner[i][b];
      end
      first = bank_candidate & ~(bank_candidate - 1'b1);
      replay_ready[b] = |bank_candidate;
      replay_entry[b] = '0;
      replay_set[b] = '0;
      for (int i = 0; i < N; i++) begin
        if (first[i]) begin
          replay_entry[b] = replay_entry[b] | MQ_W'(i);
          replay_set[b] = replay_set[b] | entry_set[i];
        end
      end
    end
  end

  // entry read for the replay in I2
  always_comb begin
    entry_header_t read_header;
    for (int b = 0; b < BANKS; b++) begin
      read_header = '0;
      read_walked[b] = 1'b0;
      read_mark[b] = '0;
      for (int i = 0; i < N; i++) begin
        if (read_entry[b] == MQ_W'(i)) begin
          read_header = read_header | header[i];
          read_walked[b] = read_walked[b] | walked[i];
          read_mark[b] = read_mark[b] | mark[i];
        end
      end
      read_port[b] = read_header.port;
      read_requester[b] = read_header.requester;
      read_tag[b] = read_header.tag;
      read_start_page[b] = read_header.start_page;
      read_crosses[b] = read_header.crosses;
      read_write[b] = read_header.write;
      read_wrap[b] = read_header.wrap;
      read_checked[b] = read_header.checked;
    end
  end

  // walk issue, one a cycle
  logic              walk_pick_valid;
  logic [N-1:0]      walk_waiting;
  logic [N-1:0]      walk_sent_now;
  walk_request_t     walk_next;

  // With no entry waiting, the walk of a B4 write leaves in the same cycle, straight from the bank's fields.
  logic [BANKS-1:0]  walk_write;
  logic [BANKS-1:0]  walk_direct;
  logic [N-1:0]      walk_direct_entry;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      walk_waiting[i] = open[i] && state[i] == STATE_WALK_SEND;
    end
    walk_sent_now = walk_waiting & ~(walk_waiting - 1'b1);
    walk_write = write_valid & write_walk;
    walk_direct = walk_waiting == '0 ? walk_write & ~(walk_write - 1'b1) : '0;
    walk_pick_valid = walk_waiting != '0 || walk_write != '0;
    walk_next = '0;
    walk_direct_entry = '0;
    for (int i = 0; i < N; i++) begin
      if (walk_sent_now[i]) begin
        walk_next.entry = walk_next.entry | MQ_W'(i);
        walk_next.requester = walk_next.requester | header[i].requester;
        walk_next.start_page = walk_next.start_page | header[i].start_page;
        walk_next.end_page[0] = walk_next.end_page[0] | header[i].crosses;
        walk_next.write = walk_next.write | header[i].write;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (walk_direct[b]) begin
        walk_direct_entry = walk_direct_entry | write_onehot[b];
        walk_next.requester = walk_next.requester | write_requester[b];
        walk_next.start_page = walk_next.start_page | write_start_page[b];
        walk_next.end_page[0] = walk_next.end_page[0] | write_crosses[b];
        walk_next.write = walk_next.write | write_write[b];
      end
    end
    for (int i = 0; i < N; i++) begin
      if (walk_direct_entry[i]) begin
        walk_next.entry = walk_next.entry | MQ_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= walk_pick_valid;
    end
  end

  // The end page is the start page plus the carry kept in the entry, added behind the register.
  logic [PAGE_W-1:0] walk_start_page;
  logic              walk_crosses;

  always_ff @(posedge clk) begin
    if (walk_pick_valid) begin
      walk.entry <= walk_next.entry;
      walk.requester <= walk_next.requester;
      walk_start_page <= walk_next.start_page;
      walk_crosses <= walk_next.end_page[0];
      walk.write <= walk_next.write;
    end
  end

  assign walk.start_page = walk_start_page;

  p2pc_page_increment u_end_page (
    .page     (walk_start_page),
    .increment(walk_crosses),
    .sum      (walk.end_page)
  );

  // fill responses
  logic [N-1:0] fill_granted_now;
  logic [N-1:0] fill_mark_now;
  logic [N-1:0] fill_stale_now;
  logic         fill_fenced;

  assign fill_fenced = cancel_start && fill.range.requester == cancel_requester;

  always_comb begin
    fill_granted_now = '0;
    fill_mark_now = '0;
    fill_stale_now = '0;
    if (fill_valid) begin
      case (fill.result)
        FILL_GRANTED: begin
          if (fill_fenced) begin
            fill_stale_now[fill.entry] = 1'b1;
          end else begin
            fill_granted_now[fill.entry] = 1'b1;
          end
        end
        FILL_NO_RANGE,
        FILL_NO_PERMIT: begin
          fill_mark_now[fill.entry] = 1'b1;
        end
        default: begin
          fill_stale_now[fill.entry] = 1'b1;
        end
      endcase
    end
  end

  // cancellation of waiting fills at the start of a fence
  logic [N-1:0] fill_cancel_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fill_cancel_now[i] = cancel_start
                         && state[i] == STATE_FILL_WAIT
                         && header[i].requester == cancel_requester;
    end
  end

  // fill engine load, one bank a cycle
  // The choice is registered and the bank takes the entry's fill a cycle later. No choice is made in the
  // cycle before a fence begins or in that cycle, so a fill that the fence cancels never reaches an engine.
  logic [N-1:0]      load_candidate;
  logic [N-1:0]      load_now;
  logic [N-1:0]      load_chosen;
  logic [BANKS-1:0]  load_bank;
  entry_fill_t       load_response;
  logic [RID_W-1:0]  load_requester;

  // A granted fill whose bank engine is idle goes straight into it, in a cycle in which no chosen load
  // lands. Otherwise it waits in its entry for the choice below.
  logic [N-1:0]      fill_entry_onehot;
  logic [BANKS-1:0]  fill_bank;
  logic              direct_load;
  logic [BANKS-1:0]  direct_bank;

  always_comb begin
    fill_entry_onehot = '0;
    fill_entry_onehot[fill.entry] = 1'b1;
    fill_bank = '0;
    for (int i = 0; i < N; i++) begin
      if (fill_entry_onehot[i]) begin
        fill_bank = fill_bank | owner[i];
      end
    end
    direct_load = fill_valid
               && fill.result == FILL_GRANTED
               && |(fill_bank & engine_ready)
               && load_bank == '0
               && !cancel_soon
               && !cancel_start;
    direct_bank = direct_load ? fill_bank : '0;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      load_candidate[i] = state[i] == STATE_FILL_WAIT
                        && |(owner[i] & engine_ready & ~load_bank & ~direct_bank)
                        && !cancel_soon
                        && !cancel_start;
    end
    load_now = load_candidate & ~(load_candidate - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_chosen <= '0;
      load_bank <= '0;
    end else begin
      load_chosen <= load_now;
      load_bank <= '0;
      for (int i = 0; i < N; i++) begin
        if (load_now[i]) begin
          load_bank <= owner[i];
        end
      end
    end
  end

  logic [N-1:0] load_select;

  always_comb begin
    load_select = direct_load ? fill_entry_onehot : load_chosen;
    load_entry = '0;
    load_response = '0;
    load_requester = '0;
    load_set = '0;
    for (int i = 0; i < N; i++) begin
      if (load_select[i]) begin
        load_entry = load_entry | MQ_W'(i);
        load_response = load_response | response[i];
        load_requester = load_requester | header[i].requester;
        load_set = load_set | entry_set[i];
      end
    end
    if (direct_load) begin
      load_response.base_page = fill.range.base_page;
      load_response.limit_page = fill.range.limit_page;
      load_response.peer = fill.range.peer;
      load_response.read_permit = fill.range.read_permit;
      load_response.write_permit = fill.range.write_permit;
    end
  end

  assign load_valid = load_bank | direct_bank;

  always_comb begin
    load_range = '0;
    load_range.valid = 1'b1;
    load_range.requester = load_requester;
    load_range.base_page = load_response.base_page;
    load_range.limit_page = load_response.limit_page;
    load_range.peer = load_response.peer;
    load_range.read_permit = load_response.read_permit;
    load_range.write_permit = load_response.write_permit;
  end

  // entry control state
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst) begin
        busy[i] <= 1'b0;
        open[i] <= 1'b0;
        inflight[i] <= 1'b0;
        walked[i] <= 1'b0;
        state[i] <= STATE_READY;
        mark[i] <= MARK_NONE;
        owner[i] <= '0;
        older[i] <= '0;
      end else begin
        // column clear of freed entries
        older[i] <= older[i] & ~free_now;

        if (alloc_now[i]) begin
          busy[i] <= 1'b1;
        end

        if (write_now[i]) begin
          open[i] <= 1'b1;
          inflight[i] <= 1'b0;
          walked[i] <= write_walk_of[i];
          if (walk_direct_entry[i]) begin
            state[i] <= STATE_WALK_WAIT;
          end else begin
            state[i] <= write_walk_of[i] ? STATE_WALK_SEND : STATE_READY;
          end
          mark[i] <= MARK_NONE;
          owner[i] <= write_select[i];
          older[i] <= write_older_of[i] & ~free_now;
        end

        if (grant_now[i]) begin
          inflight[i] <= 1'b1;
        end

        if (requeue_now[i]) begin
          inflight[i] <= 1'b0;
        end

        if (walk_now[i]) begin
          inflight[i] <= 1'b0;
          walked[i] <= 1'b1;
          mark[i] <= MARK_NONE;
          state[i] <= STATE_WALK_SEND;
        end

        if (walk_sent_now[i]) begin
          state[i] <= STATE_WALK_WAIT;
        end

        if (fill_granted_now[i]) begin
          state[i] <= direct_load ? STATE_FILL_BUSY : STATE_FILL_WAIT;
        end

        if (fill_mark_now[i]) begin
          state[i] <= STATE_READY;
          mark[i] <= fill.result == FILL_NO_PERMIT ? MARK_NO_PERMIT : MARK_NO_RANGE;
        end

        if (fill_stale_now[i] || fill_cancel_now[i] || engine_cancel_now[i] || fill_done_now[i]) begin
          state[i] <= STATE_READY;
        end

        if (load_now[i]) begin
          state[i] <= STATE_FILL_BUSY;
        end

        if (free_now[i]) begin
          busy[i] <= 1'b0;
          open[i] <= 1'b0;
          inflight[i] <= 1'b0;
          walked[i] <= 1'b0;
          state[i] <= STATE_READY;
          mark[i] <= MARK_NONE;
          older[i] <= '0;
        end
      end
    end
  end

  // entry payload
  for (genvar i = 0; i < N; i++) begin : g_payload
    logic          header_clk;
    logic          fill_clk;
    entry_header_t header_q;
    entry_fill_t   response_q;

    p2pc_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (write_now[i]),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= write_header_of[i];
    end

    assign header[i] = header_q;

    p2pc_clock_gate u_fill_gate (
      .clk        (clk),
      .enable     (fill_granted_now[i] && !direct_load),
      .test_enable(scan_en),
      .gated_clk  (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      response_q.base_page <= fill.range.base_page;
      response_q.limit_page <= fill.range.limit_page;
      response_q.peer <= fill.range.peer;
      response_q.read_permit <= fill.range.read_permit;
      response_q.write_permit <= fill.range.write_permit;
    end

    assign response[i] = response_q;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < N; i++) begin
        if (fill_valid && fill.entry == MQ_W'(i)) begin
          fill_expected: assert (open[i] && state[i] == STATE_WALK_WAIT);
        end
        if (write_now[i]) begin
          write_allocated: assert (busy[i] && !open[i]);
        end
        if (fill_done_now[i] || engine_cancel_now[i]) begin
          engine_held_entry: assert (state[i] == STATE_FILL_BUSY);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_request[b]) begin
          no_overflow: assert (alloc_onehot[b] != '0);
        end
        if (update_valid[b]) begin
          update_replaying: assert (open[update_entry[b]] && inflight[update_entry[b]]);
        end
      end
      free_alloc_apart: assert ((free_now & alloc_now) == '0);
    end
  end

endmodule
