// Four-phase request and acknowledge crossing of a data word held stable by the sender.
module cmc_handshake #(
  parameter int WIDTH = 1,
  parameter bit DROP_STALE = 1'b0  // deliver only a request seen low after the receiver's reset
) (
  input  logic             send_clk,
  input  logic             send_rst,
  input  logic             send_start,      // takes send_data, only while send_ready
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,
  output logic             send_busy,       // a transfer has not yet completed
  output logic             send_peer_awake, // receiver out of reset, as seen by the sender
  input  logic             recv_clk,
  input  logic             recv_rst,
  output logic             recv_valid,      // recv_data is stable in this cycle
  output logic [WIDTH-1:0] recv_data
);

  // SENDER
  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_synced;

  // The held word has no reset, so that a sender reset in mid-transfer never changes a
  // word that the receiver may still be sampling. A new word is loaded only after the
  // acknowledge of the previous one has been seen low.
  always_ff @(posedge send_clk) begin
    if (send_start && send_ready) begin
      held_data <= send_data;
    end
  end

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      request <= 1'b0;
    end else if (send_start && send_ready) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  assign send_busy = request || acknowledge_synced;
  assign send_ready = !send_busy && send_peer_awake;

  // RECEIVER
  logic request_synced;
  logic acknowledge;
  logic awake;

  always_ff @(posedge recv_clk) begin
    if (recv_rst) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  always_ff @(posedge recv_clk) begin
    if (recv_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // With DROP_STALE a request that is already high in the first real sample after the receiver's reset is
  // acknowledged but not delivered, so the sender completes it and can send again. The request synchronizer
  // reads 0 for two cycles after the reset, so that sample is judged one cycle after awake rises.
  logic fresh;

  if (DROP_STALE) begin : g_drop_stale
    logic settled;

    always_ff @(posedge recv_clk) begin
      if (recv_rst) begin
        settled <= 1'b0;
        fresh <= 1'b0;
      end else begin
        settled <= awake;
        if (settled && !request_synced) begin
          fresh <= 1'b1;
        end
      end
    end
  end else begin : g_keep_stale
    assign fresh = 1'b1;
  end

  assign recv_valid = request_synced && !acknowledge && fresh;
  assign recv_data = held_data;

  // CONTROL SYNCHRONIZERS
  cmc_sync #(.WIDTH(1)) u_request_sync (
    .clk(recv_clk),
    .rst(recv_rst),
    .d(request),
    .q(request_synced)
  );

  cmc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(send_clk),
    .rst(send_rst),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  cmc_sync #(.WIDTH(1)) u_awake_sync (
    .clk(send_clk),
    .rst(send_rst),
    .d(awake),
    .q(send_peer_awake)
  );

endmodule
