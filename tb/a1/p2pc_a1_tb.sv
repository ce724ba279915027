// Directed testbench of stepping A1: round-robin lane arbitration under incast, and the fenced bit STATUS[9].
// With +stepping=a0 the same runs check the A0 behaviour, which the A1 RTL fails, as A0 fails stepping a1.
`timescale 1ns/1ps

module p2pc_a1_tb;
  import p2pc_pkg::*;
  import p2pc_ref_model_pkg::*;
  import p2pc_stimulus_pkg::*;

  // clocks and resets
  real    clk_period_ns;
  logic   clk;
  logic   reg_clk;
  logic   rst_n;
  logic   reg_rst_n;
  logic   scan_en;
  logic   test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  initial begin
    clk_period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    #0.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // ports
  logic [7:0]           hdr_valid;
  logic [7:0]           hdr_ready;
  logic [HDR_W-1:0]     hdr_data[8];
  logic [TAG_W-1:0]     hdr_tag[8];
  logic [7:0]           retire_valid;
  logic [TAG_W-1:0]     retire_tag[8];
  logic [7:0]           verdict_valid;
  logic [7:0]           verdict_ready;
  logic [VERDICT_W-1:0] verdict_data[8];
  logic                 inv_valid;
  logic                 inv_ready;
  logic [INV_W-1:0]     inv_data;
  logic                 inv_done_valid;
  logic                 inv_done_ready;
  logic [7:0]           inv_done_id;
  logic                 reg_req;
  logic                 reg_write;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  cyllene_p2pc dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hdr0_valid      (hdr_valid[0]),
    .hdr0_ready      (hdr_ready[0]),
    .hdr0_data       (hdr_data[0]),
    .hdr0_tag        (hdr_tag[0]),
    .retire0_valid   (retire_valid[0]),
    .retire0_tag     (retire_tag[0]),
    .verdict0_valid  (verdict_valid[0]),
    .verdict0_ready  (verdict_ready[0]),
    .verdict0_data   (verdict_data[0]),
    .hdr1_valid      (hdr_valid[1]),
    .hdr1_ready      (hdr_ready[1]),
    .hdr1_data       (hdr_data[1]),
    .hdr1_tag        (hdr_tag[1]),
    .retire1_valid   (retire_valid[1]),
    .retire1_tag     (retire_tag[1]),
    .verdict1_valid  (verdict_valid[1]),
    .verdict1_ready  (verdict_ready[1]),
    .verdict1_data   (verdict_data[1]),
    .hdr2_valid      (hdr_valid[2]),
    .hdr2_ready      (hdr_ready[2]),
    .hdr2_data       (hdr_data[2]),
    .hdr2_tag        (hdr_tag[2]),
    .retire2_valid   (retire_valid[2]),
    .retire2_tag     (retire_tag[2]),
    .verdict2_valid  (verdict_valid[2]),
    .verdict2_ready  (verdict_ready[2]),
    .verdict2_data   (verdict_data[2]),
    .hdr3_valid      (hdr_valid[3]),
    .hdr3_ready      (hdr_ready[3]),
    .hdr3_data       (hdr_data[3]),
    .hdr3_tag        (hdr_tag[3]),
    .retire3_valid   (retire_valid[3]),
    .retire3_tag     (retire_tag[3]),
    .verdict3_valid  (verdict_valid[3]),
    .verdict3_ready  (verdict_ready[3]),
    .verdict3_data   (verdict_data[3]),
    .hdr4_valid      (hdr_valid[4]),
    .hdr4_ready      (hdr_ready[4]),
    .hdr4_data       (hdr_data[4]),
    .hdr4_tag        (hdr_tag[4]),
    .retire4_valid   (retire_valid[4]),
    .retire4_tag     (retire_tag[4]),
    .verdict4_valid  (verdict_valid[4]),
    .verdict4_ready  (verdict_ready[4]),
    .verdict4_data   (verdict_data[4]),
    .hdr5_valid      (hdr_valid[5]),
    .hdr5_ready      (hdr_ready[5]),
    .hdr5_data       (hdr_data[5]),
    .hdr5_tag        (hdr_tag[5]),
    .retire5_valid   (retire_valid[5]),
    .retire5_tag     (retire_tag[5]),
    .verdict5_valid  (verdict_valid[5]),
    .verdict5_ready  (verdict_ready[5]),
    .verdict5_data   (verdict_data[5]),
    .hdr6_valid      (hdr_valid[6]),
    .hdr6_ready      (hdr_ready[6]),
    .hdr6_data       (hdr_data[6]),
    .hdr6_tag        (hdr_tag[6]),
    .retire6_valid   (retire_valid[6]),
    .retire6_tag     (retire_tag[6]),
    .verdict6_valid  (verdict_valid[6]),
    .verdict6_ready  (verdict_ready[6]),
    .verdict6_data   (verdict_data[6]),
    .hdr7_valid      (hdr_valid[7]),
    .hdr7_ready      (hdr_ready[7]),
    .hdr7_data       (hdr_data[7]),
    .hdr7_tag        (hdr_tag[7]),
    .retire7_valid   (retire_valid[7]),
    .retire7_tag     (retire_tag[7]),
    .verdict7_valid  (verdict_valid[7]),
    .verdict7_ready  (verdict_ready[7]),
    .verdict7_data   (verdict_data[7]),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_data        (inv_data),
    .inv_done_valid  (inv_done_valid),
    .inv_done_ready  (inv_done_ready),
    .inv_done_id     (inv_done_id),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  p2pc_ref_model model;
  p2pc_stimulus  stim;
  string         test_name;
  bit            abort_run;
  longint        cycle;
  longint        watchdog_cycles;

  // header senders
  typedef struct {
    logic [HDR_W-1:0] data;
    int               gap;
  } item_t;

  item_t        send_queue[8][$];
  bit           tag_busy[8][256];
  int           gap_left[8];
  logic [7:0]   offer_tag[8];
  bit           head_tagged[8];
  longint       accepted_total[8];

  // verdict receivers and retires
  typedef struct {
    logic [7:0] tag;
    longint     due;
  } retire_item_t;

  int           ready_percent[8];
  bit           ready_hold[8];
  int           retire_min;
  int           retire_max;
  bit           hold_retires;
  retire_item_t retire_queue[8][$];
  logic [7:0]   retire_held[8][$];
  logic [7:0]   stray_queue[8][$];
  logic [VERDICT_W-1:0] last_verdict[8];
  longint       verdicts_total[8];
  longint       ready_pulse_at[8];

  // accepted headers and the longest interval between two, over a counting window
  bit           counting;
  longint       counted[8];
  longint       last_counted[8];
  longint       longest_interval[8];

  // verdict and completion monitors
  bit           verdict_offered[8];
  longint       verdict_first[8];
  logic [VERDICT_W-1:0] verdict_held[8];
  bit           done_offered;
  logic [7:0]   done_held_id;
  int           done_ready_percent;
  bit           done_ready_hold;
  bit           inv_in_progress;
  longint       inv_accepted_at;
  longint       inv_done_at;
  int           inv_done_count;
  bit           core_in_reset;
  longint       core_released_at;
  bit [7:0]     ready_seen_after_reset;
  bit           inv_ready_seen_after_reset;
  bit           ready_check_pending;

  // register host
  bit           reg_busy;
  longint       reg_request_cycle;
  longint       reg_raised_cycle;
  longint       reg_acked_cycle;
  bit           reg_in_reset;
  int           reg_edges_in_core_reset;
  logic [31:0]  host_index_data[2];
  logic [31:0]  host_range_data[4];
  bit           host_data_known;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  longint       reg_requests_issued;
  longint       reg_requests_done;
  logic [31:0]  reg_result;
  bit           reg_repeat;

  // ------------------------------------------------------------------
  // register host
  // ------------------------------------------------------------------

  // one process carries out the queued accesses; one cut by reg_rst_n is repeated unless reg_repeat is 0
  initial begin
    reg_request_t request;
    int           waited;
    bit           finished;
    reg_requests_issued = 0;
    reg_requests_done = 0;
    reg_result = '0;
    reg_repeat = 1;
    forever begin
      @(posedge reg_clk);
      if (reg_requests.size() > 0 && reg_rst_n) begin
        request = reg_requests[0];
        finished = 0;
        while (!finished) begin
          while (!reg_rst_n) begin
            @(posedge reg_clk);
          end
          #0.1;
          reg_raised_cycle = cycle;
          reg_req = 1'b1;
          reg_write = request.write;
          reg_addr = request.address;
          reg_wdata = request.write ? request.data : 32'($urandom());
          waited = 0;
          forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
              #0.1;
              reg_req = 1'b0;
              finished = !reg_repeat;
              break;
            end
            if (reg_ack) begin
              reg_result = reg_rdata;
              #0.1;
              reg_req = 1'b0;
              finished = 1;
              @(posedge reg_clk);
              break;
            end
            waited++;
            if (!rst_n || core_in_reset) begin
              waited = 0;
            end
            if (waited == 40) begin
              model.fail($sformatf("register access to %h not acknowledged within 32 reg_clk cycles", request.address));
            end
            if (waited > 2000) begin
              model.fail("register port hung");
              abort_run = 1;
            end
          end
        end
        void'(reg_requests.pop_front());
        reg_requests_done++;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata);
    longint ticket;
    reg_requests.push_back(reg_request_t'{write, address, data});
    reg_requests_issued++;
    ticket = reg_requests_issued;
    while (reg_requests_done < ticket) begin
      @(posedge reg_clk);
    end
    rdata = reg_result;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1, address, data, rdata);
    if (address == REG_INDEX_DATA0) host_index_data[0] = data;
    if (address == REG_INDEX_DATA1) host_index_data[1] = data & 32'h7F;
    if (address >= REG_RANGE_DATA0 && address <= REG_RANGE_DATA3) host_range_data[(address - REG_RANGE_DATA0) >> 2] = data;
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 32'd0, data);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value != expected) begin
      model.fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_index_row(int table_number, int row, logic [INDEX_W-1:0] word);
    reg_write_word(REG_INDEX_SELECT, {20'd0, 1'(table_number), 11'(row)});
    if (!host_data_known || host_index_data[0] != word[31:0]) begin
      reg_write_word(REG_INDEX_DATA0, word[31:0]);
    end
    if (!host_data_known || host_index_data[1] != {25'd0, word[38:32]}) begin
      reg_write_word(REG_INDEX_DATA1, {25'd0, word[38:32]});
    end
    reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
    host_data_known = 1;
  endtask

  task automatic write_range_row(int number, logic [RANGE_W-1:0] word);
    reg_write_word(REG_RANGE_SELECT, {21'd0, 11'(number)});
    for (int i = 0; i < 4; i++) begin
      if (!host_data_known || host_range_data[i] != word[32 * i +: 32]) begin
        reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), word[32 * i +: 32]);
      end
    end
    reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
    host_data_known = 1;
  endtask

  // writes every row of the plan that the tables do not hold yet, empty index rows first
  task automatic program_tables();
    if (stim.conflicts > 0) begin
      model.fail("testbench: two requesters share an index row");
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < 2; t++) begin
        for (int row = 0; row < 2048; row++) begin
          if (stim.plan_index_dirty[t][row] && ((stim.plan_index[t][row] == '0) == (pass == 0))) begin
            write_index_row(t, row, stim.plan_index[t][row]);
            stim.plan_index_dirty[t][row] = 0;
          end
        end
      end
    end
    for (int number = 0; number < 2048; number++) begin
      if (stim.plan_range_dirty[number]) begin
        write_range_row(number, stim.plan_range[number]);
        stim.plan_range_dirty[number] = 0;
      end
    end
  endtask

  task automatic set_enable(bit value);
    reg_write_word(REG_CONTROL, {31'd0, value});
  endtask

  // ------------------------------------------------------------------
  // ports, monitors and model calls: one process for every clk edge
  // ------------------------------------------------------------------

  function automatic int pick_tag(int port);
    int start;
    start = $urandom() % 256;
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (start + i) % 256;
      if (!tag_busy[port][tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // the reset takes effect at this edge, and every transfer at it is lost
      if (!core_in_reset) begin
        for (int p = 0; p < 8; p++) begin
          for (int t = 0; t < 256; t++) begin
            if (tag_busy[p][t] && !(head_tagged[p] && offer_tag[p] == 8'(t))) begin
              tag_busy[p][t] = 0;
            end
          end
          retire_queue[p].delete();
          retire_held[p].delete();
          verdict_offered[p] = 0;
        end
        done_offered = 0;
        inv_in_progress = 0;
        model.core_reset(cycle);
      end else if (hdr_ready != 8'd0 || verdict_valid != 8'd0 || inv_ready || inv_done_valid) begin
        model.fail($sformatf("outputs active in reset: hdr_ready %b verdict_valid %b inv_ready %b inv_done_valid %b",
                             hdr_ready, verdict_valid, inv_ready, inv_done_valid));
      end
      core_in_reset = 1;
      retire_valid <= '0;
    end else begin
      if (core_in_reset) begin
        model.core_release(cycle);
        core_released_at = cycle;
        ready_seen_after_reset = '0;
        inv_ready_seen_after_reset = 0;
        ready_check_pending = 1;
      end
      core_in_reset = 0;

      // ready within 8 cycles of the release
      if (ready_check_pending) begin
        ready_seen_after_reset |= hdr_ready;
        inv_ready_seen_after_reset |= inv_ready | inv_in_progress;
        if (cycle == core_released_at + 9) begin
          ready_check_pending = 0;
          if (ready_seen_after_reset != 8'hFF || !inv_ready_seen_after_reset) begin
            model.fail($sformatf("ready not 1 within 8 cycles of the release of rst_n: hdr_ready seen %b inv_ready seen %0d",
                                 ready_seen_after_reset, inv_ready_seen_after_reset));
          end
        end
      end

      // completion first, so that retires and verdicts of this edge count as later
      if (inv_done_valid) begin
        if (!done_offered) begin
          model.inv_done(inv_done_id, cycle);
          done_offered = 1;
          done_held_id = inv_done_id;
          inv_done_at = cycle;
        end else if (inv_done_id != done_held_id) begin
          model.fail("inv_done_id changed before its transfer");
        end
      end else if (done_offered) begin
        model.fail("inv_done_valid fell before its transfer");
        done_offered = 0;
      end

      for (int p = 0; p < 8; p++) begin
        if (retire_valid[p]) begin
          model.retire(p, retire_tag[p], cycle);
        end
      end

      for (int p = 0; p < 8; p++) begin
        if (verdict_valid[p]) begin
          if (!verdict_offered[p]) begin
            verdict_offered[p] = 1;
            verdict_first[p] = cycle;
            verdict_held[p] = verdict_data[p];
          end else if (verdict_data[p] != verdict_held[p]) begin
            model.fail($sformatf("port %0d verdict data changed from %h to %h before its transfer", p, verdict_held[p],
                                 verdict_data[p]));
          end
          if (verdict_ready[p]) begin
            verdict_t seen;
            seen = verdict_t'(verdict_data[p]);
            model.verdict(p, verdict_data[p], verdict_first[p], cycle);
            verdict_offered[p] = 0;
            last_verdict[p] = verdict_data[p];
            verdicts_total[p]++;
            if (seen.decision == DEC_DIRECT) begin
              if (hold_retires) begin
                retire_held[p].push_back(seen.tag);
              end else begin
                retire_queue[p].push_back(retire_item_t'{seen.tag, cycle + longint'(retire_min + $urandom() % (retire_max - retire_min + 1))});
              end
            end else begin
              tag_busy[p][seen.tag] = 0;
            end
          end
        end else if (verdict_offered[p]) begin
          model.fail($sformatf("port %0d verdict_valid fell before its transfer", p));
          verdict_offered[p] = 0;
        end
      end

      for (int p = 0; p < 8; p++) begin
        if (hdr_valid[p] && hdr_ready[p]) begin
          model.header(p, hdr_tag[p], hdr_data[p], cycle);
          accepted_total[p]++;
          if (counting) begin
            counted[p]++;
            if (cycle - last_counted[p] > longest_interval[p]) begin
              longest_interval[p] = cycle - last_counted[p];
            end
            last_counted[p] = cycle;
          end
        end
      end

      if (inv_valid && inv_ready) begin
        if (inv_in_progress) begin
          model.fail("inv_ready was 1 while an invalidation was in progress");
        end
        model.inv_accept(inv_data, cycle);
        inv_in_progress = 1;
        inv_accepted_at = cycle;
      end else if (inv_in_progress && inv_ready && cycle > inv_accepted_at) begin
        model.fail("inv_ready rose before the completion transfer");
      end
      if (inv_done_valid && inv_done_ready) begin
        model.inv_done_taken(cycle);
        done_offered = 0;
        inv_in_progress = 0;
        inv_done_count++;
      end

      model.tick(cycle);

      // retires: strays first, then the earliest due
      for (int p = 0; p < 8; p++) begin
        int chosen;
        chosen = -1;
        if (stray_queue[p].size() > 0) begin
          retire_valid[p] <= 1'b1;
          retire_tag[p] <= stray_queue[p].pop_front();
        end else begin
          foreach (retire_queue[p][i]) begin
            if (chosen < 0 && retire_queue[p][i].due <= cycle) begin
              chosen = i;
            end
          end
          if (chosen >= 0) begin
            retire_valid[p] <= 1'b1;
            retire_tag[p] <= retire_queue[p][chosen].tag;
            tag_busy[p][retire_queue[p][chosen].tag] = 0;
            retire_queue[p].delete(chosen);
          end else begin
            retire_valid[p] <= 1'b0;
            retire_tag[p] <= 8'($urandom());
          end
        end
      end
    end

    // header senders; a transfer at an edge where rst_n is low is lost, so the header is offered again
    for (int p = 0; p < 8; p++) begin
      bit offering;
      offering = hdr_valid[p];
      if (hdr_valid[p] && hdr_ready[p] && rst_n) begin
        void'(send_queue[p].pop_front());
        head_tagged[p] = 0;
        offering = 0;
      end
      if (offering) begin
        hdr_valid[p] <= 1'b1;
      end else begin
        hdr_valid[p] <= 1'b0;
        if (send_queue[p].size() > 0) begin
          if (gap_left[p] < 0) begin
            gap_left[p] = send_queue[p][0].gap;
          end
          if (gap_left[p] > 0) begin
            gap_left[p]--;
          end else begin
            int tag;
            tag = head_tagged[p] ? int'(offer_tag[p]) : pick_tag(p);
            if (tag >= 0) begin
              tag_busy[p][tag] = 1;
              offer_tag[p] = 8'(tag);
              head_tagged[p] = 1;
              hdr_valid[p] <= 1'b1;
              hdr_data[p] <= send_queue[p][0].data;
              hdr_tag[p] <= 8'(tag);
              gap_left[p] = -1;
            end
          end
        end
      end
    end

    // receivers
    // ready_pulse_at[p] makes a transfer possible at that edge alone while ready_hold[p] is 1
    for (int p = 0; p < 8; p++) begin
      verdict_ready[p] <= (cycle + 1 == ready_pulse_at[p]) || (!ready_hold[p] && (($urandom() % 100) < ready_percent[p]));
    end
    inv_done_ready <= !done_ready_hold && (($urandom() % 100) < done_ready_percent);

    if (cycle > watchdog_cycles) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      abort_run = 1;
    end
  end

  // register port monitor
  always @(posedge reg_clk) begin
    // with rst_n alone, only an acknowledge already on its way may still come
    if (!rst_n) begin
      reg_edges_in_core_reset++;
      if (reg_ack && reg_edges_in_core_reset > 4) begin
        model.fail("reg_ack during rst_n, more than three reg_clk cycles after its assertion");
      end
    end else begin
      reg_edges_in_core_reset = 0;
    end
    if (!reg_rst_n) begin
      if (reg_in_reset && reg_ack) begin
        model.fail("reg_ack in reg_rst_n reset");
      end
      if (reg_busy) begin
        model.reg_transfer_lost(reg_write, reg_addr, reg_wdata, reg_request_cycle, cycle);
        reg_busy = 0;
      end
      reg_in_reset = 1;
    end else begin
      reg_in_reset = 0;
      // The request rose just after the previous reg_clk edge, so it dates from then.
      if (reg_req && !reg_busy) begin
        reg_busy = 1;
        reg_request_cycle = reg_raised_cycle;
      end
      if (reg_ack) begin
        if (!reg_req || !reg_busy) begin
          model.fail("reg_ack without a request");
        end else begin
          model.reg_transfer(reg_write, reg_addr, reg_wdata, reg_rdata, reg_request_cycle, cycle);
          reg_acked_cycle = cycle;
          reg_busy = 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // test helpers
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(int port, logic [HDR_W-1:0] data, int gap = 0);
    send_queue[port].push_back(item_t'{data, gap});
  endtask

  function automatic bit quiet();
    for (int p = 0; p < 8; p++) begin
      if (send_queue[p].size() > 0 || hdr_valid[p] || retire_queue[p].size() > 0 || retire_held[p].size() > 0 ||
          stray_queue[p].size() > 0 || retire_valid[p] || verdict_valid[p]) begin
        return 0;
      end
    end
    return model.inflight_count() == 0 && !inv_valid && !inv_in_progress;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && !abort_run) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        model.fail($sformatf("traffic did not drain within %0d cycles (%0d headers in flight)", limit, model.inflight_count()));
        abort_run = 1;
      end
    end
    wait_cycles(2);
  endtask

  task automatic release_retires();
    hold_retires = 0;
    for (int p = 0; p < 8; p++) begin
      while (retire_held[p].size() > 0) begin
        retire_queue[p].push_back(retire_item_t'{retire_held[p].pop_front(), cycle + 1});
      end
    end
  endtask

  task automatic offer_invalidation(logic [INV_W-1:0] command);
    @(posedge clk);
    #(clk_period_ns * 0.1);
    inv_valid = 1'b1;
    inv_data = command;
  endtask

  task automatic wait_accepted(int limit = 5000);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      if (inv_valid && inv_ready && rst_n) begin
        #(clk_period_ns * 0.1);
        inv_valid = 1'b0;
        inv_data = {3{32'($urandom())}};
        return;
      end
      waited++;
      if (waited == limit) begin
        model.fail("invalidation not accepted");
        abort_run = 1;
        return;
      end
    end
  endtask

  task automatic send_invalidation(logic [INV_W-1:0] command);
    offer_invalidation(command);
    wait_accepted();
  endtask

  task automatic wait_invalidation(int limit = 20000);
    int waited;
    waited = 0;
    while ((inv_in_progress || inv_valid) && !abort_run) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        model.fail("invalidation did not complete");
        abort_run = 1;
      end
    end
  endtask

  // minimum lengths: rst_n 4 clk and 4 reg_clk cycles, reg_rst_n 4 reg_clk and 4 clk cycles
  function automatic int core_reset_min_cycles();
    int from_reg;
    from_reg = int'($ceil(4.0 * 4.0 / clk_period_ns)) + 1;
    return from_reg > 4 ? from_reg : 4;
  endfunction

  function automatic int reg_reset_min_cycles();
    return 4 + int'($ceil(4.0 * clk_period_ns / 4.0)) + 1;
  endfunction

  task automatic core_reset_pulse(int clk_cycles);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #(clk_period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int reg_cycles);
    @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  // exact counters once traffic has stopped
  task automatic check_counters(logic [7:0] ports = 8'hFF);
    logic [31:0] value;
    wait_cycles(24);
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) begin
        continue;
      end
      for (int k = 0; k < 5; k++) begin
        reg_read_word(REG_COUNTER_BASE + 16'(p * 32 + k * 4), value);
        if (value != 32'(model.counter_value(p, k))) begin
          model.fail($sformatf("counter port %0d kind %0d reads %0d, expected %0d", p, k, value, model.counter_value(p, k)));
        end
      end
    end
  endtask

  // The last line is the one that the sign-off command reads, the line before it names the stepping.
  task automatic finish_run();
    string stepping_name;
    stepping_name = model.stepping == STEPPING_A1 ? "a1" : "a0";
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d checked verdicts, %0d walked, %0d direct, %0d fenced, %0d stray retires, %0d completions",
             test_name, model.checked_seen, model.walked_seen, model.direct_seen, model.fenced_seen, model.strays_seen,
             inv_done_count);
    if (model.errors == 0) begin
      $display("%s PASS: test %s", stepping_name == "a1" ? "A1" : "A0", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s FAIL: %0d errors in test %s", stepping_name == "a1" ? "A1" : "A0", model.errors, test_name);
      $display("BENCH FAIL: %0d errors in test %s, checked as stepping %s", model.errors, test_name, stepping_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic start(int hot_count, bit enable_after);
    stim.plan_hot(hot_count);
    program_tables();
    if (enable_after) begin
      set_enable(1);
    end
  endtask

  // verdicts of every header sent so far, while an invalidation may stand
  task automatic wait_verdicts(int limit = 20000);
    int waited;
    waited = 0;
    while ((model.inflight_count() > 0 || hdr_valid != 8'd0 || !senders_empty()) && !abort_run) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        model.fail("verdicts did not come in time");
        abort_run = 1;
      end
    end
  endtask

  function automatic bit senders_empty();
    for (int p = 0; p < 8; p++) begin
      if (send_queue[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The rest of the load is dropped, but the header on offer stays, because its tag is already taken.
  task automatic stop_senders();
    for (int p = 0; p < 8; p++) begin
      while (send_queue[p].size() > 1) begin
        void'(send_queue[p].pop_back());
      end
    end
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  // Both ports of every slice stream hits into one bank, for each bank in turn, and each port's accepted
  // headers are counted over a window that starts once the load has settled.
  task automatic test_incast();
    int pages;
    int window;
    pages = 8;
    window = 1000;
    start(16, 1);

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
  task automatic test_sticky();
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
    start(8, 1);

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
    hold_retires = 1;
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
    hold_retires = 1;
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

  // ------------------------------------------------------------------
  // run
  // ------------------------------------------------------------------

  initial begin
    model = new();
    stim = new();
    if (!$test$plusargs("stepping=")) begin
      model.stepping = STEPPING_A1;
    end
    cycle = 0;
    abort_run = 0;
    watchdog_cycles = 60000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hdr_valid = '0;
    retire_valid = '0;
    verdict_ready = '0;
    inv_valid = 1'b0;
    inv_data = '0;
    inv_done_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    counting = 0;
    for (int p = 0; p < 8; p++) begin
      hdr_data[p] = '0;
      hdr_tag[p] = '0;
      retire_tag[p] = '0;
      gap_left[p] = -1;
      offer_tag[p] = '0;
      head_tagged[p] = 0;
      accepted_total[p] = 0;
      verdicts_total[p] = 0;
      ready_percent[p] = 100;
      ready_hold[p] = 0;
      ready_pulse_at[p] = -1;
      verdict_offered[p] = 0;
      verdict_first[p] = 0;
      verdict_held[p] = '0;
      last_verdict[p] = '0;
      counted[p] = 0;
      last_counted[p] = 0;
      longest_interval[p] = 0;
      for (int t = 0; t < 256; t++) begin
        tag_busy[p][t] = 0;
      end
    end
    host_index_data[0] = '0;
    host_index_data[1] = '0;
    for (int i = 0; i < 4; i++) begin
      host_range_data[i] = '0;
    end
    host_data_known = 0;
    retire_min = 2;
    retire_max = 16;
    hold_retires = 0;
    done_offered = 0;
    done_held_id = '0;
    done_ready_percent = 100;
    done_ready_hold = 0;
    inv_in_progress = 0;
    inv_accepted_at = 0;
    inv_done_at = 0;
    inv_done_count = 0;
    core_in_reset = 0;
    core_released_at = 0;
    ready_seen_after_reset = '0;
    inv_ready_seen_after_reset = 0;
    ready_check_pending = 0;
    reg_busy = 0;
    reg_request_cycle = 0;
    reg_raised_cycle = 0;
    reg_acked_cycle = 0;
    reg_in_reset = 0;
    reg_edges_in_core_reset = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "a1_incast";
    end
    $display("test %s, stepping %s, clk period %0.3f ns", test_name, model.stepping == STEPPING_A1 ? "a1" : "a0",
             clk_period_ns);

    // both resets from just after time 0, longer than their minimum
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "a1_incast": test_incast();
      "a1_sticky": test_sticky();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    abort_run = 1;
  end

  always @(posedge clk) begin
    if (abort_run) begin
      finish_run();
    end
  end

endmodule
