// Directed tests of the ports under verdict backpressure and under rst_n alone, included in the top-level testbench

  // three requesters, each with one range over pages 0x1000 to 0x1FFF and both permits
  localparam logic [15:0] HELD_REQUESTER    = 16'h0A11;
  localparam logic [15:0] FENCED_REQUESTER  = 16'h0B22;
  localparam logic [15:0] HITTING_REQUESTER = 16'h0C33;

  task automatic plan_fence_trio();
    logic [15:0] requesters[3];
    requesters = '{HELD_REQUESTER, FENCED_REQUESTER, HITTING_REQUESTER};
    foreach (requesters[i]) begin
      stim.plan_requester(requesters[i], 0, 600 + 8 * i, 1);
      stim.plan_range_entry(600 + 8 * i, stim.range_word(requesters[i], 52'h1000, 52'h1FFF, i + 1, 1, 1, 1));
    end
  endtask

  // A fence waits for a direct verdict that port 3's backpressure holds in its output queue. Meanwhile
  // the fenced requester misses outside the fence on ports 2 and 0, and another requester hits there.
  // A hit can wait for a miss-queue reservation until the first miss of the chain ahead of it is
  // decided. That miss waits for its bank's kill scan (64 set reads) and then for a walk (about 30
  // cycles), so a hit can take about 100 cycles, and we allow 200. Held behind port 3, it would wait for
  // as long as port 3 is held.
  task automatic test_fence_backpressure();
    int       hit_ports[2];
    longint   hit_accepted[2][$];
    int       hits_answered[2];
    int       misses_answered[2];
    int       hit_latency_worst;
    longint   held_count;
    longint   hit_window_start;
    bit       done;
    hit_ports = '{2, 0};
    stim.plan_hot(4);
    plan_fence_trio();
    program_tables();
    set_enable(1);
    retire_min = 1;
    retire_max = 8;

    // cache the held and hitting requesters' ranges in slices 1 and 0
    send(3, stim.checked_header(HELD_REQUESTER, 52'h1000, 0, 4, 0));
    send(2, stim.checked_header(HITTING_REQUESTER, 52'h1000, 0, 4, 0));
    send(0, stim.checked_header(HITTING_REQUESTER, 52'h1000, 0, 4, 0));
    wait_quiet();

    // a direct verdict waits in port 3's output queue
    ready_hold[3] = 1;
    held_count = verdicts_total[3];
    send(3, stim.checked_header(HELD_REQUESTER, 52'h1000, 64, 4, 0));
    wait_sent(200);
    wait_cycles(30);
    send_invalidation(stim.inv_command(8'hE1, FENCED_REQUESTER, 52'h1000, 1, 0));

    // misses outside the fence, then hits of a cached range, on ports 2 and 0
    wait_cycles(9);
    for (int n = 0; n < 12; n++) begin
      send(2, stim.checked_header(FENCED_REQUESTER, 52'h1100 + PAGE_W'(n), 0, 4, 0));
      send(0, stim.checked_header(FENCED_REQUESTER, 52'h1110 + PAGE_W'(n), 0, 4, 0));
    end
    for (int n = 0; n < 8; n++) begin
      send(2, stim.checked_header(HITTING_REQUESTER, 52'h1000, 16 * n, 4, 0));
      send(0, stim.checked_header(HITTING_REQUESTER, 52'h1000, 16 * n, 4, 0));
    end

    // each hit answered within 200 cycles of its acceptance, every miss answered while the fence stands
    hits_answered = '{0, 0};
    misses_answered = '{0, 0};
    hit_latency_worst = 0;
    hit_window_start = cycle;
    done = 0;
    while (!done && cycle - hit_window_start < 1500 && !abort_run) begin
      @(posedge clk);
      foreach (hit_ports[i]) begin
        int p;
        p = hit_ports[i];
        if (hdr_valid[p] && hdr_ready[p] && hdr_data[p][HDR_DW1 + 16 +: 16] == HITTING_REQUESTER) begin
          hit_accepted[i].push_back(cycle);
        end
        if (verdict_valid[p] && verdict_ready[p]) begin
          verdict_t seen;
          seen = verdict_t'(verdict_data[p]);
          if (seen.requester_low == HITTING_REQUESTER[7:0] && hit_accepted[i].size() > 0) begin
            longint latency;
            latency = cycle - hit_accepted[i].pop_front();
            hits_answered[i]++;
            if (latency > hit_latency_worst) begin
              hit_latency_worst = int'(latency);
            end
          end else if (seen.requester_low == FENCED_REQUESTER[7:0]) begin
            misses_answered[i]++;
          end
        end
        if (hit_accepted[i].size() > 0 && cycle - hit_accepted[i][0] > 200) begin
          model.fail($sformatf("port %0d: a hit accepted at cycle %0d has no verdict after 200 cycles while port 3 is held",
                               p, hit_accepted[i][0]));
          void'(hit_accepted[i].pop_front());
        end
      end
      done = hits_answered[0] + hits_answered[1] == 16 && misses_answered[0] + misses_answered[1] == 24;
    end
    $display("fence held by port 3: %0d of 16 hits and %0d of 24 misses answered on ports 2 and 0 in %0d cycles, worst hit %0d cycles",
             hits_answered[0] + hits_answered[1], misses_answered[0] + misses_answered[1], cycle - hit_window_start,
             hit_latency_worst);
    foreach (hit_ports[i]) begin
      if (hits_answered[i] != 8) begin
        model.fail($sformatf("port %0d: %0d of 8 hits answered while port 3's verdicts were held", hit_ports[i], hits_answered[i]));
      end
      if (misses_answered[i] != 12) begin
        model.fail($sformatf("port %0d: %0d of 12 misses outside the fence answered before its completion", hit_ports[i],
                             misses_answered[i]));
      end
    end
    if (!inv_in_progress || inv_done_valid || verdicts_total[3] != held_count) begin
      model.fail("the fence completed, or port 3's verdict left, while verdict3_ready was held at 0");
    end

    // port 3 released: its verdict leaves and is retired, and the fence completes
    ready_hold[3] = 0;
    wait_cycles(16);
    if (verdicts_total[3] != held_count + 1) begin
      model.fail("port 3's held verdict did not leave within 16 cycles of its ready");
    end
    wait_invalidation(300);
    wait_quiet(2000);
    latency_probes();
  endtask

  // rst_n alone 300 ps (and other times) after an edge e: every port output keeps its value until e + 1,
  // where the reset takes effect. Even ports hold a direct verdict, odd ports are idle and ready, and in
  // one round a completion is held by inv_done_ready.
  task automatic test_reset_ports();
    real offsets[3];
    offsets = '{0.3, 0.05, 0.6};
    start(4, 0, 1);
    retire_min = 1;
    retire_max = 8;

    foreach (offsets[round]) begin
      logic [7:0]           ready_after;
      logic [7:0]           valid_after;
      logic [VERDICT_W-1:0] data_after[8];
      logic                 inv_ready_after;
      logic                 done_valid_after;
      logic [7:0]           done_id_after;
      int                   waited;
      real                  edge_time;
      int                   mismatches;

      // a completion held in round 1
      if (round == 1) begin
        done_ready_hold = 1;
        send_invalidation(stim.inv_command(8'hD1, stim.hot_requester(3), stim.hot_page(3, 12'h800), 1, 0));
        waited = 0;
        while (!inv_done_valid && waited < 1000 && !abort_run) begin
          @(posedge clk);
          waited++;
        end
      end

      // a direct verdict offered on every even port, held by ready 0
      for (int p = 0; p < 8; p += 2) begin
        ready_hold[p] = 1;
        send(p, stim.checked_header(stim.hot_requester(p / 2), stim.hot_page(p / 2, 1 + round), 0, 4, 0));
      end
      waited = 0;
      while ((verdict_valid & 8'h55) != 8'h55 && waited < 300 && !abort_run) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(3);
      if ((verdict_valid & 8'h55) != 8'h55 || (hdr_ready & 8'hAA) != 8'hAA || (round == 1 && !inv_done_valid) ||
          (round != 1 && !inv_ready)) begin
        model.fail($sformatf("testbench: start state not reached: verdict_valid %b hdr_ready %b inv_ready %0d inv_done_valid %0d",
                             verdict_valid, hdr_ready, inv_ready, inv_done_valid));
      end
      for (int p = 0; p < 8; p += 2) begin
        verdict_t offered;
        offered = verdict_t'(verdict_data[p]);
        if (offered.decision != DEC_DIRECT) begin
          model.fail($sformatf("testbench: port %0d holds verdict %h, not a direct one", p, verdict_data[p]));
        end
      end

      // the values after edge e, then rst_n between the edges
      @(posedge clk);
      edge_time = $realtime;
      #0.02;
      ready_after = hdr_ready;
      valid_after = verdict_valid;
      for (int p = 0; p < 8; p++) begin
        data_after[p] = verdict_data[p];
      end
      inv_ready_after = inv_ready;
      done_valid_after = inv_done_valid;
      done_id_after = inv_done_id;
      #(offsets[round] - 0.02);
      rst_n = 1'b0;
      mismatches = 0;
      while ($realtime < edge_time + clk_period_ns - 0.03) begin
        #0.01;
        if (hdr_ready != ready_after || verdict_valid != valid_after || inv_ready != inv_ready_after ||
            inv_done_valid != done_valid_after || (done_valid_after && inv_done_id != done_id_after)) begin
          mismatches++;
        end
        for (int p = 0; p < 8; p++) begin
          if (valid_after[p] && verdict_data[p] != data_after[p]) begin
            mismatches++;
          end
        end
        if (mismatches == 1) begin
          model.fail($sformatf("rst_n at %0.2f ns after a clk edge: ports changed %0.2f ns after the edge, before the next: hdr_ready %b to %b, verdict_valid %b to %b, inv_ready %0d to %0d, inv_done_valid %0d to %0d",
                               offsets[round], $realtime - edge_time, ready_after, hdr_ready, valid_after, verdict_valid,
                               inv_ready_after, inv_ready, done_valid_after, inv_done_valid));
          mismatches++;
        end
      end

      // the reset takes effect at e + 1
      @(posedge clk);
      #0.02;
      if (hdr_ready != '0 || verdict_valid != '0 || inv_ready || inv_done_valid) begin
        model.fail($sformatf("rst_n did not take effect at the first edge after its assertion: hdr_ready %b verdict_valid %b inv_ready %0d inv_done_valid %0d",
                             hdr_ready, verdict_valid, inv_ready, inv_done_valid));
      end

      // release, then traffic again
      repeat (core_reset_min_cycles()) @(posedge clk);
      #(clk_period_ns * 0.45);
      rst_n = 1'b1;
      for (int p = 0; p < 8; p++) begin
        ready_hold[p] = 0;
      end
      done_ready_hold = 0;
      wait_cycles(10);
      set_enable(1);
      for (int p = 0; p < 8; p++) begin
        send(p, stim.checked_header(stim.hot_requester(p % 4), stim.hot_page(p % 4, 1 + round), 0, 4, 0));
      end
      wait_quiet();
    end
    latency_probes();
  endtask

  // table rows before each trial
  localparam logic [INDEX_W-1:0] INDEX_ROW0_OLD  = {7'h2A, 32'h5EED_0001};
  localparam logic [INDEX_W-1:0] INDEX_ROW_OLD   = {7'h15, 32'h0BAD_F00D};
  localparam logic [INDEX_W-1:0] INDEX_ROW_NEW   = {7'h00, 32'hC3E6_C8ED};
  localparam logic [RANGE_W-1:0] RANGE0_OLD      = 128'h1357_9BDF_0246_8ACE_FDB9_7531_ECA8_6420;
  localparam logic [RANGE_W-1:0] RANGE_OLD       = 128'h0F0F_1E1E_2D2D_3C3C_4B4B_5A5A_6969_7878;
  localparam logic [RANGE_W-1:0] RANGE_NEW       = 128'h2A5D_9C31_0E77_B4C2_65F0_1D8B_A3E9_4C17;
  localparam int                 COMMAND_ROW     = 12'h2BB;

  // the first data word of a table row, which tells apart every content that the sweep writes
  task automatic read_row_word(bit range, int row, output logic [31:0] word);
    if (range) begin
      reg_write_word(REG_RANGE_SELECT, {21'd0, 11'(row)});
      reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
      reg_read_word(REG_RANGE_DATA0, word);
    end else begin
      reg_write_word(REG_INDEX_SELECT, {20'd0, 1'b0, 11'(row)});
      reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
      reg_read_word(REG_INDEX_DATA0, word);
    end
    host_data_known = 0;
  endtask

  // One write command to row 0x2BB, cut by rst_n at offset ns after reg_req rose. It takes effect once:
  // either row 0x2BB is written and row 0 is unchanged, acknowledged before the assertion, within three
  // reg_clk cycles of it or after the release, or row 0x2BB is unchanged and row 0 is written from the reset
  // state's select and data (zeros), acknowledged after the release. The rows that the previous trial
  // changed are written back first.
  task automatic cut_command(bit range, real offset, inout bit row_changed, inout bit zero_changed);
    logic [15:0] command_address;
    real         asserted_at;
    real         released_at;
    real         ack_at;
    int          acks;
    bit          command_done;
    bit          reset_done;
    bit          finished;
    logic [31:0] row_word;
    logic [31:0] zero_word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] old_zero_word;
    bit          after_release;
    bit          new_written;
    bit          zero_written;
    command_address = range ? REG_RANGE_COMMAND : REG_INDEX_COMMAND;
    old_word = range ? RANGE_OLD[31:0] : INDEX_ROW_OLD[31:0];
    new_word = range ? RANGE_NEW[31:0] : INDEX_ROW_NEW[31:0];
    old_zero_word = range ? RANGE0_OLD[31:0] : INDEX_ROW0_OLD[31:0];

    // known contents, then the select and data of the command
    host_data_known = 0;
    if (range) begin
      if (zero_changed) write_range_row(0, RANGE0_OLD);
      if (row_changed) write_range_row(COMMAND_ROW, RANGE_OLD);
      reg_write_word(REG_RANGE_SELECT, 32'(COMMAND_ROW));
      for (int i = 0; i < 4; i++) begin
        reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), RANGE_NEW[32 * i +: 32]);
      end
    end else begin
      if (zero_changed) write_index_row(0, 0, INDEX_ROW0_OLD);
      if (row_changed) write_index_row(0, COMMAND_ROW, INDEX_ROW_OLD);
      reg_write_word(REG_INDEX_SELECT, 32'(COMMAND_ROW));
      reg_write_word(REG_INDEX_DATA0, INDEX_ROW_NEW[31:0]);
      reg_write_word(REG_INDEX_DATA1, {25'd0, INDEX_ROW_NEW[38:32]});
    end

    // the command, rst_n alone at the offset for 19 ns, and every acknowledge counted
    acks = 0;
    ack_at = 0.0;
    command_done = 0;
    reset_done = 0;
    finished = 0;
    fork
      begin
        reg_write_word(command_address, {30'd0, TABLE_COMMAND_WRITE});
        command_done = 1;
      end
      begin
        wait (reg_req === 1'b1 && reg_addr == command_address);
        #(offset);
        rst_n = 1'b0;
        asserted_at = $realtime;
        #19.0;
        rst_n = 1'b1;
        released_at = $realtime;
        reset_done = 1;
      end
      begin
        while (!finished) begin
          @(posedge reg_clk);
          if (reg_ack && reg_rst_n) begin
            acks++;
            ack_at = $realtime;
          end
        end
      end
      begin
        wait (command_done && reset_done);
        repeat (4) @(posedge reg_clk);
        finished = 1;
      end
    join
    host_data_known = 0;
    wait_cycles(10);

    // An acknowledge after the release can follow either effect, so the rows are checked here and not
    // by the reference model.
    if (range) begin
      model.range_known[COMMAND_ROW] = 0;
      model.range_known[0] = 0;
    end else begin
      model.index_known[0][COMMAND_ROW] = 0;
      model.index_known[0][0] = 0;
    end

    // Exactly one acknowledge: before the assertion, during the reset at one of the first four reg_clk
    // edges after the assertion (three cycles from the first, as the register monitor counts them), or
    // after the release.
    after_release = ack_at > released_at;
    if (acks != 1) begin
      model.fail($sformatf("%s command cut by rst_n %0.2f ns after reg_req: %0d acknowledges", range ? "range" : "index",
                           offset, acks));
    end else if (!after_release && ack_at > asserted_at + 16.0) begin
      model.fail($sformatf("%s command cut by rst_n %0.2f ns after reg_req: acknowledged %0.2f ns after the assertion, after its fourth reg_clk edge",
                           range ? "range" : "index", offset, ack_at - asserted_at));
    end

    // Exactly one effect. An acknowledge before the release comes from the access done before the reset,
    // and one after it can come from either.
    read_row_word(range, COMMAND_ROW, row_word);
    read_row_word(range, 0, zero_word);
    new_written = row_word == new_word;
    zero_written = zero_word == '0;
    row_changed = row_word != old_word;
    zero_changed = zero_word != old_zero_word;
    if (row_word != new_word && row_word != old_word) begin
      model.fail($sformatf("%s command cut by rst_n %0.2f ns after reg_req: row %h holds %h", range ? "range" : "index", offset,
                           COMMAND_ROW, row_word));
    end
    if (zero_word != '0 && zero_word != old_zero_word) begin
      model.fail($sformatf("%s command cut by rst_n %0.2f ns after reg_req: row 0 holds %h", range ? "range" : "index", offset,
                           zero_word));
    end
    if (new_written == zero_written || (acks == 1 && !after_release && !new_written)) begin
      model.fail($sformatf("%s command cut by rst_n %0.2f ns after reg_req: acknowledged %s the release, row %h %s, row 0 %s",
                           range ? "range" : "index", offset, after_release ? "after" : "before", COMMAND_ROW,
                           new_written ? "written" : "unchanged", zero_written ? "written from the reset state" : "unchanged"));
    end
    $display("%s command, rst_n %0.2f ns after reg_req: %0d acknowledge %0.2f ns after the assertion, row %h %s, row 0 %s",
             range ? "range" : "index", offset, acks, ack_at - asserted_at, COMMAND_ROW, new_written ? "new" : "old",
             zero_written ? "zero" : "old");
  endtask

  // Table commands cut by rst_n alone, swept over the assertion time. The clk side finishes a command
  // about 11 to 20 ns after reg_req rises, depending on the phase of the two clocks. One offset of 0 cuts
  // the request before the clk side sees it, and 19 more, 0.5 ns apart from 12 to 21 ns, cover the
  // window around the completion at a step below one clk period. The range commands run 0.25 ns later,
  // so that the two sweeps together sample the window every 0.25 ns.
  task automatic test_reg_reset_command();
    real offsets[$];
    start(0, 0, 1);
    offsets.push_back(0.0);
    for (int k = 0; k < 19; k++) begin
      offsets.push_back(12.0 + 0.5 * k);
    end
    for (int command = 0; command < 2; command++) begin
      bit row_changed;
      bit zero_changed;
      row_changed = 1;
      zero_changed = 1;
      foreach (offsets[k]) begin
        cut_command(command == 1, offsets[k] + 0.25 * command, row_changed, zero_changed);
      end
    end

    // the rows back to zero for later tests of the run
    host_data_known = 0;
    write_index_row(0, 0, '0);
    write_index_row(0, COMMAND_ROW, '0);
    write_range_row(0, '0);
    write_range_row(COMMAND_ROW, '0);
  endtask
