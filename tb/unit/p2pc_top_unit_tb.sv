// Unit testbench of the top's own logic
//
// The walker, fence control, register port and block, counters and transport stages are wired as in
// cyllene_p2pc. Each slice is a model in this bench: it sends walk requests, checks every fill against
// the tables written through the register port, holds a fence and raises fence_done when told, and
// strobes events. The last line is UNIT PASS or UNIT FAIL.
`timescale 1ps / 1ps
module p2pc_top_unit_tb;
  import p2pc_pkg::*;

  localparam int CLK_HALF = 355;
  localparam int REG_CLK_HALF = 2000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  int   errors = 0;
  bit   started = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  always #CLK_HALF clk = !clk;

  initial begin
    #1130;
    forever #REG_CLK_HALF reg_clk = !reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Bench tasks act 1 ps after an edge, so they read settled values and their drives are sampled at the
  // next edge, in any simulator.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic reg_step(input int count = 1);
    repeat (count) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  // resets, as at the top
  logic core_rst_n;
  logic register_rst_n;
  logic core_rst;
  logic register_rst;

  p2pc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  p2pc_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(register_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign register_rst = !register_rst_n;

  // slice side, driven by the slice models
  logic          [SLICES-1:0] slice_walk_valid = '0;
  walk_request_t [SLICES-1:0] slice_walk = '0;
  logic          [SLICES-1:0] slice_fill_valid;
  fill_t         [SLICES-1:0] slice_fill;
  logic          [SLICES-1:0] slice_fence_start;
  logic          [SLICES-1:0] slice_fence_lift;
  fence_t        [SLICES-1:0] slice_fence;
  logic          [SLICES-1:0] slice_fence_done = '0;
  logic          [SLICES-1:0] slice_check_enable;
  events_t       [PORTS-1:0]  slice_events = '0;
  logic          [PORTS-1:0]  slice_stray_retire = '0;

  // top's own logic, wired as in cyllene_p2pc
  logic          [SLICES-1:0] walker_walk_valid;
  walk_request_t [SLICES-1:0] walker_walk;
  logic          [SLICES-1:0] walker_fill_valid;
  fill_t                      walker_fill;
  logic                       fence_start;
  logic                       fence_lift;
  logic                       fence_active;
  logic                       invalidation_busy;
  fence_t                     fence;
  logic          [SLICES-1:0] fence_done;
  logic                       check_enable;
  events_t       [PORTS-1:0]  events;
  logic          [PORTS-1:0]  stray_retire;

  logic               inv_valid = 1'b0;
  logic               inv_ready;
  inv_command_t       inv_data = '0;
  logic               inv_done_valid;
  logic               inv_done_ready = 1'b0;
  logic [7:0]         inv_done_id;

  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic [15:0]        reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  p2pc_transport u_transport (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .walker_walk_valid   (walker_walk_valid),
    .walker_walk         (walker_walk),
    .walker_fill_valid   (walker_fill_valid),
    .walker_fill         (walker_fill),
    .control_fence_start (fence_start),
    .control_fence_lift  (fence_lift),
    .control_fence       (fence),
    .control_check_enable(check_enable),
    .control_fence_done  (fence_done),
    .control_events      (events),
    .control_stray_retire(stray_retire),
    .slice_walk_valid    (slice_walk_valid),
    .slice_walk          (slice_walk),
    .slice_fill_valid    (slice_fill_valid),
    .slice_fill          (slice_fill),
    .slice_fence_start   (slice_fence_start),
    .slice_fence_lift    (slice_fence_lift),
    .slice_fence         (slice_fence),
    .slice_check_enable  (slice_check_enable),
    .slice_fence_done    (slice_fence_done),
    .slice_events        (slice_events),
    .slice_stray_retire  (slice_stray_retire)
  );

  logic               table_start;
  logic               table_range;
  logic               table_write;
  logic [11:0]        table_select;
  logic [RANGE_W-1:0] table_write_data;
  logic               table_done;
  logic [RANGE_W-1:0] table_read_data;

  p2pc_walker u_walker (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .walk_valid      (walker_walk_valid),
    .walk            (walker_walk),
    .fill_valid      (walker_fill_valid),
    .fill            (walker_fill),
    .fence_active    (fence_active),
    .fence_requester (fence.requester),
    .table_start     (table_start),
    .table_range     (table_range),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_write_data(table_write_data),
    .table_done      (table_done),
    .table_read_data (table_read_data)
  );

  logic               command_valid;
  logic [INV_W-9:0]   command_data;
  logic               command_complete;
  logic               port_busy;
  logic               port_rst;

  p2pc_inv_port u_inv_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .inv_done_valid(inv_done_valid),
    .inv_done_ready(inv_done_ready),
    .inv_done_id   (inv_done_id),
    .command_valid (command_valid),
    .command       (command_data),
    .complete      (command_complete),
    .busy          (port_busy),
    .port_rst      (port_rst)
  );

  p2pc_fence_control u_fence_control (
    .clk          (clk),
    .rst          (port_rst),
    .scan_en      (scan_en),
    .command_valid(command_valid),
    .command_data (command_data),
    .complete     (command_complete),
    .port_busy    (port_busy),
    .busy         (invalidation_busy),
    .fence_active (fence_active),
    .fence        (fence),
    .fence_start  (fence_start),
    .fence_lift   (fence_lift),
    .fence_done   (fence_done)
  );

  logic [2:0]  counter_port;
  logic [2:0]  counter_kind;
  logic [31:0] counter_value;

  p2pc_stats u_stats (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .events    (events),
    .read_port (counter_port),
    .read_kind (counter_kind),
    .read_value(counter_value)
  );

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  p2pc_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (register_rst),
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  p2pc_reg_block u_reg_block (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .check_enable     (check_enable),
    .stray_retire     (stray_retire),
    .invalidation_busy(invalidation_busy),
    .counter_port     (counter_port),
    .counter_kind     (counter_kind),
    .counter_value    (counter_value),
    .table_start      (table_start),
    .table_range      (table_range),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // ---------------------------------------------------------------------------------------------
  // table shadow and walk prediction

  index_entry_t shadow_index [2][2048];
  range_entry_t shadow_range [2048];

  // The tables start unknown. The bench writes every index row that its requesters probe and every range
  // of their lists, and the walker masks the other ranges of a row group.
  initial begin
    for (int i = 0; i < 2048; i++) begin
      shadow_index[0][i] = 'x;
      shadow_index[1][i] = 'x;
      shadow_range[i] = 'x;
    end
  end

  // One index row may be changed under walks. A walk that probed before the change read the old entry.
  longint       index_changed = 64'h7FFF_FFFF_FFFF_FFFF;
  int           changed_table = 0;
  logic [10:0]  changed_row = '0;
  index_entry_t index_before = '0;

  function automatic index_entry_t index_as_probed(input int table_number, input logic [10:0] row,
                                                   input longint probed);
    if (probed < index_changed && table_number == changed_table && row == changed_row) begin
      return index_before;
    end
    return shadow_index[table_number][row];
  endfunction

  // One range may be changed under walks as well. A walk whose read of that range's row came before the
  // write read the old range.
  longint       range_changed = 64'h7FFF_FFFF_FFFF_FFFF;
  int           changed_range = -1;
  range_entry_t range_before = '0;

  function automatic range_entry_t range_as_read(input int number, input longint read);
    if (number == changed_range && read >= 0 && read < range_changed) begin
      return range_before;
    end
    return shadow_range[number];
  endfunction

  function automatic fill_result_t predict(input walk_request_t walk, input longint probed,
                                           input longint range_read, output range_entry_t covering);
    index_entry_t entry;
    range_entry_t candidate;
    logic [10:0]  row [2];
    covering = '0;
    row[0] = index_hash0(walk.requester);
    row[1] = index_hash1(walk.requester);
    for (int t = 0; t < 2; t++) begin
      entry = index_as_probed(t, row[t], probed);
      if (entry.valid && entry.requester == walk.requester) begin
        for (int i = 0; i <= int'(entry.count_minus_one); i++) begin
          candidate = range_as_read((int'(entry.first_range) + i) % 2048, range_read);
          if (candidate.valid && candidate.requester == walk.requester
              && walk.start_page >= candidate.base_page && walk.end_page <= candidate.limit_page) begin
            covering = candidate;
            return (walk.write ? candidate.write_permit : candidate.read_permit) ? FILL_GRANTED
                                                                                  : FILL_NO_PERMIT;
          end
        end
        return FILL_NO_RANGE;
      end
    end
    return FILL_NO_RANGE;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // slice models: walk requests and fill checks

  typedef struct {
    bit            pending;
    walk_request_t walk;
    longint        sent;
    longint        arrived;
    longint        probed;
    longint        answered;
  } expect_t;

  expect_t       expected [SLICES][MQ_ENTRIES];
  int            free_entries [SLICES][$];
  walk_request_t outbox [SLICES][$];
  int            fills_seen = 0;
  int            stale_seen = 0;
  int            result_count [4] = '{0, 0, 0, 0};
  longint        latency_min = 1000;
  longint        latency_max = 0;

  logic   [SLICES-1:0] fence_held = '0;
  logic   [SLICES-1:0] done_permit = '0;
  fence_t [SLICES-1:0] fence_seen;
  longint              fence_start_cycle [SLICES];
  longint              fence_lift_cycle [SLICES];

  task automatic clear_walks();
    for (int s = 0; s < SLICES; s++) begin
      outbox[s].delete();
      free_entries[s].delete();
      for (int e = 0; e < MQ_ENTRIES; e++) begin
        expected[s][e].pending = 1'b0;
        free_entries[s].push_back(e);
      end
    end
  endtask

  initial begin
    clear_walks();
  end

  // send one walk request from slice s, waiting for a free entry
  task automatic walk(input int s, input logic [RID_W-1:0] requester, input logic [PAGE_W-1:0] start_page,
                      input bit next_page, input bit write);
    walk_request_t request;
    while (free_entries[s].size() == 0) begin
      step();
    end
    // a request that wraps never walks
    if (start_page == '1) begin
      next_page = 1'b0;
    end
    request.entry = MQ_W'(free_entries[s].pop_front());
    request.requester = requester;
    request.start_page = start_page;
    request.end_page = start_page + PAGE_W'(next_page);
    request.write = write;
    expected[s][request.entry].pending = 1'b1;
    outbox[s].push_back(request);
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_rst_n && outbox[s].size() > 0) begin
        walk_request_t request;
        request = outbox[s].pop_front();
        expected[s][request.entry].pending = 1'b1;
        expected[s][request.entry].walk = request;
        expected[s][request.entry].sent = cycle;
        expected[s][request.entry].arrived = -1;
        expected[s][request.entry].probed = -1;
        expected[s][request.entry].answered = -1;
        slice_walk_valid[s] <= 1'b1;
        slice_walk[s] <= request;
      end else begin
        slice_walk_valid[s] <= 1'b0;
      end
    end
  end

  // walker's view of each walk: arrival at its queue, probe of the index tables, answer on the fill bus
  always @(posedge clk) begin
    if (!core_rst) begin
      for (int s = 0; s < SLICES; s++) begin
        if (walker_walk_valid[s] && expected[s][walker_walk[s].entry].pending) begin
          expected[s][walker_walk[s].entry].arrived = cycle;
        end
        if (walker_fill_valid[s] && expected[s][walker_fill.entry].pending) begin
          expected[s][walker_fill.entry].answered = cycle;
        end
      end
      if (u_walker.probe_issue && expected[u_walker.probe.slice][u_walker.probe.request.entry].pending) begin
        expected[u_walker.probe.slice][u_walker.probe.request.entry].probed = cycle;
      end
    end
  end

  // cycle in which each walk read the row of the changed range
  longint row_read [SLICES][MQ_ENTRIES];

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (walker_walk_valid[s]) begin
        row_read[s][walker_walk[s].entry] = -1;
      end
    end
    if (!core_rst && changed_range >= 0 && u_walker.range_issue && u_walker.issue.found
        && u_walker.range_row == 8'(changed_range / 8)) begin
      row_read[u_walker.issue.origin.slice][u_walker.issue.origin.request.entry] = cycle;
    end
  end

  // The walker sees the fence a register behind the fence control. Walks that have probed by the cycle in
  // which it sees the fence rise are held, and a held walk of the fenced requester whose answer forms after
  // that cycle answers FILL_STALE. A walk that probes later is answered from the tables that it reads.
  typedef struct {
    longint           cycle;
    logic [RID_W-1:0] requester;
  } rise_t;

  logic             walker_fence = 1'b0;
  logic             walker_fence_before = 1'b0;
  logic [RID_W-1:0] walker_requester = '0;
  rise_t            rises [$];
  rise_t            kept_rises [$];
  bit               marks_kept = 1'b0;

  always @(posedge clk) begin
    if (core_rst) begin
      walker_fence <= 1'b0;
      walker_fence_before <= 1'b0;
      rises.delete();
      kept_rises.delete();
    end else begin
      walker_fence <= fence_active;
      walker_fence_before <= walker_fence;
      walker_requester <= fence.requester;
      if (walker_fence && !walker_fence_before) begin
        int kept;
        // A rise while walks of the last rise are still held marks the walks then in flight for any
        // requester. Only test_second_fence expects it, and lets those walks answer stale.
        kept = 0;
        if (rises.size() > 0) begin
          for (int s = 0; s < SLICES; s++) begin
            for (int e = 0; e < MQ_ENTRIES; e++) begin
              if (expected[s][e].pending && expected[s][e].probed >= 0
                  && expected[s][e].probed <= rises[$].cycle && expected[s][e].answered < 0) begin
                if (marks_kept) begin
                  kept++;
                end else begin
                  fail($sformatf("fence rose at cycle %0d while slice %0d entry %0d is held since the rise at %0d",
                                 cycle, s, e, rises[$].cycle));
                end
              end
            end
          end
        end
        if (kept > 0) begin
          kept_rises.push_back('{cycle: cycle, requester: walker_requester});
        end
        rises.push_back('{cycle: cycle, requester: walker_requester});
      end
    end
  end

  // the rise that holds a walk, or -1
  function automatic longint held_at(input expect_t record);
    foreach (rises[i]) begin
      if (record.probed >= 0 && record.probed <= rises[i].cycle && record.answered >= rises[i].cycle + 2
          && record.walk.requester == rises[i].requester) begin
        return rises[i].cycle;
      end
    end
    return -1;
  endfunction

  // the rise of its requester's fence at which a walk was waiting in its queue, or -1
  function automatic longint queued_at(input expect_t record);
    foreach (rises[i]) begin
      if (record.arrived >= 0 && record.arrived < rises[i].cycle && record.probed > rises[i].cycle
          && record.walk.requester == rises[i].requester) begin
        return rises[i].cycle;
      end
    end
    return -1;
  endfunction

  // a rise that found marks of the last rise left, while the walk was in flight, or -1
  function automatic longint loose_at(input expect_t record);
    foreach (kept_rises[i]) begin
      if (record.probed >= 0 && record.probed <= kept_rises[i].cycle
          && record.answered >= kept_rises[i].cycle + 2) begin
        return kept_rises[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic bit held_by(input expect_t record, input longint rise);
    return record.probed >= 0 && record.probed <= rise && record.answered >= rise + 2;
  endfunction

  function automatic string walk_label(input int s, input expect_t record);
    return $sformatf("slice %0d entry %0d requester %h page %h%s write %0d", s, record.walk.entry,
                     record.walk.requester, record.walk.start_page,
                     record.walk.end_page != record.walk.start_page ? "+1" : "", record.walk.write);
  endfunction

  function automatic string result_name(input fill_result_t result);
    case (result)
      FILL_STALE: return "FILL_STALE";
      FILL_GRANTED: return "FILL_GRANTED";
      FILL_NO_RANGE: return "FILL_NO_RANGE";
      FILL_NO_PERMIT: return "FILL_NO_PERMIT";
      default: return $sformatf("%b", result);
    endcase
  endfunction

  int held_fills = 0;
  int held_old_fills = 0;
  int queued_fills = 0;
  int fenced_answers = 0;
  int rise_probes = 0;
  int rise_answers = 0;
  int other_held = 0;
  int loose_stale = 0;

  // answers kept for the tests' own rules
  typedef struct {
    int           slice;
    expect_t      record;
    fill_result_t result;
    longint       range_read;
  } answer_t;

  answer_t answer_log [$];
  bit      keep_answers = 1'b0;

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (started && slice_fill_valid[s]) begin
        fill_t         fill;
        expect_t       record;
        walk_request_t request;
        fill_result_t  want;
        range_entry_t  covering;
        longint        rise;
        string         walk_name;
        fill = slice_fill[s];
        if (!expected[s][fill.entry].pending) begin
          fail($sformatf("slice %0d: fill for entry %0d without a walk", s, fill.entry));
        end else begin
          record = expected[s][fill.entry];
          request = record.walk;
          walk_name = $sformatf("slice %0d entry %0d requester %h page %h%s write %0d", s, fill.entry,
                                request.requester, request.start_page,
                                request.end_page != request.start_page ? "+1" : "", request.write);
          if (record.probed < 0 || record.answered < 0) begin
            fail($sformatf("%s: answered without a probe", walk_name));
          end
          rise = held_at(record);
          want = rise >= 0 ? FILL_STALE : predict(request, record.probed, row_read[s][fill.entry], covering);
          if (rise < 0 && fill.result == FILL_STALE && loose_at(record) >= 0) begin
            want = FILL_STALE;
            loose_stale++;
          end
          if (fill.result != want && rise >= 0) begin
            fail($sformatf("%s: probed at cycle %0d, held at the fence rise at %0d: %s, expected FILL_STALE",
                           walk_name, record.probed, rise, result_name(fill.result)));
          end else if (fill.result != want) begin
            fail($sformatf("%s: probed at cycle %0d, not held by a fence: %s, expected %s from the tables",
                           walk_name, record.probed, result_name(fill.result), result_name(want)));
          end else if (want == FILL_GRANTED && fill.range != covering) begin
            fail($sformatf("slice %0d entry %0d: granted range differs", s, fill.entry));
          end
          if (rise >= 0) begin
            held_fills++;
            if (record.probed < index_changed) begin
              held_old_fills++;
            end
          end else if (queued_at(record) >= 0) begin
            queued_fills++;
          end
          if (rise < 0 && fence_held[s] && fence_seen[s].requester == request.requester) begin
            fenced_answers++;
          end
          foreach (rises[r]) begin
            if (request.requester == rises[r].requester) begin
              rise_probes += int'(record.probed == rises[r].cycle);
              rise_answers += int'(record.answered == rises[r].cycle + 1);
            end else if (record.probed <= rises[r].cycle && record.answered >= rises[r].cycle + 2) begin
              other_held++;
            end
          end
          if (cycle - expected[s][fill.entry].sent - 1 < latency_min) begin
            latency_min = cycle - expected[s][fill.entry].sent - 1;
          end
          if (cycle - expected[s][fill.entry].sent - 1 > latency_max) begin
            latency_max = cycle - expected[s][fill.entry].sent - 1;
          end
          expected[s][fill.entry].pending = 1'b0;
          free_entries[s].push_back(int'(fill.entry));
          fills_seen++;
          result_count[fill.result]++;
          if (keep_answers) begin
            answer_log.push_back('{slice: s, record: record, result: fill.result,
                                   range_read: row_read[s][fill.entry]});
          end
        end
      end
    end
  end

  task automatic wait_walks(input int limit = 2000);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (free_entries[s].size() != MQ_ENTRIES || outbox[s].size() != 0) begin
          busy = 1'b1;
        end
      end
      step();
      waited++;
    end
    if (busy) begin
      fail("walks did not finish");
    end
  endtask

  // fence in the slice models
  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_rst) begin
        fence_held[s] <= 1'b0;
        slice_fence_done[s] <= 1'b0;
      end else if (started) begin
        if (slice_fence_start[s]) begin
          if (fence_held[s]) begin
            fail($sformatf("slice %0d: fence_start while a fence is held", s));
          end
          fence_held[s] <= 1'b1;
          fence_seen[s] <= slice_fence[s];
          fence_start_cycle[s] = cycle;
        end else if (slice_fence_lift[s]) begin
          if (!fence_held[s]) begin
            fail($sformatf("slice %0d: fence_lift without a fence", s));
          end
          fence_held[s] <= 1'b0;
          fence_lift_cycle[s] = cycle;
        end
        slice_fence_done[s] <= (fence_held[s] || slice_fence_start[s]) && !slice_fence_lift[s] && done_permit[s];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register port host

  int acks_seen = 0;
  int accesses_done = 0;
  int core_resets = 0;

  always @(negedge rst_n) begin
    core_resets++;
  end

  logic reg_req_before = 1'b0;

  always @(posedge reg_clk) begin
    reg_req_before <= reg_req;
    if (started && reg_ack) begin
      acks_seen++;
      if (!reg_req_before) begin
        fail("reg_ack without a request");
      end
    end
  end

  // One access. It gives up, with ok = 0, when reg_rst_n is asserted before the acknowledge.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit ok);
    int waited = 0;
    int resets_before = core_resets;
    ok = 1'b0;
    read_data = '0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    forever begin
      reg_step();
      waited++;
      if (!reg_rst_n) begin
        break;
      end
      if (reg_ack) begin
        ok = 1'b1;
        read_data = reg_rdata;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("no reg_ack for address %h", address));
        break;
      end
    end
    reg_req <= 1'b0;
    reg_step();
    if (ok && reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
    if (ok) begin
      accesses_done++;
      if (waited > 32 && core_resets == resets_before) begin
        fail($sformatf("access to %h took %0d reg_clk cycles", address, waited));
      end
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, address, data, unused, ok);
    if (!ok) begin
      fail($sformatf("write to %h not acknowledged", address));
    end
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, address, '0, data, ok);
    if (!ok) begin
      fail($sformatf("read of %h not acknowledged", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== want) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, want));
    end
  endtask

  task automatic index_write(input int table_number, input logic [10:0] row, input index_entry_t entry);
    reg_write_word(REG_INDEX_SELECT, {20'd0, table_number[0], row});
    reg_write_word(REG_INDEX_DATA0, entry[31:0]);
    reg_write_word(REG_INDEX_DATA1, {25'd0, entry[INDEX_W-1:32]});
    reg_write_word(REG_INDEX_COMMAND, 32'(TABLE_COMMAND_WRITE));
    shadow_index[table_number][row] = entry;
  endtask

  task automatic range_write(input int number, input range_entry_t range);
    reg_write_word(REG_RANGE_SELECT, 32'(number));
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_RANGE_DATA0 + 16'(4 * w), range[32 * w +: 32]);
    end
    reg_write_word(REG_RANGE_COMMAND, 32'(TABLE_COMMAND_WRITE));
    shadow_range[number] = range;
  endtask

  task automatic index_check(input int table_number, input logic [10:0] row);
    index_entry_t want;
    want = shadow_index[table_number][row];
    reg_write_word(REG_INDEX_SELECT, {20'd0, table_number[0], row});
    reg_write_word(REG_INDEX_COMMAND, 32'(TABLE_COMMAND_READ));
    reg_expect(REG_INDEX_DATA0, want[31:0]);
    reg_expect(REG_INDEX_DATA1, {25'd0, want[INDEX_W-1:32]});
  endtask

  task automatic range_check(input int number);
    range_entry_t want;
    want = shadow_range[number];
    reg_write_word(REG_RANGE_SELECT, 32'(number));
    reg_write_word(REG_RANGE_COMMAND, 32'(TABLE_COMMAND_READ));
    for (int w = 0; w < 4; w++) begin
      reg_expect(REG_RANGE_DATA0 + 16'(4 * w), want[32 * w +: 32]);
    end
  endtask

  function automatic range_entry_t make_range(input logic [RID_W-1:0] requester, input longint base_page,
                                              input longint limit_page, input bit read_permit,
                                              input bit write_permit, input logic [2:0] peer);
    range_entry_t range;
    range = '0;
    range.valid = 1'b1;
    range.requester = requester;
    range.base_page = PAGE_W'(base_page);
    range.limit_page = PAGE_W'(limit_page);
    range.read_permit = read_permit;
    range.write_permit = write_permit;
    range.peer = peer;
    return range;
  endfunction

  // point a requester at a list in the table that its hash selects
  task automatic list_write(input int table_number, input logic [RID_W-1:0] requester, input int first_range,
                            input int count);
    index_entry_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.requester = requester;
    entry.first_range = 11'(first_range);
    entry.count_minus_one = 4'(count - 1);
    index_write(table_number, table_number == 0 ? index_hash0(requester) : index_hash1(requester), entry);
  endtask

  // ---------------------------------------------------------------------------------------------
  // reset checks

  logic   core_rst_seen = 1'b0;
  longint reg_cycle_at_core_reset = 0;

  always @(posedge clk) begin
    core_rst_seen <= core_rst;
    if (started && core_rst_seen) begin
      if (inv_ready || inv_done_valid) begin
        fail("invalidation port active in reset");
      end
      if (|walker_fill_valid || |walker_walk_valid || |slice_fill_valid) begin
        fail("walk or fill valid in reset");
      end
    end
  end

  always @(negedge rst_n) begin
    reg_cycle_at_core_reset = reg_cycle;
  end

  logic register_rst_seen = 1'b0;

  always @(posedge reg_clk) begin
    register_rst_seen <= register_rst;
    if (started && reg_ack && (register_rst_seen || (!rst_n && reg_cycle - reg_cycle_at_core_reset > 3))) begin
      fail("reg_ack while the logic behind it is in reset");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // tests

  localparam logic [RID_W-1:0] REQ_A = 16'h1A2B;
  localparam logic [RID_W-1:0] REQ_B = 16'h0042;
  localparam logic [RID_W-1:0] REQ_C = 16'h7310;
  localparam logic [RID_W-1:0] REQ_D = 16'h0C05;
  localparam logic [RID_W-1:0] REQ_E = 16'h4321;
  localparam logic [RID_W-1:0] REQ_F = 16'h2468;
  localparam logic [RID_W-1:0] REQ_NONE = 16'h5555;
  localparam logic [RID_W-1:0] requesters [7] = '{REQ_A, REQ_B, REQ_C, REQ_D, REQ_E, REQ_F, REQ_NONE};

  task automatic test_registers();
    logic [31:0] data;
    $display("registers");
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_STATUS, 32'd0);
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'd1);
    step(4);
    if (slice_check_enable !== 4'hF) begin
      fail("check_enable did not reach the slices");
    end
    reg_write_word(REG_CONTROL, 32'd0);
    reg_expect(REG_CONTROL, 32'd0);
    step(4);
    if (slice_check_enable !== 4'h0) begin
      fail("check_enable did not clear");
    end
    reg_write_word(REG_INDEX_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_INDEX_SELECT, 32'h0000_0FFF);
    reg_write_word(REG_INDEX_DATA1, 32'hFFFF_FFFF);
    reg_expect(REG_INDEX_DATA1, 32'h0000_007F);
    reg_write_word(REG_RANGE_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_RANGE_SELECT, 32'h0000_07FF);
    reg_write_word(REG_RANGE_DATA2, 32'hA5A5_1234);
    reg_expect(REG_RANGE_DATA2, 32'hA5A5_1234);
    reg_expect(REG_INDEX_COMMAND, 32'd0);
    reg_expect(REG_RANGE_COMMAND, 32'd0);
    // unmapped addresses and a command with bits 1:0 = 3
    reg_write_word(16'h0008, 32'hFFFF_FFFF);
    reg_expect(16'h0008, 32'd0);
    reg_expect(16'h0038, 32'd0);
    reg_expect(16'h0114, 32'd0);
    reg_expect(16'h0200, 32'd0);
    reg_expect(16'hFFFC, 32'd0);
    reg_write_word(REG_RANGE_COMMAND, 32'd3);
    reg_read_word(REG_CONTROL, data);
  endtask

  task automatic test_tables();
    $display("tables");
    // clear every index row that a requester of this bench probes
    foreach (requesters[r]) begin
      index_write(0, index_hash0(requesters[r]), '0);
      index_write(1, index_hash1(requesters[r]), '0);
    end
    // A: one row group, ranges 16 to 19
    list_write(0, REQ_A, 16, 4);
    range_write(16, make_range(REQ_A, 'h100, 'h1FF, 1, 0, 1));
    range_write(17, make_range(REQ_A, 'h200, 'h2FF, 1, 1, 3));
    range_write(18, make_range(REQ_A, 'h300, 'h3FF, 0, 1, 5));
    range_write(19, make_range(REQ_A, 'h400, 'h400, 1, 1, 7));
    // B: table 1, ranges 37 to 44 over two row groups; 36 and 45 lie outside its list
    list_write(1, REQ_B, 37, 8);
    for (int i = 0; i < 8; i++) begin
      range_write(37 + i, make_range(REQ_B, 'h1000 * (i + 1), 'h1000 * (i + 1) + 'hFF, 1, i % 2, 3'(i)));
    end
    range_write(36, make_range(REQ_B, 'h20000, 'h20FFF, 1, 1, 1));
    range_write(45, make_range(REQ_B, 'h30000, 'h30FFF, 1, 1, 1));
    // C: sixteen ranges from 64, the last one covering the top page
    list_write(0, REQ_C, 64, 16);
    for (int i = 0; i < 15; i++) begin
      range_write(64 + i, make_range(REQ_C, 'h40 * i, 'h40 * i + 'h3F, 1, 1, 2));
    end
    range_write(79, make_range(REQ_C, 'hF_FFFF_FFFF_FF00, 'hF_FFFF_FFFF_FFFF, 1, 0, 6));
    // D: sixteen ranges from 91, three row groups
    list_write(1, REQ_D, 91, 16);
    for (int i = 0; i < 16; i++) begin
      range_write(91 + i, make_range(REQ_D, 'h500000 + 'h100 * i, 'h500000 + 'h100 * i + 'h7F, 1, 1, 4));
    end
    // E: eight ranges from 2044, wrapping to range 0
    list_write(0, REQ_E, 2044, 8);
    for (int i = 0; i < 8; i++) begin
      range_write((2044 + i) % 2048, make_range(REQ_E, 'h7000 + 'h10 * i, 'h7000 + 'h10 * i + 'hF, 1, 1, 1));
    end
    // F: sixteen ranges from 120 that overlap, against the host rule, so that the first covering range in
    // list order shows
    list_write(0, REQ_F, 120, 16);
    for (int i = 0; i < 16; i++) begin
      range_write(120 + i, make_range(REQ_F, 'h100 * i, 'h100 * i + 'hFF, 1, 1, 0));
    end
    range_write(121, make_range(REQ_F, 'h900, 'h9FF, 1, 0, 1));
    range_write(124, make_range(REQ_F, 'h900, 'h9FF, 1, 1, 2));
    range_write(130, make_range(REQ_F, 'h900, 'h9FF, 1, 1, 3));
    range_write(129, make_range(REQ_F, 'h8000, 'h80FF, 0, 1, 4));
    range_write(131, make_range(REQ_F, 'h8000, 'h80FF, 1, 1, 5));
    // read back, both halves of a row and both index tables
    index_check(0, index_hash0(REQ_A));
    index_check(1, index_hash1(REQ_B));
    index_check(1, index_hash1(REQ_A));
    range_check(16);
    range_check(17);
    range_check(44);
    range_check(45);
    range_check(2047);
    range_check(0);
  endtask

  // a page near a random range of the requester's list, covered or not
  function automatic logic [PAGE_W-1:0] pick_page(input logic [RID_W-1:0] requester);
    index_entry_t entry;
    range_entry_t range;
    int           number;
    entry = shadow_index[0][index_hash0(requester)];
    if (!(entry.valid && entry.requester == requester)) begin
      entry = shadow_index[1][index_hash1(requester)];
    end
    number = (int'(entry.first_range) + $urandom_range(int'(entry.count_minus_one) + 1)) % 2048;
    range = shadow_range[number];
    if ($isunknown(range)) begin
      range = shadow_range[entry.first_range];
    end
    case ($urandom_range(3))
      0: return range.base_page;
      1: return range.limit_page;
      2: return range.base_page - 1;
      default: return range.base_page + PAGE_W'($urandom_range(300));
    endcase
  endfunction

  task automatic test_walks();
    $display("walks");
    // one walk at a time, for the round trip
    walk(0, REQ_A, 'h250, 0, 0);
    wait_walks();
    $display("  round trip, slice walk_valid to slice fill_valid: %0d cycles", latency_max);
    if (latency_max > 11) begin
      fail("walk round trip of slice 0 above 11 cycles between the slice pins");
    end
    walk(1, REQ_A, 'h150, 0, 1);
    walk(2, REQ_A, 'h3FF, 1, 1);
    walk(3, REQ_A, 'h3FF, 0, 1);
    walk(0, REQ_A, 'h400, 0, 0);
    walk(0, REQ_A, 'h500, 0, 0);
    walk(1, REQ_NONE, 'h250, 0, 0);
    walk(2, REQ_B, 'h6010, 0, 1);
    walk(3, REQ_B, 'h8000, 1, 0);
    walk(0, REQ_B, 'h20000, 0, 0);
    walk(1, REQ_B, 'h30000, 0, 0);
    walk(2, REQ_C, 'hF_FFFF_FFFF_FFF0, 1, 0);
    walk(3, REQ_C, 'hF_FFFF_FFFF_FFF0, 0, 1);
    walk(0, REQ_C, 'h3C0, 1, 0);
    walk(1, REQ_D, 'h500F00, 0, 0);
    walk(2, REQ_D, 'h500000, 0, 0);
    walk(3, REQ_D, 'h500F7F, 1, 0);
    walk(0, REQ_E, 'h7075, 0, 0);
    walk(1, REQ_E, 'h7005, 0, 1);
    walk(2, REQ_F, 'h950, 0, 1);
    walk(3, REQ_F, 'h950, 0, 0);
    walk(0, REQ_F, 'h8010, 0, 0);
    walk(1, REQ_F, 'h8010, 0, 1);
    walk(2, REQ_F, 'h9FF, 1, 0);
    wait_walks();
    // random walks from every slice
    for (int n = 0; n < 600; n++) begin
      logic [RID_W-1:0] requester;
      case ($urandom_range(6))
        0: requester = REQ_A;
        1: requester = REQ_B;
        2: requester = REQ_C;
        3: requester = REQ_D;
        4: requester = REQ_E;
        5: requester = REQ_F;
        default: requester = REQ_NONE;
      endcase
      walk($urandom_range(SLICES - 1), requester, requester == REQ_NONE ? 'h123 : pick_page(requester),
           $urandom_range(1), $urandom_range(1));
    end
    wait_walks();
    $display("  fills %0d: stale %0d, granted %0d, no range %0d, no permit %0d", fills_seen, result_count[0],
             result_count[1], result_count[2], result_count[3]);
  endtask

  // every slice keeps its twelve entries busy; fills a cycle over a window
  task automatic measure_rate(input logic [RID_W-1:0] first, input logic [RID_W-1:0] second, input real goal,
                              input string name);
    int     start_fills;
    longint start_cycle;
    real    rate;
    bit     running = 1'b1;
    fork
      begin
        while (running) begin
          for (int s = 0; s < SLICES; s++) begin
            if (free_entries[s].size() > 0) begin
              logic [RID_W-1:0] requester;
              requester = $urandom_range(1) ? first : second;
              walk(s, requester, pick_page(requester), 1'b0, $urandom_range(1));
            end
          end
          step();
        end
      end
      begin
        step(200);
        start_fills = fills_seen;
        start_cycle = cycle;
        step(800);
        rate = real'(fills_seen - start_fills) / real'(cycle - start_cycle);
        running = 1'b0;
      end
    join
    wait_walks();
    $display("  %s: %0.3f walks a cycle", name, rate);
    if (rate < goal) begin
      fail($sformatf("%s walker rate %0.3f below %0.3f", name, rate, goal));
    end
  endtask

  task automatic test_walk_rate();
    $display("walker rate");
    measure_rate(REQ_B, REQ_C, 0.49, "two row groups");
    measure_rate(REQ_A, REQ_A, 0.9, "one row group");
  endtask

  // table commands between walks
  task automatic test_serialization();
    bit running = 1'b1;
    $display("table commands during walks");
    fork
      begin
        while (running) begin
          logic [RID_W-1:0] requester;
          requester = $urandom_range(1) ? REQ_B : REQ_D;
          walk($urandom_range(SLICES - 1), requester, pick_page(requester), $urandom_range(1), $urandom_range(1));
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          range_write(200 + i, make_range(16'h0BAD, 'h10 * i, 'h10 * i + 7, 1, 0, 3'(i)));
          range_check(200 + i);
          index_write(1, 11'(700 + i), {7'd0, 4'(i), 11'(200 + i), 16'h0BAD + 16'(i), 1'b1});
          index_check(1, 11'(700 + i));
        end
        running = 1'b0;
      end
    join
    wait_walks();
  endtask

  task automatic invalidate(input logic [7:0] id, input logic [3:0] operation, input logic [RID_W-1:0] requester,
                            input logic [PAGE_W-1:0] first_page, input logic [15:0] page_count);
    int waited = 0;
    while (!inv_ready) begin
      step();
      if (++waited > 100) begin
        fail("inv_ready stays low");
        return;
      end
    end
    inv_data.id <= id;
    inv_data.operation <= operation;
    inv_data.requester <= requester;
    inv_data.first_page <= first_page;
    inv_data.page_count <= page_count;
    inv_valid <= 1'b1;
    step();
    inv_valid <= 1'b0;
  endtask

  task automatic complete(input logic [7:0] id, input int hold);
    int waited = 0;
    while (!inv_done_valid) begin
      step();
      if (inv_ready) begin
        fail("inv_ready before the completion");
      end
      if (++waited > 2000) begin
        fail("no inv_done_valid");
        return;
      end
    end
    repeat (hold) begin
      step();
      if (!inv_done_valid || inv_ready) begin
        fail("inv_done_valid not held, or inv_ready early");
      end
    end
    if (inv_done_id != id) begin
      fail($sformatf("inv_done_id %h, expected %h", inv_done_id, id));
    end
    inv_done_ready <= 1'b1;
    step();
    inv_done_ready <= 1'b0;
    step();
    if (inv_done_valid || !inv_ready) begin
      fail("completion transfer did not free the port");
    end
  endtask

  task automatic check_fence(input logic [RID_W-1:0] requester, input logic [PAGE_W-1:0] first_page,
                             input logic [PAGE_W-1:0] last_page);
    for (int s = 0; s < SLICES; s++) begin
      if (fence_seen[s].requester != requester || fence_seen[s].first_page != first_page
          || fence_seen[s].last_page != last_page) begin
        fail($sformatf("slice %0d fence %h %h..%h, expected %h %h..%h", s, fence_seen[s].requester,
                       fence_seen[s].first_page, fence_seen[s].last_page, requester, first_page, last_page));
      end
    end
  endtask

  task automatic test_fence();
    logic [31:0] status;
    int          answers_seen;
    $display("fence");
    // fence_done ready at once: the quiet period still holds the lift back
    done_permit = '1;
    invalidate(8'h11, INV_OP_PAGES, REQ_A, 'h200, 16'h10);
    complete(8'h11, 3);
    check_fence(REQ_A, 'h200, 'h20F);
    for (int s = 0; s < SLICES; s++) begin
      if (fence_lift_cycle[s] - fence_start_cycle[s] < 9) begin
        fail($sformatf("slice %0d: lift %0d cycles after start", s, fence_lift_cycle[s] - fence_start_cycle[s]));
      end
    end
    // all pages, by count 0 and by operation, and saturation at the top page
    invalidate(8'h12, INV_OP_PAGES, REQ_B, 'h1234, 16'h0);
    complete(8'h12, 0);
    check_fence(REQ_B, '0, '1);
    invalidate(8'h13, 4'h3, REQ_B, 'h1234, 16'h8);
    complete(8'h13, 0);
    check_fence(REQ_B, '0, '1);
    invalidate(8'h14, INV_OP_PAGES, REQ_C, 'hF_FFFF_FFFF_FFFC, 16'h10);
    complete(8'h14, 0);
    check_fence(REQ_C, 'hF_FFFF_FFFF_FFFC, '1);
    invalidate(8'h15, INV_OP_PAGES, REQ_C, 'hF_FFFF_FFFF_FFE0, 16'h10);
    complete(8'h15, 0);
    check_fence(REQ_C, 'hF_FFFF_FFFF_FFE0, 'hF_FFFF_FFFF_FFEF);

    // walks under a standing fence: every one probes after the rise, so the tables answer them all
    done_permit = '0;
    stale_seen = result_count[FILL_STALE];
    answers_seen = fenced_answers;
    invalidate(8'h21, INV_OP_PAGES, REQ_A, 'h100, 16'h1);
    step(3);
    reg_expect(REG_STATUS, 32'h0000_0100);
    for (int n = 0; n < 60; n++) begin
      logic [RID_W-1:0] requester;
      requester = $urandom_range(1) ? REQ_A : REQ_B;
      walk($urandom_range(SLICES - 1), requester, pick_page(requester), 1'b0, $urandom_range(1));
    end
    wait_walks();
    if (result_count[FILL_STALE] != stale_seen) begin
      fail("stale fill under the standing fence");
    end
    if (fenced_answers == answers_seen) begin
      fail("no walk of the fenced requester answered under the fence");
    end
    if (inv_done_valid) begin
      fail("completion without fence_done");
    end
    done_permit = '1;
    complete(8'h21, 2);
    reg_read_word(REG_STATUS, status);
    if (status[8]) begin
      fail("STATUS[8] after the completion");
    end

    // walks streaming through a fence's start and lift
    begin
      bit running = 1'b1;
      done_permit = '0;
      fork
        begin
          while (running) begin
            logic [RID_W-1:0] requester;
            requester = $urandom_range(1) ? REQ_A : REQ_E;
            walk($urandom_range(SLICES - 1), requester, pick_page(requester), 1'b0, $urandom_range(1));
          end
        end
        begin
          step(50);
          invalidate(8'h22, INV_OP_PAGES, REQ_E, 'h7000, 16'h100);
          step(100);
          done_permit = '1;
          complete(8'h22, 0);
          step(50);
          running = 1'b0;
        end
      join
      wait_walks();
    end
    $display("  stale fills so far: %0d", result_count[FILL_STALE]);
  endtask

  // Walks of REQ_G, three row groups each, fill every entry of every slice, so the walker's queues stay full
  // and a few walks are between probe and answer. The host then moves REQ_G to its other list, one with and
  // one without permits, and fences it as soon as the index write is done, ahead of the acknowledge, so that
  // walks which read the old entry are still in the walker when it sees the fence rise. A third of the walks
  // in these three rounds are REQ_D's, which the fence must not touch. In three more rounds of REQ_G alone the
  // command leaves 0 to 2 cycles after a probe, once the probes are three cycles apart again, so the rise
  // meets each phase of the walker's walks. Every page is covered in the first row group, which fixes the
  // answer's cycle.
  localparam logic [RID_W-1:0] REQ_G = 16'h3C3C;

  task automatic test_marks();
    index_entry_t entry;
    logic [10:0]  row;
    int           held_before;
    int           old_before;
    int           queued_before;
    int           probes_before;
    int           answers_before;
    int           other_before;
    $display("stale marks");
    for (int i = 0; i < 16; i++) begin
      range_write(401 + i, make_range(REQ_G, 'h9000 + 'h100 * i, 'h9000 + 'h100 * i + 'hFF, 1, 1, 3'(i)));
      range_write(433 + i, make_range(REQ_G, 'h9000 + 'h100 * i, 'h9000 + 'h100 * i + 'hFF, 0, 0, 3'(i)));
    end
    index_write(1, index_hash1(REQ_G), '0);
    list_write(0, REQ_G, 401, 16);
    row = index_hash0(REQ_G);
    entry = shadow_index[0][row];
    held_before = held_fills;
    old_before = held_old_fills;
    queued_before = queued_fills;
    probes_before = rise_probes;
    answers_before = rise_answers;
    other_before = other_held;
    for (int round = 0; round < 6; round++) begin
      bit running = 1'b1;
      entry.first_range = round % 2 == 0 ? 11'd433 : 11'd401;
      done_permit = '0;
      fork
        begin
          while (running) begin
            for (int s = 0; s < SLICES; s++) begin
              if (free_entries[s].size() > 0) begin
                if (round < 3 && $urandom_range(2) == 0) begin
                  walk(s, REQ_D, 'h500000 + PAGE_W'('h100 * $urandom_range(4) + $urandom_range('h7E)), 1'b0,
                       $urandom_range(1));
                end else begin
                  walk(s, REQ_G, 'h9000 + PAGE_W'('h100 * $urandom_range(6) + $urandom_range('hFE)),
                       $urandom_range(1), $urandom_range(1));
                end
              end
            end
            step();
          end
        end
        begin
          step(200);
          reg_write_word(REG_INDEX_SELECT, {20'd0, 1'b0, row});
          reg_write_word(REG_INDEX_DATA0, entry[31:0]);
          reg_write_word(REG_INDEX_DATA1, {25'd0, entry[INDEX_W-1:32]});
          fork
            reg_write_word(REG_INDEX_COMMAND, 32'(TABLE_COMMAND_WRITE));
            begin
              while (!(table_done && table_write && !table_range)) begin
                step();
              end
              // the SRAM was written in the cycle before table_done
              index_before = shadow_index[0][row];
              changed_table = 0;
              changed_row = row;
              index_changed = cycle - 1;
              shadow_index[0][row] = entry;
              if (round >= 3) begin
                for (int probes = 0; probes < 3; probes++) begin
                  step();
                  while (!u_walker.probe_issue) begin
                    step();
                  end
                end
                step(round - 3);
              end
              invalidate(8'h31 + 8'(round), INV_OP_PAGES, REQ_G, 'h9000, 16'h1000);
            end
          join
          step(60);
          done_permit = '1;
          complete(8'h31 + 8'(round), 0);
          step(20);
          running = 1'b0;
        end
      join
      wait_walks();
      $display("  round %0d: index entry changed at cycle %0d, fence seen by the walker at cycle %0d", round,
               index_changed, rises.size() > 0 ? rises[$].cycle : -1);
    end
    $display("  walks held at the rise %0d (%0d probed the old entry), queued at the rise %0d, of REQ_D held %0d",
             held_fills - held_before, held_old_fills - old_before, queued_fills - queued_before,
             other_held - other_before);
    $display("  in the rise cycle: %0d probes, %0d answers formed", rise_probes - probes_before,
             rise_answers - answers_before);
    if (held_old_fills == old_before) begin
      fail("no walk that probed the old entry was held at the rise");
    end
    if (queued_fills == queued_before) begin
      fail("no walk of the fenced requester waited in a queue at the rise");
    end
    if (other_held == other_before) begin
      fail("no walk of another requester held at the rise");
    end
    if (rise_probes == probes_before || rise_answers == answers_before) begin
      fail("no probe or no answer of the fenced requester in the cycle in which the walker saw the rise");
    end
  endtask

  // walks that keep the walker's queues full, of REQ_G and in a share of REQ_D
  bit crowding = 1'b0;
  int other_share = 0;
  bit near_402 = 1'b0;

  task automatic crowd();
    while (crowding) begin
      for (int s = 0; s < SLICES; s++) begin
        if (free_entries[s].size() > 0) begin
          if ($urandom_range(99) < other_share) begin
            walk(s, REQ_D, 'h500000 + PAGE_W'('h100 * $urandom_range(4) + $urandom_range('h7E)), 1'b0,
                 $urandom_range(1));
          end else if (near_402 && $urandom_range(3) != 0) begin
            walk(s, REQ_G, 'h9100 + PAGE_W'($urandom_range('hFF)), $urandom_range(1), $urandom_range(1));
          end else begin
            walk(s, REQ_G, 'h9000 + PAGE_W'('h100 * $urandom_range(6) + $urandom_range('hFE)),
                 $urandom_range(1), $urandom_range(1));
          end
        end
      end
      step();
    end
  endtask

  // return after the third probe from now, and then a further 0 to 2 cycles
  task automatic probe_phase(input int delay);
    for (int probes = 0; probes < 3; probes++) begin
      step();
      while (!u_walker.probe_issue) begin
        step();
      end
    end
    step(delay);
  endtask

  // A second fence, of REQ_D, rises at the walker while REQ_G's walks from the first rise are unanswered,
  // and they must still answer stale. Through the fence control the second rise comes 21 cycles after the
  // first at the earliest, by which time the first rise's marks are used up, so the first part only shows
  // that margin. The second part forces the fence at the walker's input to rise twice, 2 to 5 cycles apart.
  task automatic test_second_fence();
    int     rises_before;
    longint first_rise;
    longint second_rise;
    longint last_held;
    int     held_first = 0;
    int     held_second = 0;
    int     still_held = 0;
    int     loose_before;
    $display("second fence");
    marks_kept = 1'b1;
    done_permit = '1;
    other_share = 50;

    // back to back through the invalidation port
    for (int round = 0; round < 4; round++) begin
      logic [7:0] first_id;
      int         waited;
      first_id = 8'h71 + 8'(2 * round);
      rises_before = rises.size();
      answer_log.delete();
      keep_answers = 1'b1;
      crowding = 1'b1;
      fork
        crowd();
        begin
          step(200 + round);
          inv_done_ready <= 1'b1;
          invalidate(first_id, INV_OP_PAGES, REQ_G, 'h9000, 16'h1000);
          inv_data.id <= first_id + 8'd1;
          inv_data.requester <= REQ_D;
          inv_data.first_page <= 'h500000;
          inv_valid <= 1'b1;
          waited = 0;
          while (!inv_ready && waited < 200) begin
            if (inv_done_valid && inv_done_id != first_id) begin
              fail($sformatf("inv_done_id %h, expected %h", inv_done_id, first_id));
            end
            step();
            waited++;
          end
          step();
          inv_valid <= 1'b0;
          waited = 0;
          while (!inv_done_valid && waited < 200) begin
            step();
            waited++;
          end
          if (!inv_done_valid || inv_done_id != first_id + 8'd1) begin
            fail($sformatf("second command: inv_done_valid %b, inv_done_id %h, expected %h", inv_done_valid,
                           inv_done_id, first_id + 8'd1));
          end
          step();
          inv_done_ready <= 1'b0;
          step(20);
          crowding = 1'b0;
        end
      join
      wait_walks();
      keep_answers = 1'b0;
      if (rises.size() != rises_before + 2) begin
        fail($sformatf("%0d fence rises at the walker, expected 2", rises.size() - rises_before));
        continue;
      end
      first_rise = rises[rises_before].cycle;
      second_rise = rises[rises_before + 1].cycle;
      last_held = -1;
      foreach (answer_log[i]) begin
        if (held_by(answer_log[i].record, first_rise)) begin
          last_held = answer_log[i].record.answered > last_held ? answer_log[i].record.answered : last_held;
          if (answer_log[i].record.walk.requester == REQ_G) begin
            held_first++;
          end
        end
        if (held_by(answer_log[i].record, second_rise) && answer_log[i].record.walk.requester == REQ_D) begin
          held_second++;
        end
      end
      $display("  port round %0d: rises at cycles %0d and %0d, last walk held at the first rise answered at %0d",
               round, first_rise, second_rise, last_held);
    end

    // forced at the walker
    loose_before = loose_stale;
    for (int round = 0; round < 6; round++) begin
      int gap;
      gap = 1 + round % 4;
      rises_before = rises.size();
      answer_log.delete();
      keep_answers = 1'b1;
      crowding = 1'b1;
      fork
        crowd();
        begin
          step(200);
          if (round >= 3) begin
            probe_phase(round - 3);
          end
          force fence = '{requester: REQ_G, first_page: 'h9000, last_page: 'h9FFF};
          force fence_active = 1'b1;
          step(gap);
          force fence_active = 1'b0;
          step();
          force fence = '{requester: REQ_D, first_page: 'h500000, last_page: 'h500FFF};
          force fence_active = 1'b1;
          step(12);
          force fence_active = 1'b0;
          step(2);
          release fence_active;
          release fence;
          step(40);
          crowding = 1'b0;
        end
      join
      wait_walks();
      keep_answers = 1'b0;
      if (rises.size() != rises_before + 2) begin
        fail($sformatf("%0d forced rises at the walker, expected 2", rises.size() - rises_before));
        continue;
      end
      first_rise = rises[rises_before].cycle;
      second_rise = rises[rises_before + 1].cycle;
      foreach (answer_log[i]) begin
        expect_t record;
        record = answer_log[i].record;
        if (record.walk.requester == REQ_G && held_by(record, first_rise) && held_by(record, second_rise)) begin
          still_held++;
          if (answer_log[i].result != FILL_STALE) begin
            fail($sformatf("second fence: %s, held at REQ_G's rise %0d, unanswered at REQ_D's %0d: %s, expected %s",
                           walk_label(answer_log[i].slice, record), first_rise, second_rise,
                           result_name(answer_log[i].result), result_name(FILL_STALE)));
          end
        end
      end
      $display("  forced round %0d: rises at cycles %0d and %0d", round, first_rise, second_rise);
    end
    marks_kept = 1'b0;
    other_share = 0;
    $display("  REQ_G held at the first rise %0d, REQ_D at the second %0d, REQ_G held across both forced rises %0d",
             held_first, held_second, still_held);
    $display("  other walks in flight at a second rise that answered stale: %0d", loose_stale - loose_before);
    if (held_first == 0 || held_second == 0) begin
      fail("no walk of the fenced requester held at a rise through the invalidation port");
    end
    if (still_held == 0) begin
      fail("no walk of REQ_G held at the first rise was still unanswered at the second");
    end
  endtask

  // Range 402 of REQ_G's list changes just before each fence of REQ_G, between three versions, and most walks
  // of REQ_G fall on its pages. Walks of REQ_G held at the rise answer stale, and those that probe later get
  // the changed range's answer. A walk reads its first row group at most six cycles before its answer, and the
  // walker sees the fence at least six cycles after the write, so a held walk has always read the new range.
  task automatic test_changed_range();
    range_entry_t versions [3];
    int           rises_before;
    longint       rise;
    int           held = 0;
    int           held_before_write = 0;
    int           held_old = 0;
    int           later = 0;
    int           later_changed = 0;
    int           old_answers = 0;
    $display("stale marks on a changed range");
    versions[0] = make_range(REQ_G, 'h9100, 'h91FF, 0, 0, 1);
    versions[1] = make_range(REQ_G, 'h9100, 'h917F, 1, 0, 2);
    versions[2] = make_range(REQ_G, 'h9100, 'h91FF, 1, 1, 1);
    list_write(0, REQ_G, 401, 16);
    changed_range = 402;
    range_before = shadow_range[402];
    near_402 = 1'b1;
    for (int round = 0; round < 6; round++) begin
      rises_before = rises.size();
      other_share = round < 3 ? 33 : 0;
      done_permit = '0;
      answer_log.delete();
      keep_answers = 1'b1;
      crowding = 1'b1;
      fork
        crowd();
        begin
          step(200);
          reg_write_word(REG_RANGE_SELECT, 32'd402);
          for (int w = 0; w < 4; w++) begin
            reg_write_word(REG_RANGE_DATA0 + 16'(4 * w), versions[round % 3][32 * w +: 32]);
          end
          fork
            reg_write_word(REG_RANGE_COMMAND, 32'(TABLE_COMMAND_WRITE));
            begin
              while (!(table_done && table_write && table_range)) begin
                step();
              end
              // the row was written in the cycle before table_done
              range_before = shadow_range[402];
              range_changed = cycle - 1;
              shadow_range[402] = versions[round % 3];
              if (round >= 3) begin
                probe_phase(round - 3);
              end
              invalidate(8'h81 + 8'(round), INV_OP_PAGES, REQ_G, 'h9000, 16'h1000);
            end
          join
          step(60);
          done_permit = '1;
          complete(8'h81 + 8'(round), 0);
          step(20);
          crowding = 1'b0;
        end
      join
      wait_walks();
      keep_answers = 1'b0;
      if (rises.size() != rises_before + 1) begin
        fail($sformatf("%0d fence rises at the walker, expected 1", rises.size() - rises_before));
        continue;
      end
      rise = rises[$].cycle;
      foreach (answer_log[i]) begin
        expect_t      record;
        fill_result_t want_new;
        fill_result_t want_old;
        range_entry_t covering;
        record = answer_log[i].record;
        if (record.walk.requester != REQ_G) begin
          continue;
        end
        if (answer_log[i].range_read >= 0 && answer_log[i].range_read < range_changed) begin
          old_answers++;
        end
        if (held_by(record, rise)) begin
          held++;
          held_before_write += int'(record.probed < range_changed);
          held_old += int'(answer_log[i].range_read >= 0 && answer_log[i].range_read < range_changed);
          if (answer_log[i].result != FILL_STALE) begin
            fail($sformatf("changed range: %s, probed at %0d, held at the rise at %0d: %s, expected FILL_STALE",
                           walk_label(answer_log[i].slice, record), record.probed, rise,
                           result_name(answer_log[i].result)));
          end
        end else if (record.probed > rise) begin
          later++;
          want_new = predict(record.walk, record.probed, range_changed, covering);
          want_old = predict(record.walk, record.probed, 0, covering);
          later_changed += int'(want_new != want_old);
          if (answer_log[i].result != want_new) begin
            fail($sformatf("changed range: %s, probed at %0d after the rise at %0d: %s, expected %s from the new range",
                           walk_label(answer_log[i].slice, record), record.probed, rise,
                           result_name(answer_log[i].result), result_name(want_new)));
          end
        end
      end
      $display("  round %0d: range 402 written at cycle %0d, fence seen by the walker at cycle %0d", round,
               range_changed, rise);
    end
    near_402 = 1'b0;
    changed_range = -1;
    $display("  REQ_G held at the rise %0d (%0d probed before the write, %0d read the old range)", held,
             held_before_write, held_old);
    $display("  REQ_G probed after the rise %0d (%0d where the change alters the answer), read the old range %0d",
             later, later_changed, old_answers);
    if (held == 0) begin
      fail("no walk of REQ_G held at a rise after the range change");
    end
    if (later_changed == 0) begin
      fail("no walk of REQ_G probed after a rise where the changed range alters the answer");
    end
  endtask

  // rst_n comes a few cycles after the walker sees a fence of REQ_G, while walks of REQ_G that it holds are
  // unanswered. Cyllene-P2PC interface, Resets: rst_n clears the walker and the fence control and keeps
  // the tables, so nothing answers a walk from before the reset, the command gets no completion, and a walk
  // sent after the release is answered from the tables.
  task automatic test_reset_marks();
    int     rises_before;
    longint rise;
    int     pending_marked = 0;
    int     later = 0;
    int     waited;
    $display("rst_n with stale marks pending");
    for (int round = 0; round < 4; round++) begin
      rises_before = rises.size();
      done_permit = '0;
      crowding = 1'b1;
      fork
        crowd();
        begin
          step(150);
          if (round >= 2) begin
            probe_phase(round - 2);
          end
          invalidate(8'h91 + 8'(round), INV_OP_PAGES, REQ_G, 'h9000, 16'h1000);
          waited = 0;
          while (rises.size() == rises_before && waited < 20) begin
            step();
            waited++;
          end
          step(round);
          crowding = 1'b0;
        end
      join
      // A fill at the edge where the reset takes effect is lost, but the slice models would still check it,
      // so the reset waits for a cycle without one.
      while (slice_fill_valid != '0) begin
        step();
      end
      if (rises.size() != rises_before + 1) begin
        fail($sformatf("%0d fence rises at the walker before rst_n, expected 1", rises.size() - rises_before));
      end else begin
        rise = rises[$].cycle;
        for (int s = 0; s < SLICES; s++) begin
          for (int e = 0; e < MQ_ENTRIES; e++) begin
            pending_marked += int'(expected[s][e].pending && expected[s][e].walk.requester == REQ_G
                                   && expected[s][e].probed >= 0 && expected[s][e].probed <= rise
                                   && expected[s][e].answered < 0
                                   && !(walker_fill_valid[s] && walker_fill.entry == MQ_W'(e)));
          end
        end
      end
      $display("  round %0d: fence seen by the walker at cycle %0d, rst_n at cycle %0d with %0d marks left", round,
               rise, cycle, u_walker.marked_left);
      rst_n <= 1'b0;
      step(2);
      clear_walks();
      step(30);
      answer_log.delete();
      keep_answers = 1'b1;
      // odd rounds: walks wait at the release and leave in its first cycle
      if (round % 2 == 1) begin
        for (int n = 0; n < 24; n++) begin
          walk(n % SLICES, REQ_G, 'h9000 + PAGE_W'('h100 * $urandom_range(6) + $urandom_range('hFE)),
               $urandom_range(1), $urandom_range(1));
        end
      end
      rst_n <= 1'b1;
      for (int n = 0; n < 24; n++) begin
        step();
        if (inv_done_valid) begin
          fail("completion after rst_n for the command in progress at the reset");
        end
        if (round % 2 == 0 && slice_fill_valid != '0) begin
          fail($sformatf("fill on slices %b after rst_n, before any walk", slice_fill_valid));
        end
        if (n == 7 && !inv_ready) begin
          fail("inv_ready low 8 cycles after the release of rst_n");
        end
      end
      if (round % 2 == 0) begin
        for (int n = 0; n < 24; n++) begin
          walk(n % SLICES, REQ_G, 'h9000 + PAGE_W'('h100 * $urandom_range(6) + $urandom_range('hFE)),
               $urandom_range(1), $urandom_range(1));
        end
      end
      wait_walks();
      keep_answers = 1'b0;
      foreach (answer_log[i]) begin
        range_entry_t covering;
        fill_result_t want;
        want = predict(answer_log[i].record.walk, answer_log[i].record.probed, answer_log[i].range_read,
                       covering);
        later++;
        if (answer_log[i].result != want) begin
          fail($sformatf("after rst_n: %s, probed at %0d: %s, expected %s from the tables",
                         walk_label(answer_log[i].slice, answer_log[i].record), answer_log[i].record.probed,
                         result_name(answer_log[i].result), result_name(want)));
        end
      end
    end
    done_permit = '1;
    $display("  walks of REQ_G held and unanswered at rst_n %0d, answered after it %0d", pending_marked, later);
    if (pending_marked == 0) begin
      fail("no walk of REQ_G held at the rise was unanswered when rst_n came");
    end
    if (later == 0) begin
      fail("no walk answered after rst_n");
    end
  endtask

  // Pulse stray strobes so that they reach the register block in the cycle of the next access.
  logic [PORTS-1:0] stray_with_access = '0;

  always @(posedge clk) begin
    if (stray_with_access != '0 && u_reg_port.core_state == u_reg_port.CORE_CONFIRM
        && u_reg_port.confirm_count == 2'd1 && u_reg_port.request_seen) begin
      slice_stray_retire <= stray_with_access;
      stray_with_access <= '0;
    end else if (stray_with_access == '0) begin
      slice_stray_retire <= '0;
    end
  end

  task automatic test_counters();
    int want [PORTS][EVENT_W];
    logic [31:0] data;
    $display("counters and stray status");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_W; k++) begin
        want[p][k] = 0;
      end
    end
    for (int n = 0; n < 300; n++) begin
      events_t [PORTS-1:0] strobe;
      for (int p = 0; p < PORTS; p++) begin
        strobe[p] = $urandom_range(1) ? EVENT_W'($urandom()) : '0;
        for (int k = 0; k < EVENT_W; k++) begin
          want[p][k] += int'(strobe[p][k]);
        end
      end
      slice_events <= strobe;
      step();
    end
    slice_events <= '0;
    step(16);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_W; k++) begin
        reg_expect(REG_COUNTER_BASE + 16'(32 * p + 4 * k), 32'(want[p][k]));
      end
    end
    // sticky stray bits, cleared by writing one, and set again by a strobe during the clear
    stray_with_access = 8'b0100_0010;
    reg_expect(REG_CONTROL, 32'd0);
    step(8);
    reg_expect(REG_STATUS, 32'h0000_0042);
    reg_write_word(REG_STATUS, 32'h0000_0002);
    reg_expect(REG_STATUS, 32'h0000_0040);
    stray_with_access = 8'b0100_0000;
    reg_write_word(REG_STATUS, 32'h0000_00FF);
    step(8);
    reg_expect(REG_STATUS, 32'h0000_0040);
    reg_write_word(REG_STATUS, 32'h0000_00FF);
    reg_expect(REG_STATUS, 32'h0000_0000);
    reg_read_word(REG_COUNTER_BASE, data);
  endtask

  // rst_n alone, in the middle of a table command and of walks
  task automatic test_core_reset();
    logic [31:0] data;
    bit ok;
    index_entry_t entry;
    $display("rst_n alone");
    entry = '0;
    entry.valid = 1'b1;
    entry.requester = 16'h0FED;
    entry.first_range = 11'd300;
    index_write(0, 11'h123, {7'd0, 4'd9, 11'd1234, 16'hBEEF, 1'b1});
    reg_write_word(REG_CONTROL, 32'd1);
    reg_write_word(REG_INDEX_SELECT, 32'h0000_0123);
    reg_write_word(REG_INDEX_DATA0, entry[31:0]);
    reg_write_word(REG_INDEX_DATA1, {25'd0, entry[INDEX_W-1:32]});
    for (int n = 0; n < 40; n++) begin
      walk($urandom_range(SLICES - 1), REQ_D, pick_page(REQ_D), 1'b0, 1'b0);
    end
    fork
      begin
        reg_access(1'b1, REG_INDEX_COMMAND, 32'(TABLE_COMMAND_WRITE), data, ok);
        if (!ok) begin
          fail("command across rst_n not acknowledged");
        end
      end
      begin
        while (u_reg_port.core_state != u_reg_port.CORE_CONFIRM) begin
          step();
        end
        step(2);
        rst_n <= 1'b0;
        step(2);
        clear_walks();
        step(30);
        rst_n <= 1'b1;
      end
    join
    // The command was carried out after the release against the reset state, where the select and data
    // registers read 0, so it wrote 0 into row 0 of table 0 and row 0x123 kept its old value.
    shadow_index[0][0] = '0;
    index_check(0, 11'h123);
    index_check(0, 11'h000);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_INDEX_SELECT, 32'd0);
    reg_expect(REG_COUNTER_BASE + 16'h0004, 32'd0);
    // an access in the first cycle after the release, and walks right after it
    rst_n <= 1'b0;
    step(30);
    fork
      begin
        step();
        rst_n <= 1'b1;
      end
      begin
        reg_step();
        while (!rst_n) begin
          reg_step();
        end
        reg_access(1'b1, REG_CONTROL, 32'd1, data, ok);
        if (!ok) begin
          fail("access at the release of rst_n not acknowledged");
        end
      end
    join
    reg_expect(REG_CONTROL, 32'd1);
    for (int n = 0; n < 40; n++) begin
      walk($urandom_range(SLICES - 1), REQ_B, pick_page(REQ_B), 1'b0, 1'b1);
    end
    wait_walks();
    if (!inv_ready) begin
      fail("inv_ready low after rst_n");
    end
  endtask

  // reg_rst_n alone, at every phase of an access, with walks and events going on
  task automatic test_register_reset();
    logic [31:0] data;
    bit ok;
    bit running = 1'b1;
    $display("reg_rst_n alone");
    reg_write_word(REG_RANGE_SELECT, 32'h0000_0155);
    fork
      begin
        while (running) begin
          walk($urandom_range(SLICES - 1), REQ_C, pick_page(REQ_C), 1'b0, 1'b0);
        end
      end
      begin
        for (int delay = 0; delay < 48; delay += 3) begin
          fork
            begin
              reg_access(1'b0, REG_RANGE_SELECT, '0, data, ok);
              if (ok && data != 32'h0000_0155) begin
                fail($sformatf("read across reg_rst_n gave %h", data));
              end
            end
            begin
              step(delay);
              reg_rst_n <= 1'b0;
            end
          join
          reg_step(5);
          step(4);
          // the access in the first cycle after the release
          reg_step();
          reg_rst_n <= 1'b1;
          reg_expect(REG_RANGE_SELECT, 32'h0000_0155);
        end
        running = 1'b0;
      end
    join
    wait_walks();
  endtask

  // both resets together from traffic, and an access right after
  task automatic test_both_resets();
    logic [31:0] data;
    bit ok;
    $display("both resets");
    for (int n = 0; n < 30; n++) begin
      walk($urandom_range(SLICES - 1), REQ_A, pick_page(REQ_A), 1'b0, 1'b0);
    end
    fork
      reg_access(1'b1, REG_CONTROL, 32'd1, data, ok);
      begin
        step(6);
        rst_n <= 1'b0;
        reg_rst_n <= 1'b0;
        step(2);
        clear_walks();
        reg_step(6);
        fork
          begin
            step();
            rst_n <= 1'b1;
          end
          begin
            reg_step();
            reg_rst_n <= 1'b1;
          end
        join
      end
    join
    reg_expect(REG_CONTROL, 32'd0);
    reg_write_word(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd1);
    for (int n = 0; n < 30; n++) begin
      walk($urandom_range(SLICES - 1), REQ_B, pick_page(REQ_B), 1'b1, 1'b0);
    end
    wait_walks();
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    step(20);
    started = 1'b1;
    step(2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    step(8);
    if (!inv_ready) begin
      fail("inv_ready not 1 within 8 cycles of the release");
    end
    test_registers();
    test_tables();
    test_walks();
    test_walk_rate();
    test_serialization();
    test_fence();
    test_marks();
    test_second_fence();
    test_changed_range();
    test_reset_marks();
    test_counters();
    test_core_reset();
    test_register_reset();
    test_both_resets();
    step(20);
    $display("accesses %0d, acknowledges %0d, fills %0d, round trip %0d to %0d cycles", accesses_done, acks_seen,
             fills_seen, latency_min, latency_max);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "UNIT FAIL: time-out");
  end

endmodule
