// Register port. The reg_clk side holds a host request as a level, which is synchronized into clk;
// the clk side captures the held address and data, confirms that the level stays up long enough to
// trust them, runs the access and answers with an acknowledge level synchronized back. reg_ack
// pulses once, and both levels return low before the next request is taken.
module p2pc_reg_port
  import p2pc_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // host side, on reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register block side, on clk
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam int HELD_W = 1 + 16 + 32;

  // reg_clk side
  typedef enum logic [1:0] {
    HOST_SETTLE,
    HOST_WAIT_IDLE,
    HOST_IDLE,
    HOST_WAIT_ACK
  } host_state_t;

  host_state_t       host_state;
  logic              settle_count;
  logic              request_level;
  logic              acknowledge_level;
  logic              acknowledge_seen;
  logic              host_capture;
  logic              host_answer;
  logic [HELD_W-1:0] host_held;

  p2pc_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (reg_clk),
    .rst     (reg_rst),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_seen)
  );

  assign host_capture = host_state == HOST_IDLE && reg_req;
  assign host_answer = host_state == HOST_WAIT_ACK && acknowledge_seen;

  // After a reset the synchronizer shows its reset value for two cycles, so the state waits them out
  // before it trusts the acknowledge to be low.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      host_state <= HOST_SETTLE;
      settle_count <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= host_answer;
      case (host_state)
        HOST_SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            host_state <= HOST_WAIT_IDLE;
          end
        end
        HOST_WAIT_IDLE: begin
          if (!acknowledge_seen) begin
            host_state <= HOST_IDLE;
          end
        end
        HOST_IDLE: begin
          if (reg_req) begin
            request_level <= 1'b1;
            host_state <= HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          if (acknowledge_seen) begin
            request_level <= 1'b0;
            host_state <= HOST_WAIT_IDLE;
          end
        end
        default: begin
          host_state <= HOST_SETTLE;
        end
      endcase
    end
  end

  p2pc_load_register #(
    .WIDTH(HELD_W)
  ) u_host_held (
    .clk    (reg_clk),
    .enable (host_capture),
    .scan_en(scan_en),
    .d      ({reg_write, reg_addr, reg_wdata}),
    .q      (host_held)
  );

  // access_read_data is held from access_done until the next access, which cannot start before
  // this capture.
  p2pc_load_register #(
    .WIDTH(32)
  ) u_read_data (
    .clk    (reg_clk),
    .enable (host_answer || reg_rst),
    .scan_en(scan_en),
    .d      (reg_rst ? 32'd0 : access_read_data),
    .q      (reg_rdata)
  );

  // clk side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CONFIRM,
    CORE_BUSY
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  confirm_count;
  logic        request_synced;
  logic        request_seen;
  logic        core_capture;
  logic        fields_load;
  logic        acknowledge_owed;
  logic        table_write_access;

  // The request's synchronizer takes no core reset, and an owed acknowledge passes the reset when its
  // level is already up or when the access wrote a table, which keeps the write. Such an access is
  // acknowledged once and never runs again, during the reset if its level was up and otherwise after
  // the release. Any other access runs again after the release, against registers that the reset has
  // cleared. Without a request all of this clears within three cycles, and reg_rst_n clears the
  // request.
  p2pc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(request_level),
    .sync_out(request_synced)
  );

  // The reg_clk side sits in the west column, 400 um from the register block. The synchronizer, the
  // capture of the held fields and the acknowledge flop stand beside it, and a register on each side
  // carries them the rest of the way.
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
    acknowledge_owed <= request_seen && (acknowledge_owed || access_done)
                        && (!rst || acknowledge_level || table_write_access);
    acknowledge_level <= acknowledge_owed && (acknowledge_level || !rst);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fields_load <= 1'b0;
    end else begin
      fields_load <= core_capture;
    end
  end

  assign core_capture = core_state == CORE_IDLE && request_seen && !acknowledge_owed;

  assign table_write_access = access_write
                              && (access_address == REG_INDEX_COMMAND || access_address == REG_RANGE_COMMAND)
                              && access_write_data[1:0] == TABLE_COMMAND_WRITE;

  // The held fields are captured as soon as the request is seen. A reset of the reg_clk side can
  // change them at that moment, so the access runs only if the request is still seen four cycles
  // later, which covers the delay of the synchronizer and the register behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      confirm_count <= '0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          confirm_count <= '0;
          if (core_capture) begin
            core_state <= CORE_CONFIRM;
          end
        end
        CORE_CONFIRM: begin
          confirm_count <= confirm_count + 1'b1;
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (confirm_count == 2'd3) begin
            access_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  logic [HELD_W-1:0] core_held;

  p2pc_load_register #(
    .WIDTH(HELD_W)
  ) u_core_held (
    .clk    (clk),
    .enable (core_capture),
    .scan_en(scan_en),
    .d      (host_held),
    .q      (core_held)
  );

  p2pc_load_register #(
    .WIDTH(HELD_W)
  ) u_core_fields (
    .clk    (clk),
    .enable (fields_load),
    .scan_en(scan_en),
    .d      (core_held),
    .q      ({access_write, access_address, access_write_data})
  );

endmodule
