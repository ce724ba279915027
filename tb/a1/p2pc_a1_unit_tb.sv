// Unit testbench of stepping A1: the rule of one lane arbiter, and STATUS[9] when a fenced event meets a clear.
// The collision run forces the top's fenced event strobes and watches the register port's access strobe.
`timescale 1ns/1ps

module p2pc_a1_unit_tb;
  import p2pc_pkg::*;
  import p2pc_ref_model_pkg::*;

  // clocks
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    #0.25;
    forever begin
      #0.3545;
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

  stepping_t stepping;
  string     test_name;
  int        errors;
  int        checks;

  longint cycle;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR clk edge %0d: %s", cycle, text);
    end
  endfunction

  // arbiter alone
  logic       arbiter_rst;
  logic [1:0] request;
  logic       hold;
  logic [1:0] grant;

  p2pc_lane_arbiter u_arbiter (
    .clk    (clk),
    .rst    (arbiter_rst),
    .request(request),
    .hold   (hold),
    .grant  (grant)
  );

  // the top, with its traffic ports idle and every verdict ready
  logic [7:0]           hdr_ready;
  logic [7:0]           verdict_valid;
  logic [VERDICT_W-1:0] verdict_data[8];
  logic                 inv_ready;
  logic                 inv_done_valid;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .hdr0_valid      (1'b0),
    .hdr0_ready      (hdr_ready[0]),
    .hdr0_data       ('0),
    .hdr0_tag        ('0),
    .retire0_valid   (1'b0),
    .retire0_tag     ('0),
    .verdict0_valid  (verdict_valid[0]),
    .verdict0_ready  (1'b1),
    .verdict0_data   (verdict_data[0]),
    .hdr1_valid      (1'b0),
    .hdr1_ready      (hdr_ready[1]),
    .hdr1_data       ('0),
    .hdr1_tag        ('0),
    .retire1_valid   (1'b0),
    .retire1_tag     ('0),
    .verdict1_valid  (verdict_valid[1]),
    .verdict1_ready  (1'b1),
    .verdict1_data   (verdict_data[1]),
    .hdr2_valid      (1'b0),
    .hdr2_ready      (hdr_ready[2]),
    .hdr2_data       ('0),
    .hdr2_tag        ('0),
    .retire2_valid   (1'b0),
    .retire2_tag     ('0),
    .verdict2_valid  (verdict_valid[2]),
    .verdict2_ready  (1'b1),
    .verdict2_data   (verdict_data[2]),
    .hdr3_valid      (1'b0),
    .hdr3_ready      (hdr_ready[3]),
    .hdr3_data       ('0),
    .hdr3_tag        ('0),
    .retire3_valid   (1'b0),
    .retire3_tag     ('0),
    .verdict3_valid  (verdict_valid[3]),
    .verdict3_ready  (1'b1),
    .verdict3_data   (verdict_data[3]),
    .hdr4_valid      (1'b0),
    .hdr4_ready      (hdr_ready[4]),
    .hdr4_data       ('0),
    .hdr4_tag        ('0),
    .retire4_valid   (1'b0),
    .retire4_tag     ('0),
    .verdict4_valid  (verdict_valid[4]),
    .verdict4_ready  (1'b1),
    .verdict4_data   (verdict_data[4]),
    .hdr5_valid      (1'b0),
    .hdr5_ready      (hdr_ready[5]),
    .hdr5_data       ('0),
    .hdr5_tag        ('0),
    .retire5_valid   (1'b0),
    .retire5_tag     ('0),
    .verdict5_valid  (verdict_valid[5]),
    .verdict5_ready  (1'b1),
    .verdict5_data   (verdict_data[5]),
    .hdr6_valid      (1'b0),
    .hdr6_ready      (hdr_ready[6]),
    .hdr6_data       ('0),
    .hdr6_tag        ('0),
    .retire6_valid   (1'b0),
    .retire6_tag     ('0),
    .verdict6_valid  (verdict_valid[6]),
    .verdict6_ready  (1'b1),
    .verdict6_data   (verdict_data[6]),
    .hdr7_valid      (1'b0),
    .hdr7_ready      (hdr_ready[7]),
    .hdr7_data       ('0),
    .hdr7_tag        ('0),
    .retire7_valid   (1'b0),
    .retire7_tag     ('0),
    .verdict7_valid  (verdict_valid[7]),
    .verdict7_ready  (1'b1),
    .verdict7_data   (verdict_data[7]),
    .inv_valid       (1'b0),
    .inv_ready       (inv_ready),
    .inv_data        ('0),
    .inv_done_valid  (inv_done_valid),
    .inv_done_ready  (1'b1),
    .inv_done_id     (inv_done_id),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // ------------------------------------------------------------------
  // arbiter
  // ------------------------------------------------------------------

  // Random requests and holds, mostly with both lanes asking, and a reset now and then. Inputs change just
  // after an edge and the grant is compared in mid-cycle.
  task automatic test_arbiter();
    bit         turn;
    bit         next_turn;
    logic [1:0] expected;
    int         contested;
    int         held_contested;
    int         lane1_wins;
    contested = 0;
    held_contested = 0;
    lane1_wins = 0;
    arbiter_rst = 1'b1;
    request = 2'b00;
    hold = 1'b0;
    repeat (3) @(posedge clk);
    turn = 0;
    for (int n = 0; n < 20000; n++) begin
      int choice;
      #0.1;
      arbiter_rst = (n % 1009) == 700;
      choice = $urandom() % 100;
      request = choice < 60 ? 2'b11 : 2'($urandom());
      hold = ($urandom() % 8) == 0;
      #0.15;
      expected = lane_grant(stepping, turn, request, hold, next_turn);
      if (!arbiter_rst) begin
        checks++;
        if (grant !== expected) begin
          fail($sformatf("step %0d: request %b hold %0d with lane %0d first: grant %b, expected %b", n, request, hold,
                         turn, grant, expected));
        end
        contested += request == 2'b11 && !hold;
        held_contested += request == 2'b11 && hold;
        lane1_wins += request == 2'b11 && !hold && grant == 2'b10;
      end
      @(posedge clk);
      turn = arbiter_rst ? 1'b0 : next_turn;
    end
    $display("arbiter: %0d cycles checked, %0d contested (lane 1 won %0d), %0d contested and held", checks, contested,
             lane1_wins, held_contested);
  endtask

  // ------------------------------------------------------------------
  // STATUS[9] against a clear
  // ------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) begin
      fail($sformatf("register access to %h not acknowledged", address));
    end
    rdata = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic expect_status(logic [31:0] expected, string text);
    logic [31:0] value;
    reg_access(0, REG_STATUS, 32'd0, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", text, value, expected));
    end
  endtask

  // one fenced strobe of port, up to the next edge, on the nets that feed the counters
  // The strobe is forced back to 0 before its release, because Verilator keeps a released value until the
  // driver changes, and the idle transport stages drive 0.
  task automatic strobe(int port);
    events_t [PORTS-1:0] value;
    value = '0;
    value[port].fenced = 1'b1;
    force dut.events = value;
    @(posedge clk);
    #0.1;
    force dut.events = '0;
    release dut.events;
  endtask

  // A write of wdata to STATUS with a fenced strobe in the cycle that is offset cycles from the write's
  // strobe at the register block (none for offset 9). The register port's confirm count says one cycle
  // ahead when the strobe comes.
  task automatic write_with_strobe(logic [31:0] wdata, int offset, int port);
    logic [31:0] unused;
    bit          seen;
    fork
      reg_access(1, REG_STATUS, wdata, unused);
      begin
        int waited;
        waited = 0;
        seen = 0;
        while (!(dut.u_reg_port.core_state == 2'd1 && dut.u_reg_port.confirm_count == 2'd3 && dut.u_reg_port.request_seen)
               && waited < 200) begin
          @(posedge clk);
          #0.1;
          waited++;
        end
        if (offset == 0 || offset == 1) begin
          @(posedge clk);
          #0.1;
          seen = dut.u_reg_block.access_valid && dut.u_reg_block.access_write;
          if (offset == 1) begin
            @(posedge clk);
            #0.1;
          end
        end
        if (offset <= 1) begin
          strobe(port);
        end
        if (offset == 0 && !seen) begin
          fail("testbench: the write strobe did not come in the cycle that the register port announced");
        end
      end
    join
    repeat (8) @(posedge clk);
  endtask

  task automatic test_collision();
    logic [31:0] set_bit;
    logic [31:0] unused;
    set_bit = stepping == STEPPING_A1 ? 32'h0000_0200 : 32'h0000_0000;
    repeat (20) @(posedge clk);
    expect_status(32'd0, "after reset");

    for (int port = 0; port < 8; port++) begin
      // set by one strobe, kept by writes with bit 9 at 0, cleared by a write of one
      strobe(port);
      repeat (8) @(posedge clk);
      expect_status(set_bit, $sformatf("strobe of port %0d", port));
      write_with_strobe(32'h0000_0000, 9, port);
      write_with_strobe(32'hFFFF_FDFF, 9, port);
      expect_status(set_bit, "writes with bit 9 at 0");
      write_with_strobe(32'h0000_0200, 9, port);
      expect_status(32'd0, "write of one");

      // From either state, a strobe in the cycle before the clear is cleared and one in its cycle or after is kept.
      for (int start_set = 0; start_set < 2; start_set++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          if (start_set) begin
            strobe(port);
            repeat (8) @(posedge clk);
          end
          write_with_strobe(32'h0000_0200, offset, port);
          expect_status(offset >= 0 ? set_bit : 32'd0, $sformatf("port %0d, %s, strobe %0d cycles from the clear",
                                                                port, start_set ? "set" : "clear", offset));
          reg_access(1, REG_STATUS, 32'h0000_0200, unused);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // run
  // ------------------------------------------------------------------

  initial begin
    string stepping_text;
    errors = 0;
    checks = 0;
    stepping = STEPPING_A1;
    if ($value$plusargs("stepping=%s", stepping_text) && stepping_text == "a0") begin
      stepping = STEPPING_A0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "a1_arbiter";
    end
    arbiter_rst = 1'b1;
    request = 2'b00;
    hold = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "a1_arbiter":   test_arbiter();
      "a1_collision": test_collision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0 && checks > 0) begin
      $display("%s PASS: test %s, %0d checks", stepping == STEPPING_A1 ? "A1" : "A0", test_name, checks);
      $finish;
    end else begin
      $display("%s FAIL: test %s, %0d errors in %0d checks", stepping == STEPPING_A1 ? "A1" : "A0", test_name, errors,
               checks);
      $fatal(1, "test %s failed", test_name);
    end
  end

  initial begin
    #2ms;
    $display("A1 FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
