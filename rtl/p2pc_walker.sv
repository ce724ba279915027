// Walker of the four slices. Walk requests wait in one queue per slice and are taken round-robin
// into the probe of both requester index tables. The index entry gives the range list, which is
// read one row group (eight ranges) a cycle and compared in a stage of its own; the first covering
// range in list order answers the walk on the fill bus. Register table commands take the SRAM
// ports ahead of walks, and a walk of the fenced requester that read the tables before its fence
// started answers stale.
module p2pc_walker
  import p2pc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // walk requests from the slices
  input  logic          [SLICES-1:0]  walk_valid,
  input  walk_request_t [SLICES-1:0]  walk,

  // fill bus, one response a cycle
  output logic          [SLICES-1:0]  fill_valid,
  output fill_t                       fill,

  // standing fence
  input  logic                        fence_active,
  input  logic [RID_W-1:0]            fence_requester,

  // table commands
  input  logic                        table_start,
  input  logic                        table_range,
  input  logic                        table_write,
  input  logic [11:0]                 table_select,
  input  logic [RANGE_W-1:0]          table_write_data,
  output logic                        table_done,
  output logic [RANGE_W-1:0]          table_read_data
);

  localparam int SLICE_W = $clog2(SLICES);
  localparam int LIST_DEPTH = 4;
  localparam int RANGE_MACROS = 4;
  localparam int ROW_RANGES = 8;

  // A walk never wraps, so its end page is the start page or the next one and one bit holds it.
  typedef struct packed {
    logic              write;
    logic              next_page;
    logic [PAGE_W-1:0] start_page;
    logic [RID_W-1:0]  requester;
    logic [MQ_W-1:0]   entry;
  } queued_walk_t;

  typedef struct packed {
    logic [SLICE_W-1:0] slice;
    queued_walk_t       request;
  } walk_origin_t;

  typedef struct packed {
    walk_origin_t origin;
    logic         found;
    logic [10:0]  first_range;
    logic [2:0]   last_position;
    logic [1:0]   extra_groups;
  } range_list_t;

  typedef struct packed {
    walk_origin_t origin;
    logic         found;
    logic [2:0]   lower;
    logic [2:0]   upper;
    logic         last;
  } group_read_t;

  // Table commands come from the register block, which is not beside the walker, so the start and
  // the kind of command are registered here first. Select and data stay steady until table_done.
  logic table_pending;
  logic pending_range;
  logic pending_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      pending_range <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      table_pending <= table_start;
      pending_range <= table_range;
      pending_write <= table_write;
    end
  end

  // request queues
  queued_walk_t [SLICES-1:0] head;
  logic         [SLICES-1:0] head_valid;
  logic         [SLICES-1:0] pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    queued_walk_t incoming;

    assign incoming.write = walk[s].write;
    assign incoming.next_page = walk[s].end_page[0] ^ walk[s].start_page[0];
    assign incoming.start_page = walk[s].start_page;
    assign incoming.requester = walk[s].requester;
    assign incoming.entry = walk[s].entry;

    // A walk request lands in its queue before the round-robin sees it, because the transport stages
    // of the far slices leave too little of the cycle for the choice and the probe multiplexer.
    p2pc_walk_queue #(
      .WIDTH ($bits(queued_walk_t)),
      .DEPTH (MQ_ENTRIES),
      .BYPASS(1'b0)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (walk_valid[s]),
      .push_data (incoming),
      .pop       (pop[s]),
      .head_valid(head_valid[s]),
      .head_data (head[s])
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst && walk_valid[s]) begin
        assert (walk[s].end_page == walk[s].start_page + PAGE_W'(incoming.next_page))
        else $error("walk request of slice %0d spans more than two pages", s);
      end
    end
`endif
  end

  // round-robin over the queue heads, from a one-hot turn so the grant is two gates deep
  logic [SLICES-1:0]  turn;
  logic               grant_valid;
  logic [SLICE_W-1:0] grant;
  logic [SLICES-1:0]  grant_hot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic ahead_empty;
      grant_hot[s] = 1'b0;
      for (int d = 0; d < SLICES; d++) begin
        ahead_empty = 1'b1;
        for (int j = 1; j <= d; j++) begin
          ahead_empty = ahead_empty && !head_valid[(s + SLICES - j) % SLICES];
        end
        grant_hot[s] = grant_hot[s] || (turn[(s + SLICES - d) % SLICES] && ahead_empty);
      end
      grant_hot[s] = grant_hot[s] && head_valid[s];
    end
    grant_valid = |head_valid;
    grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant_hot[s]) begin
        grant = grant | SLICE_W'(s);
      end
    end
  end

  // probe register
  logic         probe_valid;
  logic         probe_issue;
  logic         probe_load;
  walk_origin_t probe;
  walk_origin_t probe_next;

  assign probe_load = grant_valid && (!probe_valid || probe_issue);
  assign probe_next.slice = grant;

  always_comb begin
    probe_next.request = '0;
    for (int k = 0; k < SLICES; k++) begin
      probe_next.request = probe_next.request | (head[k] & {$bits(queued_walk_t){grant_hot[k]}});
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign pop[s] = probe_load && grant_hot[s];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      turn <= SLICES'(1);
    end else begin
      probe_valid <= probe_load || (probe_valid && !probe_issue);
      if (probe_load) begin
        turn <= {grant_hot[SLICES-2:0], grant_hot[SLICES-1]};
      end
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(walk_origin_t))
  ) u_probe (
    .clk    (clk),
    .enable (probe_load),
    .scan_en(scan_en),
    .d      (probe_next),
    .q      (probe)
  );

  // Probes stop while the lists in flight could overrun the list queue.
  logic                        index_command;
  logic                        list_done;
  logic [$clog2(LIST_DEPTH):0] list_used;

  assign index_command = table_pending && !pending_range;
  assign probe_issue = probe_valid && !index_command && list_used < ($clog2(LIST_DEPTH) + 1)'(LIST_DEPTH);

  // A list that is done frees its place a cycle late, which only holds a probe back, because the
  // done decision comes late in the index compare.
  logic list_done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_used <= '0;
      list_done_seen <= 1'b0;
    end else begin
      list_used <= list_used + ($clog2(LIST_DEPTH) + 1)'(probe_issue) - ($clog2(LIST_DEPTH) + 1)'(list_done_seen);
      list_done_seen <= list_done;
    end
  end

  // index tables
  logic [1:0]             index_enable;
  logic [1:0]             index_write;
  logic [10:0]            index_address [2];
  logic [INDEX_W-1:0]     index_read [2];

  assign index_address[0] = index_command ? table_select[10:0] : index_hash0(probe.request.requester);
  assign index_address[1] = index_command ? table_select[10:0] : index_hash1(probe.request.requester);

  for (genvar t = 0; t < 2; t++) begin : g_index
    assign index_enable[t] = probe_issue || (index_command && table_select[11] == t[0]);
    assign index_write[t] = index_command && pending_write && table_select[11] == t[0];

    p2pc_sram_2048x39 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .clock_enable(index_enable[t]),
      .enable      (index_enable[t]),
      .write       (index_write[t]),
      .address     (index_address[t]),
      .write_data  (table_write_data[INDEX_W-1:0]),
      .read_data   (index_read[t])
    );
  end

  // index read register
  logic                 lookup_valid;
  walk_origin_t         lookup;
  logic                 command_wait;
  logic                 index_capture;
  logic [2*INDEX_W-1:0] index_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= probe_issue;
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(walk_origin_t))
  ) u_lookup (
    .clk    (clk),
    .enable (probe_issue),
    .scan_en(scan_en),
    .d      (probe),
    .q      (lookup)
  );

  assign index_capture = lookup_valid || (command_wait && !pending_range);

  p2pc_load_register #(
    .WIDTH(2 * INDEX_W)
  ) u_index_held (
    .clk    (clk),
    .enable (index_capture),
    .scan_en(scan_en),
    .d      ({index_read[1], index_read[0]}),
    .q      (index_held)
  );

  // index compare
  logic         list_valid_in;
  walk_origin_t listed;
  index_entry_t index_entry [2];
  logic [1:0]   index_match;
  logic [10:0]  first_range;
  logic [3:0]   count_minus_one;
  logic [4:0]   list_span;
  range_list_t  list_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid_in <= 1'b0;
    end else begin
      list_valid_in <= lookup_valid;
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(walk_origin_t))
  ) u_listed (
    .clk    (clk),
    .enable (lookup_valid),
    .scan_en(scan_en),
    .d      (lookup),
    .q      (listed)
  );

  assign index_entry[0] = index_held[INDEX_W-1:0];
  assign index_entry[1] = index_held[2*INDEX_W-1:INDEX_W];

  for (genvar t = 0; t < 2; t++) begin : g_index_match
    assign index_match[t] = index_entry[t].valid && index_entry[t].requester == listed.request.requester;
  end

  assign first_range = index_match[0] ? index_entry[0].first_range : index_entry[1].first_range;
  assign count_minus_one = index_match[0] ? index_entry[0].count_minus_one : index_entry[1].count_minus_one;
  assign list_span = {2'b00, first_range[2:0]} + {1'b0, count_minus_one};

  assign list_in.origin = listed;
  assign list_in.found = |index_match;
  assign list_in.first_range = first_range;
  assign list_in.last_position = list_span[2:0];
  assign list_in.extra_groups = list_span[4:3];

  // list queue
  // A list that finds the queue empty and the range port free reads its first row group straight from
  // the index compare, and only its further groups wait in the queue.
  logic        range_command;
  logic        range_write_cycle;
  logic        range_busy;
  logic        direct_issue;
  logic        list_push;
  range_list_t list_rest;
  logic        list_valid;
  logic        list_pop;
  range_list_t list_head;

  assign range_command = table_pending && pending_range;
  assign range_busy = range_command || range_write_cycle;
  assign direct_issue = list_valid_in && !list_valid && !range_busy;
  assign list_push = list_valid_in && !(direct_issue && (!list_in.found || list_in.extra_groups == 2'd0));

  assign list_rest.origin = list_in.origin;
  assign list_rest.found = list_in.found;
  assign list_rest.first_range = {list_in.first_range[10:3] + 1'b1, 3'd0};
  assign list_rest.last_position = list_in.last_position;
  assign list_rest.extra_groups = list_in.extra_groups - 1'b1;

  p2pc_walk_queue #(
    .WIDTH ($bits(range_list_t)),
    .DEPTH (LIST_DEPTH),
    .BYPASS(1'b0)
  ) u_list_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (list_push),
    .push_data (direct_issue ? list_rest : list_in),
    .pop       (list_pop),
    .head_valid(list_valid),
    .head_data (list_head)
  );

  // group issue
  logic        head_issue;
  logic        range_issue;
  logic        group_last;
  logic [1:0]  group;
  logic [7:0]  range_row;
  logic [7:0]  following_row;
  group_read_t issue;

  assign head_issue = list_valid && !range_busy;
  assign range_issue = direct_issue || head_issue;
  assign group_last = !list_head.found || group == list_head.extra_groups;
  assign list_pop = head_issue && group_last;
  assign list_done = list_pop || (direct_issue && !list_push);

  always_comb begin
    if (direct_issue) begin
      range_row = list_in.first_range[10:3];
      issue.origin = list_in.origin;
      issue.found = list_in.found;
      issue.lower = list_in.first_range[2:0];
      issue.upper = (list_in.extra_groups == 2'd0) ? list_in.last_position : 3'd7;
      issue.last = !list_in.found || list_in.extra_groups == 2'd0;
    end else begin
      range_row = (group == 2'd0) ? list_head.first_range[10:3] : following_row;
      issue.origin = list_head.origin;
      issue.found = list_head.found;
      issue.lower = (group == 2'd0) ? list_head.first_range[2:0] : 3'd0;
      issue.upper = group_last ? list_head.last_position : 3'd7;
      issue.last = group_last;
    end
  end

  // The row after the one just read, for the next group of the head's list
  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
      following_row <= '0;
    end else begin
      if (list_pop) begin
        group <= '0;
      end else if (head_issue) begin
        group <= group + 1'b1;
      end
      if (head_issue) begin
        following_row <= range_row + 1'b1;
      end
    end
  end

  // range table
  logic                 read_valid;
  group_read_t          read_op;
  logic                 range_capture;
  logic [RANGE_MACROS-1:0] range_enable;
  logic [RANGE_MACROS-1:0] range_write;
  logic [7:0]           range_address;
  logic [255:0]         range_write_data [RANGE_MACROS];
  logic [255:0]         range_read [RANGE_MACROS];
  logic [255:0]         range_held [RANGE_MACROS];

  assign range_address = range_busy ? table_select[10:3] : range_row;

  for (genvar m = 0; m < RANGE_MACROS; m++) begin : g_range
    logic command_here;

    assign command_here = table_select[2:1] == m[1:0];
    // A list without an index entry reads a row it does not use, which keeps the compare off the enable.
    assign range_enable[m] = range_issue || (range_busy && command_here);
    assign range_write[m] = range_write_cycle && command_here;
    assign range_write_data[m] = table_select[0] ? {table_write_data, range_held[m][RANGE_W-1:0]}
                                                 : {range_held[m][255:RANGE_W], table_write_data};

    p2pc_sram_256x256 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .clock_enable(range_enable[m]),
      .enable      (range_enable[m]),
      .write       (range_write[m]),
      .address     (range_address),
      .write_data  (range_write_data[m]),
      .read_data   (range_read[m])
    );

    p2pc_load_register #(
      .WIDTH(256)
    ) u_held (
      .clk    (clk),
      .enable (range_capture),
      .scan_en(scan_en),
      .d      (range_read[m]),
      .q      (range_held[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= range_issue;
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(group_read_t))
  ) u_read_op (
    .clk    (clk),
    .enable (range_issue),
    .scan_en(scan_en),
    .d      (issue),
    .q      (read_op)
  );

  assign range_capture = (read_valid && read_op.found) || (command_wait && pending_range);

  // range compare, eight ranges a cycle
  logic                       compare_valid;
  group_read_t                compare_op;
  range_entry_t               candidate [ROW_RANGES];
  logic [ROW_RANGES-1:0]      in_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(group_read_t))
  ) u_compare_op (
    .clk    (clk),
    .enable (read_valid),
    .scan_en(scan_en),
    .d      (read_op),
    .q      (compare_op)
  );

  assign in_list = {ROW_RANGES{compare_op.found}} & (8'hFF << compare_op.lower) & (8'hFF >> (3'd7 - compare_op.upper));

  // The compare is split over two stages. This one compares each page in two halves and checks the
  // requester, and the select stage joins the halves, because the whole 52-bit compares did not fit
  // one cycle beside the macros.
  localparam int BLOCKS = 4;
  localparam int BLOCK_W = 16;

  // {a > b, a == b} over 16 bits, as a tree over 4-bit groups
  function automatic logic [1:0] block_compare(input logic [BLOCK_W-1:0] a, input logic [BLOCK_W-1:0] b);
    logic [3:0] greater;
    logic [3:0] equal;
    logic [1:0] upper;
    logic [1:0] lower;
    for (int g = 0; g < 4; g++) begin
      greater[g] = a[4 * g +: 4] > b[4 * g +: 4];
      equal[g] = a[4 * g +: 4] == b[4 * g +: 4];
    end
    upper = {greater[3] || (equal[3] && greater[2]), equal[3] && equal[2]};
    lower = {greater[1] || (equal[1] && greater[0]), equal[1] && equal[0]};
    return {upper[1] || (upper[0] && lower[1]), upper[0] && lower[0]};
  endfunction

  // Each page compare is joined here up to two 32-bit halves, {greater, equal} for each.
  localparam int HALVES = 2;

  logic [ROW_RANGES-1:0]             match;
  logic [ROW_RANGES-1:0]             permits;
  logic [ROW_RANGES-1:0][HALVES-1:0] base_greater;
  logic [ROW_RANGES-1:0][HALVES-1:0] base_equal;
  logic [ROW_RANGES-1:0][HALVES-1:0] limit_greater;
  logic [ROW_RANGES-1:0][HALVES-1:0] limit_equal;

  for (genvar k = 0; k < ROW_RANGES; k++) begin : g_compare
    logic [BLOCKS*BLOCK_W-1:0] start;
    logic [BLOCKS*BLOCK_W-1:0] base;
    logic [BLOCKS*BLOCK_W-1:0] limit;
    logic [BLOCKS-1:0]         block_base_greater;
    logic [BLOCKS-1:0]         block_base_equal;
    logic [BLOCKS-1:0]         block_limit_greater;
    logic [BLOCKS-1:0]         block_limit_equal;

    assign candidate[k] = range_held[k / 2][RANGE_W * (k % 2) +: RANGE_W];
    assign start = (BLOCKS * BLOCK_W)'(compare_op.origin.request.start_page);
    assign base = (BLOCKS * BLOCK_W)'(candidate[k].base_page);
    assign limit = (BLOCKS * BLOCK_W)'(candidate[k].limit_page);
    assign match[k] = in_list[k] && candidate[k].valid
                      && candidate[k].requester == compare_op.origin.request.requester;
    assign permits[k] = compare_op.origin.request.write ? candidate[k].write_permit : candidate[k].read_permit;

    for (genvar j = 0; j < BLOCKS; j++) begin : g_block
      assign {block_base_greater[j], block_base_equal[j]} = block_compare(start[BLOCK_W * j +: BLOCK_W],
                                                                          base[BLOCK_W * j +: BLOCK_W]);
      assign {block_limit_greater[j], block_limit_equal[j]} = block_compare(limit[BLOCK_W * j +: BLOCK_W],
                                                                            start[BLOCK_W * j +: BLOCK_W]);
    end

    for (genvar h = 0; h < HALVES; h++) begin : g_half
      assign base_greater[k][h] = block_base_greater[2 * h + 1]
                                  || (block_base_equal[2 * h + 1] && block_base_greater[2 * h]);
      assign base_equal[k][h] = block_base_equal[2 * h + 1] && block_base_equal[2 * h];
      assign limit_greater[k][h] = block_limit_greater[2 * h + 1]
                                   || (block_limit_equal[2 * h + 1] && block_limit_greater[2 * h]);
      assign limit_equal[k][h] = block_limit_equal[2 * h + 1] && block_limit_equal[2 * h];
    end
  end

  // block results and a copy of the row group for the select
  logic                              select_valid;
  logic                              select_last;
  walk_origin_t                      select_origin;
  logic [ROW_RANGES-1:0]             select_match;
  logic [ROW_RANGES-1:0]             select_permits;
  logic [ROW_RANGES-1:0][HALVES-1:0] select_base_greater;
  logic [ROW_RANGES-1:0][HALVES-1:0] select_base_equal;
  logic [ROW_RANGES-1:0][HALVES-1:0] select_limit_greater;
  logic [ROW_RANGES-1:0][HALVES-1:0] select_limit_equal;
  logic [ROW_RANGES*RANGE_W-1:0]     select_ranges;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_match <= '0;
    end else begin
      select_valid <= compare_valid;
      select_last <= compare_op.last;
      select_match <= match;
    end
  end

  always_ff @(posedge clk) begin
    select_permits <= permits;
    select_base_greater <= base_greater;
    select_base_equal <= base_equal;
    select_limit_greater <= limit_greater;
    select_limit_equal <= limit_equal;
  end

  p2pc_load_register #(
    .WIDTH($bits(walk_origin_t))
  ) u_select_origin (
    .clk    (clk),
    .enable (compare_valid),
    .scan_en(scan_en),
    .d      (compare_op.origin),
    .q      (select_origin)
  );

  p2pc_load_register #(
    .WIDTH(ROW_RANGES * RANGE_W)
  ) u_select_ranges (
    .clk    (clk),
    .enable (compare_valid && compare_op.found),
    .scan_en(scan_en),
    .d      ({range_held[3], range_held[2], range_held[1], range_held[0]}),
    .q      (select_ranges)
  );

  // standing fence
  // The fence control sits in the east, so its fence takes a register here. It still arrives a cycle
  // before fence_start leaves for the slices.
  logic             standing;
  logic [RID_W-1:0] standing_requester;

  always_ff @(posedge clk) begin
    if (rst) begin
      standing <= 1'b0;
      standing_requester <= '0;
    end else begin
      standing <= fence_active;
      standing_requester <= fence_requester;
    end
  end

  // stale marks
  // A walk that read the tables before a fence started must answer stale even if the fence has lifted
  // by the time it answers, or it could fill a range that the invalidation removed. Walks leave in the
  // order of their probes, so at a fence's start the walker counts the walks from probe to answer and
  // marks that many of the next answers. A second fence while marks remain marks them for any requester.
  // A walk that probes after the start reads tables that the host changed before the command, so it is
  // answered from them, and a miss of the fenced requester outside the fence gets its fill at once.
  localparam int FLIGHT_W = $clog2(LIST_DEPTH + 4) + 1;

  logic                fence_seen;
  logic                fence_rise;
  logic                walk_end;
  logic [FLIGHT_W-1:0] in_flight;
  logic [FLIGHT_W-1:0] in_flight_next;
  logic [FLIGHT_W-1:0] marked_left;
  logic [FLIGHT_W-1:0] marked_next;
  logic                marked_all;
  logic [RID_W-1:0]    marked_requester;

  assign fence_rise = standing && !fence_seen;
  assign walk_end = select_valid && select_last;
  assign in_flight_next = in_flight + FLIGHT_W'(probe_issue) - FLIGHT_W'(walk_end);
  assign marked_next = marked_left - FLIGHT_W'(walk_end && marked_left != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_seen <= 1'b0;
      in_flight <= '0;
      marked_left <= '0;
      marked_all <= 1'b0;
      marked_requester <= '0;
    end else begin
      fence_seen <= standing;
      in_flight <= in_flight_next;
      if (fence_rise) begin
        marked_left <= in_flight_next;
        marked_all <= marked_next != '0;
        marked_requester <= standing_requester;
      end else begin
        marked_left <= marked_next;
        if (marked_next == '0) begin
          marked_all <= 1'b0;
        end
      end
    end
  end

  // first covering range in list order
  logic [ROW_RANGES-1:0] first_cover;
  logic                  any_cover;
  logic                  granted;
  range_entry_t          selected;
  logic                  answered;
  logic                  respond;
  logic                  stale;
  fill_t                 response;

  // A range covers when start >= base and end <= limit, that is limit > start, or limit == start on a
  // walk within one page.
  logic [ROW_RANGES-1:0] select_covers;

  always_comb begin
    for (int k = 0; k < ROW_RANGES; k++) begin
      logic above_base;
      logic below_limit;
      above_base = 1'b1;
      below_limit = !select_origin.request.next_page;
      for (int j = 0; j < HALVES; j++) begin
        above_base = select_base_greater[k][j] || (select_base_equal[k][j] && above_base);
        below_limit = select_limit_greater[k][j] || (select_limit_equal[k][j] && below_limit);
      end
      select_covers[k] = select_match[k] && above_base && below_limit;
    end
  end

  assign first_cover = select_covers & (~select_covers + 1'b1);
  assign any_cover = |select_covers;
  assign granted = |(first_cover & select_permits);

  always_comb begin
    selected = '0;
    for (int k = 0; k < ROW_RANGES; k++) begin
      selected = selected | (select_ranges[RANGE_W * k +: RANGE_W] & {RANGE_W{first_cover[k]}});
    end
  end

  // Later row groups of an answered walk are read anyway and dropped here.
  assign respond = select_valid && !answered && (any_cover || select_last);
  assign stale = marked_left != '0 && (marked_all || marked_requester == select_origin.request.requester);

  always_comb begin
    response.range = selected;
    response.entry = select_origin.request.entry;
    if (stale) begin
      response.result = FILL_STALE;
    end else if (!any_cover) begin
      response.result = FILL_NO_RANGE;
    end else if (granted) begin
      response.result = FILL_GRANTED;
    end else begin
      response.result = FILL_NO_PERMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answered <= 1'b0;
    end else if (select_valid) begin
      answered <= !select_last && (answered || respond);
    end
  end

  // fill bus register
  logic               response_valid;
  logic [SLICE_W-1:0] response_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_slice <= '0;
    end else begin
      response_valid <= respond;
      if (respond) begin
        response_slice <= select_origin.slice;
      end
    end
  end

  p2pc_load_register #(
    .WIDTH(FILL_W)
  ) u_response (
    .clk    (clk),
    .enable (respond),
    .scan_en(scan_en),
    .d      (response),
    .q      (fill)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_fill_valid
    assign fill_valid[s] = response_valid && response_slice == SLICE_W'(s);
  end

  // Table commands: a read takes the port at the start and its data lands in the read registers one
  // cycle later; a range write then writes the merged row two cycles after the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_wait <= 1'b0;
      range_write_cycle <= 1'b0;
    end else begin
      command_wait <= table_pending && !(index_command && pending_write);
      range_write_cycle <= command_wait && pending_range && pending_write;
    end
  end

  // A table write at the edge where the core reset takes effect still reaches the SRAM, so its done
  // takes no reset and its acknowledge goes out. It clears itself a cycle later.
  always_ff @(posedge clk) begin
    table_done <= (index_command && pending_write) || (command_wait && !pending_write) || range_write_cycle;
  end

  always_comb begin
    if (pending_range) begin
      table_read_data = table_select[0] ? range_held[table_select[2:1]][255:RANGE_W]
                                        : range_held[table_select[2:1]][RANGE_W-1:0];
    end else begin
      table_read_data = {{(RANGE_W - INDEX_W){1'b0}}, index_entry[table_select[11]]};
    end
  end

endmodule
