// Register block in the clk domain: control, status, table access and counter reads. An access
// arrives as a one-cycle pulse from the register port, with its address held steady since four
// cycles before, and is answered by access_done: three cycles later for a register, whose read data is
// registered twice on the way, and after the walker's table_done for a table command.
module p2pc_reg_block
  import p2pc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // access from the register port
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [15:0]          access_address,
  input  logic [31:0]          access_write_data,
  output logic                 access_done,
  output logic [31:0]          access_read_data,

  // control and status
  output logic                 check_enable,
  input  logic [PORTS-1:0]     stray_retire,
  input  logic                 invalidation_busy,
  input  logic [PORTS-1:0]     fenced_verdict,

  // counters
  output logic [2:0]           counter_port,
  output logic [2:0]           counter_kind,
  input  logic [31:0]          counter_value,

  // table commands to the walker
  output logic                 table_start,
  output logic                 table_range,
  output logic                 table_write,
  output logic [11:0]          table_select,
  output logic [RANGE_W-1:0]   table_write_data,
  input  logic                 table_done,
  input  logic [RANGE_W-1:0]   table_read_data
);

  // held access
  // The register port's clk side may stand nearer its reg_clk side than us, so we keep our own copy of
  // the held access and decode from it. The fields are steady from three cycles before access_valid.
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write <= access_write;
    address <= access_address;
    write_data <= access_write_data;
  end

  // address decode
  // The decode is registered as well, so the read multiplexer starts from flops.
  logic is_control;
  logic is_status;
  logic is_index_select;
  logic is_index_data0;
  logic is_index_data1;
  logic is_index_command;
  logic is_range_select;
  logic [3:0] is_range_data;
  logic is_range_command;
  logic is_counter;

  always_ff @(posedge clk) begin
    is_control <= address == REG_CONTROL;
    is_status <= address == REG_STATUS;
    is_index_select <= address == REG_INDEX_SELECT;
    is_index_data0 <= address == REG_INDEX_DATA0;
    is_index_data1 <= address == REG_INDEX_DATA1;
    is_index_command <= address == REG_INDEX_COMMAND;
    is_range_select <= address == REG_RANGE_SELECT;
    is_range_data[0] <= address == REG_RANGE_DATA0;
    is_range_data[1] <= address == REG_RANGE_DATA1;
    is_range_data[2] <= address == REG_RANGE_DATA2;
    is_range_data[3] <= address == REG_RANGE_DATA3;
    is_range_command <= address == REG_RANGE_COMMAND;
    is_counter <= address[15:8] == REG_COUNTER_BASE[15:8] && address[1:0] == 2'b00
                  && address[4:2] < 3'(EVENT_W);
  end

  assign counter_port = address[7:5];
  assign counter_kind = address[4:2];

  logic register_write;
  logic command_valid;
  logic command_start;

  assign register_write = access_valid && write;
  assign command_valid = write_data[1:0] == TABLE_COMMAND_WRITE
                         || write_data[1:0] == TABLE_COMMAND_READ;
  assign command_start = register_write && (is_index_command || is_range_command) && command_valid;

  // control and status
  // The fence control sits in the east, so its busy bit takes two registers across the die.
  logic [PORTS-1:0] stray;
  logic [1:0]       busy_seen;
  logic             fenced_seen;
  logic             fenced_seen_next;
  logic             fenced_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= {busy_seen[0], invalidation_busy};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_enable <= 1'b0;
      stray <= '0;
    end else begin
      if (register_write && is_control) begin
        check_enable <= write_data[0];
      end
      if (register_write && is_status) begin
        stray <= (stray & ~write_data[PORTS-1:0]) | stray_retire;
      end else begin
        stray <= stray | stray_retire;
      end
    end
  end

  // fenced verdict flag
  // STATUS[PORTS+1] reads a flop whose next state comes from p2pc_sticky_next, which holds it clear in
  // this stepping. A sticky flag of fenced verdicts then changes only that module's gates.
  assign fenced_clear = register_write && is_status && write_data[PORTS+1];

  p2pc_sticky_next u_fenced_next (
    .rst     (rst),
    .seen    (fenced_seen),
    .clear   (fenced_clear),
    .event_in(|fenced_verdict),
    .next    (fenced_seen_next)
  );

  always_ff @(posedge clk) begin
    fenced_seen <= fenced_seen_next;
  end

  // table registers
  logic [11:0]        index_select;
  logic [INDEX_W-1:0] index_data;
  logic [10:0]        range_select;
  logic [31:0]        range_data [4];
  logic               index_read_done;
  logic               range_read_done;

  assign index_read_done = table_done && !table_range && !table_write;
  assign range_read_done = table_done && table_range && !table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_select <= '0;
      range_select <= '0;
    end else begin
      if (register_write && is_index_select) begin
        index_select <= write_data[11:0];
      end
      if (register_write && is_range_select) begin
        range_select <= write_data[10:0];
      end
    end
  end

  p2pc_load_register #(
    .WIDTH(32)
  ) u_index_data0 (
    .clk    (clk),
    .enable (rst || index_read_done || (register_write && is_index_data0)),
    .scan_en(scan_en),
    .d      (rst ? 32'd0 : (index_read_done ? table_read_data[31:0] : write_data)),
    .q      (index_data[31:0])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      index_data[INDEX_W-1:32] <= '0;
    end else if (index_read_done) begin
      index_data[INDEX_W-1:32] <= table_read_data[INDEX_W-1:32];
    end else if (register_write && is_index_data1) begin
      index_data[INDEX_W-1:32] <= write_data[INDEX_W-33:0];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_range_data
    p2pc_load_register #(
      .WIDTH(32)
    ) u_range_data (
      .clk    (clk),
      .enable (rst || range_read_done || (register_write && is_range_data[w])),
      .scan_en(scan_en),
      .d      (rst ? 32'd0 : (range_read_done ? table_read_data[32 * w +: 32] : write_data)),
      .q      (range_data[w])
    );
  end

  // table command
  always_ff @(posedge clk) begin
    if (rst) begin
      table_start <= 1'b0;
      table_range <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_start <= command_start;
      if (command_start) begin
        table_range <= is_range_command;
        table_write <= write_data[1:0] == TABLE_COMMAND_WRITE;
      end
    end
  end

  assign table_select = table_range ? {1'b0, range_select} : index_select;
  assign table_write_data = table_range ? {range_data[3], range_data[2], range_data[1], range_data[0]}
                                        : {{(RANGE_W - INDEX_W){1'b0}}, index_data};

  // read data
  // The counter value comes from the read registers of the statistics, which follow the held address,
  // and the read data is taken one cycle after the access.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!write) begin
      if (is_control) begin
        read_value[0] = check_enable;
      end
      if (is_status) begin
        read_value[PORTS-1:0] = stray;
        read_value[PORTS] = busy_seen[1];
        read_value[PORTS+1] = fenced_seen;
      end
      if (is_index_select) begin
        read_value[11:0] = index_select;
      end
      if (is_index_data0) begin
        read_value = index_data[31:0];
      end
      if (is_index_data1) begin
        read_value[INDEX_W-33:0] = index_data[INDEX_W-1:32];
      end
      if (is_range_select) begin
        read_value[10:0] = range_select;
      end
      for (int w = 0; w < 4; w++) begin
        if (is_range_data[w]) begin
          read_value = range_data[w];
        end
      end
      if (is_counter) begin
        read_value = counter_value;
      end
    end
  end

  // The read data goes out through a second register, which stands between the register block and the
  // reg_clk side of the register port in the west column.
  logic        read_step;
  logic        read_land;
  logic        command_busy;
  logic [31:0] read_held;

  p2pc_load_register #(
    .WIDTH(32)
  ) u_read_value (
    .clk    (clk),
    .enable (read_step),
    .scan_en(scan_en),
    .d      (read_value),
    .q      (read_held)
  );

  p2pc_load_register #(
    .WIDTH(32)
  ) u_read_data (
    .clk    (clk),
    .enable (read_land),
    .scan_en(scan_en),
    .d      (read_held),
    .q      (access_read_data)
  );

  // A table command is answered when the walker is done with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_step <= 1'b0;
      read_land <= 1'b0;
      command_busy <= 1'b0;
    end else begin
      read_step <= access_valid;
      read_land <= read_step;
      if (command_start) begin
        command_busy <= 1'b1;
      end else if (table_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  // An access done at the edge where the core reset takes effect is still answered, since the table
  // keeps its write, so the answer takes no reset.
  always_ff @(posedge clk) begin
    access_done <= (read_land && !command_busy) || table_done;
  end

endmodule
