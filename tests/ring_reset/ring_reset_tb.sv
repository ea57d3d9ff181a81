`timescale 1ns / 1ps

module ring_reset_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int HEADER_CYCLES = 13;        // header cycles 0 to 12 after the release
  localparam int PENDING_CYCLES = 6;        // answered cycles from the first that read mode transfer pending
  localparam int REJECTED_COMMANDS = 7;
  localparam int REGISTERS = 4;
  localparam int RELEASES = 3;
  localparam int WATCHDOG_US = 2000;

  // REGISTERS
  localparam int REG_MODE = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_ERROR_COUNT = 'h03;
  localparam int REG_ID = 'h05;
  localparam logic [15:0] ID_VALUE = 16'h4D43;

  // RELEASES
  typedef enum int {NOMINAL, EARLY, LATE} release_t;
  localparam int FIRST_ANSWERED [RELEASES] = '{5, 4, 6};

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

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
  int release_cycle = 0;
  string part = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns%s: %s", $realtime, (part == "") ? "" : {", ", part}, message);
  endfunction

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("ERROR watchdog: run still going after %0d us", WATCHDOG_US);
    $display("RING RESET FAIL");
    $fatal(1, "RING RESET FAIL");
  end

  always @(posedge ring_clk) ring_cycle++;

  always @(posedge ring_rst_n) release_cycle = ring_cycle;

  // RING MONITOR
  // A run is stamped with the edge that puts its first word out, one before the edge that the next node
  // takes it on. Every word is recorded, in reset too.
  typedef struct {
    int start;
    int length;
    logic [15:0] word0;
    logic [15:0] word1;
  } ring_run_t;

  ring_run_t out_runs[$];
  ring_run_t out_current;

  always @(negedge ring_clk) begin
    if (ring_out_valid !== 1'b0) begin
      if (out_current.length == 0) begin
        out_current.start = ring_cycle;
        out_current.word0 = ring_out_data;
      end
      if (out_current.length == 1) out_current.word1 = ring_out_data;
      out_current.length++;
    end else if (out_current.length > 0) begin
      out_runs.push_back(out_current);
      out_current.length = 0;
    end
  end

  // RING MASTER
  // Inputs change a fifth of a period after the rising edge
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.2);
  endtask

  task automatic send_frame(logic [15:0] header, logic [15:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_step();
    ring_in_data = data;
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic ring_access(bit write, int address, logic [15:0] data, output logic [15:0] value);
    logic [15:0] header;
    header = {1'b0, 4'd0, write, 2'b00, 8'(address)};
    out_runs.delete();
    ring_step();
    send_frame(header, data);
    repeat (4) ring_step();
    value = 'x;
    if (out_runs.size() != 1 || out_runs[0].length != 2 || out_runs[0].word0 !== (header | 16'h8000)) begin
      fail($sformatf("access %04h %04h not answered as one frame (%0d runs)", header, data, out_runs.size()));
    end else begin
      value = out_runs[0].word1;
    end
    out_runs.delete();
  endtask

  task automatic expect_register(int address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring_access(1'b0, address, 16'h0000, value);
    if (value !== expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  // Polls STATUS until the core is ready and holds the ring's MODE
  task automatic wait_mode_loaded();
    logic [15:0] status;
    for (int i = 0; i < 40; i++) begin
      ring_access(1'b0, REG_STATUS, 16'h0000, status);
      if (status[2:1] === 2'b00) return;
    end
    fail($sformatf("mode set never reached the core: STATUS %04h", status));
  endtask

  // COMMANDS
  // A luma block 5 samples wide is rejected, so it only counts in ERROR_COUNT and leaves the core idle.
  // cmd_ready is read at the falling edge, where it holds the value that the next rising edge takes.
  task automatic send_rejected(int count);
    logic [95:0] word;
    word = '0;
    word[16:11] = 6'd4;
    word[22:17] = 6'd7;
    for (int i = 0; i < count; i++) begin
      word[7:0] = 8'(i);
      @(posedge core_clk);
      #(CORE_PERIOD * 0.2);
      cmd_valid = 1'b1;
      cmd_data = word;
      do @(negedge core_clk); while (cmd_ready !== 1'b1);
      @(posedge core_clk);
      #(CORE_PERIOD * 0.2);
      cmd_valid = 1'b0;
    end
  endtask

  // RING RESET WITH ONE READ
  // The rise is set 0.6 of a period after an edge. An early release forces the synchronizer's first flop to
  // its released value at edge 0 until the rise, and a late one holds it in reset through edge 1.
  task automatic ring_reset_read(release_t kind, int address, int cycle, output bit answered,
                                 output logic [15:0] value);
    int last_edge;
    logic [15:0] header;
    header = {1'b0, 4'd0, 1'b0, 2'b00, 8'(address)};
    answered = 1'b0;
    value = 'x;
    @(posedge ring_clk);
    #(RING_PERIOD * 0.6);
    out_runs.delete();
    last_edge = ring_cycle + RING_RESET_CYCLES;
    fork
      begin
        ring_rst_n = 1'b0;
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        while (ring_cycle < last_edge + cycle - 1) ring_step();
        send_frame(header, 16'hA5A5);
      end
      if (kind == EARLY) begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        force dut.u_ring_reset_sync.meta = 1'b0;
        wait (ring_rst_n === 1'b1);
        release dut.u_ring_reset_sync.meta;
      end else if (kind == LATE) begin
        wait (ring_rst_n === 1'b1);
        force dut.u_ring_reset_sync.meta = 1'b1;
        ring_step();
        release dut.u_ring_reset_sync.meta;
      end
    join
    while (ring_cycle < last_edge + cycle + 10) ring_step();

    if (release_cycle != last_edge) begin
      fail($sformatf("ring reset released after edge %0d, planned after %0d", release_cycle, last_edge));
    end
    if (out_runs.size() > 1) begin
      fail($sformatf("%0d runs on ring_out for one read", out_runs.size()));
    end else if (out_runs.size() == 1) begin
      answered = 1'b1;
      value = out_runs[0].word1;
      if (out_runs[0].length != 2 || out_runs[0].word0 !== (header | 16'h8000)
          || out_runs[0].start != last_edge + cycle + 2) begin
        fail($sformatf("answer of %0d words %04h %04h on ring_out in cycle %0d", out_runs[0].length,
                       out_runs[0].word0, out_runs[0].word1, out_runs[0].start - last_edge + 1));
      end
    end
    out_runs.delete();
  endtask

  // EXPECTED VALUES
  // Any release: MODE and ID at their values, STATUS with busy and core not ready 0 and mode transfer pending
  // from the first answered cycle to the fifth after it, the counter 0 in the first answered cycle and the copy
  // from the second after it. The counter column for any release is checked as well.
  function automatic string value_problem(int address, int cycle, int first, logic [15:0] value,
                                          logic [15:0] count);
    case (address)
      REG_MODE: if (value !== 16'h0000) return "expected 0000";
      REG_ID: if (value !== ID_VALUE) return $sformatf("expected %04h", ID_VALUE);
      REG_STATUS: begin
        if (cycle < first + PENDING_CYCLES && value !== 16'h0004) return "expected 0004";
        if (value !== 16'h0004 && value !== 16'h0000) return "expected 0004 or 0000";
      end
      default: begin
        if (cycle == 4 && value !== 16'h0000) return "expected 0000 in cycle 4 of any release";
        if (cycle >= 8 && value !== count) return $sformatf("expected the copy %04h from cycle 8 of any release",
                                                            count);
        if (value !== 16'h0000 && value !== count) return $sformatf("expected 0000 or %04h", count);
        if (cycle == first && value !== 16'h0000) return "expected 0000 in the first answered cycle";
        if (cycle >= first + 2 && value !== count) return $sformatf("expected the copy %04h", count);
      end
    endcase
    return "";
  endfunction

  // SWEEP
  string release_names [RELEASES] = '{"nominal", "early", "late"};
  string register_names [REGISTERS] = '{"MODE", "STATUS", "ID", "ERROR_COUNT"};
  int addresses [REGISTERS] = '{REG_MODE, REG_STATUS, REG_ID, REG_ERROR_COUNT};
  bit seen_answered [RELEASES][HEADER_CYCLES][REGISTERS];
  logic [15:0] seen_value [RELEASES][HEADER_CYCLES][REGISTERS];

  function automatic string reading(int kind, int cycle, int index);
    return seen_answered[kind][cycle][index] ? $sformatf("%04h", seen_value[kind][cycle][index]) : "lost";
  endfunction

  task automatic sweep_release(release_t kind, logic [15:0] count);
    logic [15:0] value;
    bit answered;
    string problem;
    int first_seen;
    for (int cycle = 0; cycle < HEADER_CYCLES; cycle++) begin
      foreach (addresses[i]) begin
        part = $sformatf("%s release, %s read in cycle %0d", release_names[kind], register_names[i], cycle);
        ring_access(1'b1, REG_MODE, 16'(1 + (cycle + i) % 7), value);
        wait_mode_loaded();
        ring_reset_read(kind, addresses[i], cycle, answered, value);
        seen_answered[kind][cycle][i] = answered;
        seen_value[kind][cycle][i] = value;
        if (answered != (cycle >= FIRST_ANSWERED[kind])) begin
          fail($sformatf("frame %s, expected %s", answered ? "answered" : "lost", answered ? "lost" : "answered"));
        end else if (answered) begin
          problem = value_problem(addresses[i], cycle, FIRST_ANSWERED[kind], value, count);
          if (problem != "") fail($sformatf("%s reads %04h, %s", register_names[i], value, problem));
        end
        repeat (8) ring_step();
        wait_mode_loaded();
      end
    end
    part = "";

    // First answered cycle of each register
    foreach (addresses[i]) begin
      first_seen = -1;
      for (int cycle = HEADER_CYCLES - 1; cycle >= 0; cycle--) begin
        if (seen_answered[kind][cycle][i]) first_seen = cycle;
      end
      if (first_seen != FIRST_ANSWERED[kind]) begin
        fail($sformatf("%s release: %s first answered in cycle %0d, expected %0d", release_names[kind],
                       register_names[i], first_seen, FIRST_ANSWERED[kind]));
      end
    end
  endtask

  // MAIN
  initial begin
    logic [15:0] count;

    // Both resets, the core released first
    #(40 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(10 * CORE_PERIOD);
    ring_rst_n = 1'b1;
    repeat (8) ring_step();
    wait_mode_loaded();

    // A counter that has reached the ring's copy
    send_rejected(REJECTED_COMMANDS);
    repeat (30) ring_step();
    count = 16'(REJECTED_COMMANDS);
    expect_register(REG_ERROR_COUNT, count, "ERROR_COUNT before the ring resets");
    expect_register(REG_STATUS, 16'h0000, "STATUS before the ring resets");

    sweep_release(NOMINAL, count);
    sweep_release(EARLY, count);
    sweep_release(LATE, count);

    // Table of what was seen
    for (int kind = 0; kind < RELEASES; kind++) begin
      $display("release %s, ERROR_COUNT %04h before each reset", release_names[kind], count);
      $display("cycle  MODE  STATUS  ID    ERROR_COUNT");
      for (int cycle = 0; cycle < HEADER_CYCLES; cycle++) begin
        $display("%5d  %s  %s    %s  %s", cycle, reading(kind, cycle, 0), reading(kind, cycle, 1),
                 reading(kind, cycle, 2), reading(kind, cycle, 3));
      end
    end

    if (errors == 0) begin
      $display("RING RESET PASS");
      $finish;
    end
    $display("RING RESET FAIL %0d errors", errors);
    $fatal(1, "RING RESET FAIL");
  end

endmodule
