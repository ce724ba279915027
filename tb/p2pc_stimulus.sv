// Headers, table entries and commands for the testbench
package p2pc_stimulus_pkg;
  import p2pc_pkg::*;

  localparam logic [15:0] TABLE1_REQUESTER  = 16'h2345;
  localparam logic [15:0] UNLISTED          = 16'h2346;
  localparam logic [15:0] WRAPPED_LIST      = 16'h2347;
  localparam logic [15:0] LONG_LIST         = 16'h2348;
  localparam logic [15:0] UNALIGNED_LIST    = 16'h2349;
  localparam logic [15:0] EDGE_REQUESTER    = 16'h234A;

  // special lists that a test asks for; each costs register-port time to write
  localparam int PLAN_TABLE1    = 1;
  localparam int PLAN_UNLISTED  = 2;
  localparam int PLAN_WRAPPED   = 4;
  localparam int PLAN_LONG      = 8;
  localparam int PLAN_UNALIGNED = 16;
  localparam int PLAN_EDGE      = 32;
  localparam int PLAN_TWIN      = 64;
  localparam int PLAN_ALL       = 127;
  localparam int PLAN_BOUNDS    = 128;

  // Bounds of the lists of one requester in each bank: nibbles 2, 7 and 8 differ from their neighbours 1,
  // 3, 6, 8 and 7 in every bit, the carry list ends where a crossing carries through twelve groups, and the
  // top list ends at the last page. The middle list holds the probes beside two fences that it does not
  // overlap, so that they hit while the fences stand.
  localparam logic [PAGE_W-1:0] BOUNDS_BASE  = 52'h2_2222_2222_2222;
  localparam logic [PAGE_W-1:0] BOUNDS_LIMIT = 52'h7_7777_7777_7777;
  localparam logic [PAGE_W-1:0] CARRY_LIMIT  = 52'h0_FFFF_FFFF_FFFF;
  localparam logic [PAGE_W-1:0] TOP_PAGE     = 52'hF_FFFF_FFFF_FFFF;
  localparam logic [PAGE_W-1:0] FENCE_FIRST  = 52'h7_7777_7777_7768;
  localparam logic [PAGE_W-1:0] UPPER_FENCE  = 52'h8_8888_8888_8888;

  class p2pc_stimulus;

    longint fresh_page[longint];
    int     conflicts;
    logic [15:0] twin_requester;
    logic [INDEX_W-1:0] plan_index[2][2048];
    bit                 plan_index_set[2][2048];
    bit                 plan_index_dirty[2][2048];
    logic [RANGE_W-1:0] plan_range[2048];
    bit                 plan_range_set[2048];
    bit                 plan_range_dirty[2048];
    bit                 plan_home[2][2048];

    function new();
      conflicts = 0;
      for (int t = 0; t < 2; t++) begin
        for (int row = 0; row < 2048; row++) begin
          plan_index[t][row] = '0;
          plan_index_set[t][row] = 0;
          plan_index_dirty[t][row] = 0;
          plan_home[t][row] = 0;
        end
      end
      for (int number = 0; number < 2048; number++) begin
        plan_range[number] = '0;
        plan_range_set[number] = 0;
        plan_range_dirty[number] = 0;
      end
      twin_requester = find_twin(hot_requester(0));
    endfunction

    function logic [HDR_W-1:0] mem_header(logic [15:0] requester, logic [63:0] address, int length, bit write,
                                                    bit four_dw, logic [1:0] at);
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [31:0] dw2;
      logic [31:0] dw3;
      dw0 = $urandom();
      dw0[31:29] = {1'b0, write, four_dw};
      dw0[28:24] = 5'b00000;
      dw0[11:10] = at;
      dw0[9:0] = 10'(length);
      dw1 = $urandom();
      dw1[31:16] = requester;
      if (four_dw) begin
        dw2 = address[63:32];
        dw3 = {address[31:2], 2'(($urandom() % 4))};
      end else begin
        dw2 = {address[31:2], 2'(($urandom() % 4))};
        dw3 = $urandom();
      end
      return {dw0, dw1, dw2, dw3};
    endfunction

    // a checked header: 4DW unless the address fits in 32 bits, then either
    function logic [HDR_W-1:0] checked_header(logic [15:0] requester, logic [PAGE_W-1:0] page, int offset,
                                                        int length, bit write);
      logic [63:0] address;
      bit          four_dw;
      address = {page, 12'(offset & 12'hFFC)};
      four_dw = (address[63:32] != 0) || ($urandom() % 2 == 1);
      return mem_header(requester, address, length, write, four_dw, 2'b10);
    endfunction

    // a header that is not checked, of a random kind
    function logic [HDR_W-1:0] other_header(logic [15:0] requester, logic [PAGE_W-1:0] page);
      logic [HDR_W-1:0] data;
      logic [31:0]      dw0;
      int               kind;
      kind = $urandom() % 7;
      data = checked_header(requester, page, $urandom() % 4096, 1 + $urandom() % 16, $urandom() % 2);
      dw0 = data[HDR_DW0 +: 32];
      case (kind)
        0: dw0[11:10] = 2'b00;
        1: dw0[11:10] = 2'b01;
        2: dw0[11:10] = 2'b11;
        3: dw0[28:24] = 5'b01010;
        4: dw0[28:24] = 5'b00001;
        5: dw0[31:29] = 3'b100 | 3'($urandom() % 4);
        default: begin
          dw0[31:29] = 3'b001;
          dw0[28:24] = 5'b10000 | 5'($urandom() % 8);
        end
      endcase
      data[HDR_DW0 +: 32] = dw0;
      return data;
    endfunction

    function logic [RANGE_W-1:0] range_word(logic [15:0] requester, logic [PAGE_W-1:0] base, logic [PAGE_W-1:0] limit,
                                                      int peer, bit read_permit, bit write_permit, bit valid);
      range_entry_t entry;
      entry = '0;
      entry.valid = valid;
      entry.requester = requester;
      entry.base_page = base;
      entry.limit_page = limit;
      entry.peer = 3'(peer);
      entry.read_permit = read_permit;
      entry.write_permit = write_permit;
      return entry;
    endfunction

    function logic [INDEX_W-1:0] index_word(logic [15:0] requester, int first, int count);
      index_entry_t entry;
      entry = '0;
      entry.valid = 1'b1;
      entry.requester = requester;
      entry.first_range = 11'(first);
      entry.count_minus_one = 4'(count - 1);
      return entry;
    endfunction

    function logic [INV_W-1:0] inv_command(int id, logic [15:0] requester, logic [PAGE_W-1:0] first, int count, int operation);
      inv_command_t command;
      command.id = 8'(id);
      command.operation = 4'(operation);
      command.requester = requester;
      command.first_page = first;
      command.page_count = 16'(count);
      return command;
    endfunction

    function logic [15:0] hot_requester(int i);
      return 16'h1000 | 16'(i);
    endfunction

    function logic [PAGE_W-1:0] hot_base(int i);
      return 52'h0_0010_0000 + PAGE_W'(i) * 52'h1000;
    endfunction

    // pages of a hot requester: 0 to 0x7FF read/write, 0x800 to 0x8FF no range, 0x900 to 0xFFF read only
    function logic [PAGE_W-1:0] hot_page(int i, int offset);
      return hot_base(i) + PAGE_W'(offset);
    endfunction

    function int hot_peer(int i);
      return i % 8;
    endfunction

    function int hot_read_only_peer(int i);
      return (i + 3) % 8;
    endfunction

    // a page of range A of a hot requester that no header has used yet
    function logic [PAGE_W-1:0] fresh_hot_page(int i);
      longint key;
      key = longint'(i);
      if (!fresh_page.exists(key)) begin
        fresh_page[key] = 64;
      end
      fresh_page[key] = fresh_page[key] + 1;
      if (fresh_page[key] > 64'h7FF) begin
        fresh_page[key] = 64;
      end
      return hot_page(i, int'(fresh_page[key]));
    endfunction

    function logic [PAGE_W-1:0] long_page(int range, int offset);
      return 52'h0_0040_0000 + PAGE_W'(range) * 52'h100 + PAGE_W'(offset);
    endfunction

    function logic [PAGE_W-1:0] unaligned_page(int range, int offset);
      return 52'h0_0050_0000 + PAGE_W'(range) * 52'h100 + PAGE_W'(offset);
    endfunction

    // random traffic over a set of hot requesters
    function logic [HDR_W-1:0] random_header(int hot_count, int miss_percent);
      int          i;
      int          choice;
      logic [15:0] requester;
      i = $urandom() % hot_count;
      requester = hot_requester(i);
      choice = $urandom() % 100;
      if (choice < miss_percent) begin
        return checked_header(requester, fresh_hot_page(i), $urandom() % 4096, 1 + $urandom() % 32, $urandom() % 2);
      end else if (choice < miss_percent + 4) begin
        return checked_header(requester, hot_page(i, 12'h800 + $urandom() % 256), $urandom() % 4096, 1 + $urandom() % 8, 0);
      end else if (choice < miss_percent + 8) begin
        return checked_header(requester, hot_page(i, 12'h900 + $urandom() % 16), $urandom() % 2048, 1 + $urandom() % 8,
                              $urandom() % 2);
      end else if (choice < miss_percent + 16) begin
        return other_header(requester, hot_page(i, $urandom() % 64));
      end
      return checked_header(requester, hot_page(i, $urandom() % 8), $urandom() % 4096, 1 + $urandom() % 64, $urandom() % 2);
    endfunction

    // the n-th of the first count hot requesters whose headers go to bank, or -1
    function int incast_hot(int bank, int n, int count = 16);
      int found;
      found = 0;
      for (int i = 0; i < count; i++) begin
        if (int'(bank_of(hot_requester(i))) == bank) begin
          if (found == n) begin
            return i;
          end
          found++;
        end
      end
      return -1;
    endfunction

    // a hit of an incast into one bank: one of two hot requesters of that bank, on one of the first pages
    // of its range, each page in a set of its own, so that the pages can be warmed first
    function logic [HDR_W-1:0] incast_header(int bank, int pages);
      int i;
      i = incast_hot(bank, $urandom() % 2);
      return checked_header(hot_requester(i), hot_page(i, $urandom() % pages), 4 * ($urandom() % 512), 1 + $urandom() % 32,
                            $urandom() % 2);
    endfunction

    function logic [15:0] bounds_requester(int bank);
      for (int candidate = 16'h2400; candidate < 16'h2500; candidate++) begin
        if (int'(bank_of(16'(candidate))) == bank) begin
          return 16'(candidate);
        end
      end
      return 16'h24FF;
    endfunction

    function logic [PAGE_W-1:0] group_step(int group);
      return PAGE_W'(1) << (4 * group);
    endfunction

    function logic [15:0] find_twin(logic [15:0] requester);
      for (int candidate = 16'h3000; candidate < 16'h4000; candidate++) begin
        logic [15:0] r;
        r = 16'(candidate);
        if (bank_of(r) == bank_of(requester) && (r[5:0] ^ r[11:6]) == (requester[5:0] ^ requester[11:6]) &&
            index_hash0(r) != index_hash0(requester)) begin
          return r;
        end
      end
      return 16'h3FFF;
    endfunction

    function void plan_index_entry(int table_number, int row, logic [INDEX_W-1:0] word, bit home);
      if (plan_home[table_number][row] && home) begin
        conflicts++;
      end
      if (home || !plan_index_set[table_number][row]) begin
        if (!plan_index_set[table_number][row] || plan_index[table_number][row] != word) begin
          plan_index_dirty[table_number][row] = 1;
        end
        plan_index[table_number][row] = word;
        plan_index_set[table_number][row] = 1;
        plan_home[table_number][row] |= home;
      end
    endfunction

    // a requester's list in one table; the other table's row is written too, so that no stale entry matches
    function void plan_requester(logic [15:0] requester, int table_number, int first, int count);
      int rows[2];
      rows[0] = int'(index_hash0(requester));
      rows[1] = int'(index_hash1(requester));
      plan_index_entry(table_number, rows[table_number], index_word(requester, first, count), 1);
      plan_index_entry(1 - table_number, rows[1 - table_number], '0, 0);
    endfunction

    function void plan_unlisted(logic [15:0] requester);
      plan_index_entry(0, int'(index_hash0(requester)), '0, 0);
      plan_index_entry(1, int'(index_hash1(requester)), '0, 0);
    endfunction

    function void plan_range_entry(int number, logic [RANGE_W-1:0] word);
      if (!plan_range_set[number] || plan_range[number] != word) begin
        plan_range_dirty[number] = 1;
      end
      plan_range[number] = word;
      plan_range_set[number] = 1;
    endfunction

    function void plan_hot(int count);
      for (int i = 0; i < count; i++) begin
        plan_requester(hot_requester(i), 0, 16 + 8 * i, 2);
        plan_range_entry(16 + 8 * i, range_word(hot_requester(i), hot_page(i, 0), hot_page(i, 12'h7FF), hot_peer(i), 1, 1, 1));
        plan_range_entry(17 + 8 * i, range_word(hot_requester(i), hot_page(i, 12'h900), hot_page(i, 12'hFFF),
                                                hot_read_only_peer(i), 1, 0, 1));
      end
    endfunction

    function void plan_specials(int which);
      // list in table 1
      if (which & PLAN_TABLE1) begin
        plan_requester(TABLE1_REQUESTER, 1, 160, 1);
        plan_range_entry(160, range_word(TABLE1_REQUESTER, 52'h3_0000, 52'h3_00FF, 5, 1, 1, 1));
      end

      // no list anywhere
      if (which & PLAN_UNLISTED) begin
        plan_unlisted(UNLISTED);
      end

      // list that wraps from range 2047 to range 0, with ranges that must not cover
      if (which & PLAN_WRAPPED) begin
        plan_requester(WRAPPED_LIST, 0, 2044, 8);
        plan_range_entry(2044, range_word(WRAPPED_LIST, 52'h3_1000, 52'h3_100F, 1, 1, 1, 1));
        plan_range_entry(2045, range_word(WRAPPED_LIST, 52'h3_1010, 52'h3_101F, 2, 1, 0, 1));
        plan_range_entry(2046, range_word(hot_requester(0), 52'h3_1100, 52'h3_11FF, 3, 1, 1, 1));
        plan_range_entry(2047, range_word(WRAPPED_LIST, 52'h3_1200, 52'h3_12FF, 4, 1, 1, 0));
        plan_range_entry(0, range_word(WRAPPED_LIST, 52'h3_1020, 52'h3_102F, 0, 0, 1, 1));
        plan_range_entry(1, range_word(WRAPPED_LIST, 52'h3_1030, 52'h3_103F, 7, 1, 1, 1));
        plan_range_entry(2, range_word(WRAPPED_LIST, 52'h3_1300, 52'h3_13FF, 6, 1, 1, 1));
        plan_range_entry(3, range_word(WRAPPED_LIST, 52'h3_1040, 52'h3_104F, 5, 1, 1, 1));
      end

      // sixteen ranges from a multiple of eight, and sixteen from an odd place
      if (which & PLAN_LONG) begin
        plan_requester(LONG_LIST, 0, 256, 16);
        for (int j = 0; j < 16; j++) begin
          plan_range_entry(256 + j, range_word(LONG_LIST, long_page(j, 0), long_page(j, 8'hFF), j % 8, 1, j % 2 == 0, 1));
        end
      end
      if (which & PLAN_UNALIGNED) begin
        plan_requester(UNALIGNED_LIST, 1, 300, 16);
        for (int j = 0; j < 16; j++) begin
          plan_range_entry(300 + j, range_word(UNALIGNED_LIST, unaligned_page(j, 0), unaligned_page(j, 8'hFF), (j + 1) % 8, 1, 1, 1));
        end
      end

      // ranges at the ends of the address space
      if (which & PLAN_EDGE) begin
        plan_requester(EDGE_REQUESTER, 0, 168, 3);
        plan_range_entry(168, range_word(EDGE_REQUESTER, 52'h100, 52'h1FF, 2, 1, 1, 1));
        plan_range_entry(169, range_word(EDGE_REQUESTER, 52'hF_FFFF_FFFF_FF00, 52'hF_FFFF_FFFF_FFFF, 3, 1, 1, 1));
        plan_range_entry(170, range_word(EDGE_REQUESTER, 52'hF_FFF0, 52'h10_000F, 4, 1, 1, 1));
      end

      // page bounds in every bank, the compare list read only
      if (which & PLAN_BOUNDS) begin
        for (int b = 0; b < BANKS; b++) begin
          logic [15:0] requester;
          requester = bounds_requester(b);
          plan_requester(requester, b % 2, 192 + 8 * b, 4);
          plan_range_entry(192 + 8 * b, range_word(requester, BOUNDS_BASE, BOUNDS_LIMIT, (b + 1) % 8, 1, 0, 1));
          plan_range_entry(193 + 8 * b, range_word(requester, CARRY_LIMIT - 52'hFF, CARRY_LIMIT, (b + 2) % 8, 1, 1, 1));
          plan_range_entry(194 + 8 * b, range_word(requester, TOP_PAGE - 52'hFF, TOP_PAGE, (b + 3) % 8, 1, 1, 1));
          plan_range_entry(195 + 8 * b, range_word(requester, BOUNDS_LIMIT + 52'd1, UPPER_FENCE - 52'd1, (b + 4) % 8, 1, 1, 1));
        end
      end

      // a requester of the same bank and set hash as hot requester 0, over the same pages
      if (which & PLAN_TWIN) begin
        plan_requester(twin_requester, 0, 176, 1);
        plan_range_entry(176, range_word(twin_requester, hot_page(0, 0), hot_page(0, 12'h7FF), 7, 1, 1, 1));
      end
    endfunction

  endclass

endpackage
