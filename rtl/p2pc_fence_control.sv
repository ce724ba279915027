// Fence control: one invalidation at a time. An accepted command becomes a fence (requester and
// page range), which the walker sees one cycle before fence_start leaves for the slices. After a
// quiet period of eight cycles we wait for fence_done from every slice, lift the fence and return
// the command's id; only then is the next command accepted.
module p2pc_fence_control
  import p2pc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // invalidation port
  input  logic                 inv_valid,
  output logic                 inv_ready,
  input  logic [INV_W-1:0]     inv_data,
  output logic                 inv_done_valid,
  input  logic                 inv_done_ready,
  output logic [7:0]           inv_done_id,
  output logic                 busy,

  // fence
  output logic                 fence_active,
  output fence_t               fence,
  output logic                 fence_start,
  output logic                 fence_lift,
  input  logic [SLICES-1:0]    fence_done
);

  localparam int QUIET_CYCLES = 8;

  typedef enum logic [2:0] {
    FENCE_IDLE,
    FENCE_SUM,
    FENCE_FORM,
    FENCE_START,
    FENCE_WAIT,
    FENCE_DONE
  } fence_state_t;

  // the command without its id, which waits in done_id_n
  typedef struct packed {
    logic [15:0]       page_count;
    logic [PAGE_W-1:0] first_page;
    logic [RID_W-1:0]  requester;
    logic [3:0]        operation;
  } fence_command_t;

  fence_state_t   state;
  fence_command_t command;
  logic         accept;
  logic [3:0]   quiet_count;
  logic         ready_n;
  logic         done_valid_n;
  logic [7:0]   done_id_n;

  // The invalidation outputs are kept inverted in their flops, whose only output is inverted, so each
  // flop drives its pin without a gate in between.
  assign inv_ready = !ready_n;
  assign inv_done_valid = !done_valid_n;
  assign inv_done_id = ~done_id_n;
  assign accept = inv_valid && inv_ready;
  assign busy = state != FENCE_IDLE;

  always_ff @(posedge clk) begin
    if (accept) begin
      done_id_n <= ~inv_data[7:0];
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(fence_command_t))
  ) u_command (
    .clk    (clk),
    .enable (accept),
    .scan_en(scan_en),
    .d      (inv_data[INV_W-1:8]),
    .q      (command)
  );

  // page range, saturating at the top page; the sum takes a cycle of its own
  // The count only reaches the low 16 bits, so the upper 36 bits add the carry alone, as AND trees.
  localparam int UPPER_W = PAGE_W - 16;

  logic               all_pages;
  logic [16:0]        lower_sum;
  logic [UPPER_W-1:0] upper_first;
  logic [UPPER_W-1:0] upper_next;
  logic [PAGE_W:0]    sum;
  logic [PAGE_W:0]    last_sum;
  fence_t             fence_next;

  assign all_pages = command.operation != INV_OP_PAGES || command.page_count == '0;
  assign lower_sum = {1'b0, command.first_page[15:0]} + {1'b0, command.page_count - 16'd1};
  assign upper_first = command.first_page[PAGE_W-1:16];

  always_comb begin
    for (int i = 0; i < UPPER_W; i++) begin
      upper_next[i] = upper_first[i] ^ (&(upper_first | ~((UPPER_W'(1) << i) - UPPER_W'(1))));
    end
  end

  assign sum[PAGE_W] = lower_sum[16] && (&upper_first);
  assign sum[PAGE_W-1:16] = lower_sum[16] ? upper_next : upper_first;
  assign sum[15:0] = lower_sum[15:0];

  p2pc_load_register #(
    .WIDTH(PAGE_W + 1)
  ) u_last_sum (
    .clk    (clk),
    .enable (state == FENCE_SUM),
    .scan_en(scan_en),
    .d      (sum),
    .q      (last_sum)
  );

  assign fence_next.requester = command.requester;
  assign fence_next.first_page = all_pages ? '0 : command.first_page;
  assign fence_next.last_page = (all_pages || last_sum[PAGE_W]) ? '1 : last_sum[PAGE_W-1:0];

  p2pc_load_register #(
    .WIDTH(FENCE_W)
  ) u_fence (
    .clk    (clk),
    .enable (state == FENCE_FORM),
    .scan_en(scan_en),
    .d      (fence_next),
    .q      (fence)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FENCE_IDLE;
      ready_n <= 1'b1;
      done_valid_n <= 1'b1;
      fence_active <= 1'b0;
      fence_start <= 1'b0;
      fence_lift <= 1'b0;
      quiet_count <= '0;
    end else begin
      fence_start <= 1'b0;
      fence_lift <= 1'b0;
      case (state)
        FENCE_IDLE: begin
          ready_n <= accept;
          if (accept) begin
            state <= FENCE_SUM;
          end
        end
        FENCE_SUM: begin
          state <= FENCE_FORM;
        end
        FENCE_FORM: begin
          fence_active <= 1'b1;
          state <= FENCE_START;
        end
        FENCE_START: begin
          fence_start <= 1'b1;
          quiet_count <= '0;
          state <= FENCE_WAIT;
        end
        FENCE_WAIT: begin
          if (quiet_count != 4'(QUIET_CYCLES)) begin
            quiet_count <= quiet_count + 1'b1;
          end else if (&fence_done) begin
            fence_lift <= 1'b1;
            fence_active <= 1'b0;
            done_valid_n <= 1'b0;
            state <= FENCE_DONE;
          end
        end
        FENCE_DONE: begin
          if (inv_done_ready) begin
            done_valid_n <= 1'b1;
            ready_n <= 1'b0;
            state <= FENCE_IDLE;
          end
        end
        default: begin
          state <= FENCE_IDLE;
        end
      endcase
    end
  end

endmodule
