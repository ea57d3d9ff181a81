// Core-domain side of the registers: the mode copy and the status counters.
module cmc_core_regs
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mode_recv_valid,
  input  mode_t       mode_recv_data,
  output mode_t       mode,
  output logic        mode_valid,
  output logic        mode_request,       // to the ring domain
  output logic        ready,              // to the ring domain
  input  logic        stat_accept,
  input  logic        stat_error,
  input  logic        block_done,
  input  logic        window_error,
  input  logic        busy,               // work held in the units
  input  logic        status_send_ready,
  output logic        status_send_start,
  output logic [64:0] status_send_data    // WINDOW_ERROR_COUNT, busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
);

  // MODE COPY
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
    end else if (mode_recv_valid) begin
      mode <= mode_recv_data;
    end
  end

  // Commands wait after every core reset until a whole mode set has arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_valid <= 1'b0;
    end else if (mode_recv_valid) begin
      mode_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_request <= 1'b0;
    end else begin
      mode_request <= !mode_valid && !mode_recv_valid;
    end
  end

  // Core ready, from the mode set's arrival until the next reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= mode_valid || mode_recv_valid;
    end
  end

  // STATUS COUNTERS
  // A legal command stays counted as busy from its count until its block's last beat
  // has left, so the units only report what they hold ahead of the count.
  logic        busy_held;
  logic [15:0] cmd_count;
  logic [15:0] error_count;
  logic [15:0] block_count;
  logic [15:0] window_error_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_held <= 1'b0;
      cmd_count <= '0;
      error_count <= '0;
      block_count <= '0;
      window_error_count <= '0;
    end else begin
      busy_held <= busy || (cmd_count != block_count);
      if (stat_accept) begin
        cmd_count <= cmd_count + 16'd1;
      end
      // The error counters hold at 0xFFFF, so that a count that firmware reads seldom never wraps to a value
      // that looks like few errors. The reset above still clears a held count.
      if (stat_error && (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
      if (block_done) begin
        block_count <= block_count + 16'd1;
      end
      if (window_error && (window_error_count != 16'hFFFF)) begin
        window_error_count <= window_error_count + 16'd1;
      end
    end
  end

  // The status word is sent again as soon as the previous one is acknowledged.
  // WINDOW_ERROR_COUNT takes the top bits so that the older fields keep their places in the ECO netlist.
  assign status_send_start = status_send_ready;
  assign status_send_data = {window_error_count, busy_held, cmd_count, error_count, block_count};

endmodule
