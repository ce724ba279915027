// Self-checking top-level testbench of cyllene_p2pc
`timescale 1ns/1ps

module p2pc_tb;
  import p2pc_pkg::*;
  import p2pc_ref_model_pkg::*;
  import p2pc_stimulus_pkg::*;

  // clocks and resets
  real    clk_period_ns;
  logic   clk;
  logic   reg_clk;
  real    core_ns;
  logic   rst_n;
  logic   reg_rst_n;
  logic   scan_en;
  logic   test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;

  // A run that slows clk below reg_clk gives +core_ns, which overrides the +period_ns of every run.
  initial begin
    clk_period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("core_ns=%f", core_ns)) begin
      clk_period_ns = core_ns;
    end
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
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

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
  bit            abort_run = 0;
  longint        cycle;
  longint        watchdog_cycles;
  string         test_names[$];
  longint        test_started_at;

  // header senders
  typedef struct {
    logic [HDR_W-1:0] data;
    int               gap;
  } item_t;

  item_t        send_queue[8][$];
  bit           tag_busy[8][256];
  logic [15:0]  tag_requester[8][256];
  int           gap_left[8];
  logic [7:0]   offer_tag[8];
  bit           head_tagged[8];
  int           withdraw_percent;
  longint       accepted_total[8];
  longint       accepted_at[8];
  bit           accept_logging;
  longint       accept_log[8][$];

  // accepted headers and the longest interval between two, over a counting window
  bit           counting;
  longint       counted[8];
  longint       last_counted[8];
  longint       longest_interval[8];

  // verdict receivers and retires
  typedef struct {
    logic [7:0] tag;
    longint     due;
  } retire_item_t;

  int           ready_percent[8];
  bit           ready_hold[8];
  int           retire_min;
  int           retire_max;
  bit           hold_on;
  logic [15:0]  hold_requester;
  bit           hold_everyone;
  retire_item_t retire_queue[8][$];
  logic [7:0]   retire_held[8][$];
  logic [7:0]   stray_queue[8][$];
  logic [7:0]   kept_tags[8][$];
  bit           keep_tags_at_reset;
  logic [VERDICT_W-1:0] last_verdict[8];
  longint       verdicts_total[8];
  longint       fenced_total[8];
  longint       verdict_at[8];
  bit           log_verdicts;
  longint       verdict_log[8][$];
  bit           watch_on;
  logic [7:0]   watch_low;
  verdict_t     watch_log[$];
  longint       ready_pulse_at[8];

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
  longint       inv_done_taken_at;
  int           inv_done_count;
  bit           core_in_reset;
  longint       core_reset_at;
  longint       core_released_at;
  bit [7:0]     ready_seen_after_reset;
  bit           inv_ready_seen_after_reset;
  bit           ready_check_pending;

  // register host
  bit           reg_busy;
  longint       reg_request_cycle;
  longint       reg_raised_cycle;
  longint       reg_acked_cycle;
  int           reg_ack_count;
  bit           reg_in_reset;
  int           reg_edges_in_core_reset;

  // table images to program
  logic [31:0]        host_index_data[2];
  logic [31:0]        host_range_data[4];
  bit                 host_data_known;

  // figures
  int           hit_latency_max;
  int           hit_probes;
  real          throughput_figure;
  bit           throughput_measured;

  // ------------------------------------------------------------------
  // register host
  // ------------------------------------------------------------------

  // one process carries out the accesses that the tests queue
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  longint       reg_requests_issued;
  longint       reg_requests_done;
  logic [31:0]  reg_result;
  bit           reg_result_done;
  bit           reg_repeat;

  // An access cut by reg_rst_n is repeated after the release unless reg_repeat is 0. The queue is looked at
  // just after the edge, so that an access queued at the edge starts in that cycle; reg_req is then low for
  // exactly one cycle between accesses, the least that the port allows.
  initial begin
    reg_request_t request;
    int           waited;
    bit           finished;
    reg_requests_issued = 0;
    reg_requests_done = 0;
    reg_result = '0;
    reg_result_done = 0;
    reg_repeat = 1;
    forever begin
      @(posedge reg_clk);
      #0.05;
      if (reg_requests.size() > 0 && reg_rst_n) begin
        request = reg_requests[0];
        finished = 0;
        while (!finished) begin
          while (!reg_rst_n) begin
            @(posedge reg_clk);
            #0.05;
          end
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
              reg_result_done = 0;
              finished = !reg_repeat;
              break;
            end
            if (reg_ack) begin
              reg_result = reg_rdata;
              reg_result_done = 1;
              #0.1;
              reg_req = 1'b0;
              finished = 1;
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

  // writes every row of the plan that the tables do not hold yet
  task automatic program_tables();
    int written;
    written = 0;
    if (stim.conflicts > 0) begin
      model.fail("testbench: two requesters share an index row");
    end
    for (int t = 0; t < 2; t++) begin
      for (int row = 0; row < 2048; row++) begin
        if (stim.plan_index_dirty[t][row] && stim.plan_index[t][row] == '0) begin
          write_index_row(t, row, '0);
          stim.plan_index_dirty[t][row] = 0;
          written++;
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int row = 0; row < 2048; row++) begin
        if (stim.plan_index_dirty[t][row]) begin
          write_index_row(t, row, stim.plan_index[t][row]);
          stim.plan_index_dirty[t][row] = 0;
          written++;
        end
      end
    end
    for (int number = 0; number < 2048; number++) begin
      if (stim.plan_range_dirty[number]) begin
        write_range_row(number, stim.plan_range[number]);
        stim.plan_range_dirty[number] = 0;
        written++;
      end
    end
    $display("cycle %0d: %0d table rows written", cycle, written);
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
    bit taken[8];
    bit verdict_taken[8];
    cycle <= cycle + 1;

    if (!rst_n) begin
      // the reset takes effect at this edge, and every transfer at it is lost
      if (!core_in_reset) begin
        for (int p = 0; p < 8; p++) begin
          for (int t = 0; t < 256; t++) begin
            if (tag_busy[p][t] && !(head_tagged[p] && offer_tag[p] == 8'(t))) begin
              if (keep_tags_at_reset && model.tag_outstanding(p, 8'(t))) begin
                kept_tags[p].push_back(8'(t));
              end else begin
                tag_busy[p][t] = 0;
              end
            end
          end
          retire_queue[p].delete();
          retire_held[p].delete();
          verdict_offered[p] = 0;
        end
        done_offered = 0;
        inv_in_progress = 0;
        model.core_reset(cycle);
      end else begin
        if (hdr_ready != 8'd0 || verdict_valid != 8'd0 || inv_ready || inv_done_valid) begin
          model.fail($sformatf("outputs active in reset: hdr_ready %b verdict_valid %b inv_ready %b inv_done_valid %b",
                               hdr_ready, verdict_valid, inv_ready, inv_done_valid));
        end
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
        verdict_taken[p] = 0;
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
            verdict_taken[p] = 1;
            last_verdict[p] = verdict_data[p];
            verdicts_total[p]++;
            verdict_at[p] = cycle;
            if (seen.decision == DEC_FENCED) begin
              fenced_total[p]++;
            end
            if (log_verdicts) begin
              verdict_log[p].push_back(cycle);
            end
            if (watch_on && seen.requester_low == watch_low) begin
              watch_log.push_back(seen);
            end
            if (seen.decision == DEC_DIRECT) begin
              if (hold_everyone || (hold_on && tag_requester[p][seen.tag] == hold_requester)) begin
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
        taken[p] = hdr_valid[p] && hdr_ready[p];
        if (taken[p]) begin
          model.header(p, hdr_tag[p], hdr_data[p], cycle);
          accepted_total[p]++;
          accepted_at[p] = cycle;
          if (accept_logging) begin
            accept_log[p].push_back(cycle);
          end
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
        inv_done_taken_at = cycle;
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
      if (offering && withdraw_percent > 0 && ($urandom() % 100) < withdraw_percent) begin
        hdr_valid[p] <= 1'b0;
      end else if (offering) begin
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
              tag_requester[p][tag] = send_queue[p][0].data[HDR_DW1 + 16 +: 16];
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

    if (cycle - test_started_at > watchdog_cycles) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      abort_run = 1;
    end
  end

  // register port monitor
  bit trace_registers;
  initial trace_registers = $test$plusargs("trace_registers");

  always @(posedge rst_n or negedge rst_n) begin
    if (trace_registers) begin
      $display("cycle %0d: rst_n %0d", cycle, rst_n);
    end
  end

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
        model.reg_request(reg_write, reg_addr, reg_wdata, reg_request_cycle);
      end
      if (reg_ack && trace_registers) begin
        $display("cycle %0d: reg_ack %s %h data %h rdata %h requested at %0d", cycle, reg_write ? "write" : "read", reg_addr,
                 reg_wdata, reg_rdata, reg_request_cycle);
      end
      if (reg_ack) begin
        if (!reg_req || !reg_busy) begin
          model.fail("reg_ack without a request");
        end else begin
          model.reg_transfer(reg_write, reg_addr, reg_wdata, reg_rdata, reg_request_cycle, cycle);
          reg_acked_cycle = cycle;
          reg_ack_count++;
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

  // cycles in which every lane must be offering a header
  task automatic wait_offered(int count);
    repeat (count) begin
      @(posedge clk);
      if (hdr_valid != '1) begin
        model.fail($sformatf("sustained traffic: lanes %b offered no header at cycle %0d", ~hdr_valid, cycle));
      end
    end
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

  task automatic wait_sent(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int p = 0; p < 8; p++) begin
        busy |= (send_queue[p].size() > 0);
      end
      if (busy) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          model.fail("headers not accepted in time");
          abort_run = 1;
        end
      end
    end while (busy && !abort_run);
  endtask

  task automatic release_retires();
    hold_on = 0;
    hold_everyone = 0;
    for (int p = 0; p < 8; p++) begin
      while (retire_held[p].size() > 0) begin
        retire_queue[p].push_back(retire_item_t'{retire_held[p].pop_front(), cycle + 1});
      end
    end
  endtask

  // retires held back before a core reset are discarded, as the switch does before it releases rst_n
  // The reset edge keeps their tags as outstanding ones, to be retired as strays later.
  task automatic discard_held_retires();
    hold_everyone = 0;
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

  // minimum lengths: rst_n 4 clk and 4 reg_clk cycles, reg_rst_n 4 reg_clk and 4 clk cycles
  function automatic int core_reset_min_cycles();
    int from_reg;
    from_reg = int'($ceil(4.0 * 4.0 / clk_period_ns)) + 1;
    return from_reg > 4 ? from_reg : 4;
  endfunction

  function automatic int reg_reset_min_cycles();
    return 4 + int'($ceil(4.0 * clk_period_ns / 4.0)) + 1;
  endfunction

  // the verdict of one header sent alone on an idle port, and its latency
  task automatic probe(int port, logic [HDR_W-1:0] data, output logic [VERDICT_W-1:0] verdict, output int latency);
    longint earlier;
    wait_quiet();
    earlier = verdicts_total[port];
    send(port, data);
    while (verdicts_total[port] == earlier && !abort_run) begin
      @(posedge clk);
    end
    verdict = last_verdict[port];
    latency = model.last_latency[port];
    wait_quiet();
  endtask

  task automatic probe_verdict(int port, logic [HDR_W-1:0] data, output verdict_t seen);
    logic [VERDICT_W-1:0] verdict;
    int                   latency;
    probe(port, data, verdict, latency);
    seen = verdict_t'(verdict);
  endtask

  // a hit on an idle checker: send twice, time the second
  task automatic hit_probe(int port, logic [15:0] requester, logic [PAGE_W-1:0] page);
    logic [VERDICT_W-1:0] verdict;
    verdict_t             seen;
    int                   latency;
    probe(port, stim.checked_header(requester, page, 64, 4, 0), verdict, latency);
    probe(port, stim.checked_header(requester, page, 128, 8, 0), verdict, latency);
    seen = verdict_t'(verdict);
    if (seen.decision == DEC_DIRECT && !seen.walked) begin
      hit_probes++;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency != 7) begin
        model.fail($sformatf("port %0d hit latency %0d cycles, the specification gives 7 (limit 8)", port, latency));
      end
    end else begin
      model.fail($sformatf("port %0d latency probe did not hit: %h", port, verdict));
    end
  endtask

  task automatic latency_probes();
    for (int p = 0; p < 8; p++) begin
      hit_probe(p, stim.hot_requester(p % 4), stim.hot_page(p % 4, 3));
    end
  endtask

  // exact counters of the given ports, and status, once traffic has stopped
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
    reg_read_word(REG_STATUS, value);
  endtask

  task automatic finish_run();
    if (hit_probes > 0) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    if (throughput_measured) begin
      $display("FIGURE slice_throughput %0.3f", throughput_figure);
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // start of every test: tables, enable
  task automatic start(int hot_count, int specials, bit enable_after);
    stim.plan_specials(specials);
    stim.plan_hot(hot_count);
    program_tables();
    if (enable_after) begin
      set_enable(1);
    end
  endtask


  task automatic random_traffic(int per_port, int hot_count, int miss_percent, int max_gap);
    for (int n = 0; n < per_port; n++) begin
      for (int p = 0; p < 8; p++) begin
        send(p, stim.random_header(hot_count, miss_percent), max_gap > 0 ? $urandom() % (max_gap + 1) : 0);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  task automatic test_hit_basic();
    logic [VERDICT_W-1:0] verdict;
    int                   latency;
    start(4, PLAN_TWIN, 0);

    // checker disabled, then bypass kinds
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(p % 4), stim.hot_page(p % 4, 1), 0, 4, p % 2));
      send(p, stim.other_header(stim.hot_requester(p % 4), stim.hot_page(p % 4, 1)));
    end
    wait_quiet();
    set_enable(1);

    // first touch misses, the second hits, on every port
    for (int p = 0; p < 8; p++) begin
      hit_probe(p, stim.hot_requester(p % 4), stim.hot_page(p % 4, p));
    end

    // hits of every size and form, and bypass headers between them
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < 8; p++) begin
        int i;
        i = p % 4;
        case (n % 5)
          0: send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, p), 0, 0, n % 2));
          1: send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, p), 4092, 1, 0));
          2: send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, p), 4000, 32, 1));
          3: send(p, stim.other_header(stim.hot_requester(i), stim.hot_page(i, p)));
          default: send(p, stim.mem_header(stim.hot_requester(i), {stim.hot_page(i, p), 12'h100}, 16, 0, 1, 2'b10));
        endcase
      end
    end
    wait_quiet();

    // read-only range: a read fills, a write then hits without permit
    probe(0, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h905), 0, 4, 0), verdict, latency);
    probe(0, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h905), 0, 4, 1), verdict, latency);
    probe(1, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 12'h906), 0, 4, 1), verdict, latency);

    // range ends: first and last page, a span past the limit, the gap
    probe(2, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 0), 0, 1, 0), verdict, latency);
    probe(2, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 12'h7FF), 4092, 1, 1), verdict, latency);
    probe(2, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 12'h7FF), 4092, 2, 1), verdict, latency);
    probe(3, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 12'h8FF), 4092, 2, 0), verdict, latency);
    probe(3, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, 12'h900), 0, 0, 0), verdict, latency);

    // a requester of the same bank and set must not hit the other's way
    probe(4, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h10), 0, 4, 0), verdict, latency);
    probe(4, stim.checked_header(stim.twin_requester, stim.hot_page(0, 12'h10), 0, 4, 0), verdict, latency);
    probe(4, stim.checked_header(stim.twin_requester, stim.hot_page(0, 12'h10), 0, 4, 1), verdict, latency);
    probe(5, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h10), 0, 4, 1), verdict, latency);

    // the port tag, not the PCIe tag, names the verdict; same requester on every port at once
    for (int n = 0; n < 16; n++) begin
      for (int p = 0; p < 8; p++) begin
        send(p, stim.checked_header(stim.hot_requester(3), stim.hot_page(3, n % 4), 64 * n, 1 + n, n % 2));
      end
    end
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_miss_fill();
    logic [VERDICT_W-1:0] verdict;
    int                   latency;
    int                   last;
    start(4, PLAN_ALL, 1);

    // every walk result: granted, no range (gap, no list, mismatched and invalid ranges), no permit
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(stim.hot_requester(p % 4), stim.fresh_hot_page(p % 4), 0, 8, p % 2));
      send(p, stim.checked_header(stim.hot_requester(p % 4), stim.hot_page(p % 4, 12'h850), 0, 8, 0));
      send(p, stim.checked_header(stim.hot_requester(p % 4), stim.hot_page(p % 4, 12'hA00 + p), 0, 8, 1));
      send(p, stim.checked_header(UNLISTED, stim.hot_page(0, 1), 0, 8, 0));
      send(p, stim.checked_header(TABLE1_REQUESTER, 52'h3_0000 + PAGE_W'(p), 0, 8, p % 2));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1000 + PAGE_W'(p), 0, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1010 + PAGE_W'(p), 0, 8, 1));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1020 + PAGE_W'(p), 0, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1100 + PAGE_W'(p), 0, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1200 + PAGE_W'(p), 0, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1300 + PAGE_W'(p), 0, 8, 1));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1040 + PAGE_W'(p), 0, 8, 0));
      send(p, stim.checked_header(LONG_LIST, stim.long_page(12 + p % 4, p), 0, 8, 0));
      send(p, stim.checked_header(LONG_LIST, stim.long_page(p, 7), 0, 8, 1));
      send(p, stim.checked_header(UNALIGNED_LIST, stim.unaligned_page(15 - p, 3), 0, 8, 0));
      send(p, stim.checked_header(UNALIGNED_LIST, stim.unaligned_page(p, 3), 0, 8, 1));
    end
    wait_quiet();

    // the same again: granted ranges now hit, the rest walk again
    for (int p = 0; p < 8; p++) begin
      send(p, stim.checked_header(TABLE1_REQUESTER, 52'h3_0000 + PAGE_W'(p), 64, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1300 + PAGE_W'(p), 64, 8, 0));
      send(p, stim.checked_header(LONG_LIST, stim.long_page(12 + p % 4, p), 64, 8, 0));
      send(p, stim.checked_header(UNALIGNED_LIST, stim.unaligned_page(15 - p, 3), 64, 8, 0));
      send(p, stim.checked_header(WRAPPED_LIST, 52'h3_1200 + PAGE_W'(p), 0, 8, 0));
    end
    wait_quiet();

    // six ranges into one set, so fills evict; every verdict stays right
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 6; j++) begin
        send(0, stim.checked_header(LONG_LIST, stim.long_page(j * 2, 5), 0, 4, 0), 2);
        send(1, stim.checked_header(LONG_LIST, stim.long_page(j * 2 + 1, 5), 0, 4, 0), 2);
      end
    end
    wait_quiet();

    // one requester streams hits with one miss, and catches up at one header a cycle
    for (int k = 0; k < 8; k++) begin
      send(2, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, k), 0, 4, 0));
    end
    wait_quiet();
    accept_log[2].delete();
    accept_logging = 1;
    for (int n = 0; n < 160; n++) begin
      if (n == 12) begin
        send(2, stim.checked_header(stim.hot_requester(1), stim.fresh_hot_page(1), 0, 4, 0));
      end else begin
        send(2, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, n % 8), 0, 4, 0));
      end
    end
    wait_quiet();
    accept_logging = 0;
    last = accept_log[2].size() - 1;
    if (last != 159) begin
      model.fail($sformatf("stream: %0d headers logged", last + 1));
    end else if (accept_log[2][last] - accept_log[2][last - 79] > 83) begin
      model.fail($sformatf("stream after one miss: the last 80 headers took %0d cycles to enter",
                           accept_log[2][last] - accept_log[2][last - 79]));
    end else begin
      $display("stream after one miss: last 80 headers entered in %0d cycles", accept_log[2][last] - accept_log[2][last - 79]);
    end

    // misses chained behind misses of the same port and requester, and two ports with one requester
    for (int n = 0; n < 24; n++) begin
      send(4, stim.checked_header(stim.hot_requester(2), stim.fresh_hot_page(2), 0, 2, 0));
      send(5, stim.checked_header(stim.hot_requester(2), n % 3 == 0 ? stim.fresh_hot_page(2) : stim.hot_page(2, 1), 0, 2, 0));
      send(6, stim.checked_header(stim.hot_requester(3), n % 2 == 0 ? stim.fresh_hot_page(3) : stim.hot_page(3, 12'h880), 0, 2, 0));
      send(7, stim.other_header(stim.hot_requester(3), stim.hot_page(3, 1)));
    end
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_order();
    start(8, 0, 1);
    retire_min = 1;
    retire_max = 40;
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 85;
    end
    random_traffic(150, 8, 20, 2);
    wait_cycles(300);
    send_invalidation(stim.inv_command(1, stim.hot_requester(2), stim.hot_page(2, 0), 16, 0));
    wait_cycles(400);
    send_invalidation(stim.inv_command(2, stim.hot_requester(5), stim.hot_page(5, 0), 0, 0));
    wait_sent();
    random_traffic(60, 8, 30, 0);
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 100;
    end
    latency_probes();
    check_counters();
  endtask

  task automatic test_fence_drain();
    logic [VERDICT_W-1:0] verdict;
    logic [31:0]          status;
    int                   latency;
    longint               held_until;
    start(8, 0, 1);

    // read-only range of requester 0 cached in slice 0; the fence below does not touch it
    for (int k = 0; k < 4; k++) begin
      send(1, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h910 + k), 0, 4, 0));
    end
    wait_quiet();

    // directs of two requesters are held; the fence waits for both, of any requester
    hold_everyone = 1;
    send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 5), 0, 4, 0));
    send(3, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 5), 0, 4, 1));
    wait_sent();
    wait_cycles(80);
    hold_everyone = 0;
    retire_min = 2;
    retire_max = 12;
    send_invalidation(stim.inv_command(8'h31, stim.hot_requester(0), stim.hot_page(0, 0), 32, 0));

    // while it stands: fenced pages go upstream, others go direct
    wait_cycles(12);
    for (int n = 0; n < 40; n++) begin
      send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, n % 32), 0, 4, n % 2));
      send(1, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 12'h910 + n % 4), 0, 4, 0));
      send(2, stim.checked_header(stim.hot_requester(2), stim.hot_page(2, n % 4), 0, 4, 0));
      send(6, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, n % 32), 0, 4, 0), 3);
    end
    wait_sent();
    wait_cycles(600);
    reg_read_word(REG_STATUS, status);
    if (!status[8] || !inv_in_progress || inv_done_valid) begin
      model.fail("invalidation ended while a direct verdict from before it was not retired");
    end

    // one retire leaves the other outstanding
    for (int p = 0; p < 8; p++) begin
      if (p == 3) begin
        while (retire_held[p].size() > 0) begin
          retire_queue[p].push_back(retire_item_t'{retire_held[p].pop_front(), cycle + 1});
        end
      end
    end
    wait_cycles(400);
    if (!inv_in_progress || inv_done_valid) begin
      model.fail("invalidation ended while a direct verdict of the fenced requester was not retired");
    end
    held_until = cycle;
    release_retires();
    wait_invalidation(200);
    $display("completion %0d cycles after the last retire", inv_done_at - held_until);

    // killed ranges miss again
    probe(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 5), 0, 4, 0), verdict, latency);
    probe(2, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 6), 0, 4, 0), verdict, latency);

    // a streaming requester on both ports of a slice, and an invalidation of another in the same bank
    retire_min = 1;
    retire_max = 20;
    for (int k = 0; k < 8; k++) begin
      send(4, stim.checked_header(stim.hot_requester(4), stim.hot_page(4, k), 0, 4, 0));
      send(5, stim.checked_header(stim.hot_requester(4), stim.hot_page(4, k), 0, 4, 0));
    end
    wait_quiet();
    for (int n = 0; n < 1200; n++) begin
      send(4, stim.checked_header(stim.hot_requester(4), stim.hot_page(4, n % 8), 0, 4, 0));
      send(5, stim.checked_header(stim.hot_requester(4), stim.hot_page(4, (n + 3) % 8), 0, 4, 0));
    end
    wait_cycles(100);
    send_invalidation(stim.inv_command(8'h32, stim.hot_requester(0), 52'd0, 0, 0));
    wait_invalidation(700);
    send_invalidation(stim.inv_command(8'h33, stim.hot_requester(4), stim.hot_page(4, 2), 1, 0));
    wait_invalidation(700);
    send_invalidation(stim.inv_command(8'h34, stim.hot_requester(4), 52'd0, 5, 9));
    wait_invalidation(700);
    wait_quiet();

    // saturating page count, completion held by inv_done_ready, and a fence with the checker off
    done_ready_hold = 1;
    send_invalidation(stim.inv_command(8'h35, stim.hot_requester(3), 52'hF_FFFF_FFFF_FFF0, 16'hFFFF, 0));
    wait_cycles(900);
    reg_read_word(REG_STATUS, status);
    if (!inv_done_valid || !status[8]) begin
      model.fail("completion not held while inv_done_ready is 0");
    end
    done_ready_hold = 0;
    wait_invalidation(100);
    set_enable(0);
    send(7, stim.checked_header(stim.hot_requester(3), stim.hot_page(3, 1), 0, 4, 0));
    send_invalidation(stim.inv_command(8'h36, stim.hot_requester(3), 52'd0, 0, 1));
    wait_invalidation(700);
    set_enable(1);
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_fence_fill_race();
    logic [VERDICT_W-1:0] verdict;
    verdict_t             seen;
    verdict_t             outside;
    int                   latency;
    int                   kept;
    longint               outside_before;
    start(4, PLAN_LONG, 1);
    retire_min = 1;
    retire_max = 6;

    // a miss, then an invalidation of its page k cycles after it was accepted
    kept = 0;
    for (int k = 0; k < 44; k++) begin
      logic [PAGE_W-1:0] page;
      longint            earlier;
      verdict_t          miss;
      bit                walked_in_fence;
      page = stim.fresh_hot_page(k % 4);
      wait_quiet();
      earlier = accepted_total[2 * (k % 4)];
      send(2 * (k % 4), stim.checked_header(stim.hot_requester(k % 4), page, 0, 4, 0));
      while (accepted_total[2 * (k % 4)] == earlier) begin
        @(posedge clk);
      end
      if (k > 0) begin
        wait_cycles(k - 1);
      end
      send_invalidation(stim.inv_command(k, stim.hot_requester(k % 4), page, 1, 0));
      wait_invalidation(1000);
      wait_quiet();

      // After completion the page is not cached, unless the miss walked while the fence stood. Such a walk is
      // answered from the tables, and its fill can land behind the kill scan.
      miss = verdict_t'(last_verdict[2 * (k % 4)]);
      walked_in_fence = miss.walked && verdict_at[2 * (k % 4)] >= inv_accepted_at;
      probe(2 * (k % 4) + 1, stim.checked_header(stim.hot_requester(k % 4), page, 0, 4, 0), verdict, latency);
      seen = verdict_t'(verdict);
      if (seen.walked != 1'b1 && !walked_in_fence) begin
        model.fail($sformatf("race at %0d cycles: page %h hit after its invalidation completed, with its miss answered at %0d before the command at %0d",
                             k, page, verdict_at[2 * (k % 4)], inv_accepted_at));
      end
      kept += (seen.walked != 1'b1);
    end
    $display("race: %0d of 44 pages still cached after completion", kept);

    // a miss of the fenced requester outside the fence gets the tables' verdict while the fence stands
    hold_on = 1;
    hold_requester = stim.hot_requester(1);
    send(0, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 2), 0, 4, 0));
    wait_verdicts();
    send_invalidation(stim.inv_command(8'h70, stim.hot_requester(1), stim.hot_page(1, 0), 4, 0));
    wait_cycles(10);
    outside_before = verdicts_total[1];
    send(1, stim.checked_header(stim.hot_requester(1), stim.fresh_hot_page(1), 0, 4, 0));
    send(2, stim.checked_header(stim.hot_requester(1), stim.hot_page(1, 2), 0, 4, 1));
    wait_cycles(700);
    outside = verdict_t'(last_verdict[1]);
    if (verdicts_total[1] == outside_before || !inv_in_progress || inv_done_valid) begin
      model.fail("miss of the fenced requester outside the fence got no verdict while the fence stood");
    end else if (outside.decision != DEC_DIRECT || int'(outside.peer) != stim.hot_peer(1)) begin
      model.fail($sformatf("miss of the fenced requester outside the fence: got %h while the fence stood, expected DIRECT peer %0d",
                           last_verdict[1], stim.hot_peer(1)));
    end
    release_retires();
    wait_invalidation(200);
    wait_quiet();

    // back-to-back fills of four ranges into one set after an invalidation, then all hit
    send_invalidation(stim.inv_command(8'h71, LONG_LIST, 52'd0, 0, 0));
    wait_invalidation(1000);
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 4; j++) begin
        send(4 + j % 2, stim.checked_header(LONG_LIST, stim.long_page(2 * j, 9), 0, 4, 0));
        send(6 + j % 2, stim.checked_header(LONG_LIST, stim.long_page(2 * j, 9), 0, 4, 0));
      end
      wait_quiet();
    end
    send_invalidation(stim.inv_command(8'h72, LONG_LIST, stim.long_page(2, 0), 256, 0));
    wait_invalidation(1000);
    for (int j = 0; j < 4; j++) begin
      send(4, stim.checked_header(LONG_LIST, stim.long_page(2 * j, 9), 0, 4, 0));
    end
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_wrap();
    logic [VERDICT_W-1:0] verdict;
    int                   latency;
    start(4, PLAN_EDGE | PLAN_BOUNDS, 1);
    for (int p = 0; p < 8; p++) begin
      // 0xFFFF_FFFF_FFFF_FFFC, 2 DW: runs past the top, against the range 0x100 to 0x1FF
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 1, 0, 1, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_F000, 0, 0, 1, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_F004, 0, 1, 1, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_0010_0000, 2, 0, 0, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_001F_FFFC, 2, 0, 0, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_FFFF_FFFC, 2, 0, 0, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_FFFF_FFF8, 0, 1, 0, 2'b10), verdict, latency);
      probe(p, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b01), verdict, latency);
    end

    // a wrapping request meets only a fence of all pages
    hold_on = 1;
    hold_requester = EDGE_REQUESTER;
    send(0, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_0010_0000, 2, 0, 0, 2'b10));
    wait_verdicts();
    send_invalidation(stim.inv_command(8'h50, EDGE_REQUESTER, 52'd0, 16'h200, 0));
    wait_cycles(12);
    send(1, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b10));
    send(1, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_0010_0000, 2, 0, 0, 2'b10));
    wait_cycles(200);
    release_retires();
    wait_invalidation(300);
    hold_on = 1;
    send(0, stim.mem_header(EDGE_REQUESTER, 64'h0000_0000_0010_0000, 2, 0, 0, 2'b10));
    wait_verdicts();
    send_invalidation(stim.inv_command(8'h51, EDGE_REQUESTER, 52'd0, 0, 0));
    wait_cycles(12);
    send(1, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b10));
    send(1, stim.mem_header(EDGE_REQUESTER, 64'hFFFF_FFFF_FFFF_F000, 4, 0, 1, 2'b10));
    wait_cycles(200);
    release_retires();
    wait_invalidation(300);
    wait_quiet();
    page_bounds();
    latency_probes();
    check_counters();
  endtask

  // Range and fence compares at each 4-bit group of the page, carries into the upper groups and wrap, in
  // every bank of every slice. Each probe sits just inside or just outside a bound, in a set that holds the
  // range.
  task automatic page_bounds();
    logic [15:0] requester;
    for (int b = 0; b < BANKS; b++) begin
      requester = stim.bounds_requester(b);
      for (int s = 0; s < 4; s++) begin
        int port;
        port = 2 * s + b % 2;
        send(port, stim.checked_header(requester, BOUNDS_LIMIT, 0, 4, 0));
        send(port, stim.checked_header(requester, BOUNDS_LIMIT - 52'd63, 0, 4, 0));
        send(port, stim.checked_header(requester, BOUNDS_LIMIT - 52'd48, 0, 4, 0));
        send(port, stim.checked_header(requester, BOUNDS_BASE, 0, 4, 0));
        send(port, stim.checked_header(requester, BOUNDS_BASE + 52'd63, 0, 4, 0));
        send(port, stim.checked_header(requester, BOUNDS_BASE + 52'd48, 0, 4, 0));
        send(port, stim.checked_header(requester, CARRY_LIMIT, 0, 4, 0));
        send(port, stim.checked_header(requester, TOP_PAGE, 0, 4, 0));
      end
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      requester = stim.bounds_requester(b);
      for (int s = 0; s < 4; s++) begin
        int port;
        port = 2 * s + b % 2;
        for (int g = 0; g < PAGE_W / 4; g++) begin
          send(port, stim.checked_header(requester, BOUNDS_LIMIT + stim.group_step(g), 0, 4, 0));
          send(port, stim.checked_header(requester, BOUNDS_LIMIT - stim.group_step(g), 0, 4, g % 2));
          send(port, stim.checked_header(requester, BOUNDS_BASE - stim.group_step(g), 0, 4, 0));
          send(port, stim.checked_header(requester, BOUNDS_BASE + stim.group_step(g), 0, 4, (g + 1) % 2));
        end
        send(port, stim.checked_header(requester, CARRY_LIMIT, 12'hFFC, 2, 1));
        send(port, stim.checked_header(requester, CARRY_LIMIT, 12'hFF8, 2, 1));
        send(port, stim.mem_header(requester, 64'hFFFF_FFFF_FFFF_FFFC, 2, 1, 1, 2'b10));
        send(port, stim.mem_header(requester, 64'hFFFF_FFFF_FFFF_F000, 0, 0, 1, 2'b10));
      end
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      bounds_fence(stim.bounds_requester(b), 8'hB0 + 8'(b), 0);
      bounds_fence(stim.bounds_requester(b), 8'hB8 + 8'(b), 1);
      bounds_fence(stim.bounds_requester(b), 8'hC0 + 8'(b), 2);
    end
  endtask

  // Three fences held up by a direct verdict whose retire waits: 16 pages ending at the compare list's
  // limit, 16 pages from UPPER_FENCE, and all pages. Fenced headers go on one port of each slice. The
  // probes beside a narrow fence go on the other port, after a first pass that caches the middle list in
  // their sets, so that each hits and is decided at its own first lookup.
  task automatic bounds_fence(logic [15:0] requester, logic [7:0] id, int kind);
    logic [PAGE_W-1:0] beside[PAGE_W / 4];
    for (int g = 0; g < PAGE_W / 4; g++) begin
      beside[g] = kind == 0 ? BOUNDS_LIMIT + stim.group_step(g) : UPPER_FENCE - stim.group_step(g);
    end
    if (kind < 2) begin
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < PAGE_W / 4; g++) begin
          send(2 * s + 1, stim.checked_header(requester, beside[g], 0, 4, 0));
        end
      end
      wait_quiet();
    end

    hold_on = 1;
    hold_requester = requester;
    send(0, stim.checked_header(requester, CARRY_LIMIT, 0, 4, 0));
    wait_verdicts();
    case (kind)
      0: send_invalidation(stim.inv_command(id, requester, FENCE_FIRST, 16, 0));
      1: send_invalidation(stim.inv_command(id, requester, UPPER_FENCE, 16, 0));
      default: send_invalidation(stim.inv_command(id, requester, 52'd0, 0, 1));
    endcase
    wait_cycles(12);
    for (int s = 0; s < 4; s++) begin
      case (kind)
        0: begin
          send(2 * s, stim.checked_header(requester, FENCE_FIRST, 0, 4, 0));
          send(2 * s, stim.checked_header(requester, BOUNDS_LIMIT, 0, 4, 1));
          send(2 * s, stim.checked_header(requester, FENCE_FIRST - 52'd1, 12'hFFC, 2, 0));
          send(2 * s, stim.checked_header(requester, BOUNDS_LIMIT, 12'hFFC, 2, 0));
        end
        1: begin
          send(2 * s, stim.checked_header(requester, UPPER_FENCE, 0, 4, 0));
          send(2 * s, stim.checked_header(requester, UPPER_FENCE + 52'd15, 0, 4, 1));
          send(2 * s, stim.checked_header(requester, UPPER_FENCE - 52'd1, 12'hFFC, 2, 0));
          send(2 * s, stim.checked_header(requester, UPPER_FENCE + 52'd15, 12'hFFC, 2, 0));
        end
        default: begin
          for (int g = 0; g < PAGE_W / 4; g++) begin
            send(2 * s, stim.checked_header(requester, stim.group_step(g), 0, 4, 0));
            send(2 * s, stim.checked_header(requester, TOP_PAGE - 52'd8 * stim.group_step(g), 0, 4, 1));
          end
        end
      endcase
      if (kind < 2) begin
        for (int g = 0; g < PAGE_W / 4; g++) begin
          send(2 * s + 1, stim.checked_header(requester, beside[g], 0, 4, g % 2));
        end
      end
    end
    wait_sent();
    wait_cycles(40);
    release_retires();
    wait_invalidation(1000);
    wait_quiet();

    // the scan cleared only the lists that overlap the fence
    for (int s = 0; s < 4; s++) begin
      send(2 * s + 1, stim.checked_header(requester, BOUNDS_LIMIT, 0, 4, 0));
      send(2 * s + 1, stim.checked_header(requester, CARRY_LIMIT, 0, 4, 0));
      send(2 * s + 1, stim.checked_header(requester, TOP_PAGE, 0, 4, 0));
      send(2 * s + 1, stim.checked_header(requester, BOUNDS_LIMIT + 52'd1, 0, 4, 0));
    end
    wait_quiet();
  endtask

  // traffic, register accesses and stray retires across a core reset
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] status_expected;
    int          strays;
    start(4, 0, 1);
    retire_min = 20;
    retire_max = 80;

    // rst_n alone in mid-traffic, at its minimum length, with a register access under way
    random_traffic(60, 4, 20, 1);
    wait_cycles(150);
    keep_tags_at_reset = 1;
    fork
      begin
        reg_read_word(REG_COUNTER_BASE, value);
        reg_write_word(REG_CONTROL, 32'd1);
      end
      begin
        wait_cycles(3);
        core_reset_pulse(core_reset_min_cycles());
      end
      begin
        // headers stay offered through the reset, and an invalidation is offered from within it
        wait_cycles(6);
        send_invalidation(stim.inv_command(8'h5F, stim.hot_requester(1), 52'd0, 0, 0));
      end
    join
    keep_tags_at_reset = 0;
    wait_quiet();
    reg_read_word(REG_CONTROL, value);

    // retires of tags issued before the reset are stray, and change no counter
    strays = 0;
    status_expected = '0;
    for (int p = 0; p < 8; p++) begin
      while (kept_tags[p].size() > 0 && strays < 12) begin
        logic [7:0] tag;
        tag = kept_tags[p].pop_front();
        stray_queue[p].push_back(tag);
        tag_busy[p][tag] = 0;
        status_expected[p] = 1;
        strays++;
      end
      while (kept_tags[p].size() > 0) begin
        tag_busy[p][kept_tags[p].pop_front()] = 0;
      end
    end
    wait_cycles(40);
    reg_read_word(REG_STATUS, value);
    if (value[7:0] != status_expected[7:0]) begin
      model.fail($sformatf("STATUS %h after stray retires, expected %h", value, status_expected));
    end
    reg_write_word(REG_STATUS, 32'h0000_00A5);
    reg_read_word(REG_STATUS, value);
    reg_write_word(REG_STATUS, 32'h0000_00FF);
    set_enable(1);

    // an invalidation completes after the reset
    send(0, stim.checked_header(stim.hot_requester(0), stim.hot_page(0, 1), 0, 4, 0));
    send_invalidation(stim.inv_command(8'h60, stim.hot_requester(0), 52'd0, 0, 0));
    wait_invalidation(800);
    wait_quiet();

    // a reset in each cycle of a register access
    for (int k = 0; k < 44; k++) begin
      fork
        begin
          reg_write_word(REG_CONTROL, 32'd1);
        end
        begin
          @(posedge reg_clk);
          @(posedge reg_clk);
          repeat (k) @(posedge clk);
          core_reset_pulse(core_reset_min_cycles());
        end
      join
      reg_read_word(REG_CONTROL, value);
    end
    set_enable(1);

    // both resets together, each at its minimum length, in mid-traffic
    random_traffic(40, 4, 20, 1);
    wait_cycles(100);
    fork
      core_reset_pulse(core_reset_min_cycles());
      reg_reset_pulse(5);
    join
    wait_quiet();
    set_enable(1);
    random_traffic(20, 4, 20, 1);
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  // register accesses and resets of the register domain while traffic runs
  task automatic test_reg_reset();
    logic [31:0] value;
    start(4, 0, 1);
    retire_min = 1;
    retire_max = 30;
    random_traffic(120, 4, 15, 3);

    // reg_rst_n alone in each reg_clk cycle of an access, then an access in the first cycle after the release
    for (int k = 0; k < 14; k++) begin
      fork
        begin
          logic [31:0] rdata;
          reg_repeat = 0;
          if (k % 2 == 0) begin
            reg_access(1, REG_INDEX_SELECT, 32'(k * 37), rdata);
          end else begin
            reg_access(0, REG_COUNTER_BASE + 16'(4 * (k % 5)), 32'd0, rdata);
          end
          reg_repeat = 1;
        end
        begin
          @(posedge reg_clk);
          repeat (k / 2) @(posedge reg_clk);
          if (k % 2 == 1) begin
            #1.3;
          end
          reg_reset_pulse(5);
        end
      join
      reg_write_word(REG_INDEX_SELECT, 32'(k));
      reg_read_word(REG_INDEX_SELECT, value);
      reg_read_word(REG_CONTROL, value);
      if (value != 32'd1) begin
        model.fail("CONTROL changed by reg_rst_n");
      end
    end

    // both resets at once while traffic runs
    wait_quiet();
    random_traffic(30, 4, 15, 1);
    wait_cycles(40);
    fork
      core_reset_pulse(core_reset_min_cycles());
      reg_reset_pulse(5);
      begin
        logic [31:0] rdata;
        reg_read_word(REG_CONTROL, rdata);
      end
    join
    wait_quiet();
    reg_read_word(REG_CONTROL, value);
    set_enable(1);
    random_traffic(20, 4, 15, 1);
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_backpressure();
    longint earlier[8];
    start(8, 0, 1);
    retire_min = 1;
    retire_max = 50;
    withdraw_percent = 10;
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 40 + 8 * p;
    end
    done_ready_percent = 20;
    random_traffic(120, 8, 12, 1);
    wait_cycles(200);
    send_invalidation(stim.inv_command(8'h40, stim.hot_requester(6), stim.hot_page(6, 0), 8, 0));
    wait_cycles(300);
    send_invalidation(stim.inv_command(8'h41, stim.hot_requester(1), 52'd0, 0, 0));
    wait_quiet(40000);

    // one port's verdicts stop: only that port stops
    withdraw_percent = 0;
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 100;
    end
    ready_hold[2] = 1;
    random_traffic(100, 8, 0, 0);
    for (int p = 0; p < 8; p++) begin
      earlier[p] = accepted_total[p];
    end
    wait_cycles(200);
    if (accepted_total[2] - earlier[2] > 40) begin
      model.fail($sformatf("port 2 took %0d headers with its verdicts stopped", accepted_total[2] - earlier[2]));
    end
    if (accepted_total[3] - earlier[3] < 60) begin
      model.fail($sformatf("port 3 took only %0d headers while port 2 was stopped", accepted_total[3] - earlier[3]));
    end
    ready_hold[2] = 0;
    wait_quiet(40000);
    done_ready_percent = 100;
    latency_probes();
    check_counters();
  endtask

  task automatic test_queue_full();
    bit stalled[8];
    start(8, PLAN_UNLISTED | PLAN_LONG, 1);
    retire_min = 1;
    retire_max = 10;

    // every header misses, on every port
    for (int n = 0; n < 90; n++) begin
      for (int p = 0; p < 8; p++) begin
        case (n % 4)
          0: send(p, stim.checked_header(stim.hot_requester((p + n) % 8), stim.fresh_hot_page((p + n) % 8), 0, 4, 0));
          1: send(p, stim.checked_header(UNLISTED, stim.hot_page(0, n), 0, 4, 0));
          2: send(p, stim.checked_header(LONG_LIST, stim.long_page(8 + n % 8, n), 0, 4, 0));
          default: send(p, stim.checked_header(stim.hot_requester(n % 8), stim.hot_page(n % 8, 12'h800 + n), 0, 4, 0));
        endcase
      end
    end
    for (int p = 0; p < 8; p++) begin
      stalled[p] = 0;
    end
    while (send_queue[0].size() > 20) begin
      @(posedge clk);
      for (int p = 0; p < 8; p++) begin
        stalled[p] |= (hdr_valid[p] && !hdr_ready[p]);
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (!stalled[p]) begin
        model.fail($sformatf("port %0d never stalled under an all-miss load", p));
      end
    end
    wait_quiet(40000);

    // then hits again at full rate
    random_traffic(40, 8, 5, 0);
    wait_quiet();
    latency_probes();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unmapped[8];

    // reset values and unmapped addresses
    for (int a = 0; a < 16'h40; a += 4) begin
      expect_read(16'(a), 32'd0);
    end
    unmapped = '{16'h0040, 16'h00FC, 16'h0114, 16'h011C, 16'h0200, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'd0);
    end

    // every writable bit, and bits that read 0
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFF);
    reg_write_word(REG_CONTROL, 32'h0000_0000);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_INDEX_SELECT, 32'hFFFF_FFFF);
    reg_write_word(REG_INDEX_SELECT, 32'hA5A5_A5A5);
    reg_write_word(REG_INDEX_DATA0, 32'h5A5A_5A5A);
    reg_write_word(REG_INDEX_DATA1, 32'hFFFF_FFFF);
    reg_write_word(REG_INDEX_DATA1, 32'h0000_0055);
    reg_write_word(REG_RANGE_SELECT, 32'hFFFF_FFFF);
    reg_write_word(REG_RANGE_SELECT, 32'h0000_0555);
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1));
    end
    for (int a = 0; a < 16'h40; a += 4) begin
      reg_read_word(16'(a), value);
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 8; k++) begin
        reg_write_word(REG_COUNTER_BASE + 16'(32 * p + 4 * k), 32'hFFFF_FFFF);
        reg_read_word(REG_COUNTER_BASE + 16'(32 * p + 4 * k), value);
      end
    end

    // tables through the data registers, commands 0 and 3 do nothing
    stim.plan_hot(8);
    program_tables();
    for (int t = 0; t < 2; t++) begin
      for (int row = 300; row < 2048; row += 389) begin
        reg_write_word(REG_INDEX_SELECT, {20'd0, 1'(t), 11'(row)});
        reg_write_word(REG_INDEX_DATA0, 32'($urandom()));
        reg_write_word(REG_INDEX_DATA1, 32'($urandom()));
        reg_write_word(REG_INDEX_COMMAND, 32'($urandom()) & 32'hFFFF_FFFC);
        reg_write_word(REG_INDEX_COMMAND, 32'($urandom()) | 32'h3);
        reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
        reg_read_word(REG_INDEX_DATA0, value);
        reg_read_word(REG_INDEX_DATA1, value);
      end
    end
    for (int n = 1000; n < 1006; n++) begin
      reg_write_word(REG_RANGE_SELECT, 32'(n));
      for (int i = 0; i < 4; i++) begin
        reg_write_word(REG_RANGE_DATA0 + 16'(4 * i), 32'($urandom()));
      end
      reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
    end
    for (int n = 1000; n < 1006; n++) begin
      reg_write_word(REG_RANGE_SELECT, 32'(n ^ 1));
      reg_write_word(REG_RANGE_COMMAND, 32'h0000_0003);
      reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
      for (int i = 0; i < 4; i++) begin
        reg_read_word(REG_RANGE_DATA0 + 16'(4 * i), value);
      end
      reg_read_word(REG_RANGE_COMMAND, value);
    end
    host_data_known = 0;
    for (int t = 0; t < 2; t++) begin
      reg_write_word(REG_INDEX_SELECT, {20'd0, 1'(t), index_hash0(stim.hot_requester(1))});
      reg_write_word(REG_INDEX_COMMAND, {30'd0, TABLE_COMMAND_READ});
      reg_read_word(REG_INDEX_DATA0, value);
      reg_read_word(REG_INDEX_DATA1, value);
    end
    for (int n = 16; n < 24; n++) begin
      reg_write_word(REG_RANGE_SELECT, 32'(n));
      reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_READ});
      for (int i = 0; i < 4; i++) begin
        reg_read_word(REG_RANGE_DATA0 + 16'(4 * i), value);
      end
    end

    // headers while the checker is off, then on, with the enable changed under traffic
    random_traffic(20, 8, 10, 2);
    wait_cycles(60);
    set_enable(1);
    wait_cycles(100);
    set_enable(0);
    wait_cycles(50);
    set_enable(1);
    wait_quiet();
    expect_read(REG_CONTROL, 32'd1);

    // counters under traffic, then exact
    retire_min = 1;
    retire_max = 8;
    random_traffic(40, 8, 10, 1);
    for (int n = 0; n < 10; n++) begin
      reg_read_word(REG_COUNTER_BASE + 16'(32 * (n % 8) + 4 * (n % 5)), value);
    end
    wait_quiet();
    check_counters();

    // sticky stray bits, cleared by writing one
    for (int p = 0; p < 8; p += 2) begin
      stray_queue[p].push_back(8'(17 * p + 3));
    end
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_0055);
    reg_write_word(REG_STATUS, 32'h0000_0011);
    expect_read(REG_STATUS, 32'h0000_0044);
    stray_queue[7].push_back(8'd200);
    wait_cycles(30);
    expect_read(REG_STATUS, 32'h0000_00C4);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0000_0000);

    // a stray retire of every tag of every port changes no drain counter, so an invalidation still completes
    for (int t = 0; t < 256; t++) begin
      for (int p = 0; p < 8; p++) begin
        stray_queue[p].push_back(8'(t));
      end
    end
    wait_cycles(280);
    expect_read(REG_STATUS, 32'h0000_00FF);
    reg_write_word(REG_STATUS, 32'h0000_00FF);
    send_invalidation(stim.inv_command(8'hA6, stim.hot_requester(3), 52'd0, 0, 0));
    wait_invalidation(700);

    // the status bit of an invalidation in progress
    hold_everyone = 1;
    send(1, stim.checked_header(stim.hot_requester(5), stim.hot_page(5, 1), 0, 4, 0));
    wait_sent();
    wait_cycles(60);
    send_invalidation(stim.inv_command(8'hA7, stim.hot_requester(5), 52'd0, 0, 0));
    wait_cycles(50);
    expect_read(REG_STATUS, 32'h0000_0100);
    release_retires();
    wait_invalidation(300);
    wait_cycles(4);
    expect_read(REG_STATUS, 32'h0000_0000);

    // a table write while walks run
    random_traffic(20, 8, 30, 0);
    reg_write_word(REG_RANGE_SELECT, 32'd1500);
    reg_write_word(REG_RANGE_COMMAND, {30'd0, TABLE_COMMAND_WRITE});
    wait_quiet();
    check_counters();
    latency_probes();
  endtask

  task automatic test_workload();
    longint start_count[8];
    longint window_start;
    longint checked_before;
    longint walked_before;
    longint sustained_start;
    longint sustained_checked;
    longint sustained_walked;
    int     window;
    real    lowest;
    start(16, PLAN_LONG, 1);
    retire_min = 4;
    retire_max = 32;

    // warm every slice's banks with the working set
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 8; j++) begin
          send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, j), 0, 4, 0));
        end
      end
    end
    wait_quiet();

    // both lanes of every slice offered a header each cycle: 95% of checked headers hit
    for (int n = 0; n < 2600; n++) begin
      for (int p = 0; p < 8; p++) begin
        int i;
        int choice;
        i = $urandom() % 16;
        choice = $urandom() % 1000;
        if (choice < 100) begin
          send(p, stim.other_header(stim.hot_requester(i), stim.hot_page(i, $urandom() % 8)));
        end else if (choice < 127) begin
          send(p, stim.checked_header(stim.hot_requester(i), stim.fresh_hot_page(i), $urandom() % 4096, 1 + $urandom() % 16, $urandom() % 2));
        end else if (choice < 136) begin
          send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, 12'h800 + $urandom() % 256), 0, 4, 0));
        end else if (choice < 145) begin
          send(p, stim.checked_header(LONG_LIST, stim.long_page(8 + $urandom() % 8, $urandom() % 256), 0, 4, 0));
        end else begin
          send(p, stim.checked_header(stim.hot_requester(i), stim.hot_page(i, $urandom() % 8), $urandom() % 4096, 1 + $urandom() % 32,
                                 $urandom() % 2));
        end
      end
    end
    // The sustained phase, which gives the power figures, holds the throughput window with margin
    // on both sides, and every lane offers a header in each of its cycles.
    wait_cycles(100);
    $display("FIGURE sustained_start_ns %0.3f", $realtime);
    sustained_checked = model.checked_seen;
    sustained_walked = model.walked_seen;
    sustained_start = cycle;
    wait_offered(400);
    window = 1500;
    for (int p = 0; p < 8; p++) begin
      start_count[p] = accepted_total[p];
    end
    checked_before = model.checked_seen;
    walked_before = model.walked_seen;
    window_start = cycle;
    wait_offered(window);
    lowest = 2.0;
    for (int s = 0; s < 4; s++) begin
      real rate;
      rate = real'(accepted_total[2 * s] - start_count[2 * s] + accepted_total[2 * s + 1] - start_count[2 * s + 1]) / real'(window);
      $display("slice %0d: %0.3f headers a cycle", s, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    throughput_figure = lowest;
    throughput_measured = 1;
    $display("window: %0d checked verdicts, %0.2f%% walked", model.checked_seen - checked_before,
             100.0 * real'(model.walked_seen - walked_before) / real'(model.checked_seen - checked_before));
    if (lowest < 1.7) begin
      model.fail($sformatf("slice throughput %0.3f headers a cycle, the specification asks at least 1.7", lowest));
    end
    wait_offered(200);
    $display("FIGURE sustained_end_ns %0.3f", $realtime);
    $display("sustained: %0d cycles, %0d checked verdicts, %0.2f%% walked", cycle - sustained_start,
             model.checked_seen - sustained_checked,
             100.0 * real'(model.walked_seen - sustained_walked) / real'(model.checked_seen - sustained_checked));

    // an invalidation under full traffic
    send_invalidation(stim.inv_command(8'h90, stim.hot_requester(7), 52'd0, 0, 0));
    wait_invalidation(2000);
    wait_quiet(40000);
    latency_probes();
    check_counters();
  endtask

  `include "tests/cov_tests.svh"
  `include "tests/a1_tests.svh"
  `include "tests/port_tests.svh"

  // ------------------------------------------------------------------
  // run
  // ------------------------------------------------------------------

  // bench state that every test starts from
  function automatic void clear_bench();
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
    reg_repeat = 1;
    for (int p = 0; p < 8; p++) begin
      hdr_data[p] = '0;
      hdr_tag[p] = '0;
      retire_tag[p] = '0;
      send_queue[p].delete();
      retire_queue[p].delete();
      retire_held[p].delete();
      stray_queue[p].delete();
      kept_tags[p].delete();
      accept_log[p].delete();
      verdict_log[p].delete();
      gap_left[p] = -1;
      offer_tag[p] = '0;
      head_tagged[p] = 0;
      accepted_total[p] = 0;
      accepted_at[p] = 0;
      counted[p] = 0;
      last_counted[p] = 0;
      longest_interval[p] = 0;
      verdicts_total[p] = 0;
      fenced_total[p] = 0;
      verdict_at[p] = 0;
      ready_percent[p] = 100;
      ready_hold[p] = 0;
      ready_pulse_at[p] = -1;
      verdict_offered[p] = 0;
      verdict_first[p] = 0;
      verdict_held[p] = '0;
      last_verdict[p] = '0;
      for (int t = 0; t < 256; t++) begin
        tag_busy[p][t] = 0;
        tag_requester[p][t] = '0;
      end
    end
    host_index_data[0] = '0;
    host_index_data[1] = '0;
    for (int i = 0; i < 4; i++) begin
      host_range_data[i] = '0;
    end
    host_data_known = 0;
    withdraw_percent = 0;
    accept_logging = 0;
    counting = 0;
    log_verdicts = 0;
    watch_on = 0;
    watch_log.delete();
    retire_min = 2;
    retire_max = 16;
    hold_on = 0;
    hold_requester = '0;
    hold_everyone = 0;
    keep_tags_at_reset = 0;
    done_offered = 0;
    done_held_id = '0;
    done_ready_percent = 100;
    done_ready_hold = 0;
    inv_in_progress = 0;
    inv_accepted_at = 0;
    inv_done_at = 0;
    inv_done_taken_at = 0;
    inv_done_count = 0;
    core_reset_at = 0;
    ready_seen_after_reset = '0;
    inv_ready_seen_after_reset = 0;
    ready_check_pending = 0;
    reg_busy = 0;
    reg_request_cycle = 0;
    reg_raised_cycle = 0;
    reg_acked_cycle = 0;
    reg_ack_count = 0;
    reg_edges_in_core_reset = 0;
  endfunction

  // both resets from just after a clk edge, longer than their minimum
  // The resets start high, so their assertion is an edge that the synchronizers see. They are held for
  // 30 clk cycles, or longer where a slow clk needs more to cover 4 reg_clk cycles and 4 clk cycles.
  task automatic reset_design();
    int length;
    length = core_reset_min_cycles() + 4;
    if (length < 30) begin
      length = 30;
    end
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_test(string name);
    case (name)
      "hit_basic":         test_hit_basic();
      "miss_fill":         test_miss_fill();
      "order":             test_order();
      "fence_drain":       test_fence_drain();
      "fence_fill_race":   test_fence_fill_race();
      "wrap":              test_wrap();
      "core_reset":        test_core_reset();
      "reg_reset":         test_reg_reset();
      "backpressure":      test_backpressure();
      "queue_full":        test_queue_full();
      "registers":         test_registers();
      "workload":          test_workload();
      "cov_registers":     test_cov_registers();
      "cov_fence_cancel":  test_cov_fence_cancel();
      "cov_fence_edges":   test_cov_fence_edges();
      "cov_backpressure":  test_cov_backpressure();
      "cov_resets":        test_cov_resets();
      "cov_short_request": test_cov_short_request();
      "cov_scan_load":     test_cov_scan_load();
      "cov_victims":       test_cov_victims();
      "cov_reservations":  test_cov_reservations();
      "cov_fence_groups":  test_cov_fence_groups();
      "cov_fill_wait":     test_cov_fill_wait();
      "cov_first_place":   test_cov_first_place();
      "cov_fill_cancel":   test_cov_fill_cancel();
      "cov_counter_carry": test_cov_counter_carry();
      "cov_lane_reset":    test_cov_lane_reset();
      "cov_fill_entries":  test_cov_fill_entries();
      "cov_fill_idle":     test_cov_fill_idle();
      "cov_stale_entries": test_cov_stale_entries();
      "a1_incast":         test_a1_incast();
      "a1_sticky":         test_a1_sticky();
      "fence_backpressure": test_fence_backpressure();
      "reset_ports":       test_reset_ports();
      "reg_reset_command": test_reg_reset_command();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test=NAME, or names separated by commas, run in turn
  // Every test gets a fresh reference model, stimulus and bench state, and both resets. The tables keep
  // what earlier tests wrote, so each test writes every row that its headers and reads use. The run stops
  // after the first test with an error.
  initial begin
    string list;
    int    first;
    cycle = 0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_in_reset = 0;
    core_released_at = 0;
    reg_in_reset = 0;
    hit_latency_max = 0;
    hit_probes = 0;
    throughput_figure = 0.0;
    throughput_measured = 0;

    if (!$value$plusargs("test=%s", list)) begin
      list = "hit_basic";
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (test_names[n]) begin
      test_name = test_names[n];
      model = new();
      stim = new();
      clear_bench();

      // the directed tests are short, so a hang there ends sooner
      watchdog_cycles = 400000;
      if (test_name.substr(0, 3) == "cov_" || test_name.substr(0, 2) == "a1_") begin
        watchdog_cycles = 60000;
      end
      test_started_at = cycle;
      $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
      reset_design();
      run_test(test_name);
      wait_quiet();
      $display("test %s at stepping %s: %0d checked verdicts, %0d walked, %0d direct, %0d fenced, %0d stray retires, %0d completions, %0d cycles, %0d errors",
               test_name, model.stepping == STEPPING_A1 ? "a1" : "a0", model.checked_seen, model.walked_seen,
               model.direct_seen, model.fenced_seen, model.strays_seen, inv_done_count, cycle - test_started_at, model.errors);
      if (model.errors > 0 || abort_run) begin
        break;
      end
    end
    abort_run = 1;
  end

  always @(posedge clk) begin
    if (abort_run) begin
      finish_run();
    end
  end

endmodule
