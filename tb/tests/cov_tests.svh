// Directed tests for error and corner cases, included in the top-level testbench

  // one hot requester's list, as the stimulus plans it for the first few
  task automatic plan_hot_one(int i, int count = 2);
    stim.plan_requester(stim.hot_requester(i), 0, 16 + 8 * i, count);
    stim.plan_range_entry(16 + 8 * i, stim.range_word(stim.hot_requester(i), stim.hot_page(i, 0), stim.hot_page(i, 12'h7FF),
                                                      stim.hot_peer(i), 1, 1, 1));
    stim.plan_range_entry(17 + 8 * i, stim.range_word(stim.hot_requester(i), stim.hot_page(i, 12'h900), stim.hot_page(i, 12'hFFF),
                                                      stim.hot_read_only_peer(i), 1, 0, 1));
  endtask

  // ranges at both ends of the address space and across a carry into page bit 20
  task automatic plan_edges();
    stim.plan_requester(EDGE_REQUESTER, 0, 168, 3);
    stim.plan_range_entry(168, stim.range_word(EDGE_REQUESTER, 52'h100, 52'h1FF, 2, 1, 1, 1));
    stim.plan_range_entry(169, stim.range_word(EDGE_REQUESTER, 52'hF_FFFF_FFFF_FF00, 52'hF_FFFF_FFFF_FFFF, 3, 1, 1, 1));
    stim.plan_range_entry(170, stim.range_word(EDGE_REQUESTER, 52'hF_FFF0, 52'h10_000F, 4, 1, 1, 1));
  endtask

  // a hot requester other than first that shares its bank
  function automatic int bank_mate(int first, int count);
    for (int j = 0; j < count; j++) begin
      if (j != first && bank_of(stim.hot_requester(j)) == bank_of(stim.hot_requester(first))) begin
        return j;
      end
    end
    return -1;
  endfunction

  // register map: reset values, unmapped addresses, field widths, table commands, sticky bits, counters
  task automatic test_cov_registers();
    logic [31:0] value;
    logic [15:0] unmapped[10];
    verdict_t    seen;

    // reset values, and every word of the map and the counter block
    for (int a = 0; a < 16'h40; a += 4) begin
      expect_read(16'(a), 32'd0);
    end
    for (int a = 16'h100; a < 16'h200; a += 28) begin
      expect_read(16'(a), 32'd0);
    end

    // unmapped words read 0 and ignore writes, and leave the registers alone
    unmapped = '{16'h0008, 16'h000C, 16'h0038, 16'h003C, 16'h00FC, 16'h0114, 16'h01F8, 16'h0200, 16'h4000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'd0);
    end
    for (int a = 0; a < 16'h40; a += 8) begin
      expect_read(16'(a), 32'd0);
    end

    // field widths
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    expect_read(REG_CONTROL, 32'd0);
    reg_write_word(REG_INDEX_SELECT, 32'hFFFF_FFFF);
    expect_read(REG_INDEX_SELECT, 32'h0000_0FFF);
    reg_write_word(REG_RANGE_SELECT, 32'hFFFF_FFFF);
    expect_read(REG_RANGE_SELECT, 32'h0000_07FF);
    reg_write_word(REG_INDEX_DATA1, 32'hFFFF_FFFF);
    expect_read(REG_INDEX_DATA1, 32'h0000_007F);
    reg_write_word(REG_INDEX_DATA0, 32'hDEAD_BEEF);
    expect_read(REG_INDEX_DATA0, 32'hDEAD_BEEF);
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), 32'h0F1E_2D3C ^ (32'h1111_1111 << i));
      expect_read(REG_RANGE_DATA0 + 16'(4 * i), 32'h0F1E_2D3C ^ (32'h1111_1111 << i));
    end
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'd0);
    host_data_known = 0;

    // tables: a small plan, then index entries in both tables away from its rows
    start(2, 0, 0);
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < 1; n++) begin
        int row;
        logic [INDEX_W-1:0] word;
        row = 1900 + 37 * n + 5 * t;
        word = {7'd0, 32'($urandom())};
        reg_write_word(REG_INDEX_SELECT, {20'd0, 1'(t), 11'(row)});
        reg_write_word(REG_INDEX_DATA0, word[31:0]);
        reg_write_word(REG_INDEX_DATA1, {25'd0, word[38:32]} | 32'h5A);
        reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
        reg_write_word(REG_INDEX_DATA0, ~word[31:0]);
        reg_write_word(REG_INDEX_DATA1, 32'h25);

        // commands 0 and 3 do nothing, and a command register reads 0
        reg_write_word(REG_INDEX_COMMAND, 32'hFFFF_FFFC);
        reg_write_word(REG_INDEX_COMMAND, 32'h0000_0003);
        expect_read(REG_INDEX_DATA0, ~word[31:0]);
        expect_read(REG_INDEX_COMMAND, 32'd0);
        reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
        expect_read(REG_INDEX_DATA0, word[31:0]);
        expect_read(REG_INDEX_DATA1, {25'd0, word[38:32]} | 32'h5A);
      end
    end

    // range rows: both halves of one row, the other half kept by a write
    for (int n = 1000; n < 1002; n += 2) begin
      for (int half = 0; half < 2; half++) begin
        reg_write_word(REG_RANGE_SELECT, 32'(n + half));
        for (int i = 0; i < 4; i++) begin
          reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), 32'($urandom()));
        end
        reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
      end
      for (int half = 1; half >= 0; half--) begin
        reg_write_word(REG_RANGE_SELECT, 32'(n + half));
        reg_write_word(REG_RANGE_COMMAND, 32'h0000_0003);
        reg_write_word(REG_RANGE_COMMAND, 32'h0000_0000);
        reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
        for (int i = 0; i < 4; i++) begin
          reg_read_word(REG_RANGE_DATA0 + 16'(4 * i), value);
        end
        expect_read(REG_RANGE_COMMAND, 32'd0);
      end
    end
    host_data_known = 0;

    // read back the plan's rows of hot requester 1
    reg_write_word(REG_INDEX_SELECT, {20'd0, 1'b0, index_hash0(stim.hot_requester(1))});
    reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
    reg_read_word(REG_INDEX_DATA0, value);
    reg_read_word(REG_INDEX_DATA1, value);
    reg_write_word(REG_INDEX_SELECT, {20'd0, 1'b1, index_hash1(stim.hot_requester(1))});
    reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
    reg_read_word(REG_INDEX_DATA0, value);
    for (int n = 24; n < 26; n++) begin
      reg_write_word(REG_RANGE_SELECT, 32'(n));
      reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
      for (int i = 0; i < 4; i++) begin
        reg_read_word(REG_RANGE_DATA0 + 16'(4 * i), value);
      end
    end
    host_data_known = 0;

    // checked headers while disabled, then every kind of verdict on every port
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(p % 2), stim.hot_page(p % 2, 2), 0, 4, p % 2));
    end
    wait_quiet();
    set_enable(1);
    expect_read(REG_CONTROL, 32'd1);
    retire_min = 1;
    retire_max = 6;
    for (int p = 0; p < 8; p++) begin
      int i;
      i = p % 2;
      send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, p), 0, 4, 0));
      send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, p), 64, 4, 1));
      send(p, stim.other_header(stim.hot_requester(i), stim.hot_page(i, 1)));
      send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 12'h840), 0, 4, 0));
      send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 12'h901), 0, 4, 1));
    end
    wait_quiet();

    // Length 0 is 1024 DW: from offset 4 it ends on the next page, past the range at 0x7FF
    send(6, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h7FE), 4, 0, 0));
    send(6, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h7FF), 4, 0, 1));
    send(7, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h7FF), 0, 0, 0));
    send(7, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h8FF), 4, 0, 0));
    wait_quiet();
    probe_verdict(3, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 3), 8, 2, 1), seen);
    if (seen.decision != DEC_DIRECT || seen.walked) begin
      model.fail($sformatf("a repeated page did not hit: %h", seen));
    end
    check_counters();

    // sticky stray bits, cleared by writing one
    for (int p = 0; p < 8; p += 3) begin
      stray_queue[p].push_back(8'(29 * p + 1));
    end
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_0049);
    reg_write_word(REG_STATUS, 32'h0000_0009);
    expect_read(REG_STATUS, 32'h0000_0040);
    stray_queue[2].push_back(8'd77);
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_0044);

    // strays on port 2 through the whole clear of its bit leave it set
    fork
      begin
        reg_write_word(REG_STATUS, 32'h0000_0004);
      end
      begin
        for (int n = 0; n < 24; n++) begin
          stray_queue[2].push_back(8'(n + 100));
          @(posedge reg_clk);
        end
      end
    join
    wait_cycles(40);
    expect_read(REG_STATUS, 32'h0000_0044);
    reg_write_word(REG_STATUS, 32'h0000_01FF);
    expect_read(REG_STATUS, 32'h0000_0000);

    // counters are read only
    reg_write_word(REG_COUNTER_BASE + 16'h24, 32'h1234_5678);
    check_counters(8'h02);
  endtask

  // a fill that waits in its bank's engine, behind a stream of another requester, when the fence begins
  task automatic test_cov_fence_cancel();
    int          mate;
    verdict_t    seen;
    mate = bank_mate(0, 8);
    if (mate < 0) begin
      model.fail("testbench: no two hot requesters share a bank");
      return;
    end
    plan_hot_one(0);
    plan_hot_one(mate);
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 4;

    // the mate's pages are cached in every slice
    for (int p = 0; p < 8; p += 2) begin
      for (int k = 0; k < 4; k++) begin
        send(p, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, k), 0, 4, 0));
      end
    end
    wait_quiet();

    for (int k = 6; k < 29; k++) begin
      logic [PAGE_W-1:0] page;
      longint            earlier;
      int                lane0;
      lane0 = 2 * (k % 4);
      page = stim.fresh_hot_page(0);

      // the miss leads, then the mate streams hits on both lanes into the same bank
      earlier = accepted_total[lane0];
      send(lane0, stim.checked_header(stim.hot_requester(0), page, 0, 4, 0));
      for (int n = 0; n < 64; n++) begin
        send(lane0, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, n % 4), 0, 4, n % 2));
        if (n < 8) begin
          send(lane0 + 1, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, (n + 1) % 4), 0, 4, 0));
        end
      end
      while (accepted_total[lane0] == earlier && !abort_run) begin
        @(posedge clk);
      end
      wait_cycles(k);
      send_invalidation(stim.inv_command(k, stim.hot_requester(0), page, 1, 0));
      wait_invalidation(2000);
      wait_quiet();

      // after completion the range is not cached; the probe fills it, so it is removed again
      probe_verdict(lane0 + 1, stim.checked_header(stim.hot_requester(0), page, 0, 4, 0), seen);
      if (seen.walked != 1'b1) begin
        model.fail($sformatf("invalidation %0d cycles after the miss: page %h hit after its invalidation completed", k, page));
      end
      send_invalidation(stim.inv_command(8'h80 + k, stim.hot_requester(0), 52'd0, 0, 0));
      wait_invalidation(2000);
    end
  endtask

  // page ranges of a fence at its edges: counts 0 and 1, a carry into the upper page bits, saturation,
  // other operations, the checker off, a held completion, and a command offered while one is in progress
  task automatic fence_window(int id, logic [15:0] requester, logic [PAGE_W-1:0] first, int count, int operation,
                              logic [PAGE_W-1:0] probes[$], int held_port, logic [PAGE_W-1:0] held_page);
    // a direct verdict held before the command keeps the fence standing while the probes run
    hold_everyone = 1;
    send(held_port, stim.checked_header(requester, held_page, 0, 4, 0));
    wait_sent();
    wait_cycles(40);
    hold_everyone = 0;
    send_invalidation(stim.inv_command(id, requester, first, count, operation));
    wait_cycles(10);
    foreach (probes[i]) begin
      send(i % 8, stim.checked_header(requester, probes[i], 0, 4, i % 3 == 0));
      send((i + 3) % 8, stim.checked_header(requester, probes[i], 4092, 1, 0), 1);
    end
    wait_sent();
    wait_cycles(60);
    if (!inv_in_progress || inv_done_valid) begin
      model.fail($sformatf("invalidation %0d ended while a direct verdict from before it was held", id));
    end
    release_retires();
    wait_invalidation(1000);
    wait_quiet();
  endtask

  // Two ranges in every set of every bank, one hot requester a bank, then a fence of all pages for each.
  // Every probe after the completions must walk, so a set or way that a kill scan fails to clear, or a
  // valid bit that sets itself, shows as a hit.
  task automatic set_sweep();
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 64; k++) begin
        for (int i = 0; i < BANKS; i++) begin
          for (int s = 0; s < 4; s++) begin
            send(2 * s, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, k), 0, 4, 0));
            send(2 * s + 1, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 12'h900 + k), 0, 4, 0));
          end
        end
      end
      wait_quiet();
      if (pass == 0) begin
        for (int i = 0; i < BANKS; i++) begin
          send_invalidation(stim.inv_command(8'h40 + i, stim.hot_requester(i), 52'd0, 0, 0));
          wait_invalidation(2000);
          // A pending scan takes every idle bank cycle, so with the banks idle and nothing to retire the
          // completion comes 89 cycles after the command: 64 set reads, the drain of 5 cycles behind the last,
          // and the fixed path from the port through the fence control and the transport to the farthest slice
          // and back.
          if (inv_done_at - inv_accepted_at > 89) begin
            model.fail($sformatf("invalidation with idle banks completed %0d cycles after its command, expected 89 at most",
                                 inv_done_at - inv_accepted_at));
          end
        end
        wait_quiet();
      end
    end
  endtask

  task automatic test_cov_fence_edges();
    localparam logic [PAGE_W-1:0] ELEVEN_GROUP_LIMIT = 52'h0_0FFF_FFFF_FFFF;
    logic [PAGE_W-1:0] probes[$];
    logic [31:0]       value;
    plan_edges();
    for (int i = 0; i < BANKS; i++) begin
      plan_hot_one(i, 3);
      stim.plan_range_entry(18 + 8 * i, stim.range_word(stim.hot_requester(i), ELEVEN_GROUP_LIMIT - 52'hFF, ELEVEN_GROUP_LIMIT,
                                                        (i + 5) % 8, 1, 1, 1));
    end
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 8;
    set_sweep();

    // a request that crosses from a cached range's last page, with a carry through eleven 4-bit groups
    for (int i = 0; i < BANKS; i++) begin
      for (int s = 0; s < 4; s++) begin
        send(2 * s + i % 2, stim.checked_header(stim.hot_requester(i), ELEVEN_GROUP_LIMIT, 0, 4, 0));
      end
    end
    wait_quiet();
    for (int i = 0; i < BANKS; i++) begin
      for (int s = 0; s < 4; s++) begin
        send(2 * s + i % 2, stim.checked_header(stim.hot_requester(i), ELEVEN_GROUP_LIMIT, 12'hFFC, 2, 0));
      end
    end
    wait_quiet();

    // a page range whose last page carries into bit 16
    probes = '{52'hF_FFF7, 52'hF_FFF8, 52'h10_0000, 52'h10_0007, 52'h10_0008, 52'h10_000F};
    fence_window(8'h10, EDGE_REQUESTER, 52'hF_FFF8, 16, 0, probes, 0, 52'h10_000C);

    // count 1: one page, its neighbours go direct
    probes = '{stim.hot_page(1, 9), stim.hot_page(1, 10), stim.hot_page(1, 11), stim.hot_page(1, 12'h909)};
    fence_window(8'h11, stim.hot_requester(1), stim.hot_page(1, 10), 1, 0, probes, 2, stim.hot_page(1, 10));

    // count 0 covers every page, and so does any operation but a page range
    probes = '{stim.hot_page(0, 0), stim.hot_page(0, 12'h7FF), stim.hot_page(0, 12'h850), stim.hot_page(0, 12'hFFF)};
    fence_window(8'h12, stim.hot_requester(0), stim.hot_page(0, 12'h400), 0, 0, probes, 4, stim.hot_page(0, 5));
    fence_window(8'h13, stim.hot_requester(0), stim.hot_page(0, 12'h400), 1, 1, probes, 5, stim.hot_page(0, 6));
    fence_window(8'h14, stim.hot_requester(0), stim.hot_page(0, 12'h400), 3, 15, probes, 6, stim.hot_page(0, 7));

    // the top of the address space: an exact end, and a count past it that saturates
    probes = '{52'hF_FFFF_FFFF_FF00, 52'hF_FFFF_FFFF_FFF0, 52'hF_FFFF_FFFF_FFFF};
    fence_window(8'h15, EDGE_REQUESTER, 52'hF_FFFF_FFFF_FF01, 16'h00FF, 0, probes, 1, 52'hF_FFFF_FFFF_FF80);
    fence_window(8'h16, EDGE_REQUESTER, 52'hF_FFFF_FFFF_FFF0, 16'hFFFF, 0, probes, 3, 52'hF_FFFF_FFFF_FF80);
    probes = '{52'h0_0000_0000_0100, 52'hF_FFFF_0001_0000, 52'hF_FFFF_0001_0001, 52'hF_FFFF_FFFF_FFFF};
    fence_window(8'h17, EDGE_REQUESTER, 52'hF_FFFF_0000_0002, 16'hFFFF, 0, probes, 7, 52'h0_0000_0000_0180);

    // a wrapping request against a saturated fence and against a fence of all pages
    hold_everyone = 1;
    send(2, stim.checked_header(EDGE_REQUESTER, 52'h180, 0, 4, 0));
    wait_sent();
    wait_cycles(40);
    hold_everyone = 0;
    send_invalidation(stim.inv_command(8'h18, EDGE_REQUESTER, 52'hF_FFFF_FFFF_FFFE, 16'h0010, 0));
    wait_cycles(10);
    send(3, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b10));
    send(4, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_F000, 0, 0, 1, 2'b10));
    wait_sent();
    wait_cycles(40);
    release_retires();
    wait_invalidation(1000);
    wait_quiet();

    // the checker off: rule 2 first, and the fence still completes; its completion is held by inv_done_ready
    set_enable(0);
    done_ready_hold = 1;
    send_invalidation(stim.inv_command(8'h19, stim.hot_requester(1), 52'd0, 0, 0));
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, p), 0, 4, 0), 3);
    end
    wait_sent();
    while (!inv_done_valid && !abort_run) begin
      @(posedge clk);
    end

    // a second command is offered while the completion is held, and waits for its transfer
    offer_invalidation(stim.inv_command(8'h1A, EDGE_REQUESTER, 52'h100, 2, 0));
    wait_cycles(80);
    reg_read_word(REG_STATUS, value);
    if (!inv_done_valid || value[8] != 1'b1) begin
      model.fail("completion not held while inv_done_ready is 0");
    end
    done_ready_hold = 0;
    done_ready_percent = 30;
    wait_accepted();
    set_enable(1);
    wait_invalidation(1000);
    done_ready_percent = 100;
    wait_quiet();
    reg_read_word(REG_STATUS, value);
    check_counters(8'h0C);
  endtask

  // backpressure on each verdict output in turn, and on the completion
  task automatic test_cov_backpressure();
    longint earlier;
    longint later;
    start(2, 0, 1);
    retire_min = 1;
    retire_max = 10;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 2; k++) begin
        send(p, stim.checked_header(stim.hot_requester(p % 2), stim.hot_page(p % 2, k), 0, 4, 0));
      end
    end
    wait_quiet();

    // Each port in turn has its verdicts stopped. It takes at least its 16 output credits and then stops,
    // while the other port of its slice goes on.
    for (int stopped = 0; stopped < 8; stopped++) begin
      int other;
      other = stopped ^ 1;
      ready_hold[stopped] = 1;
      earlier = accepted_total[stopped];
      for (int n = 0; n < 40; n++) begin
        send(stopped, stim.checked_header(stim.hot_requester(n % 2), stim.hot_page(n % 2, n % 2), 0, 4, n % 2));
        send(other, stim.checked_header(stim.hot_requester(n % 2), stim.hot_page(n % 2, n % 2), 0, 4, 0));
        if (n % 2 == 0) begin
          send(stopped, stim.other_header(stim.hot_requester(n % 2), stim.hot_page(n % 2, 0)));
        end
      end
      wait_cycles(100);
      later = accepted_total[stopped];
      wait_cycles(50);
      if (later - earlier < OUTQ_DEPTH || accepted_total[stopped] != later) begin
        model.fail($sformatf("port %0d with its verdicts stopped took %0d headers, then %0d more",
                             stopped, later - earlier, accepted_total[stopped] - later));
      end
      if (send_queue[other].size() > 0) begin
        model.fail($sformatf("port %0d stalled while port %0d was stopped", other, stopped));
      end

      // the rest drains at a low ready rate
      ready_hold[stopped] = 0;
      ready_percent[stopped] = 5;
      wait_cycles(100);
      ready_percent[stopped] = 100;
      wait_quiet();
    end

    // the completion taken at a low ready rate
    done_ready_percent = 10;
    send_invalidation(stim.inv_command(8'h20, stim.hot_requester(1), 52'd0, 0, 0));
    wait_invalidation(2000);
    done_ready_percent = 100;
    wait_quiet();
    check_counters(8'h30);
  endtask

  // core resets in odd states: a fence standing, a completion held, a full miss queue, a table command
  task automatic test_cov_resets();
    logic [31:0] value;
    start(2, 0, 1);
    retire_min = 1;
    retire_max = 8;
    keep_tags_at_reset = 1;

    // a fence waits for a held direct verdict
    hold_everyone = 1;
    send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 1), 0, 4, 0));
    send(5, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 1), 0, 4, 0));
    wait_sent();
    wait_cycles(50);
    send_invalidation(stim.inv_command(8'h30, stim.hot_requester(0), 52'd0, 0, 0));
    wait_cycles(100);
    discard_held_retires();
    core_reset_pulse(core_reset_min_cycles());
    expect_read(REG_STATUS, 32'd0);
    expect_read(REG_CONTROL, 32'd0);
    set_enable(1);

    // retires of tags issued before the reset are stray
    for (int p = 0; p < 8; p++) begin
      while (kept_tags[p].size() > 0) begin
        logic [7:0] tag;
        tag = kept_tags[p].pop_front();
        stray_queue[p].push_back(tag);
        tag_busy[p][tag] = 0;
      end
    end
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_0021);
    reg_write_word(REG_STATUS, 32'h0000_00FF);

    // a completion held by inv_done_ready when the reset comes
    done_ready_hold = 1;
    send_invalidation(stim.inv_command(8'h31, stim.hot_requester(1), stim.hot_page(1, 0), 4, 0));
    while (!inv_done_valid && !abort_run) begin
      @(posedge clk);
    end
    wait_cycles(5);
    core_reset_pulse(core_reset_min_cycles());
    done_ready_hold = 0;
    set_enable(1);
    send_invalidation(stim.inv_command(8'h32, stim.hot_requester(1), stim.hot_page(1, 0), 4, 0));
    wait_invalidation(1000);

    // every header misses, so the miss queues and walk queues fill, and the reset comes under that load
    for (int n = 0; n < 30; n++) begin
      for (int p = 0; p < 8; p++) begin
        send(p, stim.checked_header(stim.hot_requester((p + n) % 2), stim.hot_page((p + n) % 2, 12'h800 + 8 * n + p), 0, 4, 0));
      end
    end
    wait_cycles(120);
    core_reset_pulse(core_reset_min_cycles());
    set_enable(1);
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      while (kept_tags[p].size() > 0) begin
        tag_busy[p][kept_tags[p].pop_front()] = 0;
      end
    end

    // a reset while a range write and then an index read wait for the walker behind a walk load
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 8; p++) begin
        send(p, stim.checked_header(stim.hot_requester(p % 2), stim.hot_page(p % 2, 12'h8F0 + p + 8 * k), 0, 4, 0));
      end
      fork
        begin
          if (k == 0) begin
            reg_write_word(REG_RANGE_SELECT, 32'd1020);
            reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
          end else begin
            reg_write_word(REG_INDEX_SELECT, 32'h0000_0FF0);
            reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
          end
        end
        begin
          @(posedge reg_clk);
          repeat (8 + 4 * k) @(posedge reg_clk);
          repeat (k) @(posedge clk);
          core_reset_pulse(core_reset_min_cycles());
        end
      join
      set_enable(1);
      wait_quiet();
      for (int p = 0; p < 8; p++) begin
        while (kept_tags[p].size() > 0) begin
          tag_busy[p][kept_tags[p].pop_front()] = 0;
        end
      end
    end
    keep_tags_at_reset = 0;
    host_data_known = 0;

    // reg_rst_n alone during a table read, then the access repeated in the first cycle after
    fork
      begin
        reg_write_word(REG_RANGE_SELECT, 32'd24);
        reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
      end
      begin
        repeat (14) @(posedge reg_clk);
        reg_reset_pulse(reg_reset_min_cycles());
      end
    join
    expect_read(REG_RANGE_SELECT, 32'd24);
    reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
    reg_read_word(REG_RANGE_DATA0, value);

    // both resets together from the reset state, then traffic on every port
    fork
      core_reset_pulse(core_reset_min_cycles());
      reg_reset_pulse(reg_reset_min_cycles());
    join

    // test_mode takes the synchronizers out, so rst_n alone still clears every port
    test_mode = 1'b1;
    core_reset_pulse(core_reset_min_cycles());
    wait_cycles(4);
    test_mode = 1'b0;
    set_enable(1);
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(p % 2), stim.hot_page(p % 2, 3), 0, 4, 0));
      send(p, stim.other_header(stim.hot_requester(p % 2), stim.hot_page(p % 2, 3)));
    end
    wait_quiet();
    check_counters(8'hC0);
  endtask

  // clk slower than reg_clk: reg_rst_n just after a request rises, so the clk side sees a short request
  task automatic test_cov_short_request();
    logic [31:0] value;
    start(1, 0, 1);
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          logic [31:0] rdata;
          reg_repeat = 0;
          if (k % 2 == 0) begin
            reg_access(1, REG_RANGE_SELECT, 32'(k * 5 + 1), rdata);
          end else begin
            reg_access(0, REG_CONTROL, 32'd0, rdata);
          end
          reg_repeat = 1;
        end
        begin
          // reg_req rises after the first edge, and the request level at the second or, while the
          // previous acknowledge is still seen, a few edges later
          repeat (2 + k / 3) @(posedge reg_clk);
          #(0.3 + 1.2 * (k % 3));
          reg_rst_n = 1'b0;
          repeat (reg_reset_min_cycles()) @(posedge reg_clk);
          #1.1;
          reg_rst_n = 1'b1;
        end
      join
      reg_write_word(REG_RANGE_SELECT, 32'(k));
      expect_read(REG_RANGE_SELECT, 32'(k));
      expect_read(REG_CONTROL, 32'd1);
    end
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, p), 0, 4, p % 2));
    end
    wait_quiet();
    check_counters(8'h03);
  endtask

  // fills that wait for idle bank cycles while a kill scan is pending under load
  task automatic test_cov_scan_load();
    int mate;
    mate = -1;
    for (int j = 0; j < 16 && mate < 0; j++) begin
      if (bank_of(stim.hot_requester(j)) == bank_of(LONG_LIST)) begin
        mate = j;
      end
    end
    if (mate < 0) begin
      model.fail("testbench: no hot requester shares the bank of the long list");
      return;
    end

    // six ranges of one requester in one set, so that they evict each other from its four ways
    stim.plan_requester(LONG_LIST, 0, 256, 6);
    for (int j = 0; j < 6; j++) begin
      stim.plan_range_entry(256 + j, stim.range_word(LONG_LIST, stim.long_page(j, 0), stim.long_page(j, 8'hFF), j, 1, 1, 1));
    end
    plan_hot_one(mate);
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 6;
    for (int k = 0; k < 4; k++) begin
      send(0, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, k), 0, 4, 0));
    end
    wait_quiet();

    // A fence of a requester without traffic starts the scans. The stream leaves every eighth cycle idle,
    // which drifts against the scan's forced cycles, so a waiting fill also takes the idle cycle just
    // before a forced scan and the scan then finds the read-modify-write under way.
    send_invalidation(stim.inv_command(8'h60, 16'h7777, 52'd0, 0, 0));
    for (int n = 0; n < 640; n++) begin
      if (n % 12 == 3) begin
        send(0, stim.checked_header(LONG_LIST, stim.long_page((n / 12) % 6, 5), 0, 4, 0), n % 8 == 0);
      end else begin
        send(0, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, n % 4), 0, 4, n % 2), n % 8 == 0);
      end
    end
    wait_invalidation(4000);
    wait_quiet();
    check_counters(8'h01);
  endtask

  // ------------------------------------------------------------------
  // pseudo-LRU victims
  // ------------------------------------------------------------------

  // ways and pseudo-LRU tree of the sets that the victim run tracks, by bank and set
  int           victim_range[BANKS][64][4];
  logic [2:0]   victim_tree[BANKS][64];

  // The victim run sends one header at a time to sets that nothing else uses, so we can follow every way.
  // A fill takes the first invalid way, else the pseudo-LRU victim: tree bit 0 picks ways 2 and 3 when 1,
  // bit 1 picks between ways 0 and 1, bit 2 between ways 2 and 3. Every access points the bits on its
  // way's path away from that way.
  function automatic logic [2:0] tree_after(logic [2:0] tree, int way);
    logic [2:0] next;
    next = tree;
    next[0] = way < 2;
    if (way < 2) begin
      next[1] = way == 0;
    end else begin
      next[2] = way == 2;
    end
    return next;
  endfunction

  // the walked bit that a header of the range must see, and the set after it
  function automatic bit victim_access(int bank, int set, int range);
    int way;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_range[bank][set][w] == range) begin
        victim_tree[bank][set] = tree_after(victim_tree[bank][set], w);
        return 0;
      end
    end
    way = -1;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (victim_range[bank][set][w] < 0) begin
        way = w;
      end
    end
    if (way < 0) begin
      way = victim_tree[bank][set][0] ? 2 + int'(victim_tree[bank][set][2]) : int'(victim_tree[bank][set][1]);
    end
    victim_range[bank][set][way] = range;
    victim_tree[bank][set] = tree_after(victim_tree[bank][set], way);
    return 1;
  endfunction

  // the requester of the victim run in a bank, from 0x2600 on
  function automatic logic [15:0] victim_requester(int bank);
    for (int candidate = 16'h2600; candidate < 16'h2700; candidate++) begin
      if (int'(bank_of(16'(candidate))) == bank) begin
        return 16'(candidate);
      end
    end
    return 16'h26FF;
  endfunction

  // Range j of a victim list spans 64 pages, so it has a page in every set, and each set caches it apart.
  function automatic logic [PAGE_W-1:0] victim_page(logic [15:0] requester, int set, int j);
    logic [5:0] low;
    low = 6'(set) ^ requester[5:0] ^ requester[11:6];
    return 52'h0_0060_0000 + PAGE_W'(j) * 52'h40 + PAGE_W'(low);
  endfunction

  function automatic int victim_peer(int bank, int j);
    return (bank + j) % 8;
  endfunction

  task automatic expect_victim(int port, int bank, int set, int j);
    verdict_t seen;
    bit       walked;
    walked = victim_access(bank, set, j);
    probe_verdict(port, stim.checked_header(victim_requester(bank), victim_page(victim_requester(bank), set, j), 0, 4, j % 2), seen);
    if (seen.decision != DEC_DIRECT || seen.walked != walked || seen.peer != 3'(victim_peer(bank, j))) begin
      model.fail($sformatf("bank %0d set %0d range %0d: got %s peer %0d walked %0d, expected DIRECT peer %0d walked %0d",
                           bank, set, j, p2pc_ref_model::decision_name(seen.decision), seen.peer, seen.walked,
                           victim_peer(bank, j), walked));
    end
  endtask

  // Neighbouring sets 56 and 57, then two fills back to back in set 60, in every bank of slice 0. The
  // second fill of a pair reads its row while the first one's replay is still on its way to B3, so its
  // victim follows the tree as the first fill's write left it.
  task automatic test_cov_victims();
    localparam int NEIGHBOUR_SETS[14] = '{57, 57, 57, 57, 56, 57, 57, 56, 56, 56, 57, 56, 57, 56};
    localparam int NEIGHBOUR_RANGES[14] = '{0, 1, 2, 3, 0, 4, 2, 1, 2, 3, 5, 4, 0, 0};
    localparam int PAIR_SET = 60;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 64; s++) begin
        victim_tree[b][s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          victim_range[b][s][w] = -1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [15:0] requester;
      requester = victim_requester(b);
      stim.plan_requester(requester, b % 2, 512 + 8 * b, 6);
      for (int j = 0; j < 6; j++) begin
        stim.plan_range_entry(512 + 8 * b + j, stim.range_word(requester, victim_page(requester, 0, j) & ~52'h3F,
                                                                (victim_page(requester, 0, j) & ~52'h3F) + 52'h3F,
                                                                victim_peer(b, j), 1, 1, 1));
      end
    end
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 4;

    for (int b = 0; b < BANKS; b++) begin
      logic [15:0] requester;
      verdict_t    first_seen;
      verdict_t    second_seen;
      bit          first_walked;
      bit          second_walked;
      requester = victim_requester(b);

      // a fill of one set leaves the tree of its neighbour alone
      foreach (NEIGHBOUR_SETS[k]) begin
        expect_victim(k % 2, b, NEIGHBOUR_SETS[k], NEIGHBOUR_RANGES[k]);
      end

      // two fills back to back, from the two chains of one requester
      for (int j = 0; j < 4; j++) begin
        expect_victim(0, b, PAIR_SET, j);
      end
      first_walked = victim_access(b, PAIR_SET, 4);
      second_walked = victim_access(b, PAIR_SET, 5);
      wait_quiet();
      send(0, stim.checked_header(requester, victim_page(requester, PAIR_SET, 4), 0, 4, 0));
      send(1, stim.checked_header(requester, victim_page(requester, PAIR_SET, 5), 0, 4, 0), 2);
      wait_quiet();
      first_seen = verdict_t'(last_verdict[0]);
      second_seen = verdict_t'(last_verdict[1]);
      if (first_seen.walked != first_walked || second_seen.walked != second_walked) begin
        model.fail($sformatf("bank %0d set %0d: fills back to back walked %0d and %0d", b, PAIR_SET, first_seen.walked,
                             second_seen.walked));
      end
      for (int j = 1; j <= 6; j++) begin
        expect_victim(j % 2, b, PAIR_SET, j % 6);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // miss-queue reservations
  // ------------------------------------------------------------------

  // Ten misses of hot requester 0 on port 0, on pages without a range, form one chain and take ten of slice 0's
  // twelve miss-queue reservations. Misses of two requesters on ports 2 to 7, whose walks read three row groups
  // each, keep the walker busy, so each walk of slice 0 waits behind theirs. An invalidation of hot requester 0
  // starts while the first walk of the chain is between its probe and its answer, so that walk is answered stale
  // and walks again, and the chain keeps all ten reservations until the second answer. Port 0 streams hits of
  // bank 1 behind the chain from a few cycles before port 1 streams hits of bank 2, so port 0 takes both
  // reservations in consecutive cycles, and a hit returns its reservation four cycles after it took it. The lane
  // that comes first alternates every cycle, so from then on each lane takes one of the two, although port 0 offers
  // a header in every cycle.
  task automatic test_cov_reservations();
    localparam logic [15:0] LOAD_REQUESTER = 16'h3000;
    localparam int          LOAD_LIST = 583;
    localparam int          SHARED_CYCLES = 32;
    longint earlier[2];
    int     waited;
    int     shared_verdicts;

    // lists of ten empty ranges from the last place of a row group
    for (int k = 0; k < 2; k++) begin
      stim.plan_requester(LOAD_REQUESTER + 16'(k), k, LOAD_LIST, 10);
    end
    for (int j = 0; j < 10; j++) begin
      stim.plan_range_entry(LOAD_LIST + j, '0);
    end
    start(3, 0, 1);
    retire_min = 1;
    retire_max = 4;
    for (int k = 0; k < 4; k++) begin
      send(0, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, k), 0, 4, 0));
      send(1, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, k), 0, 4, 0));
    end
    wait_quiet();

    // a direct verdict of slice 1 keeps the fence standing until its retire
    hold_everyone = 1;
    send(2, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 1), 0, 4, 0));
    wait_sent();
    wait_cycles(40);
    hold_everyone = 0;

    // walker load
    for (int m = 0; m < 3; m++) begin
      for (int k = 0; k < 2; k++) begin
        for (int p = 2; p < 8; p++) begin
          send(p, stim.checked_header(LOAD_REQUESTER + 16'(k), 52'h9_0000 + PAGE_W'(16 * m + p), 0, 4, 0));
        end
      end
    end
    wait_cycles(12);

    // chain, then both streams
    for (int n = 0; n < MQ_ENTRIES - 2; n++) begin
      send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h800 + n), 0, 4, 0));
    end
    earlier[0] = verdicts_total[0];
    earlier[1] = verdicts_total[1];
    verdict_log[0].delete();
    verdict_log[1].delete();
    log_verdicts = 1;
    for (int n = 0; n < 40; n++) begin
      send(0, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, n % 4), 0, 4, n % 2));
      send(1, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, n % 4), 0, 4, n % 2), n == 0 ? 16 : 0);
    end

    // An invalidation 11 to 21 cycles after the streams are queued starts at the walker while the chain's
    // first walk is in flight, so 16 leaves five cycles on either side.
    wait_cycles(16);
    send_invalidation(stim.inv_command(8'h70, stim.hot_requester(0), stim.hot_page(0, 12'h400), 16, 0));

    waited = 0;
    while (verdicts_total[0] - earlier[0] < 20 && waited < 2000 && !abort_run) begin
      @(posedge clk);
      waited++;
    end
    log_verdicts = 0;
    if (verdicts_total[0] - earlier[0] < 20 || verdicts_total[1] - earlier[1] < 10) begin
      model.fail($sformatf("two reservations left: %0d verdicts on port 0 and %0d on port 1 in %0d cycles",
                           verdicts_total[0] - earlier[0], verdicts_total[1] - earlier[1], waited));
    end

    // Two reservations carry two hits in every four cycles, so in the 32 cycles from port 1's first verdict the
    // ports get 16 verdicts between them, give or take one at the ends, only while the chain holds the other ten.
    shared_verdicts = 0;
    for (int p = 0; p < 2 && verdict_log[1].size() > 0; p++) begin
      foreach (verdict_log[p][i]) begin
        if (verdict_log[p][i] >= verdict_log[1][0] && verdict_log[p][i] < verdict_log[1][0] + SHARED_CYCLES) begin
          shared_verdicts++;
        end
      end
    end
    if (shared_verdicts < SHARED_CYCLES / 2 - 1 || shared_verdicts > SHARED_CYCLES / 2 + 1) begin
      model.fail($sformatf("testbench: %0d verdicts on ports 0 and 1 in the %0d cycles from port 1's first, expected %0d with ten of slice 0's reservations held",
                           shared_verdicts, SHARED_CYCLES, SHARED_CYCLES / 2));
    end
    release_retires();
    wait_invalidation(2000);
    wait_quiet();
    check_counters(8'h07);
  endtask

  // ------------------------------------------------------------------
  // fence compares by page group
  // ------------------------------------------------------------------

  // the requester of the fence group run in a bank, from 0x2800 on
  function automatic logic [15:0] group_requester(int bank);
    for (int candidate = 16'h2800; candidate < 16'h2900; candidate++) begin
      if (int'(bank_of(16'(candidate))) == bank) begin
        return 16'(candidate);
      end
    end
    return 16'h28FF;
  endfunction

  // A fence of all pages has first_page 0 and last_page all ones, so group g alone decides its compare with
  // first_page for page 1 << 4g, and its compare with last_page for all ones less 1 << 4g. A direct verdict
  // whose retire is held keeps the fence standing, so every probe must come back DEC_FENCED before the
  // completion. One fence for each bank, probed in every slice.
  task automatic test_cov_fence_groups();
    localparam int GROUPS = PAGE_W / 4;
    plan_hot_one(0);
    for (int b = 0; b < BANKS; b++) begin
      logic [PAGE_W-1:0] base;
      base = 52'h0_0070_0000 + PAGE_W'(b) * 52'h100;
      stim.plan_requester(group_requester(b), b % 2, 560 + b, 1);
      stim.plan_range_entry(560 + b, stim.range_word(group_requester(b), base, base + 52'hF, b, 1, 1, 1));
    end
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 4;
    send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 1), 0, 4, 0));
    wait_quiet();

    for (int b = 0; b < BANKS; b++) begin
      logic [15:0] requester;
      longint      earlier[8];
      int          waited;
      bit          short;
      requester = group_requester(b);
      hold_everyone = 1;
      send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 1), 0, 4, 0));
      wait_sent();
      wait_cycles(20);
      hold_everyone = 0;
      send_invalidation(stim.inv_command(8'h60 + b, requester, 52'd0, 0, 0));
      wait_cycles(10);

      for (int p = 0; p < 8; p++) begin
        earlier[p] = fenced_total[p];
      end
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          send(2 * s, stim.checked_header(requester, stim.group_step(g), 0, 4, g % 2));
          send(2 * s + 1, stim.checked_header(requester, ~52'd0 - stim.group_step(g), 0, 4, (g + 1) % 2));
        end
      end
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        short = 0;
        for (int p = 0; p < 8; p++) begin
          short |= fenced_total[p] - earlier[p] < GROUPS;
        end
      end while (short && waited < 300 && !abort_run);
      for (int p = 0; p < 8; p++) begin
        if (fenced_total[p] - earlier[p] != GROUPS) begin
          model.fail($sformatf("fence of all pages in bank %0d: port %0d has %0d of %0d probes DEC_FENCED while the fence stands",
                               b, p, fenced_total[p] - earlier[p], GROUPS));
        end
      end
      if (!inv_in_progress || inv_done_valid) begin
        model.fail($sformatf("fence of all pages in bank %0d ended while a direct verdict from before it was held", b));
      end
      release_retires();
      wait_invalidation(1000);
      wait_quiet();
    end
  endtask

  // ------------------------------------------------------------------
  // fill under a stream of lookups
  // ------------------------------------------------------------------

  // Lane 0 of every slice streams hits of one requester into one bank, with a miss of another requester of
  // that bank among them. The fill of the miss finds no idle bank cycle, so its read and then its write take
  // bank cycles from the lane, which show as cycles without a verdict on the port. Each bank in turn.
  task automatic test_cov_fill_wait();
    start(8, 0, 1);
    retire_min = 1;
    retire_max = 4;
    for (int b = 0; b < BANKS; b++) begin
      int mate;
      mate = bank_mate(b, 8);
      if (mate < 0) begin
        model.fail($sformatf("testbench: no two hot requesters share bank %0d", b));
        return;
      end
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) begin
          send(2 * s, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, k), 0, 4, 0));
        end
      end
      wait_quiet();

      for (int p = 0; p < 8; p++) begin
        verdict_log[p].delete();
      end
      log_verdicts = 1;
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 8; n++) begin
          send(2 * s, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, n % 4), 0, 4, n % 2));
        end
        send(2 * s, stim.checked_header(stim.hot_requester(b), stim.fresh_hot_page(b), 0, 4, 0));
        for (int n = 0; n < 150; n++) begin
          send(2 * s, stim.checked_header(stim.hot_requester(mate), stim.hot_page(mate, n % 4), 0, 4, n % 2));
        end
      end
      wait_quiet();
      log_verdicts = 0;

      // runs of cycles without a verdict: the miss's own, then the fill's read and its write
      for (int s = 0; s < 4; s++) begin
        longint gap_start[$];
        longint gap_length[$];
        int     p;
        p = 2 * s;
        for (int i = 1; i < verdict_log[p].size(); i++) begin
          if (verdict_log[p][i] - verdict_log[p][i - 1] > 1) begin
            gap_start.push_back(verdict_log[p][i - 1] + 1);
            gap_length.push_back(verdict_log[p][i] - verdict_log[p][i - 1] - 1);
          end
        end
        if (gap_start.size() != 3 || gap_length[1] > 2 || gap_length[2] > 2 ||
            gap_start[2] - (gap_start[1] + gap_length[1]) < 16) begin
          string runs;
          runs = "";
          foreach (gap_start[i]) begin
            runs = {runs, $sformatf(" %0d at %0d", gap_length[i], gap_start[i])};
          end
          model.fail($sformatf("fill in bank %0d behind a stream of hits on port %0d: cycles without a verdict%s; expected the miss, then at most two for the read and at most two for the write, 16 or more cycles later",
                               b, p, runs));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // first place between the lanes
  // ------------------------------------------------------------------

  // Hot requester 0 on port 0 and hot requester 3 on port 1 each miss on a page without a range, and the
  // headers that follow on the same port join the chain, so eleven headers hold all but one of slice 0's
  // miss-queue reservations until the first walk returns. Ports 0 and 1 then offer a hit each, of banks 1 and 2,
  // accepted together at edge e, and both ask for the last reservation in the cycle that ends at edge e + 2.
  // Lane 0 has first place there when e is an even number of edges after the first edge with rst_n high, and
  // the lane that loses waits four cycles for the reservation.
  task automatic test_cov_first_place();
    int          parity_seen[2];
    logic [15:0] hit_requester[2];
    start(4, 0, 1);
    retire_min = 1;
    retire_max = 4;
    hit_requester[0] = stim.hot_requester(1);
    hit_requester[1] = stim.hot_requester(2);
    for (int k = 0; k < 4; k++) begin
      send(0, stim.checked_header(hit_requester[0], stim.hot_page(1, k), 0, 4, 0));
      send(1, stim.checked_header(hit_requester[1], stim.hot_page(2, k), 0, 4, 0));
    end
    wait_quiet();

    parity_seen = '{0, 0};
    for (int attempt = 0; attempt < 6; attempt++) begin
      longint earlier[2];
      int     waited;

      // six misses on port 0 in bank 0, five on port 1 in bank 3
      wait_quiet();
      for (int n = 0; n < MQ_ENTRIES - 1; n++) begin
        int holder;
        holder = n % 2 == 0 ? 0 : 3;
        send(n % 2, stim.checked_header(stim.hot_requester(holder), stim.hot_page(holder, 12'h800 + n), 0, 4, 0));
      end
      wait_sent();

      // The hits are accepted about eleven edges after the first miss, in the parity that the attempt number
      // picks. Both lanes are empty by then, and the first verdict of the misses is still about 17 cycles away.
      wait_cycles(3);
      if ((cycle - core_released_at) % 2 != attempt % 2) begin
        wait_cycles(1);
      end
      earlier[0] = verdicts_total[0];
      earlier[1] = verdicts_total[1];
      send(0, stim.checked_header(hit_requester[0], stim.hot_page(1, attempt % 4), 0, 4, 0));
      send(1, stim.checked_header(hit_requester[1], stim.hot_page(2, attempt % 4), 0, 4, 0));
      waited = 0;
      while ((verdicts_total[0] == earlier[0] || verdicts_total[1] == earlier[1]) && waited < 200 && !abort_run) begin
        @(posedge clk);
        waited++;
      end

      for (int p = 0; p < 2; p++) begin
        verdict_t seen;
        seen = verdict_t'(last_verdict[p]);
        if (verdicts_total[p] != earlier[p] + 1 || seen.requester_low != hit_requester[p][7:0]) begin
          model.fail($sformatf("testbench: a verdict of the held misses left port %0d before the hits' verdicts", p));
        end
      end
      if (accepted_at[0] != accepted_at[1]) begin
        model.fail($sformatf("testbench: the two hits were accepted at edges %0d and %0d", accepted_at[0], accepted_at[1]));
      end else begin
        int first;
        first = int'((accepted_at[0] - core_released_at) % 2);
        parity_seen[first]++;
        if (verdict_at[first] >= verdict_at[1 - first]) begin
          model.fail($sformatf("hits accepted at edge %0d, %0d after the release of rst_n, with one reservation left: verdict of port %0d at %0d, of port %0d at %0d, expected port %0d first",
                               accepted_at[0], accepted_at[0] - core_released_at, first, verdict_at[first], 1 - first,
                               verdict_at[1 - first], first));
        end
      end
    end
    if (parity_seen[0] == 0 || parity_seen[1] == 0) begin
      model.fail("testbench: the pairs of hits did not start in both parities of the cycle");
    end
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // fills and engines at the arrival of a fence
  // ------------------------------------------------------------------

  // A direct verdict without a walk among the watched requester's verdicts is a range that a fence left behind.
  task automatic check_watch_walked(string failure);
    foreach (watch_log[i]) begin
      if (watch_log[i].decision == DEC_DIRECT && !watch_log[i].walked) begin
        model.fail(failure);
      end
    end
  endtask

  // Hot requester 1 misses on its ranges A and B, both in set 0 of bank 1, on the two lanes of slice 0, while
  // hot requester 5 streams hits into that bank. The first fill then waits in the bank's engine for an idle
  // cycle and the second in its queue entry. An invalidation of all of requester 1's pages reaches the slice at
  // each offset of a window around them, and the kill scan reads set 0 first, so a fill that the fence fails to
  // cancel is written after the scan has passed. The misses of the next round must then walk again: a direct
  // verdict without a walk is a range that the fence left behind.
  task automatic cancel_rounds(int first_offset, int last_offset);
    logic [15:0] requester;
    requester = stim.hot_requester(1);
    for (int k = 0; k < 4; k++) begin
      send(k % 2, stim.checked_header(stim.hot_requester(5), stim.hot_page(5, k), 0, 4, 0));
    end
    wait_quiet();
    watch_low = requester[7:0];
    for (int k = first_offset; k <= last_offset + 1; k++) begin
      longint earlier;
      watch_log.delete();
      watch_on = 1;
      earlier = accepted_total[1];
      // lane 1 goes first, since the stream on lane 0 would hold it back at the bank
      send(1, stim.checked_header(requester, stim.hot_page(1, 12'h901), 0, 4, 0));
      send(0, stim.checked_header(requester, stim.hot_page(1, 1), 0, 4, 0), 2);
      for (int n = 0; n < 64; n++) begin
        send(0, stim.checked_header(stim.hot_requester(5), stim.hot_page(5, n % 4), 0, 4, n % 2));
      end
      while (accepted_total[1] == earlier && !abort_run) begin
        @(posedge clk);
      end
      if (k <= last_offset) begin
        wait_cycles(k);
        send_invalidation(stim.inv_command(8'h90 + k, requester, 52'd0, 0, 1));
        wait_invalidation(2000);
      end
      wait_quiet();
      watch_on = 0;
      check_watch_walked($sformatf("hot requester 1 hit a range cached before its invalidation at offset %0d", k - 1));
    end
    send_invalidation(stim.inv_command(8'h9F, requester, 52'd0, 0, 1));
    wait_invalidation(2000);
  endtask

  // A quiet queue hands out entry 0 first, so the fill that waits in its entry above sits in entry 1. Here hot
  // requester 0's miss on a page without a range takes entry 0 and requester 1's miss on range B entry 1, whose
  // fill then waits in bank 1's engine behind the stream. Once the first miss has resolved, requester 1's miss
  // on range A, placed in the stream, takes entry 0, and its fill waits there when the invalidation arrives.
  task automatic entry_rounds(int first_offset, int last_offset, int place);
    logic [15:0] requester;
    requester = stim.hot_requester(1);
    watch_low = requester[7:0];
    for (int k = first_offset; k <= last_offset + 1; k++) begin
      longint earlier;
      watch_log.delete();
      watch_on = 1;
      earlier = accepted_total[0];
      send(1, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h800), 0, 4, 0));
      send(1, stim.checked_header(requester, stim.hot_page(1, 12'h901), 0, 4, 0));
      for (int n = 0; n < 96; n++) begin
        if (n == place) begin
          send(0, stim.checked_header(requester, stim.hot_page(1, 1), 0, 4, 0));
        end
        send(0, stim.checked_header(stim.hot_requester(5), stim.hot_page(5, n % 4), 0, 4, n % 2), n == 0 ? 3 : 0);
      end
      while (accepted_total[0] <= earlier + place && !abort_run) begin
        @(posedge clk);
      end
      if (k <= last_offset) begin
        wait_cycles(k);
        send_invalidation(stim.inv_command(8'hD0 + k, requester, 52'd0, 0, 1));
        wait_invalidation(2000);
      end
      wait_quiet();
      watch_on = 0;
      check_watch_walked($sformatf("hot requester 1 hit a range cached before its invalidation at offset %0d after entry 0 was taken again",
                                   k - 1));
    end
    send_invalidation(stim.inv_command(8'hDF, requester, 52'd0, 0, 1));
    wait_invalidation(2000);
  endtask

  // After a fill of hot requester 2, bank 2's idle engine still holds that entry number and requester, and a
  // fence of requester 2 must leave the entry alone, whoever holds it now. Hot requester 4's miss on range B
  // takes the entry and walks while the fence arrives. Its set 0 in bank 0 holds ranges A and B of hot
  // requester 0 and range A of requester 4 in its other ways. A second walk of the miss fills its range twice
  // and evicts one of the three, so each of the four must hit afterwards.
  task automatic idle_engine_rounds(int first_offset, int last_offset);
    logic [PAGE_W-1:0] pages[4];
    int                owners[4];
    owners = '{0, 0, 4, 4};
    pages[0] = stim.hot_page(0, 0);
    pages[1] = stim.hot_page(0, 12'h900);
    pages[2] = stim.hot_page(4, 4);
    pages[3] = stim.hot_page(4, 12'h904);
    send(1, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 5), 0, 4, 0));
    wait_quiet();
    for (int k = first_offset; k <= last_offset; k++) begin
      longint earlier;
      for (int j = 0; j < 3; j++) begin
        send(0, stim.checked_header(stim.hot_requester(owners[j]), pages[j], 0, 4, 0));
        wait_quiet();
      end
      earlier = accepted_total[0];
      send(0, stim.checked_header(stim.hot_requester(4), pages[3], 0, 4, 0));
      while (accepted_total[0] == earlier && !abort_run) begin
        @(posedge clk);
      end
      wait_cycles(k);
      send_invalidation(stim.inv_command(8'hB0 + k, stim.hot_requester(2), 52'd0, 0, 1));
      wait_invalidation(2000);
      wait_quiet();
      for (int j = 0; j < 4; j++) begin
        verdict_t seen;
        probe_verdict(1, stim.checked_header(stim.hot_requester(owners[j]), pages[j], 0, 4, 0), seen);
        if (seen.decision != DEC_DIRECT || seen.walked) begin
          model.fail($sformatf("way %0d of set 0 in bank 0 missed after an invalidation of hot requester 2 at offset %0d", j, k));
        end
      end
      send_invalidation(stim.inv_command(8'hC0 + k, stim.hot_requester(4), 52'd0, 0, 1));
      wait_invalidation(2000);
    end
  endtask

  task automatic test_cov_fill_cancel();
    start_hot('{0, 1, 2, 4, 5});
    retire_min = 1;
    retire_max = 4;
    cancel_rounds(8, 17);
    entry_rounds(8, 16, 22);
    idle_engine_rounds(0, 7);
  endtask

  // Bit 14 of a counter's low half first rises at the 16384th event, so port 6 gets 16400 headers that are not
  // checked, one a cycle, and its counters are read.
  task automatic test_cov_counter_carry();
    for (int n = 0; n < 16400; n++) begin
      send(6, stim.other_header(stim.hot_requester(0), stim.hot_page(0, n % 64)));
    end
    wait_quiet(40000);
    check_counters(8'h40);
  endtask

  // ------------------------------------------------------------------
  // lane priority after reset
  // ------------------------------------------------------------------

  // Both ports of every slice offer a hit of one bank, accepted at the same edge, so that the two lanes ask
  // for the bank in the same cycle and the winner's verdict leaves a cycle before the loser's. The rounds
  // run in every bank, with a core reset after the first, so that in A1 the priority that the first round
  // passed to lane 1 must be back at lane 0.
  task automatic lane_round(int round, inout bit turn[BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      int          i;
      logic [1:0]  expected;
      bit          next_turn;
      i = stim.incast_hot(b, 0);
      expected = lane_grant(model.stepping, turn[b], 2'b11, 1'b0, next_turn);
      turn[b] = next_turn;
      for (int p = 0; p < 8; p++) begin
        send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 2), 0, 4, p % 2));
      end
      wait_verdicts(200);
      if (abort_run) begin
        return;
      end
      for (int slice = 0; slice < 4; slice++) begin
        int first;
        first = expected[1] ? 2 * slice + 1 : 2 * slice;
        if (accepted_at[2 * slice] != accepted_at[2 * slice + 1]) begin
          model.fail($sformatf("testbench: the hits of slice %0d were accepted at edges %0d and %0d", slice,
                               accepted_at[2 * slice], accepted_at[2 * slice + 1]));
        end else if (verdict_at[first] >= verdict_at[first ^ 1]) begin
          model.fail($sformatf("lane round %0d, bank %0d of slice %0d: verdict of port %0d at %0d, of port %0d at %0d, expected port %0d first",
                               round, b, slice, first, verdict_at[first], first ^ 1, verdict_at[first ^ 1], first));
        end
      end
      wait_quiet();
    end
  endtask

  // Each port warms the pages alone, so that no lane asks together with the other before the rounds.
  task automatic lane_warm();
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        int i;
        i = stim.incast_hot(b, 0);
        send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 2), 0, 4, 0));
      end
      wait_quiet();
    end
  endtask

  // tables of the given hot requesters alone, which keeps the register-port time of a short test down
  task automatic start_hot(int indices[$]);
    foreach (indices[k]) begin
      plan_hot_one(indices[k]);
    end
    program_tables();
    set_enable(1);
  endtask

  function automatic void bank_heads(output int indices[$]);
    indices.delete();
    for (int b = 0; b < BANKS; b++) begin
      indices.push_back(stim.incast_hot(b, 0));
    end
  endfunction

  task automatic test_cov_lane_reset();
    bit turn[BANKS];
    int indices[$];
    bank_heads(indices);
    start_hot(indices);
    turn = '{default: 0};
    lane_warm();
    lane_round(0, turn);

    core_reset_pulse(core_reset_min_cycles());
    wait_cycles(10);
    set_enable(1);
    turn = '{default: 0};
    lane_warm();
    lane_round(1, turn);
    lane_round(2, turn);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // fills that wait in their queue entry
  // ------------------------------------------------------------------

  // Three hot requesters of one bank miss on slice 0's port 0, one header each, and take entries 0, 1 and 2 of
  // a quiet queue. A stream of hits of a fourth keeps the bank busy, so the first fill holds the engine and the
  // other two wait in their entries. Each missed page lies in the set of the probe page, page 0 or the last
  // page, where no requester has a range. A range that an entry did not take from its own fill, such as the
  // all-zeros or all-ones value of flops that were never written, covers one of the probes.
  task automatic entry_fill_round(int b, int offset, logic [PAGE_W-1:0] probe_page);
    int stream;
    stream = stim.incast_hot(b, 0);
    for (int j = 1; j < 4; j++) begin
      int i;
      i = stim.incast_hot(b, j);
      send(0, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, offset), 0, 4, 0));
    end
    for (int n = 0; n < 150; n++) begin
      send(0, stim.checked_header(stim.hot_requester(stream), stim.hot_page(stream, n % 4), 0, 4, n % 2));
    end
    wait_quiet();
    for (int j = 1; j < 4; j++) begin
      int i;
      i = stim.incast_hot(b, j);
      send(1, stim.checked_header(stim.hot_requester(i), probe_page, 0, 4, 0));
      send(1, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, offset), 0, 4, 1));
    end
    wait_quiet();
  endtask

  task automatic test_cov_fill_entries();
    int indices[$];
    int stream;
    for (int j = 0; j < 4; j++) begin
      indices.push_back(stim.incast_hot(1, j));
    end
    start_hot(indices);
    retire_min = 1;
    retire_max = 4;
    stream = indices[0];
    for (int k = 0; k < 4; k++) begin
      send(0, stim.checked_header(stim.hot_requester(stream), stim.hot_page(stream, k), 0, 4, 0));
    end
    wait_quiet();
    entry_fill_round(1, 12'h7F, TOP_PAGE);
    entry_fill_round(1, 12'h40, '0);
    check_counters(8'h03);
  endtask

  // ------------------------------------------------------------------
  // fills in idle bank cycles
  // ------------------------------------------------------------------

  // Port 0 streams hits of one requester into a bank with one idle cycle in every period, and port 1 sends a
  // miss of another requester of that bank just before. The fill then finds idle cycles for its read and its
  // write, and only the replay of the missed header takes a cycle that lane 0 asks for. Each lost cycle delays
  // the stream's verdicts by one until the next idle cycle, so the rises of the stream's latency count them.
  task automatic fill_idle_round(int b, int period);
    int stream;
    int miss;
    int lost;
    int previous;
    int smallest;
    stream = stim.incast_hot(b, 0);
    miss = stim.incast_hot(b, 1);
    accept_log[0].delete();
    verdict_log[0].delete();
    accept_logging = 1;
    log_verdicts = 1;
    send(1, stim.checked_header(stim.hot_requester(miss), stim.fresh_hot_page(miss), 0, 4, 0));
    for (int n = 0; n < 120; n++) begin
      int gap;
      gap = n % (period - 1) == 0 ? 1 : 0;
      if (n == 0) begin
        gap = 4;
      end
      send(0, stim.checked_header(stim.hot_requester(stream), stim.hot_page(stream, n % 4), 0, 4, n % 2), gap);
    end
    wait_quiet();
    accept_logging = 0;
    log_verdicts = 0;

    if (accept_log[0].size() != 120 || verdict_log[0].size() != 120) begin
      model.fail($sformatf("testbench: %0d headers and %0d verdicts logged on port 0", accept_log[0].size(),
                           verdict_log[0].size()));
      return;
    end
    smallest = int'(verdict_log[0][0] - accept_log[0][0]);
    foreach (accept_log[0][n]) begin
      if (int'(verdict_log[0][n] - accept_log[0][n]) < smallest) begin
        smallest = int'(verdict_log[0][n] - accept_log[0][n]);
      end
    end
    lost = 0;
    previous = smallest;
    foreach (accept_log[0][n]) begin
      int latency;
      latency = int'(verdict_log[0][n] - accept_log[0][n]);
      if (latency > previous) begin
        lost += latency - previous;
      end
      previous = latency;
    end
    $display("fill in bank %0d beside hits with an idle cycle in %0d: lane 0 lost %0d cycles", b, period, lost);
    if (lost > 1) begin
      model.fail($sformatf("fill in bank %0d beside hits with an idle cycle in every %0d: lane 0 lost %0d bank cycles, expected at most the replay's one",
                           b, period, lost));
    end
  endtask

  task automatic test_cov_fill_idle();
    int indices[$];
    for (int b = 0; b < BANKS; b++) begin
      indices.push_back(stim.incast_hot(b, 0));
      indices.push_back(stim.incast_hot(b, 1));
    end
    start_hot(indices);
    retire_min = 1;
    retire_max = 4;
    for (int b = 0; b < BANKS; b++) begin
      int stream;
      stream = stim.incast_hot(b, 0);
      for (int k = 0; k < 4; k++) begin
        send(0, stim.checked_header(stim.hot_requester(stream), stim.hot_page(stream, k), 0, 4, 0));
      end
      wait_quiet();
      fill_idle_round(b, 8);
      fill_idle_round(b, 5);
    end
  endtask

  // ------------------------------------------------------------------
  // stale answers on every miss-queue entry
  // ------------------------------------------------------------------

  // Hot requester 0 misses on a page without a range, and the hits that follow it on the same port join its
  // chain, so a quiet queue hands entries 0 to entry - 1 to them. A miss of hot requester 1 behind them takes
  // the next entry, and an invalidation of its page follows the miss by offset cycles. Over the offsets of a
  // sweep the fence starts at the walker while that walk is between its probe and its answer, so the walk is
  // answered FILL_STALE. The entry must then replay, so every header of the round gets its verdict.
  task automatic stale_round(int port, int entry, int offset);
    logic [PAGE_W-1:0] page;
    longint            earlier;
    int                waited;
    page = stim.fresh_hot_page(1);
    earlier = accepted_total[port];
    if (entry > 0) begin
      send(port, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h800 + offset), 0, 4, 0));
    end
    for (int n = 1; n < entry; n++) begin
      send(port, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, n % 4), 0, 4, n % 2));
    end
    send(port, stim.checked_header(stim.hot_requester(1), page, 0, 4, 0));
    while (accepted_total[port] < earlier + entry + 1 && !abort_run) begin
      @(posedge clk);
    end
    wait_cycles(offset);
    send_invalidation(stim.inv_command(8'h40 + offset, stim.hot_requester(1), page, 1, 0));

    waited = 0;
    while (model.inflight_count() > 0 && waited < 600 && !abort_run) begin
      @(posedge clk);
      waited++;
    end
    if (model.inflight_count() > 0) begin
      model.fail($sformatf("miss on entry %0d of port %0d's slice, invalidation %0d cycles after it: %0d headers without a verdict 600 cycles later",
                           entry, port, offset, model.inflight_count()));
      abort_run = 1;
      return;
    end
    wait_invalidation(1000);
    wait_quiet();
  endtask

  // An offset of 3 to 6 cycles puts the fence inside the walk, so ten offsets leave a margin on both sides.
  task automatic test_cov_stale_entries();
    start_hot('{0, 1});
    retire_min = 1;
    retire_max = 4;
    for (int k = 0; k < 4; k++) begin
      send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, k), 0, 4, 0));
    end
    wait_quiet();
    for (int entry = 0; entry < MQ_ENTRIES; entry++) begin
      for (int offset = 0; offset < 10; offset++) begin
        stale_round(0, entry, offset);
      end
    end
  endtask
