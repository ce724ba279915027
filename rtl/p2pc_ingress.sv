// Ingress lane of one port
//
// Headers land in a two-entry skid buffer, so hdr_ready can come from a flop and still cover the header
// that arrives in the cycle it falls. Both skid entries are decoded in I1 and move, oldest first, into a
// two-entry window of decoded headers. The window is what the lane offers at I2: its older entry to any bank,
// its younger one only to another bank (younger.valid is low otherwise), so a header never passes an older
// one of its own bank and requester.
module p2pc_ingress
  import p2pc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [HDR_W-1:0] hdr_data,
  input  logic [TAG_W-1:0] hdr_tag,

  output slot_t            older,
  output logic [BANKS-1:0] older_bank,
  output slot_t            younger,
  output logic [BANKS-1:0] younger_bank,
  input  logic             older_grant,
  input  logic             younger_grant
);

  // decoded header with its bank, as held in the window
  typedef struct packed {
    slot_t            slot;
    logic [BANKS-1:0] bank;
  } decoded_t;

  // Carry of offset + Length - 1 out of the 10-bit DW offset, with Length 0 standing for 1024 DW. For
  // Length 1 to 1023 the carry is set when offset + Length + 1023 reaches 2048. One row of adders with the
  // constant turns the three operands into two and a prefix tree forms the carry, because a ripple chain
  // here does not fit in I1.
  function automatic logic page_carry(input logic [9:0] offset, input logic [9:0] length);
    logic [10:0] generate_bits;
    logic [10:0] propagate_bits;
    logic [10:0] sum_bits;
    logic [10:0] carry_bits;
    sum_bits = {1'b0, ~(offset ^ length)};
    carry_bits = {offset | length, 1'b0};
    generate_bits = sum_bits & carry_bits;
    propagate_bits = sum_bits | carry_bits;
    for (int span = 1; span < 11; span = span * 2) begin
      for (int i = 10; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    if (length == 10'd0) begin
      return offset != 10'd0;
    end
    return generate_bits[10];
  endfunction

  // the header fields that the check does not use are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic decoded_t decode(input logic [HDR_W-1:0] data, input logic [TAG_W-1:0] tag);
    decoded_t          result;
    logic [2:0]        format;
    logic [4:0]        kind;
    logic [1:0]        address_type;
    logic [9:0]        length;
    logic [RID_W-1:0]  requester;
    logic              memory;
    logic [PAGE_W-1:0] page_3dw;
    logic [PAGE_W-1:0] page_4dw;
    logic              carry_3dw;
    logic              carry_4dw;
    logic [PAGE_W-1:0] start_page;
    logic              carry;
    logic [PAGE_W:0]   end_sum;

    format = data[HDR_DW0+29 +: 3];
    kind = data[HDR_DW0+24 +: 5];
    address_type = data[HDR_DW0+10 +: 2];
    length = data[HDR_DW0 +: 10];
    requester = data[HDR_DW1+16 +: RID_W];
    memory = (kind == 5'b00000) && !format[2];

    // both address forms in parallel, chosen by Fmt[0] at the end
    page_3dw = {32'd0, data[HDR_DW2+12 +: 20]};
    page_4dw = {data[HDR_DW2 +: 32], data[HDR_DW3+12 +: 20]};
    carry_3dw = page_carry(data[HDR_DW2+2 +: 10], length);
    carry_4dw = page_carry(data[HDR_DW3+2 +: 10], length);
    start_page = format[0] ? page_4dw : page_3dw;
    carry = format[0] ? carry_4dw : carry_3dw;
    end_sum = {1'b0, start_page} + {{PAGE_W{1'b0}}, carry};

    result.slot.valid = 1'b1;
    result.slot.checked = memory && (address_type == 2'b10);
    result.slot.port = PORT;
    result.slot.tag = tag;
    result.slot.requester = requester;
    result.slot.start_page = start_page;
    result.slot.end_page = end_sum[PAGE_W-1:0];
    result.slot.wrap = end_sum[PAGE_W];
    result.slot.write = memory && format[1];
    result.slot.set = set_of(start_page, requester);
    result.bank = '0;
    result.bank[bank_of(requester)] = 1'b1;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // skid buffer, a two-entry circular queue
  logic [1:0]             skid_count;
  logic                   skid_read;
  logic                   skid_write;
  logic [1:0][HDR_W-1:0]  skid_data;
  logic [1:0][TAG_W-1:0]  skid_tag;
  logic                   ready_q;
  logic [1:0]             skid_pop;
  logic [1:0]             skid_count_next;
  logic                   accept;

  // window, entry 0 is the older
  logic [1:0]             window_valid;
  decoded_t [1:0]         window;
  decoded_t               head_decoded;
  decoded_t               second_decoded;
  logic                   keep_older;
  logic                   keep_younger;
  logic [1:0]             room;
  logic [1:0]             window_valid_next;
  decoded_t [1:0]         window_next;
  logic [1:0]             window_load;

  assign accept = hdr_valid && hdr_ready;
  assign hdr_ready = ready_q;

  // decode both skid entries where they stand, then put them in order
  decoded_t [1:0] entry_decoded;

  assign entry_decoded[0] = decode(skid_data[0], skid_tag[0]);
  assign entry_decoded[1] = decode(skid_data[1], skid_tag[1]);
  assign head_decoded = entry_decoded[skid_read];
  assign second_decoded = entry_decoded[!skid_read];

  // window refill after this cycle's grants
  assign keep_older = window_valid[0] && !older_grant;
  assign keep_younger = window_valid[1] && !younger_grant;

  always_comb begin
    room = 2'd2 - {1'b0, keep_older} - {1'b0, keep_younger};
    if (room > skid_count) begin
      skid_pop = skid_count;
    end else begin
      skid_pop = room;
    end

    window_valid_next = '0;
    window_load = '0;
    if (keep_older && keep_younger) begin
      window_valid_next = 2'b11;
    end else if (keep_older || keep_younger) begin
      window_valid_next = {skid_pop != 2'd0, 1'b1};
      window_load[0] = !keep_older;
      window_load[1] = skid_pop != 2'd0;
    end else begin
      window_valid_next = {skid_pop == 2'd2, skid_pop != 2'd0};
      window_load[0] = skid_pop != 2'd0;
      window_load[1] = skid_pop == 2'd2;
    end
  end

  // The data selects use the grants alone, because they fan out to every bit of the window.
  assign window_next[0] = keep_younger ? window[1] : head_decoded;
  assign window_next[1] = (keep_older || keep_younger) ? head_decoded : second_decoded;

  // Whether the younger goes to another bank than the older is settled here, a cycle ahead, from the
  // candidate pairs, so the I2 requests start from a flop.
  logic apart;
  logic apart_next;

  always_comb begin
    if (keep_older && keep_younger) begin
      apart_next = apart;
    end else if (keep_older) begin
      apart_next = window[0].bank != head_decoded.bank;
    end else if (keep_younger) begin
      apart_next = window[1].bank != head_decoded.bank;
    end else begin
      apart_next = head_decoded.bank != second_decoded.bank;
    end
  end

  // skid pointers and ready
  assign skid_count_next = skid_count + {1'b0, accept} - skid_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      ready_q <= 1'b0;
      window_valid <= '0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ skid_pop[0];
      skid_write <= skid_write ^ accept;
      ready_q <= skid_count_next != 2'd2;
      window_valid <= window_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apart <= 1'b0;
    end else begin
      apart <= apart_next;
    end
  end

  // skid entries
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic             entry_clk;
    logic [HDR_W-1:0] data_q;
    logic [TAG_W-1:0] tag_q;

    p2pc_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && (skid_write == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= hdr_data;
      tag_q <= hdr_tag;
    end

    assign skid_data[i] = data_q;
    assign skid_tag[i] = tag_q;
  end

  // window entries
  for (genvar i = 0; i < 2; i++) begin : g_window
    logic     entry_clk;
    decoded_t entry_q;

    p2pc_clock_gate u_gate (
      .clk        (clk),
      .enable     (window_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= window_next[i];
    end

    assign window[i] = entry_q;
  end

  // offers
  always_comb begin
    older = window[0].slot;
    older.valid = window_valid[0];
    older_bank = window[0].bank;
    younger = window[1].slot;
    younger.valid = window_valid[1] && apart;
    younger_bank = window[1].bank;
  end

endmodule
