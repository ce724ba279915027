// Unit testbench of the slice front end and output side
//
// Each unit runs in its own phase: decode and skid buffer on one lane; both lanes, the crossbar and the
// credit counters against a fixed-latency bank pipeline kept in this bench; the output queue with up to
// BANKS writes a cycle; the tag table and its drain counters. The last line is UNIT PASS or UNIT FAIL.
module p2pc_slice_front_tb;
  import p2pc_pkg::*;

  localparam int PIPE = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // header builder
  function automatic logic [HDR_W-1:0] header(input logic [2:0] format, input logic [4:0] kind,
                                              input logic [1:0] address_type, input logic [9:0] length,
                                              input logic [15:0] requester, input logic [63:0] address);
    logic [HDR_W-1:0] data;
    data = '0;
    data[127:125] = format;
    data[124:120] = kind;
    data[107:106] = address_type;
    data[105:96] = length;
    data[95:80] = requester;
    if (format[0]) begin
      data[63:32] = address[63:32];
      data[31:0] = {address[31:2], 2'b00};
    end else begin
      data[63:32] = {address[31:2], 2'b00};
    end
    return data;
  endfunction

  // expected slot of a header, from whole byte addresses
  function automatic slot_t expected_slot(input logic [HDR_W-1:0] data, input logic [7:0] tag, input logic port);
    slot_t      slot;
    logic [2:0] format;
    logic       memory;
    logic [63:0] address;
    logic [64:0] last;
    int          dwords;
    format = data[127:125];
    memory = (data[124:120] == 5'd0) && (format[2] == 1'b0);
    address = format[0] ? {data[63:32], data[31:2], 2'b00} : {32'd0, data[63:34], 2'b00};
    dwords = (data[105:96] == 10'd0) ? 1024 : int'(data[105:96]);
    last = {1'b0, address} + 65'(4 * dwords - 1);
    slot.valid = 1'b1;
    slot.checked = memory && (data[107:106] == 2'b10);
    slot.port = port;
    slot.tag = tag;
    slot.requester = data[95:80];
    slot.start_page = address[63:12];
    slot.end_page = last[63:12];
    slot.wrap = last[64];
    slot.write = memory && format[1];
    slot.set = set_of(address[63:12], data[95:80]);
    return slot;
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Phase 1: decode and skid buffer of one lane, grants from the bench
  logic             lane_valid = 1'b0;
  logic             lane_ready;
  logic [HDR_W-1:0] lane_data = '0;
  logic [7:0]       lane_tag = '0;
  slot_t            lane_older;
  slot_t            lane_younger;
  logic [BANKS-1:0] lane_older_bank;
  logic [BANKS-1:0] lane_younger_bank;
  logic             lane_older_grant = 1'b0;
  logic             lane_younger_grant = 1'b0;

  p2pc_ingress #(
    .PORT(1'b1)
  ) u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .hdr_valid    (lane_valid),
    .hdr_ready    (lane_ready),
    .hdr_data     (lane_data),
    .hdr_tag      (lane_tag),
    .older        (lane_older),
    .older_bank   (lane_older_bank),
    .younger      (lane_younger),
    .younger_bank (lane_younger_bank),
    .older_grant  (lane_older_grant),
    .younger_grant(lane_younger_grant)
  );

  task automatic decode_case(input string name, input logic [HDR_W-1:0] data, input logic expect_wrap,
                             input logic expect_carry);
    slot_t expect_value;
    logic [BANKS-1:0] expect_bank;
    int wait_cycles;
    expect_value = expected_slot(data, 8'h5A, 1'b1);
    expect_bank = '0;
    expect_bank[bank_of(data[95:80])] = 1'b1;
    lane_data = data;
    lane_tag = 8'h5A;
    lane_valid = 1'b1;
    wait_cycles = 0;
    while (!lane_ready) begin
      step();
    end
    step();
    lane_valid = 1'b0;
    while (!lane_older.valid && wait_cycles < 10) begin
      step();
      wait_cycles++;
    end
    if (lane_older !== expect_value) begin
      fail($sformatf("decode %s: slot %h, expected %h", name, lane_older, expect_value));
    end
    if (lane_older_bank !== expect_bank) begin
      fail($sformatf("decode %s: bank %b, expected %b", name, lane_older_bank, expect_bank));
    end
    if (expect_value.checked && (expect_value.wrap !== expect_wrap)) begin
      fail($sformatf("decode %s: reference wrap %b, case says %b", name, expect_value.wrap, expect_wrap));
    end
    if (expect_value.checked && ((expect_value.end_page != expect_value.start_page) !== expect_carry)) begin
      fail($sformatf("decode %s: reference carry differs from the case", name));
    end
    lane_older_grant = 1'b1;
    step();
    lane_older_grant = 1'b0;
  endtask

  task automatic phase_decode();
    logic [HDR_W-1:0] data;
    decode_case("3DW read", header(3'b000, 5'd0, 2'b10, 10'd4, 16'h1234, 64'h0000_0000_8765_4320), 1'b0, 1'b0);
    decode_case("4DW write", header(3'b011, 5'd0, 2'b10, 10'd8, 16'hBEEF, 64'h0000_0012_3456_7F00), 1'b0, 1'b0);
    decode_case("12-bit carry", header(3'b011, 5'd0, 2'b10, 10'd8, 16'hBEEF, 64'h0000_0012_3456_7FF0), 1'b0, 1'b1);
    decode_case("last DW of a page", header(3'b001, 5'd0, 2'b10, 10'd1, 16'h0001, 64'h0000_0040_0000_0FFC), 1'b0, 1'b0);
    decode_case("Length 0 aligned", header(3'b001, 5'd0, 2'b10, 10'd0, 16'h0002, 64'h0000_0040_0000_1000), 1'b0, 1'b0);
    decode_case("Length 0 offset", header(3'b001, 5'd0, 2'b10, 10'd0, 16'h0003, 64'h0000_0040_0000_1004), 1'b0, 1'b1);
    decode_case("wrap", header(3'b011, 5'd0, 2'b10, 10'd2, 16'h0004, 64'hFFFF_FFFF_FFFF_FFFC), 1'b1, 1'b1);
    decode_case("top page no wrap", header(3'b001, 5'd0, 2'b10, 10'd0, 16'h0005, 64'hFFFF_FFFF_FFFF_F000), 1'b0, 1'b0);
    decode_case("3DW carry", header(3'b010, 5'd0, 2'b10, 10'd0, 16'h0006, 64'h0000_0000_FFFF_FFFC), 1'b0, 1'b1);
    decode_case("untranslated", header(3'b001, 5'd0, 2'b00, 10'd4, 16'h0007, 64'h0000_0001_0000_0000), 1'b0, 1'b0);
    decode_case("completion", header(3'b010, 5'b01010, 2'b10, 10'd4, 16'h0008, 64'h0), 1'b0, 1'b0);
    decode_case("prefix", header(3'b100, 5'd0, 2'b10, 10'd4, 16'h0009, 64'h0), 1'b0, 1'b0);
    decode_case("I/O", header(3'b000, 5'b00010, 2'b10, 10'd1, 16'h000A, 64'h0), 1'b0, 1'b0);
    for (int i = 0; i < 200; i++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      data[124:120] = ($urandom % 4 == 0) ? 5'($urandom) : 5'd0;
      data[127:125] = 3'($urandom % 5);
      data[107:106] = ($urandom % 4 == 0) ? 2'($urandom) : 2'b10;
      if ($urandom % 2 == 1) begin
        data[63:44] = 20'hFFFFF;
      end
      decode_case($sformatf("random %0d", i), data, expected_slot(data, 8'h5A, 1'b1).wrap,
                  expected_slot(data, 8'h5A, 1'b1).end_page != expected_slot(data, 8'h5A, 1'b1).start_page);
    end
  endtask

  // skid buffer: without grants the lane takes four headers, then moves two a cycle once both are granted
  task automatic phase_skid();
    int taken;
    logic [7:0] seen [$];
    taken = 0;
    lane_valid = 1'b1;
    for (int i = 0; i < 12; i++) begin
      lane_tag = 8'(taken);
      lane_data = header(3'b000, 5'd0, 2'b10, 10'd1, 16'(taken * 3 + 1), 64'(taken) << 12);
      @(posedge clk);
      if (lane_valid && lane_ready) begin
        taken++;
      end
      #1;
    end
    lane_valid = 1'b0;
    if (taken != 4) begin
      fail($sformatf("skid: %0d headers taken without grants, expected 4", taken));
    end
    if (lane_ready) begin
      fail("skid: ready high with a full lane");
    end
    if (!(lane_older.valid && lane_younger.valid) || (lane_older.tag != 8'd0) || (lane_younger.tag != 8'd1)) begin
      fail("skid: window does not hold headers 0 and 1");
    end

    // grant both, then the older only
    lane_older_grant = 1'b1;
    lane_younger_grant = 1'b1;
    step();
    if (!(lane_older.valid && lane_younger.valid) || (lane_older.tag != 8'd2) || (lane_younger.tag != 8'd3)) begin
      fail("skid: window did not refill with headers 2 and 3 in one cycle");
    end
    if (!lane_ready) begin
      fail("skid: ready low after the skid buffer emptied");
    end
    lane_younger_grant = 1'b0;
    step();
    if (!lane_older.valid || (lane_older.tag != 8'd3) || lane_younger.valid) begin
      fail("skid: younger did not move up after the older left");
    end
    step();
    lane_older_grant = 1'b0;
    if (lane_older.valid) begin
      fail("skid: lane not empty");
    end

    // younger granted alone keeps the older in place
    lane_valid = 1'b1;
    for (int i = 0; i < 2; i++) begin
      lane_tag = 8'(10 + i);
      lane_data = header(3'b000, 5'd0, 2'b10, 10'd1, 16'(i), 64'h0);
      step();
    end
    lane_valid = 1'b0;
    step(2);
    lane_younger_grant = 1'b1;
    step();
    lane_younger_grant = 1'b0;
    if (!lane_older.valid || (lane_older.tag != 8'd10) || lane_younger.valid) begin
      fail("skid: older lost or moved when the younger was granted");
    end
    lane_older_grant = 1'b1;
    step();
    lane_older_grant = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------
  // Phase 2: both lanes, crossbar and credits against a fixed-latency bank pipeline
  logic [1:0]               hdr_valid = '0;
  logic [1:0]               hdr_ready;
  logic [1:0][HDR_W-1:0]    hdr_data = '0;
  logic [1:0][7:0]          hdr_tag = '0;
  slot_t [1:0]              older;
  slot_t [1:0]              younger;
  logic [1:0][BANKS-1:0]    older_bank;
  logic [1:0][BANKS-1:0]    younger_bank;
  logic [1:0]               older_grant;
  logic [1:0]               younger_grant;
  logic [1:0][3:0]          output_credit;
  logic [3:0]               reservation;
  logic [BANKS-1:0]         bank_hold = '0;
  slot_t [BANKS-1:0]        slot;
  slot_t [PIPE-1:0][BANKS-1:0] pipe;
  result_t [BANKS-1:0]      result;
  logic [BANKS-1:0]         mq_return;
  logic [1:0]               verdict_valid;
  logic [1:0]               verdict_ready = '1;
  verdict_t [1:0]           verdict;
  logic [1:0]               verdict_epoch;
  logic [1:0]               verdict_taken;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    p2pc_ingress #(
      .PORT(1'(p))
    ) u_ingress (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .hdr_valid    (hdr_valid[p]),
      .hdr_ready    (hdr_ready[p]),
      .hdr_data     (hdr_data[p]),
      .hdr_tag      (hdr_tag[p]),
      .older        (older[p]),
      .older_bank   (older_bank[p]),
      .younger      (younger[p]),
      .younger_bank (younger_bank[p]),
      .older_grant  (older_grant[p]),
      .younger_grant(younger_grant[p])
    );

    assign verdict_taken[p] = verdict_valid[p] && verdict_ready[p];

    p2pc_credit_counter #(
      .LIMIT   (OUTQ_DEPTH),
      .TAKE_MAX(2),
      .GIVE_MAX(1)
    ) u_output_credit (
      .clk     (clk),
      .rst     (rst),
      .take    ({older_grant[p], younger_grant[p]}),
      .give    (verdict_taken[p]),
      .at_least(output_credit[p])
    );

    p2pc_output_queue #(
      .PORT(1'(p))
    ) u_output_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .result       (result),
      .verdict_valid(verdict_valid[p]),
      .verdict_ready(verdict_ready[p]),
      .verdict      (verdict[p]),
      .verdict_epoch(verdict_epoch[p])
    );
  end

  p2pc_credit_counter #(
    .LIMIT     (MQ_ENTRIES),
    .TAKE_MAX  (4),
    .GIVE_MAX  (BANKS),
    .EARLY_GIVE(1'b1)
  ) u_reservation (
    .clk     (clk),
    .rst     (rst),
    .take    ({older_grant, younger_grant}),
    .give    (mq_return),
    .at_least(reservation)
  );

  p2pc_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .older        (older),
    .older_bank   (older_bank),
    .younger      (younger),
    .younger_bank (younger_bank),
    .older_grant  (older_grant),
    .younger_grant(younger_grant),
    .output_credit(output_credit),
    .reservation  (reservation),
    .bank_hold    (bank_hold),
    .slot         (slot)
  );

  // bank pipeline: every slot becomes a direct verdict and returns its reservation, late if asked
  logic [31:0][BANKS-1:0] return_line;
  int                     return_delay = 0;
  int                     reserved_count = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe <= '0;
      result <= '0;
      mq_return <= '0;
      return_line <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        return_line[0][b] <= pipe[PIPE-1][b].valid;
      end
      for (int d = 1; d < 32; d++) begin
        return_line[d] <= return_line[d-1];
      end
      pipe[0] <= slot;
      for (int s = 1; s < PIPE; s++) begin
        pipe[s] <= pipe[s-1];
      end
      for (int b = 0; b < BANKS; b++) begin
        result[b].valid <= pipe[PIPE-1][b].valid;
        result[b].port <= pipe[PIPE-1][b].port;
        result[b].epoch <= 1'b0;
        result[b].verdict.tag <= pipe[PIPE-1][b].tag;
        result[b].verdict.requester_low <= pipe[PIPE-1][b].requester[7:0];
        result[b].verdict.write <= pipe[PIPE-1][b].write;
        result[b].verdict.walked <= 1'b0;
        result[b].verdict.peer <= pipe[PIPE-1][b].requester[10:8];
        result[b].verdict.decision <= pipe[PIPE-1][b].checked ? DEC_DIRECT : DEC_BYPASS;
        mq_return[b] <= (return_delay == 0) ? pipe[PIPE-1][b].valid : return_line[return_delay-1][b];
      end
    end
  end

  // rules checked every cycle: reservations, lookahead, arbiter priority, hold
  always @(posedge clk) begin
    if (!rst) begin
      reserved_count = reserved_count + older_grant[0] + older_grant[1] + younger_grant[0] + younger_grant[1];
      reserved_count = reserved_count - $countones(mq_return);
      if (reserved_count > MQ_ENTRIES) begin
        fail($sformatf("%0d reservations taken", reserved_count));
      end
      for (int l = 0; l < 2; l++) begin
        if (younger_grant[l] && (younger_bank[l] == older_bank[l])) begin
          fail($sformatf("lane %0d: younger granted to the older's bank", l));
        end
        if (younger_grant[l] && !younger[l].valid) begin
          fail($sformatf("lane %0d: grant without a header", l));
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_hold[b] && (u_crossbar.grant[b] != 2'b00)) begin
          fail($sformatf("bank %0d granted while held", b));
        end
        if (!bank_hold[b] && (u_crossbar.request[b] == 2'b11) && (u_crossbar.grant[b] != 2'b01)) begin
          fail($sformatf("bank %0d: lane 0 did not win over lane 1", b));
        end
        if (!bank_hold[b] && (u_crossbar.request[b] != 2'b00) && (u_crossbar.grant[b] == 2'b00)) begin
          fail($sformatf("bank %0d: request without grant", b));
        end
        if (slot[b].valid && (bank_of(slot[b].requester) != BANK_W'(b))) begin
          fail($sformatf("bank %0d: slot of another bank", b));
        end
      end
    end
  end

  // scoreboard: per port, verdicts in order for each requester, every header answered once
  typedef struct {
    logic [7:0]  tag;
    logic [15:0] requester;
    int          accepted;
  } sent_t;

  sent_t sent [2][$];
  int    accepted_count [2];
  int    answered_count [2];
  int    longest_latency;
  int    measured;
  logic  measuring = 1'b0;
  logic  drive = 1'b0;
  int    hold_percent = 0;
  int    ready_percent = 100;
  int    requester_spread = 65536;
  logic [7:0] next_tag [2] = '{8'd0, 8'd0};

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        if (hdr_valid[p] && hdr_ready[p]) begin
          sent[p].push_back('{hdr_tag[p], hdr_data[p][95:80], cycle});
          accepted_count[p]++;
          if (measuring) begin
            measured++;
          end
        end
        if (verdict_valid[p] && verdict_ready[p]) begin
          int found;
          found = -1;
          for (int i = 0; i < sent[p].size(); i++) begin
            if ((found < 0) && (sent[p][i].tag == verdict[p].tag)) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("port %0d: verdict for tag %0d not sent", p, verdict[p].tag));
          end else begin
            for (int i = 0; i < found; i++) begin
              if (sent[p][i].requester == sent[p][found].requester) begin
                fail($sformatf("port %0d: tag %0d passed tag %0d of its requester", p, verdict[p].tag,
                               sent[p][i].tag));
              end
            end
            if (verdict[p].requester_low != sent[p][found].requester[7:0]) begin
              fail($sformatf("port %0d: verdict of tag %0d has another requester", p, verdict[p].tag));
            end
            if (cycle - sent[p][found].accepted > longest_latency) begin
              longest_latency = cycle - sent[p][found].accepted;
            end
            sent[p].delete(found);
          end
          answered_count[p]++;
        end
      end
    end
  end

  // driver: a header on each lane whenever it is free, tags in rotation
  always @(posedge clk) begin
    #2;
    for (int p = 0; p < 2; p++) begin
      if (!hdr_valid[p] || hdr_ready[p]) begin
        hdr_valid[p] = drive;
        hdr_tag[p] = next_tag[p];
        hdr_data[p] = header(3'b000, 5'd0, 2'(($urandom % 8 == 0) ? 2'b00 : 2'b10), 10'd16,
                             16'($urandom % requester_spread), 64'($urandom) << 12);
      end
      verdict_ready[p] = ($urandom % 100) < ready_percent;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_hold[b] = ($urandom % 100) < hold_percent;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (hdr_valid[p] && hdr_ready[p]) begin
        next_tag[p] <= next_tag[p] + 8'd1;
      end
    end
  end

  task automatic phase_front(input string name, input int cycles, input int hold, input int ready,
                             input int spread, input int delay = 0);
    return_delay = delay;
    hold_percent = hold;
    ready_percent = ready;
    requester_spread = spread;
    drive = 1'b1;
    step(cycles);
    drive = 1'b0;
    hold_percent = 0;
    ready_percent = 100;
    step(60);
    return_delay = 0;
    for (int p = 0; p < 2; p++) begin
      if (sent[p].size() != 0) begin
        fail($sformatf("%s: port %0d has %0d headers without a verdict", name, p, sent[p].size()));
      end
    end
    if (u_reservation.count != 4'(MQ_ENTRIES)) begin
      fail($sformatf("%s: %0d reservations free after drain", name, u_reservation.count));
    end
    if ((g_lane[0].u_output_credit.count != 5'(OUTQ_DEPTH)) || (g_lane[1].u_output_credit.count != 5'(OUTQ_DEPTH))) begin
      fail($sformatf("%s: output credits %0d and %0d after drain", name, g_lane[0].u_output_credit.count,
                     g_lane[1].u_output_credit.count));
    end
    $display("%s: %0d and %0d headers answered", name, answered_count[0], answered_count[1]);
  endtask

  task automatic phase_throughput();
    int start;
    drive = 1'b1;
    step(200);
    measured = 0;
    start = cycle;
    measuring = 1'b1;
    step(4000);
    measuring = 1'b0;
    $display("front throughput, no holds: %0.3f headers a cycle over %0d cycles", real'(measured) / (cycle - start),
             cycle - start);
    if (real'(measured) / (cycle - start) < 1.9) begin
      fail("front throughput below 1.9 without bank holds");
    end
    drive = 1'b0;
    step(60);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // Phase 3: output queue alone, up to BANKS writes a cycle with backpressure
  result_t [BANKS-1:0] queue_result = '0;
  logic                queue_valid;
  logic                queue_ready = 1'b0;
  verdict_t            queue_verdict;
  logic                queue_epoch;

  p2pc_output_queue #(
    .PORT(1'b0)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .result       (queue_result),
    .verdict_valid(queue_valid),
    .verdict_ready(queue_ready),
    .verdict      (queue_verdict),
    .verdict_epoch(queue_epoch)
  );

  task automatic phase_queue();
    logic [8:0] expected [$];
    int         in_flight;
    int         written;
    int         read;
    int         most;
    logic [8:0] value;
    in_flight = 0;
    written = 0;
    read = 0;
    most = 0;
    for (int c = 0; c < 3000; c++) begin
      // drive this cycle's writes within the credit limit
      queue_result = '0;
      for (int b = 0; b < BANKS; b++) begin
        if ((c < 2800) && ($urandom % 3 != 0)) begin
          queue_result[b].valid = 1'b1;
          queue_result[b].port = 1'($urandom % 4 == 0);
          queue_result[b].epoch = 1'($urandom);
          queue_result[b].verdict = verdict_t'($urandom);
          if (!queue_result[b].port) begin
            if (in_flight < OUTQ_DEPTH) begin
              expected.push_back({queue_result[b].epoch, queue_result[b].verdict.tag});
              in_flight++;
              written++;
            end else begin
              queue_result[b].valid = 1'b0;
            end
          end
        end
      end
      if (in_flight > most) begin
        most = in_flight;
      end
      queue_ready = (c > 2800) || ($urandom % 100 < ((c / 500) % 2 == 0 ? 30 : 90));
      @(posedge clk);
      if (queue_valid && queue_ready) begin
        value = expected.pop_front();
        if ({queue_epoch, queue_verdict.tag} != value) begin
          fail($sformatf("queue: read %h, expected %h", {queue_epoch, queue_verdict.tag}, value));
        end
        in_flight--;
        read++;
      end
      #1;
    end
    queue_result = '0;
    if ((read != written) || (expected.size() != 0)) begin
      fail($sformatf("queue: %0d written, %0d read", written, read));
    end
    if (most != OUTQ_DEPTH) begin
      fail("queue: never filled");
    end
    $display("queue: %0d verdicts through, up to %0d held", read, most);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // Phase 4: tag table and drain counters
  result_t [BANKS-1:0] tag_result = '0;
  logic                issue_valid = 1'b0;
  logic [7:0]          issue_tag = '0;
  logic                issue_epoch = 1'b0;
  logic                retire_valid = 1'b0;
  logic [7:0]          retire_tag = '0;
  logic [1:0]          drained;
  logic                stray;
  int                  strays = 0;

  p2pc_tag_table #(
    .PORT(1'b1)
  ) u_tags (
    .clk         (clk),
    .rst         (rst),
    .result      (tag_result),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .issue_epoch (issue_epoch),
    .retire_valid(retire_valid),
    .retire_tag  (retire_tag),
    .drained     (drained),
    .stray       (stray)
  );

  always @(posedge clk) begin
    if (stray) begin
      strays++;
    end
  end

  task automatic form(input int count, input logic epoch, input decision_t decision, input logic port);
    tag_result = '0;
    for (int b = 0; b < count; b++) begin
      tag_result[b].valid = 1'b1;
      tag_result[b].port = port;
      tag_result[b].epoch = epoch;
      tag_result[b].verdict.decision = decision;
    end
    step();
    tag_result = '0;
  endtask

  task automatic issue(input logic [7:0] tag, input logic epoch);
    issue_valid = 1'b1;
    issue_tag = tag;
    issue_epoch = epoch;
    step();
    issue_valid = 1'b0;
  endtask

  task automatic retire(input logic [7:0] tag);
    retire_valid = 1'b1;
    retire_tag = tag;
    step();
    retire_valid = 1'b0;
  endtask

  task automatic expect_tags(input string name, input logic [1:0] drained_expected, input int strays_expected);
    step(3);
    if (drained !== drained_expected) begin
      fail($sformatf("tags %s: drained %b, expected %b", name, drained, drained_expected));
    end
    if (strays != strays_expected) begin
      fail($sformatf("tags %s: %0d stray retires, expected %0d", name, strays, strays_expected));
    end
  endtask

  task automatic phase_tags();
    expect_tags("after reset", 2'b11, 0);
    form(BANKS, 1'b0, DEC_DIRECT, 1'b0);
    form(BANKS, 1'b0, DEC_NO_RANGE, 1'b1);
    form(BANKS, 1'b0, DEC_BYPASS, 1'b1);
    expect_tags("other port and other decisions", 2'b11, 0);
    form(3, 1'b0, DEC_DIRECT, 1'b1);
    expect_tags("three formed", 2'b10, 0);
    retire(8'd5);
    expect_tags("retire before issue", 2'b10, 1);
    issue(8'd5, 1'b0);
    issue(8'd6, 1'b0);
    issue(8'd7, 1'b0);
    retire(8'd6);
    expect_tags("one retired", 2'b10, 1);
    retire(8'd6);
    expect_tags("retired twice", 2'b10, 2);
    form(1, 1'b1, DEC_DIRECT, 1'b1);
    issue(8'd200, 1'b1);
    expect_tags("new epoch", 2'b00, 2);
    retire(8'd5);
    retire(8'd7);
    expect_tags("old epoch drained", 2'b01, 2);
    retire(8'd200);
    expect_tags("both drained", 2'b11, 2);

    // a retire in the same cycle as an issue of another tag, and back-to-back retires
    form(2, 1'b1, DEC_DIRECT, 1'b1);
    issue(8'd1, 1'b1);
    issue_valid = 1'b1;
    issue_tag = 8'd2;
    issue_epoch = 1'b1;
    retire_valid = 1'b1;
    retire_tag = 8'd1;
    step();
    issue_valid = 1'b0;
    retire_tag = 8'd2;
    step();
    retire_valid = 1'b0;
    expect_tags("retire beside issue", 2'b11, 2);

    // count to 300 outstanding and back over the 9-bit counter
    for (int i = 0; i < 75; i++) begin
      form(4, 1'b0, DEC_DIRECT, 1'b1);
    end
    for (int t = 0; t < 256; t++) begin
      issue(8'(t), 1'b0);
    end
    for (int t = 0; t < 256; t++) begin
      retire(8'(t));
    end
    expect_tags("256 retired of 300", 2'b10, 2);
    if (u_tags.drain[0] != 9'd44) begin
      fail($sformatf("tags: count %0d, expected 44", u_tags.drain[0]));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------
  initial begin
    step(4);
    rst = 1'b0;
    step(2);
    if (lane_ready !== 1'b1) begin
      fail("ready low after reset");
    end
    phase_decode();
    phase_skid();
    phase_front("front, free banks", 2000, 0, 100, 65536);
    phase_front("front, held banks and backpressure", 3000, 20, 60, 65536);
    phase_front("front, four requesters", 2000, 10, 90, 4);
    phase_front("front, slow verdicts", 2000, 5, 10, 65536);
    phase_front("front, late reservation returns", 2000, 5, 100, 65536, 20);
    $display("front: longest latency %0d cycles from accept to verdict handshake", longest_latency);
    phase_throughput();
    phase_queue();
    phase_tags();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
