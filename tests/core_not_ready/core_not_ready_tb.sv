`timescale 1ns / 1ps

// DESIGN SIGNALS
// The ring's STATUS word, the ring's view of the core's awake flop and the core's mode set
`define STATUS_WORD dut.u_ring_regs.status_value
`define RING_SEES_AWAKE dut.u_mode_crossing.send_peer_awake
`define CORE_HAS_MODE dut.u_core_regs.mode_valid

module core_not_ready_tb;

  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int READY_RING_CYCLES = 24;
  localparam int RELEASES = 160;
  localparam int WATCHDOG_US = 400;

  // CLOCKS
  real core_period = 0.909;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PORTS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tready;
  logic [127:0] ref_tdata = '0;
  logic ref_tlast = 1'b0;
  logic pred_tvalid;
  logic pred_tready = 1'b1;
  logic [127:0] pred_tdata;
  logic pred_tlast;
  logic [7:0] pred_tuser;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cortes_mc dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .pred_tvalid(pred_tvalid),
    .pred_tready(pred_tready),
    .pred_tdata(pred_tdata),
    .pred_tlast(pred_tlast),
    .pred_tuser(pred_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  int errors = 0;
  int ring_cycle = 0;
  int release_count = 0;
  int release_cycle = 0;
  bit has_mode = 1'b0;          // the core has had its mode set since its last release
  bit waiting_reset = 1'b0;     // the current reset fell on a core that still waited for its set
  int apart_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, release %0d, ring cycle %0d after it: %s", $realtime, release_count,
             ring_cycle - release_cycle, message);
  endfunction

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("ERROR watchdog: run still going after %0d us", WATCHDOG_US);
    $display("CORE NOT READY FAIL");
    $fatal(1, "CORE NOT READY FAIL");
  end

  always @(posedge ring_clk) ring_cycle++;

  always @(posedge core_rst_n) begin
    has_mode = 1'b0;
    release_cycle = ring_cycle;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && `CORE_HAS_MODE === 1'b1) has_mode = 1'b1;
  end

  // STATUS MONITOR
  // Each ring cycle: core not ready may fall only once the core has its mode set. Cycles are ring edges after
  // the core's release. While the ring sees the core awake, not ready is the ring's view of the core's request.
  logic not_ready = 1'b1;
  logic awake_seen = 1'b0;
  int awake_cycle;
  int request_cycle;
  int drops;
  string history;

  always @(negedge ring_clk) begin
    logic now_ready;
    logic now_awake;
    now_ready = !`STATUS_WORD[1];
    now_awake = `RING_SEES_AWAKE;
    if ($isunknown(`STATUS_WORD) && ring_rst_n) fail($sformatf("STATUS word %04h", `STATUS_WORD));
    if (now_awake && !awake_seen) begin
      awake_cycle = ring_cycle - release_cycle;
      history = {history, $sformatf(" awake bit in %0d", awake_cycle)};
    end
    if (now_awake && !now_ready && request_cycle < 0) begin
      request_cycle = ring_cycle - release_cycle;
      history = {history, $sformatf(", request bit in %0d", request_cycle)};
    end
    if (now_ready && not_ready) begin
      history = {history, $sformatf(", not ready falls in %0d", ring_cycle - release_cycle)};
      drops++;
      if (!has_mode) begin
        fail($sformatf("STATUS word %04h, core not ready 0 while the core %s", `STATUS_WORD,
                       core_rst_n ? "waits for its mode set" : "is in reset"));
      end
    end
    if (!now_ready && !not_ready) history = {history, $sformatf(", not ready rises in %0d", ring_cycle - release_cycle)};
    not_ready = !now_ready;
    awake_seen = now_awake;
  end

  // RESETS
  task automatic core_phase();
    @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * $urandom_range(1000) / 1000.0));
  endtask

  task automatic core_reset(int cycles);
    core_phase();
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * $urandom_range(1000) / 1000.0));
    core_rst_n = 1'b1;
  endtask

  // Waits for the ring to show the core ready, within the interface's bound from the release
  task automatic wait_ready();
    while (!(has_mode && !not_ready)) begin
      @(negedge ring_clk);
      if (ring_cycle - release_cycle > READY_RING_CYCLES + 1) begin
        fail($sformatf("core not ready %0d ring cycles after the release", READY_RING_CYCLES));
        return;
      end
    end
  endtask

  // MAIN
  initial begin
    #(40 * core_period);
    ring_rst_n = 1'b1;
    #(10 * RING_PERIOD);
    core_rst_n = 1'b1;
    wait_ready();

    for (int n = 0; n < RELEASES; n++) begin
      repeat ($urandom_range(12)) @(posedge ring_clk);
      waiting_reset = 1'b0;
      core_reset(CORE_RESET_CYCLES + $urandom_range(16));
      release_count = n + 1;
      awake_cycle = -1;
      request_cycle = -1;
      drops = 0;
      history = "";

      // A third of the releases are cut by another reset while the core still waits for its set, with the
      // fall at most 5 ns after the rise, before the set can have crossed
      if (n % 3 == 2) begin
        #(5.0 * $urandom_range(1000) / 1000.0);
        waiting_reset = !has_mode;
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        history = {history, " | cut while waiting:"};
        awake_cycle = -1;
        request_cycle = -1;
        core_rst_n = 1'b1;
      end
      wait_ready();
      if (awake_cycle >= 0 && request_cycle > awake_cycle) apart_count++;
      $display("release %0d%s:%s", release_count, waiting_reset ? " after a cut" : "", history);
    end

    $display("%0d releases, %0d with the request bit a ring cycle or more after the awake bit", RELEASES,
             apart_count);
    if (errors == 0) begin
      $display("CORE NOT READY PASS");
      $finish;
    end
    $display("CORE NOT READY FAIL %0d errors", errors);
    $fatal(1, "CORE NOT READY FAIL");
  end

endmodule
