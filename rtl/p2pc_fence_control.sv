// Fence control: one invalidation at a time. A command from the invalidation port becomes a fence
// (requester and page range), which the walker sees two cycles before fence_start leaves for the
// slices, because the walker takes it through a register of its own. After a quiet period of twelve
// cycles we wait for fence_done from every slice, lift the fence and report the completion to the
// port, which returns the command's id. We sit in the east beside the port and take its reset.
module p2pc_fence_control
  import p2pc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // invalidation port
  input  logic                 command_valid,
  input  logic [INV_W-9:0]     command_data,
  output logic                 complete,
  input  logic                 port_busy,
  output logic                 busy,

  // fence
  output logic                 fence_active,
  output fence_t               fence,
  output logic                 fence_start,
  output logic                 fence_lift,
  input  logic [SLICES-1:0]    fence_done
);

  // longer than the round trip through the transport to the west slices and back
  localparam int QUIET_CYCLES = 12;

  typedef enum logic [2:0] {
    FENCE_IDLE,
    FENCE_SUM,
    FENCE_FORM,
    FENCE_HOLD,
    FENCE_START,
    FENCE_WAIT
  } fence_state_t;

  // the command without its id, which the port keeps
  typedef struct packed {
    logic [15:0]       page_count;
    logic [PAGE_W-1:0] first_page;
    logic [RID_W-1:0]  requester;
    logic [3:0]        operation;
  } fence_command_t;

  fence_state_t   state;
  fence_command_t command;
  logic [3:0]     quiet_count;

  // The port holds the command until the completion, but it sits across the die, so we take a copy
  // before the sum.
  p2pc_load_register #(
    .WIDTH($bits(fence_command_t))
  ) u_command (
    .clk    (clk),
    .enable (command_valid),
    .scan_en(scan_en),
    .d      (command_data),
    .q      (command)
  );

  // The reset takes a register here, so that it reaches these flops wherever they are placed. A command
  // reaches us two cycles after the port's release at the earliest, which covers the cycle we lose.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // status bit, registered on its way from the port to the register block
  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy <= 1'b0;
    end else begin
      busy <= port_busy;
    end
  end

  // page range, saturating at the top page
  // The count only reaches the low 16 bits, so the upper 36 bits add the carry alone. The low sum and
  // the incremented upper bits take a cycle of their own, and the carry selects between them in the
  // next.
  localparam int UPPER_W = PAGE_W - 16;

  logic               all_pages;
  logic [16:0]        lower_sum;
  logic [UPPER_W-1:0] upper_first;
  logic [UPPER_W-1:0] upper_next;
  logic               upper_full;

  typedef struct packed {
    logic               all_pages;
    logic               upper_full;
    logic [UPPER_W-1:0] upper_next;
    logic [16:0]        lower_sum;
  } sum_t;

  sum_t               sum_held;
  logic               beyond_top;
  logic [PAGE_W-1:0]  last_page;
  fence_t             fence_next;

  assign all_pages = command.operation != INV_OP_PAGES || command.page_count == '0;
  assign lower_sum = {1'b0, command.first_page[15:0]} + {1'b0, command.page_count - 16'd1};
  assign upper_first = command.first_page[PAGE_W-1:16];
  assign upper_full = &upper_first;

  always_comb begin
    for (int i = 0; i < UPPER_W; i++) begin
      upper_next[i] = upper_first[i] ^ (&(upper_first | ~((UPPER_W'(1) << i) - UPPER_W'(1))));
    end
  end

  p2pc_load_register #(
    .WIDTH($bits(sum_t))
  ) u_sum (
    .clk    (clk),
    .enable (state == FENCE_SUM),
    .scan_en(scan_en),
    .d      ({all_pages, upper_full, upper_next, lower_sum}),
    .q      (sum_held)
  );

  assign beyond_top = sum_held.lower_sum[16] && sum_held.upper_full;
  assign last_page = {sum_held.lower_sum[16] ? sum_held.upper_next : upper_first, sum_held.lower_sum[15:0]};

  assign fence_next.requester = command.requester;
  assign fence_next.first_page = sum_held.all_pages ? '0 : command.first_page;
  assign fence_next.last_page = (sum_held.all_pages || beyond_top) ? '1 : last_page;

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
    if (reset_q) begin
      state <= FENCE_IDLE;
      fence_active <= 1'b0;
      fence_start <= 1'b0;
      fence_lift <= 1'b0;
      complete <= 1'b0;
      quiet_count <= '0;
    end else begin
      fence_start <= 1'b0;
      fence_lift <= 1'b0;
      complete <= 1'b0;
      case (state)
        FENCE_IDLE: begin
          if (command_valid) begin
            state <= FENCE_SUM;
          end
        end
        FENCE_SUM: begin
          state <= FENCE_FORM;
        end
        FENCE_FORM: begin
          fence_active <= 1'b1;
          state <= FENCE_HOLD;
        end
        FENCE_HOLD: begin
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
            complete <= 1'b1;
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
