// Cyllene-P2PC shared sizes, formats and register map
package p2pc_pkg;

  // sizing
  localparam int BANKS = 4;
  localparam int BANK_W = $clog2(BANKS);
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int MQ_ENTRIES = 12;
  localparam int MQ_W = 4;
  localparam int OUTQ_DEPTH = 16;
  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 9;

  localparam int PAGE_W = 52;
  localparam int RID_W = 16;
  localparam int TAG_W = 8;

  // header, as delivered on hdrN_data (DW0 in the top bits)
  localparam int HDR_W = 128;
  localparam int HDR_DW0 = 96;
  localparam int HDR_DW1 = 64;
  localparam int HDR_DW2 = 32;
  localparam int HDR_DW3 = 0;

  // verdict
  localparam int VERDICT_W = 24;
  typedef enum logic [2:0] {
    DEC_DIRECT    = 3'd0,
    DEC_BYPASS    = 3'd1,
    DEC_NO_RANGE  = 3'd2,
    DEC_NO_PERMIT = 3'd3,
    DEC_FENCED    = 3'd4,
    DEC_DISABLED  = 3'd5
  } decision_t;

  typedef struct packed {
    logic [7:0]  requester_low;
    logic        walked;
    logic        write;
    logic [2:0]  peer;
    decision_t   decision;
    logic [7:0]  tag;
  } verdict_t;

  // range entry: 128 bits in the range table and in a bank way
  localparam int RANGE_W = 128;
  typedef struct packed {
    logic [1:0]        reserved;
    logic              write_permit;
    logic              read_permit;
    logic [2:0]        peer;
    logic [PAGE_W-1:0] limit_page;
    logic [PAGE_W-1:0] base_page;
    logic [RID_W-1:0]  requester;
    logic              valid;
  } range_entry_t;

  // requester index entry: 39 bits
  localparam int INDEX_W = 39;
  typedef struct packed {
    logic [6:0]       reserved;
    logic [3:0]       count_minus_one;
    logic [10:0]      first_range;
    logic [RID_W-1:0] requester;
    logic             valid;
  } index_entry_t;

  // invalidation command: 96 bits
  localparam int INV_W = 96;
  typedef struct packed {
    logic [15:0]       page_count;
    logic [PAGE_W-1:0] first_page;
    logic [RID_W-1:0]  requester;
    logic [3:0]        operation;
    logic [7:0]        id;
  } inv_command_t;

  localparam logic [3:0] INV_OP_PAGES = 4'd0;

  // slice to walker
  typedef struct packed {
    logic              write;
    logic [PAGE_W-1:0] end_page;
    logic [PAGE_W-1:0] start_page;
    logic [RID_W-1:0]  requester;
    logic [MQ_W-1:0]   entry;
  } walk_request_t;
  localparam int WALK_W = $bits(walk_request_t);

  // walker to slice
  typedef enum logic [1:0] {
    FILL_STALE     = 2'd0,
    FILL_GRANTED   = 2'd1,
    FILL_NO_RANGE  = 2'd2,
    FILL_NO_PERMIT = 2'd3
  } fill_result_t;

  typedef struct packed {
    range_entry_t    range;
    fill_result_t    result;
    logic [MQ_W-1:0] entry;
  } fill_t;
  localparam int FILL_W = $bits(fill_t);

  // fence loaded into every slice
  typedef struct packed {
    logic [PAGE_W-1:0] last_page;
    logic [PAGE_W-1:0] first_page;
    logic [RID_W-1:0]  requester;
  } fence_t;
  localparam int FENCE_W = $bits(fence_t);

  // per-port event strobes of a slice, one set per verdict
  typedef struct packed {
    logic fenced;
    logic missed;
    logic upstream;
    logic direct;
    logic checked;
  } events_t;
  localparam int EVENT_W = $bits(events_t);

  // decoded header offered by a lane to a bank at I2
  typedef struct packed {
    logic              valid;
    logic              checked;
    logic              port;
    logic [TAG_W-1:0]  tag;
    logic [RID_W-1:0]  requester;
    logic [PAGE_W-1:0] start_page;
    logic [PAGE_W-1:0] end_page;
    logic              wrap;
    logic              write;
    logic [SET_W-1:0]  set;
  } slot_t;

  // verdict formed at B3, with the epoch that stamps a direct one
  typedef struct packed {
    logic     valid;
    logic     port;
    logic     epoch;
    verdict_t verdict;
  } result_t;

  // register map, byte addresses
  localparam logic [15:0] REG_CONTROL       = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0004;
  localparam logic [15:0] REG_INDEX_SELECT  = 16'h0010;
  localparam logic [15:0] REG_INDEX_DATA0   = 16'h0014;
  localparam logic [15:0] REG_INDEX_DATA1   = 16'h0018;
  localparam logic [15:0] REG_INDEX_COMMAND = 16'h001C;
  localparam logic [15:0] REG_RANGE_SELECT  = 16'h0020;
  localparam logic [15:0] REG_RANGE_DATA0   = 16'h0024;
  localparam logic [15:0] REG_RANGE_DATA1   = 16'h0028;
  localparam logic [15:0] REG_RANGE_DATA2   = 16'h002C;
  localparam logic [15:0] REG_RANGE_DATA3   = 16'h0030;
  localparam logic [15:0] REG_RANGE_COMMAND = 16'h0034;
  localparam logic [15:0] REG_COUNTER_BASE  = 16'h0100;

  localparam logic [1:0] TABLE_COMMAND_READ  = 2'd2;
  localparam logic [1:0] TABLE_COMMAND_WRITE = 2'd1;

  // bank of a requester: XOR fold of the ID to eight bits, modulo BANKS
  // Sixteen is one more than a multiple of 3 and of 5, so for those counts the two nibbles of the fold
  // are added before the modulo, which gives the same bank with far shallower logic.
  function automatic logic [BANK_W-1:0] bank_of(input logic [RID_W-1:0] requester);
    logic [7:0] folded;
    logic [4:0] nibble_sum;
    folded = requester[7:0] ^ requester[15:8];
    nibble_sum = {1'b0, folded[7:4]} + {1'b0, folded[3:0]};
    if (BANKS == 3 || BANKS == 5) begin
      return BANK_W'(nibble_sum % BANKS);
    end else begin
      return BANK_W'(folded % BANKS);
    end
  endfunction

  // set of a lookup: start page hashed with the requester
  function automatic logic [SET_W-1:0] set_of(input logic [PAGE_W-1:0] page,
                                              input logic [RID_W-1:0] requester);
    return page[5:0] ^ requester[5:0] ^ requester[11:6];
  endfunction

  // index rows probed for a requester, one per index table
  function automatic logic [10:0] index_hash0(input logic [RID_W-1:0] requester);
    return requester[10:0] ^ {6'd0, requester[15:11]};
  endfunction

  function automatic logic [10:0] index_hash1(input logic [RID_W-1:0] requester);
    return {requester[4:0], requester[15:10]} ^ {5'd0, requester[9:4]} ^ 11'h5A5;
  endfunction

endpackage
