// Ring-domain registers: the mode set sent to the core and the copy of the core's status.
module cmc_ring_regs
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_write_data,     // only MODE bits [2:0] are writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_read_data,
  input  logic        mode_send_ready,
  input  logic        mode_send_busy,
  output logic        mode_send_start,
  output mode_t       mode,
  input  logic        core_mode_request,  // from the core domain
  input  logic        core_ready,         // from the core domain
  input  logic        status_valid,
  input  logic [64:0] status_data         // WINDOW_ERROR_COUNT, busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
);

  // ADDRESSES
  localparam logic [7:0] ADDRESS_MODE = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CMD_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_ID = 8'h05;
  localparam logic [7:0] ADDRESS_WINDOW_ERROR_COUNT = 8'h06;
  localparam logic [15:0] ID_VALUE = 16'h4D43;

  // MODE
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
    end else if (reg_write && reg_address == ADDRESS_MODE) begin
      mode.standard <= reg_write_data[1:0];
      mode.bd10 <= reg_write_data[2];
    end
  end

  // MODE TRANSFER REQUESTS
  logic request_synced;
  logic request_seen;
  logic pending;

  cmc_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(core_mode_request),
    .q(request_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // Pending is set by reset, so the defaults follow every ring reset. A write in the
  // cycle that starts a transfer keeps it set, because the transfer takes the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b1;
    end else if (reg_write && reg_address == ADDRESS_MODE) begin
      pending <= 1'b1;
    end else if (request_synced && !request_seen) begin
      pending <= 1'b1;
    end else if (mode_send_start) begin
      pending <= 1'b0;
    end
  end

  assign mode_send_start = pending && mode_send_ready;

  // CORE READY
  // The level crosses as ready, so that the synchronizer's reset value reads not ready until it has taken
  // the core's level after a ring reset
  logic ready_synced;

  cmc_sync #(.WIDTH(1)) u_ready_sync (
    .clk(clk),
    .rst(rst),
    .d(core_ready),
    .q(ready_synced)
  );

  // STATUS COPY
  // The copy reads as cleared while the core is not ready, from the same synchronizer as the STATUS bit,
  // so a read never pairs a cleared busy with a ready core.
  logic        core_busy;
  logic [15:0] cmd_count;
  logic [15:0] error_count;
  logic [15:0] block_count;
  logic [15:0] window_error_count;

  always_ff @(posedge clk) begin
    if (rst || !ready_synced) begin
      core_busy <= 1'b0;
      cmd_count <= '0;
      error_count <= '0;
      block_count <= '0;
      window_error_count <= '0;
    end else if (status_valid) begin
      core_busy <= status_data[48];
      cmd_count <= status_data[47:32];
      error_count <= status_data[31:16];
      block_count <= status_data[15:0];
      window_error_count <= status_data[64:49];
    end
  end

  // READ
  logic [15:0] status_value;

  assign status_value = {13'd0, pending || mode_send_busy, !ready_synced, core_busy};

  always_comb begin
    case (reg_address)
      ADDRESS_MODE: reg_read_data = {13'd0, mode.bd10, mode.standard};
      ADDRESS_STATUS: reg_read_data = status_value;
      ADDRESS_CMD_COUNT: reg_read_data = cmd_count;
      ADDRESS_ERROR_COUNT: reg_read_data = error_count;
      ADDRESS_BLOCK_COUNT: reg_read_data = block_count;
      ADDRESS_ID: reg_read_data = ID_VALUE;
      ADDRESS_WINDOW_ERROR_COUNT: reg_read_data = window_error_count;
      default: reg_read_data = '0;
    endcase
  end

endmodule
