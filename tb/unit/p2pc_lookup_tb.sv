// Unit testbench of p2pc_lookup: slots, a walker model, fences and the checks of verdicts, order and the scan
`timescale 1ns / 1ps

module p2pc_lookup_tb;
  import p2pc_pkg::*;

  localparam int REQUESTERS = 12;
  localparam int RANGES_PER_REQUESTER = 3;
  localparam int FENCE_SETTLE = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DUT
  slot_t   [BANKS-1:0] slot;
  logic    [BANKS-1:0] bank_hold;
  logic    [BANKS-1:0] mq_return;
  result_t [BANKS-1:0] result;
  logic                check_enable;
  logic                epoch;
  logic                fence_active;
  fence_t              fence;
  logic                fence_start;
  logic                scan_done;
  logic                walk_valid;
  walk_request_t       walk;
  logic                fill_valid;
  fill_t               fill;

  p2pc_lookup dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .slot        (slot),
    .bank_hold   (bank_hold),
    .mq_return   (mq_return),
    .result      (result),
    .check_enable(check_enable),
    .epoch       (epoch),
    .fence_active(fence_active),
    .fence       (fence),
    .fence_start (fence_start),
    .scan_done   (scan_done),
    .walk_valid  (walk_valid),
    .walk        (walk),
    .fill_valid  (fill_valid),
    .fill        (fill)
  );

  // range table of the walker model
  logic [RID_W-1:0]   requester_id [REQUESTERS];
  range_entry_t       table_range [REQUESTERS][RANGES_PER_REQUESTER];

  // headers in flight, per (port, requester), oldest first
  typedef struct {
    slot_t   header;
    int      issued;
  } pending_t;

  pending_t pending [$];

  // walker model
  typedef struct {
    walk_request_t request;
    int            due;
  } walk_job_t;

  walk_job_t walk_jobs [$];

  int  cycle = 0;
  int  errors = 0;
  int  credits = MQ_ENTRIES;
  int  issued = 0;
  int  resolved = 0;
  int  walks = 0;
  int  next_tag [2];
  int  walk_delay_min = 4;
  int  walk_delay_max = 14;
  int  issue_percent = 60;
  int  checked_percent = 90;
  int  miss_percent = 10;
  int  focus_requester = -1;
  int  fence_changed = -1000;
  int  last_fill_race = 0;
  bit  race_next_fence = 1'b0;
  bit  race_late = 1'b0;
  int  race_delay = 0;
  bit  race_engine = 1'b0;
  int  engine_races = 0;
  int  late_fill_writes = 0;
  walk_job_t last_job;
  bit  issuing = 1'b0;
  int  direct_count = 0;
  int  fenced_count = 0;
  int  walked_count = 0;

  int  races = 0;
  int  fills_in_scan = 0;
  int  first_pass = 0;
  int  cancels = 0;
  logic [PAGE_W-1:0] stream_page = '0;

  function automatic int index_of(input logic [RID_W-1:0] requester);
    for (int r = 0; r < REQUESTERS; r++) begin
      if (requester_id[r] == requester) begin
        return r;
      end
    end
    return -1;
  endfunction

  // expected outcome from the table, without fence
  function automatic void table_outcome(input slot_t header, output decision_t decision, output logic [2:0] peer);
    int r;
    decision = DEC_NO_RANGE;
    peer = 3'd0;
    r = index_of(header.requester);
    if (!header.checked) begin
      decision = DEC_BYPASS;
    end else if (!check_enable) begin
      decision = DEC_DISABLED;
    end else if (header.wrap) begin
      decision = DEC_NO_RANGE;
    end else begin
      for (int k = 0; k < RANGES_PER_REQUESTER; k++) begin
        if (table_range[r][k].valid
            && header.start_page >= table_range[r][k].base_page
            && header.end_page <= table_range[r][k].limit_page) begin
          if (header.write ? table_range[r][k].write_permit : table_range[r][k].read_permit) begin
            decision = DEC_DIRECT;
            peer = table_range[r][k].peer;
          end else begin
            decision = DEC_NO_PERMIT;
          end
        end
      end
    end
  endfunction

  function automatic logic fence_overlaps(input slot_t header);
    return fence_active
        && header.checked
        && header.requester == fence.requester
        && header.start_page <= fence.last_page
        && header.end_page >= fence.first_page;
  endfunction

  // table: per requester, three disjoint ranges with assorted permits
  task automatic build_table();
    for (int r = 0; r < REQUESTERS; r++) begin
      requester_id[r] = RID_W'(16'h0100 + r * 16'h0111);
      for (int k = 0; k < RANGES_PER_REQUESTER; k++) begin
        table_range[r][k] = '0;
        table_range[r][k].valid = 1'b1;
        table_range[r][k].requester = requester_id[r];
        table_range[r][k].base_page = PAGE_W'(64'h1000 * (k + 1) + r * 64'h40);
        table_range[r][k].limit_page = table_range[r][k].base_page + PAGE_W'(31);
        table_range[r][k].peer = 3'(r + k);
        table_range[r][k].read_permit = 1'b1;
        table_range[r][k].write_permit = k != 1;
      end
    end
  endtask

  // one random header of a requester
  function automatic slot_t make_header(input int r, input int port);
    slot_t header;
    int    k;
    int    kind;
    header = '0;
    header.valid = 1'b1;
    header.port = port[0];
    header.requester = requester_id[r];
    header.checked = ($urandom_range(99) < checked_percent);
    header.write = $urandom_range(1);
    kind = $urandom_range(99);
    k = $urandom_range(RANGES_PER_REQUESTER - 1);
    if (focus_requester >= 0) begin
      header.start_page = stream_page;
    end else if (kind < miss_percent) begin
      header.start_page = PAGE_W'(64'h80000 + $urandom_range(4095));
    end else if (kind < miss_percent + 2) begin
      header.start_page = '1;
    end else begin
      header.start_page = table_range[r][k].base_page + PAGE_W'($urandom_range(31));
    end
    if (focus_requester < 0 && $urandom_range(7) == 0) begin
      {header.wrap, header.end_page} = {1'b0, header.start_page} + 53'd1;
    end else begin
      header.end_page = header.start_page;
    end
    header.set = set_of(header.start_page, header.requester);
    return header;
  endfunction

  function automatic int bank_requester(input int b);
    int choice [$];
    if (focus_requester >= 0) begin
      if (int'(bank_of(requester_id[focus_requester])) == b) begin
        return focus_requester;
      end
      return -1;
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      if (int'(bank_of(requester_id[r])) == b) begin
        choice.push_back(r);
      end
    end
    if (choice.size() == 0) begin
      return -1;
    end
    return choice[$urandom_range(choice.size() - 1)];
  endfunction

  // check of one verdict against the oldest header of its chain
  task automatic check_result(input result_t outcome);
    int          r;
    pending_t    head;
    decision_t   expected;
    logic [2:0]  peer;
    logic        fence_now;
    int          found;
    r = -1;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (requester_id[i][7:0] == outcome.verdict.requester_low) begin
        r = i;
      end
    end
    found = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (found < 0 && r >= 0 && pending[i].header.port == outcome.port
          && pending[i].header.requester == requester_id[r]) begin
        found = i;
      end
    end
    if (found < 0) begin
      $display("ERROR cycle %0d: verdict tag %0d with no header in flight", cycle, outcome.verdict.tag);
      errors++;
      return;
    end
    head = pending[found];
    pending.delete(found);
    // The slot is sampled at the edge after its falling edge, and B3 registers the result three edges later.
    if (cycle - head.issued < 4) begin
      $display("ERROR cycle %0d: tag %0d verdict after %0d cycles", cycle, outcome.verdict.tag, cycle - head.issued);
      errors++;
    end
    if (cycle - head.issued == 4) begin
      first_pass++;
    end
    resolved++;
    if (head.header.tag != outcome.verdict.tag) begin
      $display("ERROR cycle %0d: order, port %0d requester %0d expected tag %0d got %0d",
               cycle, outcome.port, r, head.header.tag, outcome.verdict.tag);
      errors++;
    end
    table_outcome(head.header, expected, peer);
    fence_now = fence_overlaps(head.header);
    if (outcome.verdict.decision == DEC_FENCED) begin
      fenced_count++;
    end
    if (outcome.verdict.decision == DEC_DIRECT) begin
      direct_count++;
    end
    if (outcome.verdict.walked) begin
      walked_count++;
    end
    if (expected == DEC_BYPASS || expected == DEC_DISABLED) begin
      if (outcome.verdict.decision != expected) begin
        $display("ERROR cycle %0d: tag %0d expected %s got %s", cycle, outcome.verdict.tag, expected.name(),
                 outcome.verdict.decision.name());
        errors++;
      end
    end else if (cycle - fence_changed <= FENCE_SETTLE) begin
      if (outcome.verdict.decision != expected && outcome.verdict.decision != DEC_FENCED) begin
        $display("ERROR cycle %0d: tag %0d near a fence change expected %s or fenced, got %s", cycle,
                 outcome.verdict.tag, expected.name(), outcome.verdict.decision.name());
        errors++;
      end
    end else if (fence_now) begin
      if (outcome.verdict.decision != DEC_FENCED) begin
        $display("ERROR cycle %0d: tag %0d under the fence got %s", cycle, outcome.verdict.tag,
                 outcome.verdict.decision.name());
        errors++;
      end
    end else if (outcome.verdict.decision != expected) begin
      $display("ERROR cycle %0d: tag %0d requester %0d page %h expected %s got %s", cycle, outcome.verdict.tag,
               r, head.header.start_page, expected.name(), outcome.verdict.decision.name());
      errors++;
    end
    if (outcome.verdict.decision == DEC_DIRECT && outcome.verdict.peer != peer) begin
      $display("ERROR cycle %0d: tag %0d peer %0d expected %0d", cycle, outcome.verdict.tag, outcome.verdict.peer,
               peer);
      errors++;
    end
    if (outcome.verdict.decision != DEC_DIRECT && outcome.verdict.peer != 3'd0) begin
      $display("ERROR cycle %0d: tag %0d peer not zero", cycle, outcome.verdict.tag);
      errors++;
    end
    if (outcome.verdict.write != head.header.write) begin
      $display("ERROR cycle %0d: tag %0d write bit", cycle, outcome.verdict.tag);
      errors++;
    end
    // a direct verdict under a standing fence must carry the old epoch
    if (outcome.verdict.decision == DEC_DIRECT && fence_now && cycle - fence_changed > FENCE_SETTLE
        && outcome.epoch == epoch) begin
      $display("ERROR cycle %0d: direct verdict in the new epoch under the fence", cycle);
      errors++;
    end
  endtask

  // walker model response
  function automatic fill_t respond(input walk_request_t request);
    fill_t      response;
    int         r;
    response = '0;
    response.entry = request.entry;
    response.result = FILL_NO_RANGE;
    r = index_of(request.requester);
    if (fence_active && request.requester == fence.requester) begin
      response.result = FILL_STALE;
      return response;
    end
    for (int k = 0; k < RANGES_PER_REQUESTER; k++) begin
      if (table_range[r][k].valid
          && request.start_page >= table_range[r][k].base_page
          && request.end_page <= table_range[r][k].limit_page) begin
        response.range = table_range[r][k];
        response.result = (request.write ? table_range[r][k].write_permit : table_range[r][k].read_permit)
                        ? FILL_GRANTED : FILL_NO_PERMIT;
      end
    end
    return response;
  endfunction

  // fence control model
  typedef enum int {FENCE_IDLE, FENCE_STARTED, FENCE_SCANNING, FENCE_HOLD} fence_phase_t;
  fence_phase_t fence_phase = FENCE_IDLE;
  int           fence_timer = 0;
  int           fence_request = 0;
  fence_t       fence_pending;
  int           scan_started = 0;
  int           fences_done = 0;

  // drive and check at the falling edge; the DUT samples at the rising edge
  always @(negedge clk) begin
    if (!rst) begin
      cycle++;

      // registered outputs of the last rising edge, never unknown after reset
      if ($isunknown({bank_hold, mq_return, walk_valid, scan_done})) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if ($isunknown(result[b].valid) || (result[b].valid && $isunknown(result[b]))) begin
          $display("ERROR cycle %0d: unknown result of bank %0d", cycle, b);
          errors++;
        end
      end
      if (walk_valid && $isunknown(walk)) begin
        $display("ERROR cycle %0d: unknown walk request", cycle);
        errors++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (result[b].valid) begin
          check_result(result[b]);
        end
        if (mq_return[b]) begin
          credits++;
        end
      end
      if (credits > MQ_ENTRIES) begin
        $display("ERROR cycle %0d: more reservations returned than taken", cycle);
        errors++;
      end
      if (walk_valid) begin
        walk_jobs.push_back('{request: walk, due: cycle + $urandom_range(walk_delay_max, walk_delay_min)});
        walks++;
      end

      // fill bus: one due response a cycle, formed before this cycle's fence decision
      fill_valid = 1'b0;
      fill = '0;
      for (int j = 0; j < walk_jobs.size(); j++) begin
        if (walk_jobs[j].due <= cycle) begin
          fill = respond(walk_jobs[j].request);
          fill_valid = 1'b1;
          last_job = walk_jobs[j];
          walk_jobs.delete(j);
          break;
        end
      end

      // fence: start, wait for the scan, hold a while, lift
      fence_start = 1'b0;
      case (fence_phase)
        FENCE_IDLE: begin
          if (fence_request > 0) begin
            if (race_next_fence && !race_engine) begin
              // hold the start until a granted fill is on the bus, so the two meet at one edge
              if (fill_valid && fill.result == FILL_GRANTED) begin
                fence_pending = '0;
                fence_pending.requester = fill.range.requester;
                fence_pending.first_page = fill.range.base_page;
                fence_pending.last_page = fill.range.limit_page;
                race_next_fence = 1'b0;
                races++;
                // the delayed variant starts the fence a few cycles on, while the fill waits in the engine
                fence_timer = race_delay;
                // the late variant sends the granted fill one edge after the fence start
                if (race_late) begin
                  walk_jobs.push_front(last_job);
                  fill_valid = 1'b0;
                  fill = '0;
                end
                last_fill_race = cycle;
              end
            end
            if (race_next_fence) begin
              // the engine variant starts below, once this cycle's slots are known
            end else if (fence_timer > 0) begin
              fence_timer--;
            end else begin
              fence_start = 1'b1;
              fence_request--;
              fence_phase = FENCE_STARTED;
              fence_timer = 0;
            end
          end
        end
        FENCE_STARTED: begin
          // slice registers load at the fence_start edge
          fence_active = 1'b1;
          fence = fence_pending;
          epoch = ~epoch;
          fence_changed = cycle;
          scan_started = cycle;
          fence_phase = FENCE_SCANNING;
        end
        FENCE_SCANNING: begin
          fence_timer++;
          if (fence_timer > 2 && scan_done) begin
            if (cycle - scan_started > 64 * 8 + 16) begin
              $display("ERROR cycle %0d: scan took %0d cycles", cycle, cycle - scan_started);
              errors++;
            end
            fence_phase = FENCE_HOLD;
            fence_timer = 0;
          end else if (fence_timer > 2000) begin
            $display("ERROR cycle %0d: scan never done", cycle);
            errors++;
            fence_phase = FENCE_HOLD;
          end
        end
        default: begin
          fence_timer++;
          if (fence_timer > 30) begin
            fence_active = 1'b0;
            fence_changed = cycle;
            fence_phase = FENCE_IDLE;
            fences_done++;
          end
        end
      endcase

      // slots: each bank not held gets a header while reservations last
      for (int b = 0; b < BANKS; b++) begin
        int       r;
        int       port;
        slot_t    header;
        pending_t entry;
        slot[b] = '0;
        if (issuing && !bank_hold[b] && credits > 0 && $urandom_range(99) < issue_percent) begin
          r = bank_requester(b);
          if (r >= 0) begin
            port = $urandom_range(1);
            if (focus_requester >= 0) begin
              port = 0;
            end
            header = make_header(r, port);
            header.tag = 8'(next_tag[port]);
            next_tag[port] = (next_tag[port] + 1) % 256;
            slot[b] = header;
            entry.header = header;
            entry.issued = cycle;
            pending.push_back(entry);
            credits--;
            issued++;
          end
        end
      end
    end
  end

  // the scan must leave no valid way of the fenced requester that overlaps the fence
  for (genvar b = 0; b < BANKS; b++) begin : g_scan_check
    always @(negedge clk) begin
      if (!rst && fence_phase == FENCE_HOLD) begin
        for (int s = 0; s < 64; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            range_entry_t way_entry;
            if (w < 2) begin
              way_entry = dut.g_bank[b].u_bank.g_sram[0].u_sram.u_macro.mem[s][128 * w +: 128];
            end else begin
              way_entry = dut.g_bank[b].u_bank.g_sram[1].u_sram.u_macro.mem[s][128 * (w - 2) +: 128];
            end
            if (dut.g_bank[b].u_bank.valid_bits[s][w]
                && way_entry.requester == fence.requester
                && way_entry.base_page <= fence.last_page
                && way_entry.limit_page >= fence.first_page) begin
              $display("ERROR cycle %0d: bank %0d set %0d way %0d still holds a fenced range", cycle, b, s, w);
              errors++;
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cancels += $countones(dut.u_miss_queue.fill_cancel_now) + int'(dut.u_miss_queue.fill_fenced && fill_valid)
                 + $countones(dut.fill_cancel);
      for (int b = 0; b < BANKS; b++) begin
        fills_in_scan += int'(dut.scan_busy[b] && dut.fill_done[b]);
      end
    end
  end

  // fill engines seen from the testbench
  logic [BANKS-1:0]   engine_waiting;
  logic [RID_W-1:0]   engine_requester [BANKS];
  logic [PAGE_W-1:0]  engine_base [BANKS];
  logic [PAGE_W-1:0]  engine_limit [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_engine_view
    assign engine_waiting[b] = dut.g_bank[b].u_bank.engine_state == 2'd1 && !dut.g_bank[b].u_bank.fill_read_now;
    assign engine_requester[b] = dut.g_bank[b].u_bank.engine_range.requester;
    assign engine_base[b] = dut.g_bank[b].u_bank.engine_range.base_page;
    assign engine_limit[b] = dut.g_bank[b].u_bank.engine_range.limit_page;
  end

  // The engine variant fences the range that waits in a bank's fill engine and does not read in this cycle,
  // so the engine still waits when the fence begins.
  always @(negedge clk) begin
    #0.2;
    if (!rst && fence_phase == FENCE_IDLE && fence_request > 0 && race_next_fence && race_engine) begin
      for (int b = 0; b < BANKS; b++) begin
        if (race_next_fence && engine_waiting[b]) begin
          fence_pending = '0;
          fence_pending.requester = engine_requester[b];
          fence_pending.first_page = engine_base[b];
          fence_pending.last_page = engine_limit[b];
          race_next_fence = 1'b0;
          engine_races++;
          fence_start = 1'b1;
          fence_request--;
          fence_phase = FENCE_STARTED;
          fence_timer = 0;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_fill_check
    int read_cycle = 0;
    always @(negedge clk) begin
      if (!rst) begin
        if (dut.g_bank[b].u_bank.fill_read_now) begin
          read_cycle = cycle;
        end
        if (dut.g_bank[b].u_bank.fill_write_now && fence_active
            && dut.g_bank[b].u_bank.engine_range.requester == fence.requester
            && dut.g_bank[b].u_bank.engine_range.base_page <= fence.last_page
            && dut.g_bank[b].u_bank.engine_range.limit_page >= fence.first_page) begin
          late_fill_writes++;
          if (read_cycle >= scan_started) begin
            $display("ERROR cycle %0d: bank %0d writes a fenced range read at cycle %0d, after the fence began",
                     cycle, b, read_cycle);
            errors++;
          end
        end
      end
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string phase);
    int limit;
    issuing = 1'b0;
    limit = 0;
    while ((credits != MQ_ENTRIES || fence_phase != FENCE_IDLE || fence_request > 0) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    run_cycles(8);
    if (credits != MQ_ENTRIES) begin
      $display("ERROR %s: %0d reservations not returned", phase, MQ_ENTRIES - credits);
      errors++;
    end
    if (pending.size() != 0) begin
      $display("ERROR %s: %0d headers without verdict", phase, pending.size());
      errors++;
      pending.delete();
    end
    $display("%s: issued %0d resolved %0d (%0d three edges after the slot) walks %0d direct %0d fenced %0d walked %0d at cycle %0d",
             phase, issued, resolved, first_pass, walks, direct_count, fenced_count, walked_count, cycle);
  endtask

  // a single requester streams one page; after its first miss the chain must catch up to a verdict a cycle
  task automatic stream_test();
    int r;
    int first;
    int count_before;
    int walked_before;
    int direct_before;
    int window;
    r = 3;
    focus_requester = r;
    stream_page = table_range[r][0].base_page + PAGE_W'(5);
    issue_percent = 100;
    checked_percent = 100;
    miss_percent = 0;
    walk_delay_min = 12;
    walk_delay_max = 12;
    issuing = 1'b1;
    run_cycles(200);
    count_before = resolved;
    walked_before = walked_count;
    direct_before = direct_count;
    first = cycle;
    window = 200;
    run_cycles(window);
    // once the chain has caught up, every header hits the filled way
    if (walked_count != walked_before || direct_count - direct_before != resolved - count_before) begin
      $display("ERROR stream: %0d walked and %0d not direct after the chain caught up", walked_count - walked_before,
               resolved - count_before - (direct_count - direct_before));
      errors++;
    end
    if (resolved - count_before < window * 95 / 100) begin
      $display("ERROR stream: %0d verdicts in %0d cycles after the miss", resolved - count_before, window);
      errors++;
    end
    $display("stream: %0d verdicts in %0d cycles from cycle %0d", resolved - count_before, window, first);

    // a fence on other pages of the streaming requester: its bank has no idle cycle, so the scan must force
    fence_pending = '0;
    fence_pending.requester = requester_id[r];
    fence_pending.first_page = table_range[r][2].base_page;
    fence_pending.last_page = table_range[r][2].limit_page;
    race_next_fence = 1'b0;
    fence_request = 1;
    run_cycles(2);
    while (fence_phase != FENCE_IDLE) begin
      run_cycles(1);
    end
    if (fenced_count != 0) begin
      $display("ERROR stream: the fence on other pages fenced a streaming header");
      errors++;
    end
    drain("stream");
    focus_requester = -1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_table();
    slot = '0;
    check_enable = 1'b1;
    epoch = 1'b0;
    fence_active = 1'b0;
    fence = '0;
    fence_start = 1'b0;
    fill_valid = 1'b0;
    fill = '0;
    next_tag[0] = 0;
    next_tag[1] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // misses, fills, then hits on the same pages
    issuing = 1'b1;
    run_cycles(3000);
    drain("random");

    // a requester streaming one range
    stream_test();

    // every header misses with slow walks: reservations run out and the queue stays full
    miss_percent = 100;
    walk_delay_min = 30;
    walk_delay_max = 60;
    issue_percent = 100;
    issuing = 1'b1;
    run_cycles(2000);
    drain("queue_full");

    // fences under traffic, one of them meeting a granted fill at one edge
    miss_percent = 10;
    walk_delay_min = 4;
    walk_delay_max = 14;
    issue_percent = 70;
    issuing = 1'b1;
    for (int f = 0; f < 10; f++) begin
      issue_percent = f >= 8 ? 100 : 70;
      fence_pending = '0;
      fence_pending.requester = requester_id[$urandom_range(REQUESTERS - 1)];
      fence_pending.first_page = table_range[0][0].base_page;
      fence_pending.last_page = '1;
      race_next_fence = f % 2 == 1;
      race_late = f % 4 == 3;
      race_delay = f == 9 ? 3 : 0;
      race_engine = f == 5 || f == 7;
      fence_request = 1;
      run_cycles(300);
      while (fence_phase != FENCE_IDLE || fence_request > 0) begin
        run_cycles(1);
      end
      run_cycles(100);
    end
    drain("fence");
    $display("fence: %0d fills met a fence start, %0d waiting fills cancelled, %0d fills written during scans, %0d fenced fills written after the start, %0d fences on a waiting engine",
             races, cancels, fills_in_scan, late_fill_writes, engine_races);
    if (races == 0 || cancels == 0) begin
      $display("ERROR fence: the fill and fence race was not exercised");
      errors++;
    end

    // checker disabled
    check_enable = 1'b0;
    issuing = 1'b1;
    run_cycles(300);
    drain("disabled");
    check_enable = 1'b1;

    if (errors == 0 && fences_done == 11) begin
      $display("LOOKUP UNIT PASS");
    end else begin
      $display("LOOKUP UNIT FAIL errors %0d fences %0d", errors, fences_done);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("LOOKUP UNIT FAIL watchdog");
    $finish;
  end

endmodule
