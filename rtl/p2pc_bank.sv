// One bank of the range cache: four ways in two 64x256 SRAMs, valid bits and pseudo-LRU in flops.
// Each cycle the bank starts one operation at I2: a new header from its lane arbiter or, in a cycle it holds,
// a replay, a fill read or write or a kill-scan read, and idle cycles go to pending fills and scans. B2 compares
// the ways and the fence and asks the miss queue for older entries of the chain, B3 registers the verdict or
// the allocation, and B4 writes the queue entry. A fill is a read-modify-write of one row, one at a time, and
// the kill scan reads no row while a fill's read-modify-write is under way.
module p2pc_bank
  import p2pc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // I2 slot and B3 result
  input  slot_t                       slot,
  output logic                        bank_hold,
  output logic                        mq_return,
  output result_t                     result,

  // slice state
  input  logic                        check_enable,
  input  logic                        epoch_stamp,
  input  logic                        fence_active,
  input  fence_t                      fence,
  input  logic                        fence_begin,
  output logic                        scan_busy,

  // miss queue: ordering compare at B2
  output logic                        order_port,
  output logic [RID_W-1:0]            order_requester,
  input  logic [MQ_ENTRIES-1:0]       order_match,
  input  logic [MQ_ENTRIES-1:0]       open_entries,

  // miss queue: B3
  output logic [MQ_W-1:0]             older_entry,
  input  logic                        has_older,
  output logic                        alloc_request,
  input  logic [MQ_ENTRIES-1:0]       alloc_onehot,
  output logic                        update_valid,
  output logic [1:0]                  update_action,
  output logic [MQ_W-1:0]             update_entry,

  // miss queue: B4
  output logic                        write_valid,
  output logic [MQ_ENTRIES-1:0]       write_onehot,
  output logic                        write_walk,
  output logic [MQ_ENTRIES-1:0]       write_older,
  output logic                        write_port,
  output logic [RID_W-1:0]            write_requester,
  output logic [TAG_W-1:0]            write_tag,
  output logic [PAGE_W-1:0]           write_start_page,
  output logic                        write_crosses,
  output logic                        write_write,
  output logic                        write_wrap,
  output logic                        write_checked,

  // miss queue: replays
  input  logic                        replay_ready,
  input  logic [MQ_W-1:0]             replay_entry,
  input  logic [SET_W-1:0]            replay_set,
  output logic                        replay_grant,
  output logic [MQ_W-1:0]             read_entry,
  input  logic                        read_port,
  input  logic [RID_W-1:0]            read_requester,
  input  logic [TAG_W-1:0]            read_tag,
  input  logic [PAGE_W-1:0]           read_start_page,
  input  logic                        read_crosses,
  input  logic                        read_write,
  input  logic                        read_wrap,
  input  logic                        read_checked,
  input  logic                        read_walked,
  input  logic [1:0]                  read_mark,

  // miss queue: fills
  output logic                        engine_ready,
  input  logic                        load_valid,
  input  logic [MQ_W-1:0]             load_entry,
  // the engine keeps the range without its constant valid and reserved bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  range_entry_t                load_range,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SET_W-1:0]            load_set,
  output logic                        fill_done,
  output logic [MQ_W-1:0]             fill_done_entry,
  output logic                        fill_cancel,
  output logic [MQ_W-1:0]             fill_cancel_entry
);

  localparam int N = MQ_ENTRIES;
  localparam int NSETS = 1 << SET_W;

  localparam logic [1:0] ACTION_FREE    = 2'd0;
  localparam logic [1:0] ACTION_WALK    = 2'd1;
  localparam logic [1:0] ACTION_REQUEUE = 2'd2;

  localparam logic [1:0] MARK_NO_RANGE  = 2'd1;
  localparam logic [1:0] MARK_NO_PERMIT = 2'd2;

  // fills wait this many cycles for an idle bank cycle before they take one
  localparam int FILL_PATIENCE = 16;

  // a pending scan takes one bank cycle in this many
  localparam int SCAN_PERIOD = 8;

  // cycles from the last scan read to its valid-bit clear and the B3 of lookups that sampled before it
  localparam int SCAN_DRAIN = 5;

  typedef enum logic [2:0] {
    OP_NONE       = 3'd0,
    OP_LOOKUP     = 3'd1,
    OP_REPLAY     = 3'd2,
    OP_FILL_READ  = 3'd3,
    OP_FILL_WRITE = 3'd4,
    OP_SCAN       = 3'd5
  } op_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE  = 2'd0,
    ENGINE_READ  = 2'd1,
    ENGINE_ROW   = 2'd2,
    ENGINE_WRITE = 2'd3
  } engine_state_t;

  // header fields carried down the pipeline
  typedef struct packed {
    logic              checked;
    logic              port;
    logic [TAG_W-1:0]  tag;
    logic [RID_W-1:0]  requester;
    logic [PAGE_W-1:0] start_page;
    logic              crosses;
    logic              wrap;
    logic              write;
    logic [SET_W-1:0]  set;
    logic [MQ_W-1:0]   entry;
    logic              walked;
    logic [1:0]        mark;
  } stage_header_t;

  // bank state
  logic [WAYS-1:0]  valid_bits [NSETS];
  logic [2:0]       plru [NSETS];

  // held cycle, chosen a cycle ahead
  op_t              held_op;
  logic [MQ_W-1:0]  held_entry;
  logic [SET_W-1:0] held_set;

  // fill engine
  engine_state_t    engine_state;
  logic [MQ_W-1:0]  engine_entry;
  logic [SET_W-1:0] engine_set;
  logic [1:0]       engine_way;
  range_entry_t     engine_range;

  typedef struct packed {
    logic              write_permit;
    logic              read_permit;
    logic [2:0]        peer;
    logic [PAGE_W-1:0] limit_page;
    logic [PAGE_W-1:0] base_page;
    logic [RID_W-1:0]  requester;
  } engine_load_t;

  engine_load_t     engine_load;
  logic [RANGE_W-1:0] engine_sibling;
  logic [4:0]       engine_wait;

  // kill scan
  logic             scan_pending;
  logic [SET_W-1:0] scan_set;
  logic [2:0]       scan_wait;
  logic [2:0]       scan_drain;

  // pipeline stages
  op_t              s0_op;
  stage_header_t    s0;
  op_t              s1_op;
  stage_header_t    s1;
  logic [PAGE_W-1:0] s1_end_page;
  logic [WAYS-1:0]  s1_valid;
  logic [2*256-1:0] s1_data;
  op_t              s2_op;
  stage_header_t    s2;
  logic [WAYS-1:0]  s2_cover;
  logic [WAYS-1:0]  s2_permit;
  logic [2:0]       s2_peer [WAYS];
  logic [N-1:0]     s2_match;
  logic             s2_match_b3;
  logic             s2_fence_hit;
  logic             s3_alloc;
  logic [N-1:0]     s3_entry;
  logic             s3_walk;
  logic [N-1:0]     s3_older;
  // B4 reads only the fields of a queue entry; synthesis drops the rest
  /* verilator lint_off UNUSEDSIGNAL */
  stage_header_t    s3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             s3_touch;
  logic [1:0]       s3_touch_way;

  // victim choice: first invalid way, else the pseudo-LRU way
  function automatic logic [1:0] victim_of(input logic [WAYS-1:0] valid, input logic [2:0] tree);
    logic [1:0] way;
    if (!valid[0]) begin
      way = 2'd0;
    end else if (!valid[1]) begin
      way = 2'd1;
    end else if (!valid[2]) begin
      way = 2'd2;
    end else if (!valid[3]) begin
      way = 2'd3;
    end else if (tree[0]) begin
      way = {1'b1, tree[2]};
    end else begin
      way = {1'b0, tree[1]};
    end
    return way;
  endfunction

  // Page compare a >= b as a tree over 4-bit groups. Synthesis builds a plain >= of this width as a ripple
  // chain, which missed B2 by about 50 ps in the placed slice.
  function automatic logic page_at_least(input logic [PAGE_W-1:0] a, input logic [PAGE_W-1:0] b);
    localparam int GROUPS = 16;
    logic [GROUPS-1:0] greater;
    logic [GROUPS-1:0] equal;
    greater = '0;
    equal = '1;
    for (int g = 0; g < PAGE_W / 4; g++) begin
      greater[g] = a[4 * g +: 4] > b[4 * g +: 4];
      equal[g] = a[4 * g +: 4] == b[4 * g +: 4];
    end
    for (int width = GROUPS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] || (equal[2 * i + 1] && greater[2 * i]);
        equal[i] = equal[2 * i + 1] && equal[2 * i];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // pseudo-LRU after an access: point every bit on the way's path away from it
  function automatic logic [2:0] touch_of(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] next;
    next = tree;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  //--------------------------------------------------------------------------
  // I2: choice of the bank cycle
  //--------------------------------------------------------------------------

  logic rmw_active;
  logic idle;
  logic fill_read_now;
  logic fill_write_now;
  logic scan_now;
  logic fill_read_allowed;
  logic scan_read_allowed;
  logic held;
  op_t  held_exec;
  op_t  idle_op;
  op_t  op_now;

  assign rmw_active = engine_state == ENGINE_ROW || engine_state == ENGINE_WRITE;
  // A fill reads no row in the two cycles after a scan read, so its victim sample in B0 comes after the
  // scan's valid-bit clear, and a scan reads no row while a fill's read-modify-write is under way.
  logic [1:0] scan_recent;

  assign fill_read_allowed = engine_state == ENGINE_READ && scan_recent == '0 && !fence_begin;
  assign scan_read_allowed = scan_pending && !rmw_active;
  assign held = held_op != OP_NONE;

  always_comb begin
    held_exec = OP_NONE;
    case (held_op)
      OP_REPLAY: begin
        held_exec = OP_REPLAY;
      end
      OP_FILL_READ: begin
        if (fill_read_allowed) begin
          held_exec = OP_FILL_READ;
        end
      end
      OP_FILL_WRITE: begin
        if (engine_state == ENGINE_WRITE) begin
          held_exec = OP_FILL_WRITE;
        end
      end
      OP_SCAN: begin
        if (scan_read_allowed) begin
          held_exec = OP_SCAN;
        end
      end
      default: begin
        held_exec = OP_NONE;
      end
    endcase
  end

  // scan and fill reads take turns at idle cycles
  logic scan_turn;

  always_comb begin
    if (engine_state == ENGINE_WRITE) begin
      idle_op = OP_FILL_WRITE;
    end else if (scan_read_allowed && (scan_turn || !fill_read_allowed)) begin
      idle_op = OP_SCAN;
    end else if (fill_read_allowed) begin
      idle_op = OP_FILL_READ;
    end else begin
      idle_op = OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_turn <= 1'b0;
      scan_recent <= '0;
    end else begin
      if (idle && scan_read_allowed && fill_read_allowed) begin
        scan_turn <= !scan_turn;
      end
      scan_recent <= {scan_recent[0], scan_now};
    end
  end

  // Engine and scan state follow these flags rather than op_now, so the late slot valid
  // reaches them through two gates at most.
  assign idle = !held && !slot.valid;
  assign fill_read_now = held_exec == OP_FILL_READ || (idle && idle_op == OP_FILL_READ);
  assign fill_write_now = held_exec == OP_FILL_WRITE || (idle && idle_op == OP_FILL_WRITE);
  assign scan_now = held_exec == OP_SCAN || (idle && idle_op == OP_SCAN);

  // Everything but a new header is chosen from registers, and the slot's valid picks between the two
  // at the last gate before the SRAM address and the B0 register. The arbiter grants nothing in a held cycle.
  logic             lookup_now;
  op_t              other_op;
  logic [SET_W-1:0] other_set;
  logic             other_read;
  logic [SET_W-1:0] op_set;

  assign lookup_now = slot.valid && !held;
  assign other_op = held ? held_exec : idle_op;
  assign op_now = lookup_now ? OP_LOOKUP : other_op;

  always_comb begin
    case (other_op)
      OP_REPLAY: begin
        other_set = held_set;
      end
      OP_SCAN: begin
        other_set = scan_set;
      end
      default: begin
        other_set = engine_set;
      end
    endcase
  end

  assign other_read = other_op == OP_REPLAY || other_op == OP_FILL_READ || other_op == OP_SCAN;
  assign op_set = lookup_now ? slot.set : other_set;

  // replay entry read
  assign read_entry = held_entry;

  // SRAM access
  logic               sram_read;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [1:0]         sram_clock_enable;
  logic [255:0]       sram_write_data;
  logic [255:0]       sram_read_data [2];

  assign sram_read = lookup_now ? slot.checked : other_read;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_write[h] = fill_write_now && engine_way[1] == h[0];
      sram_enable[h] = sram_read || sram_write[h];
    end
  end

  // The SRAM clock gates take a superset of the accesses, because the gate's setup comes before the
  // SRAM's own and the exact enable waits for the checked flag and the choice between slot and held cycle.
  // The slot's valid covers a lookup, and the operation chosen from registers covers every other access.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_clock_enable[h] = slot.valid || other_read || (other_op == OP_FILL_WRITE && engine_way[1] == h[0]);
    end
  end

  // the valid field of a cached range is 1 and the reserved bits are 0, so they are not kept
  always_comb begin
    engine_range = '0;
    engine_range.valid = 1'b1;
    engine_range.requester = engine_load.requester;
    engine_range.base_page = engine_load.base_page;
    engine_range.limit_page = engine_load.limit_page;
    engine_range.peer = engine_load.peer;
    engine_range.read_permit = engine_load.read_permit;
    engine_range.write_permit = engine_load.write_permit;
  end

  assign sram_write_data = engine_way[0] ? {engine_range, engine_sibling} : {engine_sibling, engine_range};

  for (genvar h = 0; h < 2; h++) begin : g_sram
    p2pc_sram_64x256 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .clock_enable(sram_clock_enable[h]),
      .enable      (sram_enable[h]),
      .write       (sram_write[h]),
      .address     (op_set),
      .write_data  (sram_write_data),
      .read_data   (sram_read_data[h])
    );
  end

  //--------------------------------------------------------------------------
  // held cycle for the next cycle: forced scan, forced fill, then replay
  //--------------------------------------------------------------------------

  logic force_scan;
  logic force_fill;
  op_t  held_next;

  // An idle cycle may serve the same engine in this cycle, and the held cycle then carries the
  // next step or stays empty. That costs a cycle at most and keeps the late slot valid out of bank_hold.
  assign force_scan = scan_pending
                   && !rmw_active
                   && scan_wait >= 3'(SCAN_PERIOD - 1);

  // While a scan is pending a fill starts only in idle cycles, and once started it writes at once, so the
  // scan keeps its bank cycle in eight.
  assign force_fill = (engine_state == ENGINE_READ && fill_read_allowed && !scan_pending
                       && engine_wait >= 5'(FILL_PATIENCE - 1))
                   || (engine_state == ENGINE_WRITE && (scan_pending || engine_wait >= 5'(FILL_PATIENCE - 1)));

  always_comb begin
    replay_grant = 1'b0;
    if (force_scan) begin
      held_next = OP_SCAN;
    end else if (force_fill) begin
      held_next = engine_state == ENGINE_WRITE ? OP_FILL_WRITE : OP_FILL_READ;
    end else if (replay_ready) begin
      held_next = OP_REPLAY;
      replay_grant = 1'b1;
    end else begin
      held_next = OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_op <= OP_NONE;
      held_entry <= '0;
      held_set <= '0;
    end else begin
      held_op <= held_next;
      held_entry <= replay_entry;
      held_set <= replay_set;
    end
  end

  assign bank_hold = held;

  //--------------------------------------------------------------------------
  // fill engine
  //--------------------------------------------------------------------------

  logic engine_cancel;

  assign engine_ready = engine_state == ENGINE_IDLE;
  assign engine_cancel = fence_begin
                      && engine_state == ENGINE_READ
                      && engine_range.requester == fence.requester;

  // The valid bit, the pseudo-LRU and the queue entry follow the SRAM write a cycle later. A lookup samples
  // valid bits in B0, a cycle after its SRAM read, so it still sees row and valid bit of one and the same
  // moment, and the next fill chooses its victim in B0 as well.
  logic             fill_wrote;
  logic [MQ_W-1:0]  fill_wrote_entry;
  logic [SET_W-1:0] fill_wrote_set;
  logic [1:0]       fill_wrote_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_wrote <= 1'b0;
    end else begin
      fill_wrote <= fill_write_now;
    end
  end

  always_ff @(posedge clk) begin
    fill_wrote_entry <= engine_entry;
    fill_wrote_set <= engine_set;
    fill_wrote_way <= engine_way;
  end

  assign fill_done = fill_wrote;
  assign fill_done_entry = fill_wrote_entry;
  assign fill_cancel = engine_cancel;
  assign fill_cancel_entry = engine_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      engine_wait <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (load_valid) begin
            engine_state <= ENGINE_READ;
          end
          engine_wait <= '0;
        end
        ENGINE_READ: begin
          if (engine_cancel) begin
            engine_state <= ENGINE_IDLE;
            engine_wait <= '0;
          end else if (fill_read_now) begin
            engine_state <= ENGINE_ROW;
            engine_wait <= '0;
          end else if (fill_read_allowed && engine_wait != 5'h1F) begin
            engine_wait <= engine_wait + 5'd1;
          end
        end
        ENGINE_ROW: begin
          if (s1_op == OP_FILL_READ) begin
            engine_state <= ENGINE_WRITE;
          end
        end
        default: begin
          if (fill_write_now) begin
            engine_state <= ENGINE_IDLE;
            engine_wait <= '0;
          end else if (engine_wait != 5'h1F) begin
            engine_wait <= engine_wait + 5'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE && load_valid) begin
      engine_entry <= load_entry;
      engine_set <= load_set;
      engine_load.requester <= load_range.requester;
      engine_load.base_page <= load_range.base_page;
      engine_load.limit_page <= load_range.limit_page;
      engine_load.peer <= load_range.peer;
      engine_load.read_permit <= load_range.read_permit;
      engine_load.write_permit <= load_range.write_permit;
    end
    if (s0_op == OP_FILL_READ) begin
      engine_way <= victim_of(valid_bits[s0.set], plru[s0.set]);
    end
  end

  // the way that shares the written SRAM row comes from the fill's own read
  logic sibling_clk;

  p2pc_clock_gate u_sibling_gate (
    .clk        (clk),
    .enable     (engine_state == ENGINE_ROW && s1_op == OP_FILL_READ),
    .test_enable(scan_en),
    .gated_clk  (sibling_clk)
  );

  always_ff @(posedge sibling_clk) begin
    engine_sibling <= s1_data[RANGE_W * {engine_way[1], !engine_way[0]} +: RANGE_W];
  end

  //--------------------------------------------------------------------------
  // kill scan
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pending <= 1'b0;
      scan_set <= '0;
      scan_wait <= '0;
      scan_drain <= '0;
    end else if (fence_begin) begin
      scan_pending <= 1'b1;
      scan_set <= '0;
      scan_wait <= '0;
      scan_drain <= '0;
    end else begin
      if (scan_now) begin
        scan_set <= scan_set + 1'b1;
        scan_wait <= '0;
        if (scan_set == SET_W'(NSETS - 1)) begin
          scan_pending <= 1'b0;
          scan_drain <= 3'(SCAN_DRAIN);
        end
      end else if (scan_pending && scan_wait != 3'h7) begin
        scan_wait <= scan_wait + 3'd1;
      end
      if (scan_drain != '0) begin
        scan_drain <= scan_drain - 3'd1;
      end
    end
  end

  assign scan_busy = scan_pending || scan_drain != '0;

  //--------------------------------------------------------------------------
  // B0: SRAM read, valid bits sampled
  //--------------------------------------------------------------------------

  stage_header_t s0_next;
  stage_header_t s0_slot;
  stage_header_t s0_other;

  always_comb begin
    s0_slot = '0;
    s0_slot.checked = slot.checked;
    s0_slot.port = slot.port;
    s0_slot.tag = slot.tag;
    s0_slot.requester = slot.requester;
    s0_slot.start_page = slot.start_page;
    s0_slot.crosses = slot.end_page[0] ^ slot.start_page[0];
    s0_slot.wrap = slot.wrap;
    s0_slot.write = slot.write;
    s0_slot.set = slot.set;
  end

  always_comb begin
    s0_other = '0;
    case (other_op)
      OP_REPLAY: begin
        s0_other.checked = read_checked;
        s0_other.port = read_port;
        s0_other.tag = read_tag;
        s0_other.requester = read_requester;
        s0_other.start_page = read_start_page;
        s0_other.crosses = read_crosses;
        s0_other.wrap = read_wrap;
        s0_other.write = read_write;
        s0_other.set = held_set;
        s0_other.entry = held_entry;
        s0_other.walked = read_walked;
        s0_other.mark = read_mark;
      end
      default: begin
        s0_other.set = other_set;
      end
    endcase
  end

  // A new header's fields pass one gate, selected by a register. Idle-cycle fills and scans use only the
  // set of this register, so only the set waits for the slot's valid.
  always_comb begin
    s0_next = held ? s0_other : s0_slot;
    s0_next.set = op_set;
  end

  logic s0_clk;

  p2pc_clock_gate u_s0_gate (
    .clk        (clk),
    .enable     (op_now != OP_NONE),
    .test_enable(scan_en),
    .gated_clk  (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0 <= s0_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_op <= OP_NONE;
    end else begin
      s0_op <= op_now == OP_FILL_WRITE ? OP_NONE : op_now;
    end
  end

  //--------------------------------------------------------------------------
  // B1: read bits registered
  //--------------------------------------------------------------------------

  logic s0_reads;
  logic s1_clk;
  logic data_clk;

  assign s0_reads = s0_op == OP_REPLAY
                 || s0_op == OP_FILL_READ
                 || s0_op == OP_SCAN
                 || (s0_op == OP_LOOKUP && s0.checked);

  p2pc_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (s0_op != OP_NONE),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  p2pc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (s0_reads),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  logic [PAGE_W-1:0] s0_end_page;

  p2pc_page_increment u_end_page (
    .page     (s0.start_page),
    .increment(s0.crosses),
    .sum      (s0_end_page)
  );

  // a scan compares the fence range as if it were a header, so the way compares find overlaps
  always_ff @(posedge s1_clk) begin
    s1 <= s0;
    s1_valid <= valid_bits[s0.set];
    if (s0_op == OP_SCAN) begin
      s1.requester <= fence.requester;
      s1.start_page <= fence.last_page;
      s1_end_page <= fence.first_page;
    end else begin
      s1_end_page <= s0_end_page;
    end
  end

  always_ff @(posedge data_clk) begin
    s1_data <= {sram_read_data[1], sram_read_data[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_op <= OP_NONE;
    end else begin
      s1_op <= s0_op;
    end
  end

  //--------------------------------------------------------------------------
  // B2: way compares, fence compare, ordering compare
  //--------------------------------------------------------------------------

  range_entry_t     way_entry [WAYS];
  logic [WAYS-1:0]  way_cover;
  logic [WAYS-1:0]  way_permit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = s1_data[RANGE_W * w +: RANGE_W];
      way_cover[w] = s1_valid[w]
                  && way_entry[w].requester == s1.requester
                  && page_at_least(s1.start_page, way_entry[w].base_page)
                  && page_at_least(way_entry[w].limit_page, s1_end_page);
      way_permit[w] = s1.write ? way_entry[w].write_permit : way_entry[w].read_permit;
    end
  end

  logic fence_hit;

  assign fence_hit = fence_active
                  && fence.requester == s1.requester
                  && page_at_least(fence.last_page, s1.start_page)
                  && page_at_least(s1_end_page, fence.first_page);

  assign order_port = s1.port;
  assign order_requester = s1.requester;

  // chain members allocated by the operations now in B3 and B4
  logic          key_b3;
  logic          key_b4;
  logic [N-1:0]  match_b4;

  assign key_b3 = s2_op == OP_LOOKUP && s2.port == s1.port && s2.requester == s1.requester;
  assign key_b4 = s3_alloc && s3.port == s1.port && s3.requester == s1.requester;

  assign match_b4 = key_b4 ? s3_entry : '0;

  logic s2_clk;

  p2pc_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_op != OP_NONE),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2 <= s1;
    s2_cover <= way_cover;
    s2_permit <= way_permit;
    for (int w = 0; w < WAYS; w++) begin
      s2_peer[w] <= way_entry[w].peer;
    end
    s2_match <= s1_op == OP_LOOKUP ? (order_match | match_b4) : '0;
    s2_match_b3 <= s1_op == OP_LOOKUP && key_b3;
    s2_fence_hit <= fence_hit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_op <= OP_NONE;
    end else begin
      s2_op <= s1_op == OP_FILL_READ ? OP_NONE : s1_op;
    end
  end

  //--------------------------------------------------------------------------
  // B3: way select, fence override, decision, allocation
  //--------------------------------------------------------------------------

  logic [N-1:0] older_now;
  logic         joined;
  logic         hit;
  logic [1:0]   hit_way;
  logic         miss;
  decision_t    decision;

  always_comb begin
    older_now = s2_match & open_entries;
    if (s2_match_b3 && s3_alloc) begin
      older_now = older_now | s3_entry;
    end
  end

  assign joined = |older_now;

  always_comb begin
    hit = |s2_cover;
    hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (s2_cover[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  logic by_hit;

  always_comb begin
    miss = 1'b0;
    by_hit = 1'b0;
    if (!s2.checked) begin
      decision = DEC_BYPASS;
    end else if (!check_enable) begin
      decision = DEC_DISABLED;
    end else if (s2_fence_hit) begin
      decision = DEC_FENCED;
    end else if (s2.wrap) begin
      decision = DEC_NO_RANGE;
    end else if (s2.mark == MARK_NO_RANGE) begin
      decision = DEC_NO_RANGE;
    end else if (s2.mark == MARK_NO_PERMIT) begin
      decision = DEC_NO_PERMIT;
    end else if (hit) begin
      decision = s2_permit[hit_way] ? DEC_DIRECT : DEC_NO_PERMIT;
      by_hit = 1'b1;
    end else begin
      decision = DEC_NO_RANGE;
      miss = 1'b1;
    end
  end

  logic lookup_b3;
  logic replay_b3;
  logic resolve;

  assign lookup_b3 = s2_op == OP_LOOKUP;
  assign replay_b3 = s2_op == OP_REPLAY;

  assign alloc_request = lookup_b3 && (joined || miss);
  assign older_entry = s2.entry;
  assign resolve = (lookup_b3 && !joined && !miss) || (replay_b3 && !has_older && !miss);

  always_comb begin
    update_valid = replay_b3;
    update_entry = s2.entry;
    if (has_older) begin
      update_action = ACTION_REQUEUE;
    end else if (miss) begin
      update_action = ACTION_WALK;
    end else begin
      update_action = ACTION_FREE;
    end
  end

  result_t result_next;

  always_comb begin
    result_next = '0;
    result_next.valid = resolve;
    result_next.port = s2.port;
    result_next.epoch = epoch_stamp;
    result_next.verdict.requester_low = s2.requester[7:0];
    result_next.verdict.walked = replay_b3 && s2.walked;
    result_next.verdict.write = s2.write;
    result_next.verdict.peer = decision == DEC_DIRECT ? s2_peer[hit_way] : 3'd0;
    result_next.verdict.decision = decision;
    result_next.verdict.tag = s2.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      mq_return <= 1'b0;
    end else begin
      result <= result_next;
      mq_return <= resolve;
    end
  end

  logic s3_clk;

  p2pc_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (s2_op != OP_NONE),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3 <= s2;
    s3_entry <= alloc_onehot;
    s3_walk <= !joined;
    s3_older <= older_now;
    s3_touch_way <= hit_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_alloc <= 1'b0;
      s3_touch <= 1'b0;
    end else begin
      s3_alloc <= alloc_request;
      s3_touch <= resolve && by_hit;
    end
  end

  //--------------------------------------------------------------------------
  // B4: miss-queue entry write
  //--------------------------------------------------------------------------

  assign write_valid = s3_alloc;
  assign write_onehot = s3_entry;
  assign write_walk = s3_walk;
  assign write_older = s3_older;
  assign write_port = s3.port;
  assign write_requester = s3.requester;
  assign write_tag = s3.tag;
  assign write_start_page = s3.start_page;
  assign write_crosses = s3.crosses;
  assign write_write = s3.write;
  assign write_wrap = s3.wrap;
  assign write_checked = s3.checked;

  //--------------------------------------------------------------------------
  // valid bits and pseudo-LRU
  //--------------------------------------------------------------------------

  logic scan_clear;

  assign scan_clear = s2_op == OP_SCAN;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSETS; s++) begin
      if (rst) begin
        valid_bits[s] <= '0;
        plru[s] <= '0;
      end else begin
        if (fill_wrote && fill_wrote_set == SET_W'(s)) begin
          valid_bits[s][fill_wrote_way] <= 1'b1;
          plru[s] <= touch_of(plru[s], fill_wrote_way);
        end else if (s3_touch && s3.set == SET_W'(s)) begin
          plru[s] <= touch_of(plru[s], s3_touch_way);
        end
        if (scan_clear && s2.set == SET_W'(s)) begin
          valid_bits[s] <= valid_bits[s] & ~s2_cover;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_grant_when_held: assert (!(held && slot.valid));
      end_page_in_range: assert (!slot.valid || slot.end_page == slot.start_page + PAGE_W'(slot.end_page[0] ^ slot.start_page[0]));
      fill_apart_from_scan: assert (!(fill_wrote && scan_clear));
      load_when_idle: assert (!load_valid || engine_state == ENGINE_IDLE);
      for (int h = 0; h < 2; h++) begin
        sram_access_clocked: assert (!(sram_enable[h] || sram_write[h]) || sram_clock_enable[h] || scan_en);
      end
    end
  end

endmodule
