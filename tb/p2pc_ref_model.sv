// Transaction-level reference model of the checker, fed from its ports
package p2pc_ref_model_pkg;
  import p2pc_pkg::*;

  // a field that the port timing fixes, or leaves open
  typedef enum int {
    MUST_BE_0 = 0,
    MUST_BE_1 = 1,
    EITHER    = 2
  } expect_t;

  // stepping of the RTL under test, A0 unless +stepping=a1
  typedef enum int {
    STEPPING_A0 = 0,
    STEPPING_A1 = 1
  } stepping_t;

  typedef enum int {
    KEY_ABSENT  = 0,
    KEY_PRESENT = 1,
    KEY_UNKNOWN = 2
  } key_state_t;

  typedef struct {
    bit                memory;
    bit                checked;
    bit                write;
    bit                wrap;
    logic [RID_W-1:0]  requester;
    logic [PAGE_W-1:0] start_page;
    logic [PAGE_W-1:0] end_page;
  } decoded_t;

  typedef struct {
    logic [TAG_W-1:0]  tag;
    decoded_t          decoded;
    longint            accepted;
    bit                covered;
    int                range_index;
    range_entry_t      range;
    longint            key;
    bit                filler;
    bit                may_fill;
    longint            fillers_seen;
    expect_t           walked_hint;
  } header_t;

  typedef struct {
    bit                valid;
    decoded_t          decoded;
    longint            accepted;
    longint            verdict;
  } direct_t;

  typedef struct {
    logic [7:0]        id;
    logic [RID_W-1:0]  requester;
    logic [PAGE_W-1:0] first_page;
    logic [PAGE_W-1:0] last_page;
    longint            accepted;
    longint            done;
    bit                open;
    longint            last_waited_retire;
    bit                deadline_armed;
    longint            deadline;
  } episode_t;

  typedef struct {
    longint start;
    longint finish;
  } window_t;

  // the arbiter of one bank: this cycle's grant and the priority for the next, turn = 1 naming lane 1
  function automatic logic [1:0] lane_grant(stepping_t stepping, bit turn, logic [1:0] request, bit hold,
                                            output bit next_turn);
    next_turn = turn;
    if (hold || request == 2'b00) begin
      return 2'b00;
    end
    if (stepping == STEPPING_A0) begin
      return request[0] ? 2'b01 : 2'b10;
    end
    if (request == 2'b11) begin
      next_turn = !turn;
      return turn ? 2'b10 : 2'b01;
    end
    return request;
  endfunction

  class p2pc_ref_model;

    // timing that the interface specification states
    int fence_sure_after = 8;
    int fence_gone_after = 8;
    int inv_done_after_command = 600;
    int inv_done_after_retire = 32;
    int counter_lag = 16;
    int status_lag = 16;
    int walk_hint_margin = 16;

    // incast of one bank: each port's share of the accepted headers, and its longest interval between two
    int incast_share_low = 45;
    int incast_share_high = 55;
    int incast_interval = 2;
    int incast_settle = 32;
    int incast_starved_share = 5;

    stepping_t stepping;

    int errors;
    int error_limit = 25;
    longint now;

    // tables as written through the register port
    logic [INDEX_W-1:0] index_table[2][2048];
    bit                 index_known[2][2048];
    logic [RANGE_W-1:0] range_table[2048];
    bit                 range_known[2048];

    // register block
    bit          enable;
    bit          enable_known;
    window_t     enable_changes[$];
    bit          enable_write_open;
    bit          enable_write_value;
    longint      enable_write_start;
    logic [11:0] index_select;
    bit          index_select_known;
    logic [31:0] index_data0;
    logic [6:0]  index_data1;
    bit          index_data_known;
    logic [10:0] range_select;
    bit          range_select_known;
    logic [31:0] range_data[4];
    bit          range_data_known;
    logic [11:0] index_select_before_reset;
    logic [10:0] range_select_before_reset;
    longint      stray_events[8][$];
    window_t     stray_clears[8][$];
    longint      fenced_last;
    window_t     fenced_clear;
    // Eight kinds, not five: the simulator loses push_back into a queue of an unpacked array whose size
    // is not a power of two when the index is a variable.
    longint      event_cycles[8][8][$];
    longint      event_totals[8][5];
    longint      status_changes[$];

    // traffic
    header_t     inflight[8][$];
    direct_t     outstanding[8][256];

    // invalidation
    episode_t    episodes[$];
    bit          inv_pending;
    longint      core_reset_start;
    longint      core_reset_release;
    bit          in_core_reset;

    // cache presence by slice, requester, set and range
    key_state_t  key_state[longint];
    int          key_fillers[longint];
    longint      key_last_filler[longint];
    longint      key_filler_serial[longint];
    longint      filler_serial;
    longint      key_last_fill[longint];
    bit          set_overfull[longint];
    bit          set_resident[longint][longint];
    int          key_ways[longint];
    int          set_pending_fills[longint];

    // figures
    int          last_latency[8];
    longint      checked_seen;
    longint      walked_seen;
    longint      fenced_seen;
    longint      direct_seen;
    longint      strays_seen;

    function new();
      string stepping_text;
      errors = 0;
      now = 0;
      stepping = STEPPING_A0;
      if ($value$plusargs("stepping=%s", stepping_text)) begin
        if (stepping_text == "a1") begin
          stepping = STEPPING_A1;
        end else if (stepping_text != "a0") begin
          fail($sformatf("testbench: +stepping=%s, expected a0 or a1", stepping_text));
        end
      end
      checked_seen = 0;
      walked_seen = 0;
      fenced_seen = 0;
      direct_seen = 0;
      strays_seen = 0;
      core_reset_start = 0;
      core_reset_release = 0;
      in_core_reset = 0;
      filler_serial = 0;
      enable_write_open = 0;
      enable_write_value = 0;
      enable_write_start = 0;
      for (int t = 0; t < 2; t++) begin
        for (int row = 0; row < 2048; row++) begin
          index_table[t][row] = '0;
          index_known[t][row] = 0;
        end
      end
      for (int row = 0; row < 2048; row++) begin
        range_table[row] = '0;
        range_known[row] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        last_latency[p] = 0;
      end
      clear_core_state();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    // formats
    static function decoded_t decode(logic [HDR_W-1:0] data);
      decoded_t        decoded;
      logic [31:0]     dw0;
      logic [31:0]     dw1;
      logic [31:0]     dw2;
      logic [31:0]     dw3;
      logic [63:0]     address;
      logic [12:0]     low_sum;
      logic [10:0]     length;
      logic [PAGE_W:0] page_sum;
      dw0 = data[HDR_DW0 +: 32];
      dw1 = data[HDR_DW1 +: 32];
      dw2 = data[HDR_DW2 +: 32];
      dw3 = data[HDR_DW3 +: 32];
      decoded.memory = (dw0[28:24] == 5'b00000) && (dw0[31] == 1'b0);
      decoded.checked = decoded.memory && (dw0[11:10] == 2'b10);
      decoded.write = decoded.memory && dw0[30];
      decoded.requester = dw1[31:16];
      if (dw0[29]) begin
        address = {dw2, dw3[31:2], 2'b00};
      end else begin
        address = {32'd0, dw2[31:2], 2'b00};
      end
      length = (dw0[9:0] == 10'd0) ? 11'd1024 : {1'b0, dw0[9:0]};
      low_sum = {1'b0, address[11:0]} + {length, 2'b00} - 13'd1;
      decoded.start_page = address[63:12];
      page_sum = {1'b0, address[63:12]} + {{PAGE_W{1'b0}}, low_sum[12]};
      decoded.end_page = page_sum[PAGE_W-1:0];
      decoded.wrap = page_sum[PAGE_W];
      return decoded;
    endfunction

    static function string decision_name(logic [2:0] decision);
      case (decision)
        DEC_DIRECT:    return "DIRECT";
        DEC_BYPASS:    return "BYPASS";
        DEC_NO_RANGE:  return "NO_RANGE";
        DEC_NO_PERMIT: return "NO_PERMIT";
        DEC_FENCED:    return "FENCED";
        DEC_DISABLED:  return "DISABLED";
        default:       return "ILLEGAL";
      endcase
    endfunction

    static function string expect_name(expect_t value);
      return value == EITHER ? "any" : (value == MUST_BE_1 ? "1" : "0");
    endfunction

    static function longint key_of(int slice, logic [RID_W-1:0] requester, logic [SET_W-1:0] set, int range_index);
      return (longint'(slice) << 40) | (longint'(requester) << 20) | (longint'(set) << 12) | longint'(range_index);
    endfunction

    static function longint set_key_of(longint key);
      return ((key >> 40) << 8) | (longint'(bank_of(RID_W'((key >> 20) & 64'hFFFF))) << 6) | ((key >> 12) & 64'h3F);
    endfunction

    static function bit pages_overlap(logic [PAGE_W-1:0] first_a, logic [PAGE_W-1:0] last_a,
                                      logic [PAGE_W-1:0] first_b, logic [PAGE_W-1:0] last_b);
      return (first_a <= last_b) && (last_a >= first_b);
    endfunction

    // the walker's answer from the tables as written
    function bit find_range(decoded_t decoded, output int found_index, output range_entry_t found, output bit known);
      index_entry_t entry;
      bit           listed;
      logic [10:0]  rows[2];
      found_index = -1;
      found = '0;
      known = 1;
      listed = 0;
      entry = '0;
      rows[0] = index_hash0(decoded.requester);
      rows[1] = index_hash1(decoded.requester);
      for (int t = 0; t < 2; t++) begin
        index_entry_t candidate;
        if (!index_known[t][rows[t]]) begin
          known = 0;
          return 0;
        end
        candidate = index_entry_t'(index_table[t][rows[t]]);
        if (candidate.valid && candidate.requester == decoded.requester && !listed) begin
          listed = 1;
          entry = candidate;
        end
      end
      if (!listed) begin
        return 0;
      end
      for (int i = 0; i <= int'(entry.count_minus_one); i++) begin
        int           row;
        range_entry_t candidate;
        row = (int'(entry.first_range) + i) % 2048;
        if (!range_known[row]) begin
          known = 0;
          return 0;
        end
        candidate = range_entry_t'(range_table[row]);
        if (candidate.valid && candidate.requester == decoded.requester &&
            decoded.start_page >= candidate.base_page && decoded.end_page <= candidate.limit_page && !decoded.wrap) begin
          found_index = row;
          found = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // state that rst_n clears
    function void clear_core_state();
      enable = 0;
      enable_known = 1;
      enable_changes.delete();
      index_select = '0;
      index_select_known = 1;
      index_data0 = '0;
      index_data1 = '0;
      index_data_known = 1;
      range_select = '0;
      range_select_known = 1;
      for (int i = 0; i < 4; i++) begin
        range_data[i] = '0;
      end
      range_data_known = 1;
      status_changes.delete();
      fenced_last = -1;
      fenced_clear = '{now, now};
      for (int p = 0; p < 8; p++) begin
        inflight[p].delete();
        stray_events[p].delete();
        stray_clears[p].delete();
        stray_clears[p].push_back('{now, now});
        for (int t = 0; t < 256; t++) begin
          outstanding[p][t].valid = 0;
        end
        for (int k = 0; k < 5; k++) begin
          event_cycles[p][k].delete();
          event_totals[p][k] = 0;
        end
      end
      episodes.delete();
      inv_pending = 0;
      key_state.delete();
      key_fillers.delete();
      key_last_filler.delete();
      key_filler_serial.delete();
      key_last_fill.delete();
      set_overfull.delete();
      set_resident.delete();
      key_ways.delete();
      set_pending_fills.delete();
    endfunction

    // the first edge at which rst_n is seen low, and the edge at which it is seen high again
    function void core_reset(longint cycle);
      now = cycle;
      if (!in_core_reset) begin
        index_select_before_reset = index_select;
        range_select_before_reset = range_select;
        if (!index_select_known) begin
          index_select_before_reset = 12'hFFF;
        end
        if (!range_select_known) begin
          range_select_before_reset = 11'h7FF;
        end
      end
      if (!in_core_reset) begin
        core_reset_start = cycle;
      end
      in_core_reset = 1;
      clear_core_state();
    endfunction

    function void core_release(longint cycle);
      now = cycle;
      in_core_reset = 0;
      core_reset_release = cycle;
    endfunction

    // CONTROL.enable seen by a header in flight over [first, last]
    function expect_t enable_over(longint first, longint last);
      if (!enable_known) begin
        return EITHER;
      end

      // a CONTROL write takes effect in the clk domain before its acknowledge
      if (enable_write_open && enable_write_value != enable && last >= enable_write_start) begin
        return EITHER;
      end
      foreach (enable_changes[i]) begin
        if (enable_changes[i].finish >= first && enable_changes[i].start <= last) begin
          return EITHER;
        end
      end
      return enable ? MUST_BE_1 : MUST_BE_0;
    endfunction

    function bit fence_covers(episode_t episode, decoded_t decoded);
      return episode.requester == decoded.requester &&
             pages_overlap(decoded.start_page, decoded.end_page, episode.first_page, episode.last_page);
    endfunction

    // rule 3 for a header accepted at edge accepted whose verdict leaves at edge left
    function expect_t fence_over(decoded_t decoded, longint accepted, longint left);
      expect_t result;
      result = MUST_BE_0;
      foreach (episodes[i]) begin
        if (!fence_covers(episodes[i], decoded)) begin
          continue;
        end
        if (accepted >= episodes[i].accepted + fence_sure_after && (episodes[i].open || left < episodes[i].done)) begin
          return MUST_BE_1;
        end
        if (episodes[i].open || accepted < episodes[i].done + fence_gone_after) begin
          result = EITHER;
        end
      end
      return result;
    endfunction

    // whether a kill scan may have cleared the header's range while it was in flight
    function bit key_killed_since(header_t header);
      foreach (episodes[i]) begin
        if (episodes[i].requester == header.decoded.requester &&
            pages_overlap(header.range.base_page, header.range.limit_page, episodes[i].first_page, episodes[i].last_page) &&
            (episodes[i].open || episodes[i].done + fence_gone_after >= header.accepted)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a header transfer
    function void header(int port, logic [TAG_W-1:0] tag, logic [HDR_W-1:0] data, longint cycle);
      header_t record;
      bit      known;
      now = cycle;
      foreach (inflight[port][i]) begin
        if (inflight[port][i].tag == tag) begin
          fail($sformatf("testbench: port %0d reused tag %0d while its header was in flight", port, tag));
        end
      end
      if (outstanding[port][tag].valid) begin
        fail($sformatf("testbench: port %0d reused tag %0d before its retire", port, tag));
      end
      record.tag = tag;
      record.decoded = decode(data);
      record.accepted = cycle;
      record.covered = 0;
      record.range_index = -1;
      record.range = '0;
      record.key = -1;
      record.filler = 0;
      record.may_fill = 0;
      record.fillers_seen = 0;
      record.walked_hint = EITHER;
      if (record.decoded.checked && !record.decoded.wrap) begin
        record.covered = find_range(record.decoded, record.range_index, record.range, known);
        if (!known) begin
          fail($sformatf("testbench: port %0d requester %h uses table rows that were never written", port,
                         record.decoded.requester));
        end
        if (record.covered) begin
          longint key;
          bit     permit;
          key = key_of(port / 2, record.decoded.requester, set_of(record.decoded.start_page, record.decoded.requester),
                       record.range_index);
          record.key = key;
          permit = record.decoded.write ? record.range.write_permit : record.range.read_permit;
          if ((key_fillers.exists(key) && key_fillers[key] > 0) ||
              (key_last_filler.exists(key) && key_last_filler[key] + walk_hint_margin > cycle)) begin
            record.walked_hint = EITHER;
          end else if (!key_state.exists(key) || key_state[key] == KEY_ABSENT) begin
            record.walked_hint = MUST_BE_1;
          end else if (key_state[key] == KEY_PRESENT && !set_overfull.exists(set_key_of(key))) begin
            record.walked_hint = MUST_BE_0;
          end
          if (permit) begin
            record.filler = 1;
            key_fillers[key] = key_fillers.exists(key) ? key_fillers[key] + 1 : 1;
            key_last_filler[key] = cycle;
            filler_serial++;
            key_filler_serial[key] = filler_serial;
          end
          record.fillers_seen = key_filler_serial.exists(key) ? key_filler_serial[key] : 0;
          if (permit && record.walked_hint != MUST_BE_0) begin
            record.may_fill = 1;
            set_pending_fills[set_key_of(key)] = set_pending_fills.exists(set_key_of(key)) ? set_pending_fills[set_key_of(key)] + 1 : 1;
          end
        end
      end
      inflight[port].push_back(record);
    endfunction

    function void note_present(longint key);
      longint set_key;
      set_key = set_key_of(key);
      if (key_state.exists(key) && key_state[key] == KEY_UNKNOWN) begin
        foreach (episodes[i]) begin
          if (episodes[i].open) begin
            return;
          end
        end
      end
      key_state[key] = KEY_PRESENT;
      set_resident[set_key][key] = 1;
      if (!key_ways.exists(key) || key_ways[key] == 0) begin
        key_ways[key] = 1;
      end
      check_ways(set_key);
    endfunction

    // Every granted walk fills a way, also a second copy of a range that another port's chain filled, so
    // a set can evict with fewer than WAYS distinct ranges in it.
    function void note_fill(longint key);
      longint set_key;
      set_key = set_key_of(key);
      key_ways[key] = key_ways.exists(key) ? key_ways[key] + 1 : 1;
      set_resident[set_key][key] = 1;
      check_ways(set_key);
    endfunction

    // ways that may hold a valid entry, at most
    function int ways_used(longint set_key);
      int used;
      used = 0;
      if (set_resident.exists(set_key)) begin
        foreach (set_resident[set_key][key]) begin
          used += key_ways.exists(key) ? key_ways[key] : 1;
        end
      end
      return used;
    endfunction

    function int pending_fills(longint set_key);
      return set_pending_fills.exists(set_key) ? set_pending_fills[set_key] : 0;
    endfunction

    function void check_ways(longint set_key);
      if (ways_used(set_key) > WAYS) begin
        set_overfull[set_key] = 1;
      end
    endfunction

    // a verdict transfer at edge cycle; first_valid is the first edge at which this verdict was offered
    function void verdict(int port, logic [VERDICT_W-1:0] data, longint first_valid, longint cycle);
      verdict_t   seen;
      header_t    record;
      int         found;
      bit         matched;
      logic [2:0] normal_decision;
      logic [2:0] normal_peer;
      expect_t    normal_walked;
      string      expected_text;
      now = cycle;
      seen = verdict_t'(data);
      found = -1;
      foreach (inflight[port][i]) begin
        if (found < 0 && inflight[port][i].tag == seen.tag) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("port %0d verdict for tag %0d, which has no header in flight (%h)", port, seen.tag, data));
        return;
      end
      record = inflight[port][found];
      for (int i = 0; i < found; i++) begin
        if (inflight[port][i].decoded.requester == record.decoded.requester) begin
          fail($sformatf("port %0d requester %h: verdict for tag %0d (accepted at %0d) overtook tag %0d (accepted at %0d)",
                         port, record.decoded.requester, seen.tag, record.accepted, inflight[port][i].tag,
                         inflight[port][i].accepted));
          break;
        end
      end
      inflight[port].delete(found);

      if (seen.requester_low != record.decoded.requester[7:0]) begin
        fail($sformatf("port %0d tag %0d: requester_low %h, expected %h", port, seen.tag, seen.requester_low,
                       record.decoded.requester[7:0]));
      end
      if (seen.write != record.decoded.write) begin
        fail($sformatf("port %0d tag %0d: write %0d, expected %0d", port, seen.tag, seen.write, record.decoded.write));
      end

      // outcome of the tables
      normal_peer = 3'd0;
      normal_walked = MUST_BE_0;
      if (record.decoded.wrap) begin
        normal_decision = DEC_NO_RANGE;
      end else if (!record.covered) begin
        normal_decision = DEC_NO_RANGE;
        normal_walked = MUST_BE_1;
      end else begin
        bit permit;
        permit = record.decoded.write ? record.range.write_permit : record.range.read_permit;
        normal_decision = permit ? DEC_DIRECT : DEC_NO_PERMIT;
        normal_peer = permit ? record.range.peer : 3'd0;
        normal_walked = record.walked_hint;
        // A filler of this range accepted later, even in the same cycle on the other lane, can look up first while
        // this header waits for a miss-queue reservation, and fill the range before this header's lookup.
        if (normal_walked == MUST_BE_1 && key_filler_serial.exists(record.key) && key_filler_serial[record.key] > record.fillers_seen) begin
          normal_walked = EITHER;
        end
        if (normal_walked == MUST_BE_0 && (key_killed_since(record) || set_overfull.exists(set_key_of(record.key)))) begin
          normal_walked = EITHER;
        end
        // a fill still in flight may already have evicted this range
        if (normal_walked == MUST_BE_0 &&
            ways_used(set_key_of(record.key)) + pending_fills(set_key_of(record.key)) - int'(record.may_fill) > WAYS) begin
          normal_walked = EITHER;
        end
      end

      matched = 0;
      expected_text = "";
      if (!record.decoded.checked) begin
        matched = (seen.decision == DEC_BYPASS) && (seen.peer == 3'd0) && (seen.walked == 1'b0);
        expected_text = "BYPASS peer 0 walked 0";
      end else begin
        expect_t enabled;
        expect_t fenced;
        enabled = enable_over(record.accepted, cycle);
        fenced = fence_over(record.decoded, record.accepted, cycle);
        // a header that walked before the enable fell replays to DEC_DISABLED with walked set
        if (enabled != MUST_BE_1) begin
          matched |= (seen.decision == DEC_DISABLED) && (seen.peer == 3'd0) && (enabled == EITHER || seen.walked == 1'b0);
          expected_text = {expected_text, $sformatf("DISABLED peer 0 walked %s; ", enabled == EITHER ? "any" : "0")};
        end
        if (enabled != MUST_BE_0) begin
          if (fenced != MUST_BE_0) begin
            // a header fenced at every pass never reaches rule 7
            expect_t fenced_walked;
            fenced_walked = (fenced == MUST_BE_1) ? MUST_BE_0 : EITHER;
            matched |= (seen.decision == DEC_FENCED) && (seen.peer == 3'd0) &&
                       (fenced_walked == EITHER || seen.walked == (fenced_walked == MUST_BE_1));
            expected_text = {expected_text, $sformatf("FENCED peer 0 walked %s; ", expect_name(fenced_walked))};
          end
          if (fenced != MUST_BE_1) begin
            matched |= (seen.decision == normal_decision) && (seen.peer == normal_peer) &&
                       (normal_walked == EITHER || seen.walked == (normal_walked == MUST_BE_1));
            expected_text = {expected_text, $sformatf("%s peer %0d walked %s", decision_name(normal_decision), normal_peer,
                                                      expect_name(normal_walked))};
          end
        end
      end
      if (!matched) begin
        fail($sformatf("port %0d tag %0d requester %h pages %h-%h%s %s accepted at %0d: got %s peer %0d walked %0d, expected %s",
                       port, seen.tag, record.decoded.requester, record.decoded.start_page, record.decoded.end_page,
                       record.decoded.wrap ? " wrap" : "", record.decoded.write ? "write" : "read", record.accepted,
                       decision_name(seen.decision), seen.peer, seen.walked, expected_text));
      end

      // cache presence
      if (record.filler) begin
        key_fillers[record.key]--;
      end
      if (record.may_fill) begin
        set_pending_fills[set_key_of(record.key)]--;
      end
      // A walk that probes while a fence of its requester stands is answered from the tables and fills, and
      // its replay can still be fenced, so every walked filler counts as a fill whatever its decision.
      if (record.filler && seen.walked) begin
        note_fill(record.key);
        key_last_fill[record.key] = cycle;
        if (seen.decision != DEC_DIRECT && (!key_state.exists(record.key) || key_state[record.key] == KEY_ABSENT)) begin
          key_state[record.key] = KEY_UNKNOWN;
        end
      end
      if (record.key >= 0 && ((seen.decision == DEC_DIRECT) || (seen.decision == DEC_NO_PERMIT && !seen.walked))) begin
        note_present(record.key);
      end

      // tag table and events
      if (seen.decision == DEC_DIRECT) begin
        outstanding[port][seen.tag].valid = 1;
        outstanding[port][seen.tag].decoded = record.decoded;
        outstanding[port][seen.tag].accepted = record.accepted;
        outstanding[port][seen.tag].verdict = cycle;
        direct_seen++;
      end
      count_event(port, 0, seen.decision != DEC_BYPASS, cycle);
      count_event(port, 1, seen.decision == DEC_DIRECT, cycle);
      count_event(port, 2, seen.decision != DEC_DIRECT, cycle);
      count_event(port, 3, seen.walked, cycle);
      count_event(port, 4, seen.decision == DEC_FENCED, cycle);
      if (seen.decision != DEC_BYPASS) begin
        checked_seen++;
        walked_seen += seen.walked;
      end
      fenced_seen += (seen.decision == DEC_FENCED);
      if (seen.decision == DEC_FENCED) begin
        fenced_last = cycle;
      end

      // Latency counts to the edge that raised verdictN_valid, one before the first edge that samples it,
      // because the acceptance edge is likewise the edge that loads the input register.
      last_latency[port] = int'(first_valid - 1 - record.accepted);
    endfunction

    function void count_event(int port, int kind, bit happened, longint cycle);
      if (happened) begin
        event_totals[port][kind]++;
        event_cycles[port][kind].push_back(cycle);
        while (event_cycles[port][kind].size() > 0 && event_cycles[port][kind][0] + 4096 < cycle) begin
          void'(event_cycles[port][kind].pop_front());
        end
      end
    endfunction

    // the count that a counter holds once the events up to edge cycle have reached it
    function longint events_by(int port, int kind, longint cycle);
      longint count;
      count = event_totals[port][kind];
      for (int i = event_cycles[port][kind].size() - 1; i >= 0 && event_cycles[port][kind][i] > cycle; i--) begin
        count--;
      end
      return count;
    endfunction

    function void retire(int port, logic [TAG_W-1:0] tag, longint cycle);
      int last;
      now = cycle;
      last = episodes.size() - 1;
      if (outstanding[port][tag].valid) begin
        if (last >= 0 && episodes[last].open && outstanding[port][tag].accepted < episodes[last].accepted + fence_sure_after) begin
          episodes[last].last_waited_retire = cycle;
        end
        outstanding[port][tag].valid = 0;
      end else begin
        stray_events[port].push_back(cycle);
        strays_seen++;
      end
    endfunction

    function bit tag_outstanding(int port, logic [TAG_W-1:0] tag);
      return outstanding[port][tag].valid;
    endfunction

    // an invalidation transfer at edge h
    function void inv_accept(logic [INV_W-1:0] data, longint cycle);
      inv_command_t    command;
      episode_t        episode;
      logic [PAGE_W:0] last;
      now = cycle;
      command = inv_command_t'(data);
      if (inv_pending) begin
        fail("invalidation accepted while another was in progress");
      end
      episode.id = command.id;
      episode.requester = command.requester;
      if (command.operation != INV_OP_PAGES || command.page_count == 16'd0) begin
        episode.first_page = '0;
        episode.last_page = '1;
      end else begin
        episode.first_page = command.first_page;
        last = {1'b0, command.first_page} + {{(PAGE_W-15){1'b0}}, command.page_count} - 1;
        episode.last_page = last[PAGE_W] ? '1 : last[PAGE_W-1:0];
      end
      episode.accepted = cycle;
      episode.done = 0;
      episode.open = 1;
      episode.last_waited_retire = 0;
      episode.deadline_armed = 0;
      episode.deadline = 0;
      episodes.push_back(episode);
      inv_pending = 1;
      status_changes.push_back(cycle);

      // ranges that the scan may kill are neither known present nor known absent until completion
      foreach (key_state[key]) begin
        if (key_matches_fence(key, episode)) begin
          key_state[key] = KEY_UNKNOWN;
        end
      end
    endfunction

    function bit key_matches_fence(longint key, episode_t episode);
      int               range_index;
      range_entry_t     entry;
      logic [RID_W-1:0] requester;
      range_index = int'(key & 64'hFFF);
      requester = RID_W'((key >> 20) & 64'hFFFF);
      if (requester != episode.requester || !range_known[range_index]) begin
        return 0;
      end
      entry = range_entry_t'(range_table[range_index]);
      return pages_overlap(entry.base_page, entry.limit_page, episode.first_page, episode.last_page);
    endfunction

    // d: the first edge at which inv_done_valid is 1. Called ahead of the other transfers of that edge.
    function void inv_done(logic [7:0] id, longint cycle);
      int last;
      now = cycle;
      last = episodes.size() - 1;
      if (!inv_pending || last < 0 || !episodes[last].open) begin
        fail($sformatf("inv_done_valid with id %h and no invalidation in progress", id));
        return;
      end
      if (id != episodes[last].id) begin
        fail($sformatf("inv_done_id %h, expected %h", id, episodes[last].id));
      end

      // directs that left before h, and directs under the fence that left before d, have retired
      for (int p = 0; p < 8; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (outstanding[p][t].valid && outstanding[p][t].verdict < episodes[last].accepted) begin
            fail($sformatf("invalidation %h completed at %0d while port %0d tag %0d (verdict at %0d, command at %0d) was not retired",
                           id, cycle, p, t, outstanding[p][t].verdict, episodes[last].accepted));
          end else if (outstanding[p][t].valid && fence_covers(episodes[last], outstanding[p][t].decoded)) begin
            fail($sformatf("invalidation %h completed at %0d while port %0d tag %0d of the fenced pages (verdict at %0d) was not retired",
                           id, cycle, p, t, outstanding[p][t].verdict));
          end
        end
      end
      episodes[last].open = 0;
      episodes[last].done = cycle;

      foreach (key_state[key]) begin
        if (key_matches_fence(key, episodes[last])) begin
          if ((key_fillers.exists(key) && key_fillers[key] > 0) ||
              (key_last_fill.exists(key) && key_last_fill[key] >= episodes[last].accepted)) begin
            key_state[key] = KEY_UNKNOWN;
          end else begin
            key_state[key] = KEY_ABSENT;
            key_ways[key] = 0;
            if (set_resident.exists(set_key_of(key))) begin
              set_resident[set_key_of(key)].delete(key);
            end
          end
        end
      end
    endfunction

    // the completion transfer
    function void inv_done_taken(longint cycle);
      now = cycle;
      inv_pending = 0;
      status_changes.push_back(cycle);
    endfunction

    // every edge: the completion deadline, and pruning
    function void tick(longint cycle);
      int last;
      now = cycle;
      last = episodes.size() - 1;
      if (last >= 0 && episodes[last].open && cycle % 8 == 0) begin
        longint earlier;
        bit     waiting;
        waiting = 0;
        earlier = episodes[last].accepted + fence_sure_after;
        for (int p = 0; p < 8 && !waiting; p++) begin
          foreach (inflight[p][i]) begin
            if (inflight[p][i].accepted < earlier) begin
              waiting = 1;
            end
          end
          for (int t = 0; t < 256 && !waiting; t++) begin
            if (outstanding[p][t].valid && outstanding[p][t].accepted < earlier) begin
              waiting = 1;
            end
          end
        end
        if (waiting) begin
          episodes[last].deadline_armed = 0;
        end else if (!episodes[last].deadline_armed) begin
          longint from_command;
          longint from_retire;
          from_command = episodes[last].accepted + inv_done_after_command;
          from_retire = episodes[last].last_waited_retire + inv_done_after_retire;
          episodes[last].deadline_armed = 1;
          episodes[last].deadline = (from_command > from_retire ? from_command : from_retire) + 8;
        end else if (cycle > episodes[last].deadline) begin
          fail($sformatf("invalidation %h (command at %0d, last retire waited for at %0d) not complete by %0d",
                         episodes[last].id, episodes[last].accepted, episodes[last].last_waited_retire,
                         episodes[last].deadline - 8));
          episodes[last].deadline = cycle + 64'd100_000_000;
        end
      end

      // keep only what a header in flight can still meet
      if (cycle % 256 == 0) begin
        longint oldest;
        oldest = cycle;
        for (int p = 0; p < 8; p++) begin
          if (inflight[p].size() > 0 && inflight[p][0].accepted < oldest) begin
            oldest = inflight[p][0].accepted;
          end
        end
        while (episodes.size() > 1 && !episodes[0].open && episodes[0].done + fence_gone_after + 16 < oldest) begin
          void'(episodes.pop_front());
        end
        while (enable_changes.size() > 0 && enable_changes[0].finish + 16 < oldest) begin
          void'(enable_changes.pop_front());
        end
        while (status_changes.size() > 0 && status_changes[0] + 4096 < cycle) begin
          void'(status_changes.pop_front());
        end
      end
    endfunction

    // the start of a register access
    function void reg_request(bit write, logic [15:0] address, logic [31:0] wdata, longint request_cycle);
      if (write && address == REG_CONTROL) begin
        enable_write_open = 1;
        enable_write_value = wdata[0];
        enable_write_start = request_cycle;
      end
    endfunction

    // a completed register access, with the clk edges at which the request rose and the acknowledge was seen
    function void reg_transfer(bit write, logic [15:0] address, logic [31:0] wdata, logic [31:0] rdata,
                               longint request_cycle, longint ack_cycle);
      logic [31:0] expected;
      logic [31:0] mask;
      bit          check;
      now = ack_cycle;
      check = 1;
      enable_write_open = 0;
      expected = '0;
      mask = '1;

      // acknowledged before the release of rst_n: carried out before the reset, which undid it
      if (ack_cycle >= core_reset_start && (in_core_reset || ack_cycle <= core_reset_release) && request_cycle <= ack_cycle &&
          core_reset_start > 0) begin
        if (write && (address == REG_INDEX_COMMAND || address == REG_RANGE_COMMAND)) begin
          if (address == REG_INDEX_COMMAND) begin
            index_known[index_select_before_reset[11]][index_select_before_reset[10:0]] = 0;
          end else begin
            range_known[range_select_before_reset] = 0;
          end
        end
        return;
      end
      if (request_cycle < core_reset_start && ack_cycle > core_reset_release && core_reset_start > 0) begin
        request_cycle = core_reset_release;
      end

      if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 16'h100 && address[4:2] < 3'd5) begin
        int     port;
        int     kind;
        longint low;
        longint high;
        port = int'((address - REG_COUNTER_BASE) >> 5);
        kind = int'(address[4:2]);
        if (!write) begin
          low = events_by(port, kind, request_cycle - counter_lag);
          high = events_by(port, kind, ack_cycle);
          if (!(longint'(rdata) >= (low & 64'hFFFF_FFFF) && longint'(rdata) <= (high & 64'hFFFF_FFFF))) begin
            fail($sformatf("counter of port %0d kind %0d (%h) read %0d, expected %0d to %0d", port, kind, address, rdata, low, high));
          end
        end
        return;
      end

      case (address)
        REG_CONTROL: begin
          if (write) begin
            if (enable != wdata[0] || !enable_known) begin
              enable_changes.push_back('{request_cycle, ack_cycle + 1});
            end
            enable = wdata[0];
            enable_known = 1;
          end
          expected = {31'd0, enable};
          if (!enable_known) begin
            mask[0] = 0;
          end
          foreach (enable_changes[i]) begin
            if (enable_changes[i].finish >= request_cycle) begin
              mask[0] = 0;
            end
          end
        end
        REG_STATUS: begin
          for (int p = 0; p < 8; p++) begin
            expect_t bit_expect;
            bit_expect = stray_over(p, request_cycle, ack_cycle);
            if (bit_expect == EITHER) begin
              mask[p] = 0;
            end else begin
              expected[p] = (bit_expect == MUST_BE_1);
            end
          end
          foreach (status_changes[i]) begin
            if (status_changes[i] >= request_cycle - 1 && status_changes[i] <= ack_cycle + 1) begin
              mask[8] = 0;
            end
          end
          expected[8] = inv_pending;
          if (stepping == STEPPING_A1) begin
            expect_t fenced_expect;
            fenced_expect = fenced_status_over(request_cycle);
            if (fenced_expect == EITHER) begin
              mask[9] = 0;
            end else begin
              expected[9] = (fenced_expect == MUST_BE_1);
            end
          end
          if (write) begin
            for (int p = 0; p < 8; p++) begin
              if (wdata[p]) begin
                stray_clears[p].push_back('{request_cycle, ack_cycle});
              end
            end
            if (wdata[9] && stepping == STEPPING_A1) begin
              fenced_clear = '{request_cycle, ack_cycle};
            end
          end
        end
        REG_INDEX_SELECT: begin
          if (write) begin
            index_select = wdata[11:0];
            index_select_known = 1;
          end
          expected = {20'd0, index_select};
          check &= index_select_known;
        end
        REG_INDEX_DATA0: begin
          if (write) begin
            index_data0 = wdata;
          end
          expected = index_data0;
          check &= index_data_known;
        end
        REG_INDEX_DATA1: begin
          if (write) begin
            index_data1 = wdata[6:0];
          end
          expected = {25'd0, index_data1};
          check &= index_data_known;
        end
        REG_INDEX_COMMAND: begin
          if (write && (wdata[1:0] == TABLE_COMMAND_WRITE || wdata[1:0] == TABLE_COMMAND_READ) && !index_select_known) begin
            fail("testbench: index command with an unknown select");
          end
          if (write && wdata[1:0] == TABLE_COMMAND_WRITE) begin
            index_table[index_select[11]][index_select[10:0]] = {index_data1, index_data0};
            index_known[index_select[11]][index_select[10:0]] = index_data_known;
          end else if (write && wdata[1:0] == TABLE_COMMAND_READ) begin
            {index_data1, index_data0} = index_table[index_select[11]][index_select[10:0]];
            index_data_known = index_known[index_select[11]][index_select[10:0]];
          end
        end
        REG_RANGE_SELECT: begin
          if (write) begin
            range_select = wdata[10:0];
            range_select_known = 1;
          end
          expected = {21'd0, range_select};
          check &= range_select_known;
        end
        REG_RANGE_DATA0, REG_RANGE_DATA1, REG_RANGE_DATA2, REG_RANGE_DATA3: begin
          int word;
          word = int'((address - REG_RANGE_DATA0) >> 2);
          if (write) begin
            range_data[word] = wdata;
          end
          expected = range_data[word];
          check &= range_data_known;
        end
        REG_RANGE_COMMAND: begin
          if (write && (wdata[1:0] == TABLE_COMMAND_WRITE || wdata[1:0] == TABLE_COMMAND_READ) && !range_select_known) begin
            fail("testbench: range command with an unknown select");
          end
          if (write && wdata[1:0] == TABLE_COMMAND_WRITE) begin
            range_table[range_select] = {range_data[3], range_data[2], range_data[1], range_data[0]};
            range_known[range_select] = range_data_known;
          end else if (write && wdata[1:0] == TABLE_COMMAND_READ) begin
            {range_data[3], range_data[2], range_data[1], range_data[0]} = range_table[range_select];
            range_data_known = range_known[range_select];
          end
        end
        default: begin
          expected = '0;
        end
      endcase

      if (!write && check && ((rdata ^ expected) & mask) != 0) begin
        fail($sformatf("register %h read %h, expected %h (bits checked %h)", address, rdata, expected, mask));
      end
    endfunction

    // an access cut by reg_rst_n: it may or may not have taken effect
    function void reg_transfer_lost(bit write, logic [15:0] address, logic [31:0] wdata, longint request_cycle, longint end_cycle);
      enable_write_open = 0;
      if (!write) begin
        return;
      end
      case (address)
        REG_CONTROL: enable_known = 0;
        REG_INDEX_SELECT: index_select_known = 0;
        REG_RANGE_SELECT: range_select_known = 0;
        REG_INDEX_DATA0, REG_INDEX_DATA1: index_data_known = 0;
        REG_RANGE_DATA0, REG_RANGE_DATA1, REG_RANGE_DATA2, REG_RANGE_DATA3: range_data_known = 0;
        REG_INDEX_COMMAND: begin
          if (wdata[1:0] == TABLE_COMMAND_WRITE) begin
            index_known[index_select[11]][index_select[10:0]] = 0;
          end else if (wdata[1:0] == TABLE_COMMAND_READ) begin
            index_data_known = 0;
          end
        end
        REG_RANGE_COMMAND: begin
          if (wdata[1:0] == TABLE_COMMAND_WRITE) begin
            range_known[range_select] = 0;
          end else if (wdata[1:0] == TABLE_COMMAND_READ) begin
            range_data_known = 0;
          end
        end
        REG_STATUS: begin
          for (int p = 0; p < 8; p++) begin
            if (wdata[p]) begin
              stray_clears[p].push_back('{request_cycle, end_cycle + 64});
            end
          end
          if (wdata[9] && stepping == STEPPING_A1) begin
            fenced_clear = '{request_cycle, end_cycle + 64};
          end
        end
        default: ;
      endcase
    endfunction

    function expect_t stray_over(int port, longint request_cycle, longint ack_cycle);
      longint  last_event;
      window_t last_clear;
      last_event = stray_events[port].size() > 0 ? stray_events[port][$] : -1;
      last_clear = stray_clears[port][$];
      if (last_event >= 0 && last_event > last_clear.finish && last_event + status_lag < request_cycle) begin
        return MUST_BE_1;
      end
      if (last_event < last_clear.start && last_clear.finish < request_cycle) begin
        return MUST_BE_0;
      end
      return EITHER;
    endfunction

    // STATUS[9] in A1 for a read whose request rose at request_cycle
    function expect_t fenced_status_over(longint request_cycle);
      if (fenced_last >= 0 && fenced_last > fenced_clear.finish && fenced_last + status_lag <= request_cycle) begin
        return MUST_BE_1;
      end
      if (fenced_last < fenced_clear.start && fenced_clear.finish < request_cycle) begin
        return MUST_BE_0;
      end
      return EITHER;
    endfunction

    // an incast of one bank on the two ports of a slice, with the accepted headers and the longest interval
    // between two counted over a window that starts incast_settle cycles or more after the load
    function void incast(int slice, longint accepted_even, longint accepted_odd, longint longest_even,
                         longint longest_odd, longint window);
      real share_odd;
      if (accepted_even + accepted_odd == 0) begin
        fail($sformatf("incast on slice %0d: no header accepted in %0d cycles", slice, window));
        return;
      end
      share_odd = 100.0 * real'(accepted_odd) / real'(accepted_even + accepted_odd);
      if (stepping == STEPPING_A1) begin
        if (share_odd < real'(incast_share_low) || share_odd > real'(incast_share_high)) begin
          fail($sformatf("incast on slice %0d: port %0d has %0.1f%% of %0d accepted headers, expected %0d%% to %0d%%",
                         slice, 2 * slice + 1, share_odd, accepted_even + accepted_odd, incast_share_low, incast_share_high));
        end
        if (longest_even > incast_interval || longest_odd > incast_interval) begin
          fail($sformatf("incast on slice %0d: longest interval between accepted headers %0d cycles on port %0d and %0d on port %0d, limit %0d",
                         slice, longest_even, 2 * slice, longest_odd, 2 * slice + 1, incast_interval));
        end
      end else if (share_odd > real'(incast_starved_share)) begin
        fail($sformatf("incast on slice %0d: port %0d has %0.1f%% of %0d accepted headers under fixed priority",
                       slice, 2 * slice + 1, share_odd, accepted_even + accepted_odd));
      end
    endfunction

    // totals for the testbench
    function int inflight_count();
      int count;
      count = 0;
      for (int p = 0; p < 8; p++) begin
        count += inflight[p].size();
      end
      return count;
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int p = 0; p < 8; p++) begin
        for (int t = 0; t < 256; t++) begin
          count += outstanding[p][t].valid;
        end
      end
      return count;
    endfunction

    function longint counter_value(int port, int kind);
      return event_totals[port][kind];
    endfunction

  endclass

endpackage
