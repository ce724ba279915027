// Ingress lane of one port
//
// Headers land in a two-entry skid buffer, so hdr_ready can come from a flop and still cover the header
// that arrives in the cycle it falls. Both skid entries are decoded in I1 and move, oldest first, into a
// two-entry window of decoded headers. The window is what the lane offers at I2: its older entry to any bank,
// its younger one only to another bank, so a header never passes an older one of its own bank and requester.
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
    logic [61:0]       address_dw;
    logic [PAGE_W-1:0] start_page;
    logic [10:0]       offset_sum;
    logic [PAGE_W:0]   end_sum;

    format = data[HDR_DW0+29 +: 3];
    kind = data[HDR_DW0+24 +: 5];
    address_type = data[HDR_DW0+10 +: 2];
    length = data[HDR_DW0 +: 10];
    requester = data[HDR_DW1+16 +: RID_W];
    memory = (kind == 5'b00000) && !format[2];

    // DW address, 4DW or 3DW form
    if (format[0]) begin
      address_dw = {data[HDR_DW2 +: 32], data[HDR_DW3+2 +: 30]};
    end else begin
      address_dw = {32'd0, data[HDR_DW2+2 +: 30]};
    end
    start_page = address_dw[61:10];

    // last DW is at offset + Length - 1, where Length 0 stands for 1024 DW and wraps to 1023 here
    offset_sum = {1'b0, address_dw[9:0]} + {1'b0, length - 10'd1};
    end_sum = {1'b0, start_page} + {{PAGE_W{1'b0}}, offset_sum[10]};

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
  assign hdr_ready = ready_q && !rst;

  // decode both skid entries in order
  assign head_decoded = decode(skid_data[skid_read], skid_tag[skid_read]);
  assign second_decoded = decode(skid_data[!skid_read], skid_tag[!skid_read]);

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

    window_next = window;
    window_valid_next = '0;
    window_load = '0;
    if (keep_older && keep_younger) begin
      window_valid_next = 2'b11;
    end else if (keep_older || keep_younger) begin
      window_next[0] = keep_older ? window[0] : window[1];
      window_next[1] = head_decoded;
      window_valid_next = {skid_pop != 2'd0, 1'b1};
      window_load[0] = !keep_older;
      window_load[1] = skid_pop != 2'd0;
    end else begin
      window_next[0] = head_decoded;
      window_next[1] = second_decoded;
      window_valid_next = {skid_pop == 2'd2, skid_pop != 2'd0};
      window_load[0] = skid_pop != 2'd0;
      window_load[1] = skid_pop == 2'd2;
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
    younger.valid = window_valid[1];
    younger_bank = window[1].bank;
  end

endmodule
