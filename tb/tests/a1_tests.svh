// Directed tests of the lane arbitration and STATUS[9], checked at either stepping

  // The rest of the load is dropped, but the header on offer stays, because its tag is already taken.
  task automatic stop_senders();
    for (int p = 0; p < 8; p++) begin
      while (send_queue[p].size() > 1) begin
        void'(send_queue[p].pop_back());
      end
    end
  endtask

  // Both ports of every slice stream hits into one bank, for each bank in turn, and each port's accepted
  // headers are counted over a window that starts once the load has settled.
  task automatic test_a1_incast();
    int pages;
    int window;
    pages = 8;
    window = 1000;
    start(16, 0, 1);

    // warm two requesters of every bank in every slice, one page a set
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 2; n++) begin
        int i;
        i = stim.incast_hot(b, n);
        if (i < 0) begin
          model.fail($sformatf("testbench: bank %0d has fewer than two hot requesters", b));
          return;
        end
        for (int j = 0; j < pages; j++) begin
          for (int slice = 0; slice < 4; slice++) begin
            send(2 * slice + n, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, j), 0, 4, 0));
          end
        end
      end
    end
    wait_quiet();

    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < window + 200; n++) begin
        for (int p = 0; p < 8; p++) begin
          send(p, stim.incast_header(b, pages));
        end
      end
      wait_cycles(model.incast_settle);

      // counting window
      for (int p = 0; p < 8; p++) begin
        counted[p] = 0;
        longest_interval[p] = 0;
        last_counted[p] = cycle;
      end
      counting = 1;
      wait_cycles(window);
      counting = 0;
      stop_senders();

      // a port still waiting at the end of the window has waited since its last header
      for (int p = 0; p < 8; p++) begin
        if (cycle - last_counted[p] > longest_interval[p]) begin
          longest_interval[p] = cycle - last_counted[p];
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        $display("incast bank %0d slice %0d: ports %0d and %0d accepted %0d and %0d headers in %0d cycles, longest intervals %0d and %0d cycles",
                 b, slice, 2 * slice, 2 * slice + 1, counted[2 * slice], counted[2 * slice + 1], window,
                 longest_interval[2 * slice], longest_interval[2 * slice + 1]);
        model.incast(slice, counted[2 * slice], counted[2 * slice + 1], longest_interval[2 * slice],
                     longest_interval[2 * slice + 1], window);
      end
      wait_quiet();
    end
    check_counters();
  endtask

  // STATUS[9] under fences, read through the register port
  task automatic test_a1_sticky();
    logic [15:0] fenced;
    logic [31:0] set_bit;
    logic [31:0] value;
    int          first_kept;
    int          last_cleared;
    bit          cleared[64];
    longint      request_at[64];
    longint      ack_at[64];
    set_bit = model.stepping == STEPPING_A1 ? 32'h0000_0200 : 32'h0000_0000;
    fenced = stim.hot_requester(0);
    start(8, 0, 1);

    // 0 after reset, and kept at 0 by bypass, no range, no permit, disabled and direct verdicts and a stray retire
    expect_read(REG_STATUS, 32'd0);
    for (int p = 0; p < 8; p++) begin
      send(p, stim.other_header(stim.hot_requester(1), stim.hot_page(1, 1)));
      send(p, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h850), 0, 4, 0));
      send(p, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h905), 0, 4, 1));
      send(p, stim.checked_header(fenced, stim.hot_page(0, p), 0, 4, 0));
    end
    wait_quiet();
    set_enable(0);
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 1), 0, 4, 0));
    end
    wait_quiet();
    set_enable(1);
    stray_queue[3].push_back(8'd201);
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_0008);
    reg_write_word(REG_STATUS, 32'h0000_0208);
    expect_read(REG_STATUS, 32'd0);

    // The fence stands while a direct verdict from before it waits for its retire.
    hold_everyone = 1;
    send(1, stim.checked_header(stim.hot_requester(3), stim.hot_page(3, 1), 0, 4, 0));
    wait_verdicts();
    wait_cycles(20);
    send_invalidation(stim.inv_command(8'h51, fenced, 52'd0, 0, 0));
    wait_cycles(model.fence_sure_after + 2);

    // set by a fenced verdict on each port, cleared by writing one
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(fenced, stim.hot_page(0, p), 64, 4, p % 2));
      wait_verdicts();
      wait_cycles(20);
      expect_read(REG_STATUS, 32'h0000_0100 | set_bit);
      reg_write_word(REG_STATUS, 32'h0000_0200);
      expect_read(REG_STATUS, 32'h0000_0100);
    end

    // kept through time, through writes with bit 9 at 0, and through the lift of the fence
    send(5, stim.checked_header(fenced, stim.hot_page(0, 9), 0, 8, 0));
    wait_verdicts();
    wait_cycles(200);
    expect_read(REG_STATUS, 32'h0000_0100 | set_bit);
    reg_write_word(REG_STATUS, 32'h0000_0000);
    expect_read(REG_STATUS, 32'h0000_0100 | set_bit);
    reg_write_word(REG_STATUS, 32'hFFFF_FDFF);
    expect_read(REG_STATUS, 32'h0000_0100 | set_bit);
    release_retires();
    wait_invalidation(2000);
    wait_cycles(8);
    expect_read(REG_STATUS, set_bit);
    reg_write_word(REG_STATUS, 32'h0000_0200);
    expect_read(REG_STATUS, 32'd0);

    // A fenced verdict waits at its port and is released at the edge k cycles after the clear's reg_req
    // rises, for every k up to well past the reg_ack, so that one of them meets the clear in its cycle.
    hold_everyone = 1;
    send(1, stim.checked_header(stim.hot_requester(3), stim.hot_page(3, 2), 0, 4, 0));
    wait_verdicts();
    wait_cycles(20);
    send_invalidation(stim.inv_command(8'h52, fenced, 52'd0, 0, 0));
    wait_cycles(model.fence_sure_after + 2);
    for (int k = 1; k < 64; k++) begin
      int     q;
      int     waited;
      longint taken_before;
      q = k % 8;
      send(q, stim.checked_header(fenced, stim.hot_page(0, k % 32), 0, 4, 0));
      wait_verdicts();
      ready_hold[q] = 1;
      send(q, stim.checked_header(fenced, stim.hot_page(0, k % 32), 128, 4, 1));
      waited = 0;
      while (!verdict_valid[q] && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      taken_before = verdicts_total[q];
      fork
        reg_write_word(REG_STATUS, 32'h0000_0200);
        begin
          wait (reg_req === 1'b1);
          ready_pulse_at[q] = reg_raised_cycle + k;
        end
      join
      waited = 0;
      while (verdicts_total[q] == taken_before && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (verdicts_total[q] == taken_before) begin
        model.fail($sformatf("port %0d: the held fenced verdict was not taken at its ready pulse", q));
        abort_run = 1;
        return;
      end
      request_at[k] = reg_request_cycle;
      ack_at[k] = reg_acked_cycle;
      ready_hold[q] = 0;
      wait_cycles(24);
      reg_read_word(REG_STATUS, value);
      cleared[k] = !value[9];
    end
    first_kept = -1;
    last_cleared = -1;
    for (int k = 1; k < 64; k++) begin
      if (cleared[k]) begin
        last_cleared = k;
      end else if (first_kept < 0) begin
        first_kept = k;
      end
    end
    $display("clear sweep: last transfer cleared at k = %0d, first kept at k = %0d, reg_ack at k = %0d to %0d",
             last_cleared, first_kept, ack_at[1] - request_at[1], ack_at[63] - request_at[63]);
    if (model.stepping == STEPPING_A1 && (last_cleared < 0 || first_kept < 0)) begin
      model.fail($sformatf("clear sweep: no step from cleared to kept (last cleared %0d, first kept %0d)", last_cleared,
                           first_kept));
    end
    release_retires();
    wait_invalidation(2000);
    wait_cycles(8);
    expect_read(REG_STATUS, set_bit);

    // reg_rst_n alone keeps it, rst_n clears it
    reg_reset_pulse(reg_reset_min_cycles());
    wait_cycles(20);
    expect_read(REG_STATUS, set_bit);
    wait_quiet();
    core_reset_pulse(core_reset_min_cycles());
    wait_cycles(10);
    expect_read(REG_STATUS, 32'd0);
    check_counters();
  endtask
