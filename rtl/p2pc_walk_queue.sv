// First-in first-out queue of the walker, with an optional bypass to the head when empty
module p2pc_walk_queue #(
  parameter int WIDTH  = 74,
  parameter int DEPTH  = 12,
  parameter bit BYPASS = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 empty;
  logic                 store;
  logic                 take;
  logic [WIDTH-1:0]     storage [DEPTH];
  logic [WIDTH-1:0]     stored_head;

  logic [POINTER_W:0] count_next;

  // empty comes from a flop, since it selects the bypass across the whole width
  assign take = pop && !empty;
  assign count_next = count + (POINTER_W + 1)'(store) - (POINTER_W + 1)'(take);

  // A pointer past the last entry reads 0, so the read has one meaning at any depth.
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        stored_head = storage[i];
      end
    end
  end

  // head
  if (BYPASS) begin : g_bypass
    assign head_valid = !empty || push;
    assign head_data = empty ? push_data : stored_head;
    assign store = push && !(empty && pop);
  end else begin : g_registered
    assign head_valid = !empty;
    assign head_data = stored_head;
    assign store = push;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    p2pc_load_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk    (clk),
      .enable (store && write_pointer == POINTER_W'(i)),
      .scan_en(scan_en),
      .d      (push_data),
      .q      (storage[i])
    );
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && store && !take) begin
      assert (count != (POINTER_W + 1)'(DEPTH))
      else $error("walk queue overflow");
    end
  end
`endif

endmodule
