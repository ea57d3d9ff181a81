`timescale 1ns / 1ps

module cortes_mc_tb;
  import cmc_model_pkg::*;

  localparam int PICTURE_SIDE = 96;
  localparam int HANG_CYCLES = 20000;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD = 5.0;
  localparam int MAX_ERRORS = 8;
  localparam int LONE_BLOCK_CYCLES = 2000;
  localparam int SMALL_STREAM_BLOCKS = 48;
  localparam int READY_RING_CYCLES = 24;
  localparam int ROW_SAMPLES = 4;           // samples of one output row in a prediction beat

  // THROUGHPUT WORKLOAD
  localparam int LARGE_WARM = 3;
  localparam int LARGE_COUNT = 10;
  localparam int SMALL_WARM = 4;
  localparam int SMALL_COUNT = 16;
  localparam int TAIL_BLOCKS = 8;           // sent after the last measured block, so the window ends in steady state

  // STATUS CROSSING
  localparam int STATUS_ROUNDS = 40;
  localparam int STATUS_POLLS = 12;         // three ring cycles each, past the 24-cycle bound

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period = 0.909;

  // PORTS
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tready;
  logic [127:0] ref_tdata = '0;
  logic ref_tlast = 1'b0;
  logic pred_tvalid;
  logic pred_tready = 1'b0;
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
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint core_cycle = 0;
  int ring_cycle = 0;
  int mode_standard = HEVC;     // mode that the core applies to the next command
  int mode_bd = 8;
  cmc_picture pictures[2];
  bit checking_started = 1'b0;
  string part = "";              // directed case under way, named in failure lines
  string only = "";              // one part of a run alone, for chasing a failure

  // STREAM QUEUES
  typedef struct {
    pred_beat_t beat;
    int block;
    int index;
  } expected_t;

  logic [95:0] cmd_queue[$];
  bit cmd_legal_queue[$];
  ref_beat_t ref_queue[$];
  expected_t expected[$];
  int block_serial = 0;
  string block_text[int];
  bit block_bad[int];
  bit diagnose = 1'b0;

  // BACK-PRESSURE KNOBS
  int cmd_gap_pct = 0;
  int ref_gap_pct = 0;
  int pred_stall_pct = 0;
  bit pred_hold = 1'b0;
  int ref_cap = -1;              // reference beats the driver may hand over, -1 for no limit

  // COUNTS SINCE THE LAST CORE RESET
  int accepted_legal = 0;
  int accepted_illegal = 0;
  int blocks_done = 0;
  int beats_checked = 0;
  int ref_taken = 0;
  longint tlast_cycles[$];
  real accept_time = 0.0;        // rising edge that took the last command

  // RESET BOOKKEEPING
  real core_reset_start = 0.0;
  int ring_release_cycle = 0;
  bit cmd_flush = 1'b0;
  bit ref_flush = 1'b0;
  bit pred_flush = 1'b0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  // RING MONITOR STATE
  typedef struct {
    int start;
    real stamp;                  // rising edge that sent the first word, where a read answer was sampled
    int length;
    logic [15:0] word0;
    logic [15:0] word1;
  } ring_run_t;

  ring_run_t out_runs[$];
  ring_run_t in_runs[$];
  ring_run_t out_current;
  ring_run_t in_current;
  bit ring_check_runs = 1'b1;
  bit ring_check_latency = 1'b0;

  // FAILURE REPORTING
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d%s: %s", $realtime, core_cycle, ring_cycle,
             (part == "") ? "" : {", ", part}, message);
    if (errors >= MAX_ERRORS && !diagnose) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d%s: %s", $realtime, core_cycle, ring_cycle,
             (part == "") ? "" : {", ", part}, message);
    $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $fatal(1, "BENCH FAIL");
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    abort($sformatf("watchdog: run still going after %0d us", limit_us));
  end

  // SAMPLES BEFORE EACH RISING EDGE
  // Outputs are read at the falling edge, where they hold the values that the next rising edge takes.
  logic cmd_ready_sample = 1'b0;
  logic ref_tready_sample = 1'b0;

  always @(negedge core_clk) begin
    cmd_ready_sample = cmd_ready;
    ref_tready_sample = ref_tready;
  end

  // COMMAND DRIVER
  always @(posedge core_clk) begin
    bit present;
    if (cmd_flush) begin
      cmd_queue.delete();
      cmd_legal_queue.delete();
      cmd_valid <= 1'b0;
      accepted_legal = 0;
      accepted_illegal = 0;
      cmd_flush = 1'b0;
    end else begin
      if (cmd_valid && cmd_ready_sample) begin
        accept_time = $realtime;
        if (cmd_legal_queue.pop_front()) accepted_legal++;
        else accepted_illegal++;
        void'(cmd_queue.pop_front());
      end
      if (!cmd_valid || cmd_ready_sample) begin
        present = (cmd_queue.size() > 0) && ($urandom_range(99) >= cmd_gap_pct);
        cmd_valid <= present;
        cmd_data <= present ? cmd_queue[0] : {$urandom, $urandom, $urandom};
      end
    end
  end

  // REFERENCE DRIVER
  always @(posedge core_clk) begin
    bit present;
    if (ref_flush) begin
      ref_queue.delete();
      ref_tvalid <= 1'b0;
      ref_flush = 1'b0;
    end else begin
      if (ref_tvalid && ref_tready_sample) begin
        void'(ref_queue.pop_front());
        ref_taken++;
      end
      if (!ref_tvalid || ref_tready_sample) begin
        present = (ref_queue.size() > 0) && (ref_cap < 0 || ref_taken < ref_cap) && ($urandom_range(99) >= ref_gap_pct);
        ref_tvalid <= present;
        ref_tdata <= present ? ref_queue[0].data : {$urandom, $urandom, $urandom, $urandom};
        ref_tlast <= present ? ref_queue[0].last : 1'($urandom);
      end
    end
  end

  // PREDICTION MONITOR
  logic [127:0] held_data;
  logic held_last;
  logic [7:0] held_user;
  bit stalled = 1'b0;
  int quiet_cycles = 0;

  function automatic void check_beat();
    expected_t item;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected prediction beat: data %h last %b user %02h", pred_tdata, pred_tlast, pred_tuser));
      return;
    end
    item = expected.pop_front();
    if ((pred_tdata !== item.beat.data || pred_tlast !== item.beat.last || pred_tuser !== item.beat.user)
        && !(diagnose && block_bad.exists(item.block))) begin
      fail($sformatf("block %0d (%s) beat %0d: expected data %h last %b user %02h, got data %h last %b user %02h",
                     item.block, block_text[item.block], item.index, item.beat.data, item.beat.last,
                     item.beat.user, pred_tdata, pred_tlast, pred_tuser));
      block_bad[item.block] = 1'b1;
    end
    beats_checked++;
    if (item.beat.last) begin
      if (diagnose) $display("BLOCK %0d %s %s", item.block, block_bad.exists(item.block) ? "bad" : "ok", block_text[item.block]);
      blocks_done++;
      tlast_cycles.push_back(core_cycle);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    pred_tready <= !pred_hold && ($urandom_range(99) >= pred_stall_pct);
  end

  always @(negedge core_clk) begin
    if (pred_flush) begin
      expected.delete();
      blocks_done = 0;
      pred_flush = 1'b0;
    end
    if (!core_rst_n) begin
      core_reset_edges++;
      stalled = 1'b0;
      quiet_cycles = 0;
      if (core_reset_edges > 6 && (cmd_ready !== 1'b0 || ref_tready !== 1'b0 || pred_tvalid !== 1'b0)) begin
        fail($sformatf("core reset edge %0d: cmd_ready %b ref_tready %b pred_tvalid %b, expected 0",
                       core_reset_edges, cmd_ready, ref_tready, pred_tvalid));
      end
    end else begin
      core_reset_edges = 0;
      if (checking_started && ($isunknown(cmd_ready) || $isunknown(ref_tready) || $isunknown(pred_tvalid))) begin
        fail("unknown value on cmd_ready, ref_tready or pred_tvalid");
      end
      if (stalled && (pred_tvalid !== 1'b1 || pred_tdata !== held_data || pred_tlast !== held_last
                      || pred_tuser !== held_user)) begin
        fail($sformatf("prediction beat dropped or changed while stalled: held %h, now valid %b data %h",
                       held_data, pred_tvalid, pred_tdata));
      end
      if (pred_tvalid && pred_tready) begin
        check_beat();
        quiet_cycles = 0;
      end else if (expected.size() > 0 && !pred_hold) begin
        quiet_cycles++;
        if (quiet_cycles > HANG_CYCLES) begin
          abort($sformatf("no prediction beat for %0d cycles, %0d beats expected, %0d reference beats and %0d commands not taken, waiting for block %0d (%s) beat %0d",
                          HANG_CYCLES, expected.size(), ref_queue.size(), cmd_queue.size(), expected[0].block,
                          block_text[expected[0].block], expected[0].index));
        end
      end else begin
        quiet_cycles = 0;
      end
      stalled = pred_tvalid && !pred_tready;
      held_data = pred_tdata;
      held_last = pred_tlast;
      held_user = pred_tuser;
    end
  end

  // RING MONITOR
  always @(posedge ring_clk) ring_cycle++;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges > 4 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring reset edge %0d: ring_out_valid %b, expected 0", ring_reset_edges, ring_out_valid));
      end
    end else begin
      ring_reset_edges = 0;
      if (checking_started && $isunknown(ring_out_valid)) fail("unknown value on ring_out_valid");
    end
    // Words seen before the ring reset has reached the output register come from the power-up state
    if (!ring_rst_n) begin
      out_current.length = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (out_current.length == 0) begin
        out_current.start = ring_cycle;
        out_current.stamp = $realtime - RING_PERIOD / 2.0;
        out_current.word0 = ring_out_data;
      end
      if (out_current.length == 1) out_current.word1 = ring_out_data;
      out_current.length++;
    end else if (out_current.length > 0) begin
      out_runs.push_back(out_current);
      out_current.length = 0;
    end
    if (ring_in_valid) begin
      if (in_current.length == 0) in_current.start = ring_cycle;
      in_current.length++;
    end else if (in_current.length > 0) begin
      in_runs.push_back(in_current);
      in_current.length = 0;
    end
  end

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  // PICTURES
  function automatic void fill_random();
    for (int list = 0; list < 2; list++) begin
      foreach (pictures[list].sample[i]) pictures[list].sample[i] = int'($urandom_range(65535));
    end
  endfunction

  function automatic void fill_ramp(int step_x, int step_y);
    for (int list = 0; list < 2; list++) begin
      for (int y = 0; y < PICTURE_SIDE; y++) begin
        for (int x = 0; x < PICTURE_SIDE; x++) pictures[list].set(x, y, step_x * x + step_y * y + 17 * list);
      end
    end
  endfunction

  function automatic void fill_constant(int value0, int value1);
    foreach (pictures[0].sample[i]) begin
      pictures[0].sample[i] = value0;
      pictures[1].sample[i] = value1;
    end
  endfunction

  // Peak where the row and column taps share a sign, so the two-pass value is extreme
  function automatic void fill_extreme(int k[8], int top);
    for (int list = 0; list < 2; list++) begin
      for (int y = 0; y < PICTURE_SIDE; y++) begin
        for (int x = 0; x < PICTURE_SIDE; x++) begin
          pictures[list].set(x, y, (k[x % 8] * k[y % 8] > 0) ? top : 0);
        end
      end
    end
  endfunction

  // STIMULUS
  function automatic int random_position(int side);
    return int'($urandom_range(PICTURE_SIDE - side - 5, 4));
  endfunction

  function automatic string describe(command_t c);
    string names[4] = '{"HEVC", "H.264", "VP9", "AV1"};
    string text;
    text = $sformatf("%s %0d-bit", names[c.standard], c.bd);
    if (c.chroma != 0) text = {text, " chroma"};
    else text = {text, " luma"};
    text = {text, $sformatf(" %0dx%0d", c.width, c.height)};
    if (c.bi != 0) text = {text, " bi"};
    else text = {text, " uni"};
    if (c.weighted != 0) text = {text, " weighted"};
    text = {text, $sformatf(" frac %0d,%0d/%0d,%0d filt %0d,%0d denom %0d w %0d,%0d o %0d,%0d", c.frac_x0, c.frac_y0,
                            c.frac_x1, c.frac_y1, c.filt_x, c.filt_y, c.denom, c.w0, c.w1, c.o0, c.o1)};
    if (!legal(c)) text = {text, " illegal"};
    return text;
  endfunction

  function automatic void send_at(command_t c, int x0, int y0, int x1, int y1);
    cmc_block block;
    logic [95:0] word;
    command_t decoded;
    word = encode(c);
    word[95:80] = 16'($urandom);
    decoded = decode(word, mode_standard, mode_bd);
    block = new();
    block.build(decoded, pictures[0], pictures[1], x0, y0, x1, y1);
    cmd_queue.push_back(word);
    cmd_legal_queue.push_back(legal(decoded));
    foreach (block.ref_beats[i]) ref_queue.push_back(block.ref_beats[i]);
    foreach (block.pred_beats[i]) expected.push_back('{beat: block.pred_beats[i], block: block_serial, index: i});
    block_text[block_serial] = describe(decoded);
    block_serial++;
  endfunction

  function automatic void send(command_t c);
    send_at(c, random_position(c.width), random_position(c.height), random_position(c.width),
            random_position(c.height));
  endfunction

  function automatic int random_side(int min_side);
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) return 2 * int'($urandom_range(8, min_side / 2));
    if (pick < 85) return 2 * int'($urandom_range(16, 9));
    return 2 * int'($urandom_range(32, 17));
  endfunction

  function automatic command_t base_command(int chroma, int bi, int width, int height);
    command_t c;
    c.standard = mode_standard;
    c.bd = mode_bd;
    c.tag = $urandom_range(255);
    c.chroma = chroma;
    c.bi = bi;
    c.weighted = 0;
    c.width = width;
    c.height = height;
    c.frac_x0 = 0;
    c.frac_y0 = 0;
    c.frac_x1 = 0;
    c.frac_y1 = 0;
    c.filt_x = REGULAR;
    c.filt_y = REGULAR;
    c.denom = 0;
    c.w0 = 0;
    c.w1 = 0;
    c.o0 = 0;
    c.o1 = 0;
    return c;
  endfunction

  function automatic void randomize_fields(ref command_t c);
    int limit;
    limit = frac_limit(mode_standard, c.chroma);
    c.frac_x0 = $urandom_range(limit);
    c.frac_y0 = $urandom_range(limit);
    c.frac_x1 = $urandom_range(limit);
    c.frac_y1 = $urandom_range(limit);
    c.filt_x = $urandom_range(3);
    c.filt_y = $urandom_range(3);
    c.weighted = $urandom_range(1);
    c.denom = $urandom_range(7);
    if (mode_standard == AV1) begin
      c.w0 = $urandom_range(16);
      c.w1 = ($urandom_range(3) == 0) ? int'($urandom_range(16)) : 16 - c.w0;
    end else if ($urandom_range(3) == 0) begin
      c.w0 = int'($urandom_range(511)) - 256;
      c.w1 = int'($urandom_range(511)) - 256;
    end else begin
      c.w0 = (1 << c.denom) + int'($urandom_range(255)) - 128;
      c.w1 = (1 << c.denom) + int'($urandom_range(255)) - 128;
    end
    c.o0 = int'($urandom_range(255)) - 128;
    c.o1 = int'($urandom_range(255)) - 128;
    if (!c.bi) begin
      c.frac_x1 = $urandom_range(15);
      c.frac_y1 = $urandom_range(15);
    end
  endfunction

  function automatic command_t random_command();
    command_t c;
    int chroma;
    chroma = $urandom_range(1);
    c = base_command(chroma, $urandom_range(1), random_side(chroma ? 2 : 4), random_side(chroma ? 2 : 4));
    randomize_fields(c);
    return c;
  endfunction

  // SYNCHRONIZATION HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_idle(int limit = 400000);
    int count;
    count = 0;
    while (cmd_queue.size() != 0 || ref_queue.size() != 0 || expected.size() != 0 || cmd_valid || ref_tvalid) begin
      @(posedge core_clk);
      count++;
      if (count > limit) begin
        abort($sformatf("not idle after %0d cycles: %0d commands, %0d reference beats, %0d prediction beats left",
                        limit, cmd_queue.size(), ref_queue.size(), expected.size()));
      end
    end
  endtask

  task automatic wait_commands_taken(int limit = 200000);
    int count;
    count = 0;
    while (cmd_queue.size() != 0 || cmd_valid) begin
      @(posedge core_clk);
      count++;
      if (count > limit) abort($sformatf("%0d commands not taken after %0d cycles", cmd_queue.size(), limit));
    end
  endtask

  // RING MASTER
  function automatic logic [15:0] ring_header(int answered, int hop, int write, int address);
    return {1'(answered), 4'(hop), 1'(write), 2'b00, 8'(address)};
  endfunction

  // Ring inputs change a fifth of a period after the rising edge, never on it, because a task
  // resumed by an edge and the design's flops on that edge may run in either order.
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.2);
  endtask

  // Drives a run of valid words and one idle cycle; without the first wait it starts at once.
  task automatic ring_send_run(int length, logic [15:0] first, logic [15:0] second, bit at_once = 1'b0);
    if (!at_once) ring_step();
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0) ? first : ((i == 1) ? second : 16'($urandom));
      ring_step();
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
  endtask

  task automatic ring_wait_run(output bit got, output ring_run_t run, input int limit = 12);
    got = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (out_runs.size() > 0) begin
        run = out_runs.pop_front();
        got = 1'b1;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_frame(logic [15:0] header, logic [15:0] data, output bit got, output ring_run_t run);
    if (out_runs.size() != 0) begin
      fail($sformatf("ring frame not asked for: %04h %04h", out_runs[0].word0, out_runs[0].word1));
      out_runs.delete();
    end
    in_runs.delete();
    ring_send_run(2, header, data);
    ring_wait_run(got, run);
    if (got && ring_check_runs) begin
      if (run.length != 2) fail($sformatf("ring output run of %0d words", run.length));
      if (ring_check_latency && in_runs.size() > 0 && run.start - in_runs[0].start != 3) begin
        fail($sformatf("ring latency %0d cycles, expected 3", run.start - in_runs[0].start));
      end
    end
  endtask

  task automatic ring_read(int address, output logic [15:0] value);
    bit got;
    ring_run_t run;
    logic [15:0] header;
    header = ring_header(0, 0, 0, address);
    ring_frame(header, 16'($urandom), got, run);
    value = run.word1;
    if (!got) begin
      fail($sformatf("no answer to a read of address %02h", address));
      value = 'x;
    end else if (run.word0 !== (header | 16'h8000)) begin
      fail($sformatf("read of address %02h: answer header %04h, expected %04h", address, run.word0, header | 16'h8000));
    end
  endtask

  task automatic ring_write(int address, logic [15:0] value);
    bit got;
    ring_run_t run;
    logic [15:0] header;
    header = ring_header(0, 0, 1, address);
    ring_frame(header, value, got, run);
    if (!got) begin
      fail($sformatf("no answer to a write of address %02h", address));
    end else if (run.word0 !== (header | 16'h8000) || run.word1 !== value) begin
      fail($sformatf("write of %04h to address %02h: answer %04h %04h, expected %04h %04h", value, address,
                     run.word0, run.word1, header | 16'h8000, value));
    end
  endtask

  task automatic expect_register(int address, logic [15:0] value, string name);
    logic [15:0] got;
    ring_read(address, got);
    if (got !== value) fail($sformatf("register %s reads %04h, expected %04h", name, got, value));
  endtask

  task automatic expect_ring_silence(int cycles, string what);
    ring_cycles(cycles);
    if (out_runs.size() != 0) begin
      fail($sformatf("%s: ring frame %04h %04h came out", what, out_runs[0].word0, out_runs[0].word1));
      out_runs.delete();
    end
  endtask

  // MODES
  function automatic logic [15:0] mode_word(int standard, int bd);
    return 16'(standard) | ((bd == 10) ? 16'h0004 : 16'h0000);
  endfunction

  task automatic wait_mode_loaded();
    logic [15:0] status;
    for (int i = 0; i < 40; i++) begin
      ring_read(REG_STATUS, status);
      if (status[2:1] == 2'b00) return;
    end
    abort($sformatf("mode set never reached the core: STATUS %04h", status));
  endtask

  task automatic set_mode(int standard, int bd);
    wait_commands_taken();
    ring_write(REG_MODE, mode_word(standard, bd));
    wait_mode_loaded();
    mode_standard = standard;
    mode_bd = bd;
  endtask

  task automatic check_counters();
    wait_idle();
    ring_cycles(16);
    expect_register(REG_CMD_COUNT, 16'(accepted_legal), "CMD_COUNT");
    expect_register(REG_ERROR_COUNT, 16'(accepted_illegal), "ERROR_COUNT");
    expect_register(REG_BLOCK_COUNT, 16'(blocks_done), "BLOCK_COUNT");
    expect_register(REG_STATUS, 16'h0000, "STATUS");
  endtask

  // RESETS
  task automatic core_reset_begin();
    core_reset_start = $realtime;
    core_rst_n = 1'b0;
    cmd_flush = 1'b1;
    ref_flush = 1'b1;
    pred_flush = 1'b1;
    tlast_cycles.delete();
  endtask

  task automatic core_reset_end(int cycles);
    real remaining;
    remaining = core_reset_start + cycles * core_period - $realtime;
    if (remaining > 0.0) #(remaining);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_begin();
    core_reset_end(cycles);
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_rst_n = 1'b0;
    #(cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // Random phase inside a clock cycle, clear of both edges
  task automatic core_phase();
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
  endtask

  task automatic ring_phase();
    @(posedge ring_clk);
    #(RING_PERIOD * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
  endtask

  // Settles the ring after its reset and waits for the mode set to reach the core
  task automatic ring_recover();
    ring_cycles(8);
    out_runs.delete();
    in_runs.delete();
    wait_mode_loaded();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40 * core_period + 3 * RING_PERIOD);
    if ($urandom_range(1)) begin
      ring_rst_n = 1'b1;
      core_cycles($urandom_range(40));
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      core_cycles($urandom_range(40));
      ring_rst_n = 1'b1;
    end
    checking_started = 1'b1;
    ring_cycles(8);
    wait_mode_loaded();
    mode_standard = HEVC;
    mode_bd = 8;
  endtask

  // MODEL SELF-CHECK, VALUES WORKED BY HAND
  function automatic void hand_check(string name, command_t c, int expected_row[ROW_SAMPLES]);
    cmc_block block;
    logic [127:0] data;
    block = new();
    block.build(c, pictures[0], pictures[1], 10, 10, 10, 10);
    data = block.pred_beats[0].data;
    for (int position = 0; position < ROW_SAMPLES; position++) begin
      if (int'(data[16 * position +: 16]) != expected_row[position]) begin
        fail($sformatf("model check %s: position %0d is %0d, worked value %0d", name, position,
                       data[16 * position +: 16], expected_row[position]));
      end
    end
  endfunction

  function automatic command_t model_command(int standard, int bd, int chroma, int bi, int width, int height);
    command_t c;
    c = base_command(chroma, bi, width, height);
    c.standard = standard;
    c.bd = bd;
    return c;
  endfunction

  task automatic model_self_check();
    command_t c;
    int k[8];
    cmc_block block;
    command_t round_trip;
    logic [95:0] word;

    // HEVC luma, 8 bits, half-sample x over R = x. Block at x 10, window from x 7:
    // acc = 64 (7 + c) + 224, P0 = acc, (P0 + 32) >> 6 = c + 11
    fill_ramp(1, 0);
    c = model_command(HEVC, 8, 0, 0, 4, 4);
    c.frac_x0 = 2;
    hand_check("HEVC luma half", c, '{11, 12, 13, 14});

    // H.264 luma quarter (1, 0) over R = 10 x, window from x 8. b1 = 320 c + 3360,
    // b = (b1 + 16) >> 5 = 10 c + 105, G = 10 c + 100, avg(G, b) = 10 c + 103
    fill_ramp(10, 0);
    c = model_command(H264, 8, 0, 0, 4, 4);
    c.frac_x0 = 1;
    hand_check("H.264 quarter a", c, '{103, 113, 123, 133});

    // H.264 luma (3, 0) takes G one column right: avg(10 c + 110, 10 c + 105) = 10 c + 108
    c.frac_x0 = 3;
    hand_check("H.264 quarter c", c, '{108, 118, 128, 138});

    // H.264 luma centre j over a flat 100: 32 x 3200 = 102400, (102400 + 512) >> 10 = 100
    fill_constant(100, 100);
    c.frac_x0 = 2;
    c.frac_y0 = 2;
    hand_check("H.264 centre j", c, '{100, 100, 100, 100});

    // VP9 regular 8 over R = x: acc = 128 (7 + c) + 448, (acc + 64) >> 7 = c + 11
    fill_ramp(1, 0);
    c = model_command(VP9, 8, 0, 0, 4, 4);
    c.frac_x0 = 8;
    hand_check("VP9 regular half", c, '{11, 12, 13, 14});

    // AV1 regular 8, uni: I = (128 c + 1348) >> 3 = 16 c + 168, (128 I + 1024) >> 11 = c + 11
    c = model_command(AV1, 8, 0, 0, 8, 8);
    c.frac_x0 = 8;
    hand_check("AV1 regular half", c, '{11, 12, 13, 14});

    // HEVC chroma 10 bits, eighth 4, R = 4 x from x 9: I = (256 c + 2688) >> 2 = 64 c + 672,
    // (I + 8) >> 4 = 4 c + 42
    fill_ramp(4, 0);
    c = model_command(HEVC, 10, 1, 0, 4, 4);
    c.frac_x0 = 4;
    hand_check("HEVC chroma half 10 bits", c, '{42, 46, 50, 54});

    // HEVC explicit uni weight: P0 = 6400, L = 7, (6400 x 3 + 64) >> 7 = 150, minus 5
    fill_constant(100, 100);
    c = model_command(HEVC, 8, 0, 0, 4, 4);
    c.weighted = 1;
    c.w0 = 3;
    c.denom = 1;
    c.o0 = -5;
    hand_check("HEVC weighted uni", c, '{145, 145, 145, 145});

    // AV1 distance weights 9 and 7, 10 bits: P0 6400, P1 12800, (57600 + 89600) >> 4 = 9200, (9200 + 8) >> 4
    fill_constant(400, 800);
    c = model_command(AV1, 10, 0, 1, 8, 8);
    c.weighted = 1;
    c.w0 = 9;
    c.w1 = 7;
    hand_check("AV1 distance weights", c, '{575, 575, 575, 575});

    // H.264 bi weights 32 and 32, denom 5, offsets 2 and 3: (9600 + 32) >> 6 = 150, plus 3
    fill_constant(100, 200);
    c = model_command(H264, 8, 0, 1, 4, 4);
    c.weighted = 1;
    c.w0 = 32;
    c.w1 = 32;
    c.denom = 5;
    c.o0 = 2;
    c.o1 = 3;
    hand_check("H.264 weighted bi", c, '{153, 153, 153, 153});

    // HEVC default bi, 10 bits: P0 4800, P1 8000, (12800 + 16) >> 5 = 400
    fill_constant(300, 500);
    c = model_command(HEVC, 10, 0, 1, 4, 4);
    hand_check("HEVC default bi 10 bits", c, '{400, 400, 400, 400});

    // H.264 chroma eighth (3, 5), flat 80: (64 x 80 + 32) >> 6 = 80
    fill_constant(80, 80);
    c = model_command(H264, 8, 1, 0, 2, 2);
    c.frac_x0 = 3;
    c.frac_y0 = 5;
    hand_check("H.264 chroma flat", c, '{80, 80, 0, 0});

    // Two-pass peaks of the extreme pattern: HEVC 8 bits 33150, HEVC 10 bits 33247, AV1 sharp 10 bits 36956
    kernel(HEVC, 0, 2, 0, 0, k);
    fill_extreme(k, 255);
    c = model_command(HEVC, 8, 0, 1, 16, 16);
    c.frac_x0 = 2;
    c.frac_y0 = 2;
    c.frac_x1 = 2;
    c.frac_y1 = 2;
    block = new();
    block.build(c, pictures[0], pictures[1], 3, 3, 3, 3);
    if (block.last_pred0[0] != 33150) fail($sformatf("model check HEVC 8-bit peak: %0d", block.last_pred0[0]));
    fill_extreme(k, 1023);
    c.bd = 10;
    block.build(c, pictures[0], pictures[1], 3, 3, 3, 3);
    if (block.last_pred0[0] != 33247) fail($sformatf("model check HEVC 10-bit peak: %0d", block.last_pred0[0]));
    c.standard = AV1;
    c.frac_x0 = 8;
    c.frac_y0 = 8;
    c.frac_x1 = 8;
    c.frac_y1 = 8;
    c.filt_x = SHARP;
    c.filt_y = SHARP;
    block.build(c, pictures[0], pictures[1], 3, 3, 3, 3);
    if (block.last_pred1[0] != 36956) fail($sformatf("model check AV1 sharp peak: %0d", block.last_pred1[0]));

    // Beat counts: a 16x16 10-bit 8-tap window is 23 rows of 3 beats; 24x8 splits into 16x8 and 8x8
    if (window_beats(16, 16, HEVC, 0, 10) != 69) fail("model check: 16x16 window beats");
    if (block_beats(24, 8) != 24 || block_beats(18, 2) != 5) fail("model check: block beats");
    fill_random();
    for (int i = 0; i < 20; i++) begin
      mode_standard = i % 4;
      mode_bd = (i % 3 == 0) ? 10 : 8;
      c = random_command();
      block = new();
      block.build(c, pictures[0], pictures[1], 20, 20, 20, 20);
      if (block.pred_beats.size() != block_beats(c.width, c.height)) fail("model check: prediction beat count");
      c.width = 16;
      c.height = 16;
      block.build(c, pictures[0], pictures[1], 20, 20, 20, 20);
      if (block.ref_beats.size() != window_beats(16, 16, c.standard, c.chroma, c.bd) * (c.bi + 1)) begin
        fail("model check: window beat count");
      end
    end
    mode_bd = 8;

    // Command word round trip
    for (int i = 0; i < 50; i++) begin
      mode_standard = i % 4;
      c = random_command();
      word = encode(c);
      round_trip = decode(word, mode_standard, mode_bd);
      if (encode(round_trip) != word || round_trip.w0 != c.w0 || round_trip.w1 != c.w1 || round_trip.o0 != c.o0
          || round_trip.o1 != c.o1 || round_trip.width != c.width || round_trip.frac_y1 != c.frac_y1) begin
        fail($sformatf("model check: command word %h does not decode back", word));
      end
    end
    mode_standard = HEVC;
  endtask

  // Output order of a 16x16 integer block over a ramp, from the specification's beat layout
  function automatic void ramp_order_check(int x0, int y0);
    cmc_block block;
    command_t c;
    int strip;
    int row;
    int col;
    fill_ramp(1, 7);
    c = model_command(HEVC, 8, 0, 0, 16, 16);
    block = new();
    block.build(c, pictures[0], pictures[1], x0, y0, x0, y0);
    if (block.pred_beats.size() != 32) fail($sformatf("model check: %0d beats for 16x16", block.pred_beats.size()));
    foreach (block.pred_beats[n]) begin
      strip = n / 8;
      for (int position = 0; position < 2 * ROW_SAMPLES; position++) begin
        row = 2 * (n % 8) + position / ROW_SAMPLES;
        col = ROW_SAMPLES * strip + position % ROW_SAMPLES;
        if (int'(block.pred_beats[n].data[16 * position +: 16]) != ((x0 + col + 7 * (y0 + row)) & 255)) begin
          fail($sformatf("model check: ramp beat %0d position %0d", n, position));
        end
      end
      if (block.pred_beats[n].last != (n == 31)) fail($sformatf("model check: ramp beat %0d last", n));
    end
  endfunction

  // TEST: SUSTAINED THROUGHPUT
  // H side cycles of one pass: a window row takes the greater of its window reads and its positions over the lanes
  function automatic int h_pass_cycles(int sw, int sh, int standard, int bd);
    int rows;
    int reads;
    int groups;
    rows = sh + taps(standard, 0) - 1;
    reads = window_beats(sw, sh, standard, 0, bd);
    groups = (rows * sw + cmc_pkg::LANES - 1) / cmc_pkg::LANES;
    return (reads > groups) ? reads : groups;
  endfunction

  function automatic command_t workload_command(int width, int height);
    command_t c;
    c = base_command(0, 1, width, height);
    c.frac_x0 = $urandom_range(3, 1);
    c.frac_y0 = $urandom_range(3, 1);
    c.frac_x1 = $urandom_range(3, 1);
    c.frac_y1 = $urandom_range(3, 1);
    return c;
  endfunction

  function automatic real window_cycles(int warm, int count);
    if (tlast_cycles.size() <= warm + count) begin
      fail($sformatf("%0d blocks ended, %0d needed for the measurement", tlast_cycles.size(), warm + count + 1));
      return 0.0;
    end
    return real'(tlast_cycles[warm + count] - tlast_cycles[warm]) / count;
  endfunction

  // Checks a figure against the specification's target and against the floor that its binding resource sets
  function automatic void judge_figure(string name, real cycles, real bound, real target);
    if (cycles < bound) begin
      fail($sformatf("%s %0.2f lies below the bound %0.2f of its binding resource", name, cycles, bound));
    end
    if (cycles > target) fail($sformatf("%s %0.2f exceeds the target %0.2f", name, cycles, target));
  endfunction

  task automatic test_workload();
    real large_cycles;
    real small_cycles;
    real large_bound;
    real small_bound;
    set_mode(HEVC, 10);
    fill_random();
    for (int i = 0; i < LARGE_WARM + LARGE_COUNT + 1 + TAIL_BLOCKS; i++) send(workload_command(16, 16));
    wait_idle();
    large_cycles = window_cycles(LARGE_WARM, LARGE_COUNT);
    large_bound = 2.0 * h_pass_cycles(16, 16, HEVC, 10);
    tlast_cycles.delete();
    for (int i = 0; i < SMALL_WARM + SMALL_COUNT + 1 + TAIL_BLOCKS; i++) begin
      send(workload_command((i % 2) ? 8 : 4, (i % 2) ? 4 : 8));
    end
    wait_idle();
    small_cycles = window_cycles(SMALL_WARM, SMALL_COUNT);
    small_bound = real'(h_pass_cycles(4, 8, HEVC, 10) + h_pass_cycles(8, 4, HEVC, 10));

    // Two pass switches per bi-predicted block
    $display("FIGURE lanes %0d", cmc_pkg::LANES);
    $display("FIGURE large_block_cycles %0.2f", large_cycles);
    $display("INFO large_block_h_bound %0.2f", large_bound);
    $display("INFO large_block_switch_cost %0.2f", (large_cycles - large_bound) / 2.0);
    $display("FIGURE small_block_cycles %0.2f", small_cycles);
    $display("INFO small_block_h_bound %0.2f", small_bound);
    $display("INFO small_block_switch_cost %0.2f", (small_cycles - small_bound) / 2.0);
    judge_figure("large_block_cycles", large_cycles, large_bound, 190.0 * 4.0 / cmc_pkg::LANES);
    judge_figure("small_block_cycles", small_cycles, small_bound, 72.0);
    check_counters();
  endtask

  // TEST: DIRECTED CASES
  task automatic send_hand_cases();
    command_t c;
    int k[8];
    int x;

    // Worked values of the model check, now through the block
    set_mode(HEVC, 8);
    fill_ramp(1, 0);
    c = base_command(0, 0, 4, 4);
    c.frac_x0 = 2;
    send(c);
    fill_constant(100, 100);
    c = base_command(0, 0, 4, 4);
    c.weighted = 1;
    c.w0 = 3;
    c.denom = 1;
    c.o0 = -5;
    send(c);
    wait_idle();
    set_mode(H264, 8);
    fill_ramp(10, 0);
    for (int f = 1; f <= 3; f += 2) begin
      c = base_command(0, 0, 4, 4);
      c.frac_x0 = f;
      send_at(c, 8, 8, 8, 8);
    end
    wait_idle();

    // O3: integer vector over a ramp, every beat checked
    set_mode(HEVC, 8);
    ramp_order_check(21, 9);
    c = base_command(0, 0, 16, 16);
    send_at(c, 21, 9, 21, 9);
    wait_idle();
    set_mode(HEVC, 10);
    fill_ramp(1, 7);
    c = base_command(0, 0, 16, 16);
    send_at(c, 30, 12, 30, 12);
    wait_idle();

    // O2: extreme two-pass values at half-sample positions, aligned so the peak lands on columns 0 and 8
    kernel(HEVC, 0, 2, 0, 0, k);
    for (int bd = 8; bd <= 10; bd += 2) begin
      set_mode(HEVC, bd);
      fill_extreme(k, (1 << bd) - 1);
      for (int weighted = 0; weighted < 2; weighted++) begin
        c = base_command(0, 1, 16, 16);
        c.frac_x0 = 2;
        c.frac_y0 = 2;
        c.frac_x1 = 2;
        c.frac_y1 = 2;
        c.weighted = weighted;
        c.denom = 6;
        c.w0 = 64;
        c.w1 = 64;
        send_at(c, 11, 19, 27, 35);
        c.bi = 0;
        send_at(c, 11, 19, 11, 19);
      end
      wait_idle();
    end
    set_mode(AV1, 10);
    kernel(AV1, 0, 8, SHARP, 0, k);
    fill_extreme(k, 1023);
    for (int weighted = 0; weighted < 2; weighted++) begin
      c = base_command(0, 1, 16, 16);
      c.frac_x0 = 8;
      c.frac_y0 = 8;
      c.frac_x1 = 8;
      c.frac_y1 = 8;
      c.filt_x = SHARP;
      c.filt_y = SHARP;
      c.weighted = weighted;
      c.w0 = 11;
      c.w1 = 5;
      send_at(c, 11, 19, 27, 35);
    end
    wait_idle();

    // L4: HEVC chroma 8x6 and 6x8, uni and bi, 8 and 10 bits
    fill_random();
    for (int bd = 8; bd <= 10; bd += 2) begin
      set_mode(HEVC, bd);
      for (int i = 0; i < 8; i++) begin
        c = base_command(1, i % 2, (i % 4 < 2) ? 8 : 6, (i % 4 < 2) ? 6 : 8);
        randomize_fields(c);
        c.weighted = i / 4;
        send(c);
      end
    end
    wait_idle();

    // Every fraction of HEVC, H.264 luma and chroma
    for (int standard = HEVC; standard <= H264; standard++) begin
      set_mode(standard, (standard == HEVC) ? 10 : 8);
      for (int fy = 0; fy < 4; fy++) begin
        for (int fx = 0; fx < 4; fx++) begin
          c = base_command(0, 0, 8, 4);
          c.frac_x0 = fx;
          c.frac_y0 = fy;
          send(c);
        end
      end
      for (int f = 0; f < 8; f++) begin
        c = base_command(1, 1, 4, 2);
        c.frac_x0 = f;
        c.frac_y0 = 7 - f;
        c.frac_x1 = (f + 3) % 8;
        c.frac_y1 = f;
        send(c);
      end
    end
    set_mode(H264, 10);
    for (int fy = 0; fy < 4; fy++) begin
      for (int fx = 0; fx < 4; fx++) begin
        c = base_command(0, 1, 4, 8);
        c.frac_x0 = fx;
        c.frac_y0 = fy;
        c.frac_x1 = 3 - fx;
        c.frac_y1 = fy;
        send(c);
      end
    end
    wait_idle();

    // VP9 and AV1 filter types, with AV1 short kernels on sides of 4 or less
    for (int standard = VP9; standard <= AV1; standard++) begin
      for (int bd = 8; bd <= 10; bd += 2) begin
        set_mode(standard, bd);
        for (int filt = 0; filt < 4; filt++) begin
          for (int shape = 0; shape < 6; shape++) begin
            case (shape)
              0: c = base_command(0, 0, 4, 4);
              1: c = base_command(0, 1, 4, 8);
              2: c = base_command(0, 0, 16, 4);
              3: c = base_command(1, 1, 2, 2);
              4: c = base_command(1, 0, 8, 2);
              default: c = base_command(0, 1, 8, 8);
            endcase
            c.filt_x = filt;
            c.filt_y = 3 - filt;
            x = $urandom_range(15, 1);
            c.frac_x0 = x;
            c.frac_y0 = 16 - x;
            c.frac_x1 = $urandom_range(15);
            c.frac_y1 = $urandom_range(15);
            c.weighted = shape % 2;
            c.w0 = $urandom_range(16);
            c.w1 = 16 - c.w0;
            send(c);
          end
        end
        wait_idle();
      end
    end
    check_counters();
  endtask

  // TEST: BANK HAND-OVER AND CHROMA SIDES OF 2
  // Waits at most limit core cycles for every queued command, window and prediction beat, adding nothing.
  task automatic wait_predictions(int limit, output bit done, output int cycles);
    cycles = 0;
    while ((cmd_queue.size() != 0 || ref_queue.size() != 0 || expected.size() != 0 || cmd_valid || ref_tvalid)
           && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    done = cmd_queue.size() == 0 && ref_queue.size() == 0 && expected.size() == 0 && !cmd_valid && !ref_tvalid;
  endtask

  // A pass alone in the write bank must still reach the V side, as at the end of a picture
  task automatic test_lone_block();
    command_t c;
    bit done;
    int cycles;
    fill_random();
    for (int round = 0; round < 3; round++) begin
      // Round 0 runs straight after power-up, with both banks empty
      if (round == 1) set_mode(HEVC, 10);
      part = $sformatf("lone block %0d", round);
      c = base_command(0, round / 2, 16, 16);
      c.frac_x0 = 1;
      c.frac_y0 = 3;
      c.frac_x1 = 2;
      c.frac_y1 = 1;
      send(c);
      wait_predictions(LONE_BLOCK_CYCLES, done, cycles);
      if (!done) begin
        abort($sformatf("%s not predicted within %0d cycles and no later command: %0d of %0d beats out, %0d reference beats not taken",
                        block_text[block_serial - 1], LONE_BLOCK_CYCLES, block_beats(16, 16) - expected.size(),
                        block_beats(16, 16), ref_queue.size()));
      end
      $display("lone block %0d (%s) done in %0d cycles", round, block_text[block_serial - 1], cycles);
    end
    part = "";
  endtask

  // Passes of one tile each, back to back, take every V credit while the write bank still has room
  task automatic test_small_stream();
    command_t c;
    bit done;
    int cycles;
    int first;
    string kind;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int round = 0; round < 4; round++) begin
      set_mode(H264, (round < 2) ? 8 : 10);
      kind = (round % 2) ? "bi" : "uni";
      part = $sformatf("H.264 chroma 2x2 %s stream at %0d bits", kind, mode_bd);
      first = blocks_done;
      for (int i = 0; i < SMALL_STREAM_BLOCKS; i++) begin
        c = base_command(1, round % 2, 2, 2);
        randomize_fields(c);
        send(c);
      end
      wait_predictions(SMALL_STREAM_BLOCKS * 100, done, cycles);
      if (!done) begin
        abort($sformatf("%0d of %0d blocks out after %0d cycles, %0d commands and %0d reference beats not taken",
                        blocks_done - first, SMALL_STREAM_BLOCKS, cycles, cmd_queue.size(), ref_queue.size()));
      end
      if (blocks_done - first != SMALL_STREAM_BLOCKS) begin
        fail($sformatf("%0d blocks ended, %0d sent", blocks_done - first, SMALL_STREAM_BLOCKS));
      end
      $display("%s: %0d blocks in %0d cycles", part, SMALL_STREAM_BLOCKS, cycles);
    end
    part = "";
    check_counters();
  endtask

  // Chroma blocks with a side of 2 are legal for HEVC and H.264
  // Pass pairs where a pass that ends two staging chunks in its last group is followed by a side-2 pass,
  // back to back with no gaps, at both bit depths
  task automatic test_chroma_switch();
    int shapes[6][2] = '{'{6, 8}, '{2, 8}, '{14, 8}, '{2, 8}, '{10, 4}, '{2, 2}};
    bit done;
    int cycles;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int bd = 10; bd >= 8; bd -= 2) begin
      set_mode(HEVC, bd);
      part = $sformatf("chroma pass switches, HEVC %0d bits", bd);
      for (int k = 0; k < 4; k++) begin
        foreach (shapes[s]) begin
          send(base_command(1, k % 2, shapes[s][0], shapes[s][1]));
        end
      end
      wait_predictions(4000, done, cycles);
      if (!done) begin
        abort($sformatf("blocks not predicted after %0d cycles: %0d beats missing", cycles, expected.size()));
      end
    end
    part = "";
  endtask

  task automatic test_chroma_two();
    int shapes[5][2] = '{'{2, 2}, '{2, 4}, '{4, 2}, '{8, 2}, '{2, 8}};
    command_t c;
    bit done;
    int cycles;
    logic [15:0] rejected;
    fill_random();
    cmd_gap_pct = 10;
    ref_gap_pct = 10;
    pred_stall_pct = 10;
    for (int standard = HEVC; standard <= H264; standard++) begin
      for (int bd = 8; bd <= 10; bd += 2) begin
        set_mode(standard, bd);
        part = $sformatf("chroma sides of 2, %s %0d bits", (standard == HEVC) ? string'("HEVC") : string'("H.264"), bd);
        foreach (shapes[s]) begin
          for (int bi = 0; bi < 2; bi++) begin
            c = base_command(1, bi, shapes[s][0], shapes[s][1]);
            randomize_fields(c);
            if (!legal(c)) fail($sformatf("model rejects %s", describe(c)));
            send(c);
          end
        end
        wait_predictions(4000, done, cycles);
        if (!done) begin
          ring_read(REG_ERROR_COUNT, rejected);
          abort($sformatf("blocks not predicted after %0d cycles: %0d beats missing, %0d reference beats not taken, ERROR_COUNT %0d",
                          cycles, expected.size(), ref_queue.size(), rejected));
        end
      end
    end
    part = "";
    check_counters();
    if (accepted_illegal != 0) fail($sformatf("%0d commands counted illegal", accepted_illegal));
  endtask

  // TEST: RANDOM TRAFFIC OVER EVERY MODE
  task automatic test_standards(int per_mode, int gap);
    int order[8];
    int swap;
    int pick;
    command_t c;
    for (int i = 0; i < 8; i++) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    cmd_gap_pct = gap;
    ref_gap_pct = gap;
    pred_stall_pct = gap;
    fill_random();
    for (int m = 0; m < 8; m++) begin
      set_mode(order[m] % 4, (order[m] / 4) ? 10 : 8);
      for (int i = 0; i < per_mode; i++) begin
        c = random_command();
        send(c);
        if ($urandom_range(9) == 0) wait_commands_taken();
      end
    end
    check_counters();
  endtask

  // TEST: EVERY SIZE CLASS
  task automatic test_sizes();
    command_t c;
    int fixed_sizes[24][3] = '{
      '{1, 2, 2}, '{1, 2, 4}, '{1, 4, 2}, '{1, 6, 8}, '{1, 8, 6}, '{1, 18, 2}, '{1, 2, 18}, '{1, 64, 2},
      '{1, 2, 64}, '{0, 64, 64}, '{0, 24, 8}, '{0, 8, 24}, '{0, 48, 16}, '{0, 16, 48}, '{0, 48, 48}, '{0, 4, 64},
      '{0, 64, 4}, '{0, 12, 16}, '{0, 24, 32}, '{0, 32, 24}, '{0, 34, 6}, '{1, 14, 10}, '{1, 10, 14}, '{0, 20, 36}
    };
    fill_random();
    cmd_gap_pct = 10;
    ref_gap_pct = 10;
    pred_stall_pct = 10;
    for (int m = 0; m < 8; m++) begin
      set_mode(m % 4, (m / 4) ? 10 : 8);
      for (int side = 2 + 2 * (m % 4); side <= 64; side += 8) begin
        c = base_command((side < 4) ? 1 : int'($urandom_range(1)), $urandom_range(1), side, 0);
        c.height = random_side(c.chroma ? 2 : 4);
        randomize_fields(c);
        send(c);
        c = base_command((side < 4) ? 1 : int'($urandom_range(1)), $urandom_range(1), 0, side);
        c.width = random_side(c.chroma ? 2 : 4);
        randomize_fields(c);
        send(c);
      end
      for (int i = m; i < 24; i += 8) begin
        c = base_command(fixed_sizes[i][0], 1, fixed_sizes[i][1], fixed_sizes[i][2]);
        randomize_fields(c);
        send(c);
      end
    end
    check_counters();
  endtask

  // TEST: BACK-PRESSURE ON EVERY STREAM
  task automatic test_backpressure();
    command_t c;
    fill_random();
    for (int phase = 0; phase < 6; phase++) begin
      set_mode($urandom_range(3), $urandom_range(1) ? 10 : 8);
      cmd_gap_pct = $urandom_range(80);
      ref_gap_pct = $urandom_range(70);
      pred_stall_pct = $urandom_range(85);
      for (int i = 0; i < 14; i++) begin
        c = random_command();
        send(c);
      end
      for (int i = 0; i < 4; i++) begin
        core_cycles($urandom_range(600, 50));
        pred_hold = 1'b1;
        core_cycles($urandom_range(300, 20));
        pred_hold = 1'b0;
      end
    end
    check_counters();
  endtask

  // TEST: ILLEGAL COMMANDS
  function automatic command_t illegal_command();
    command_t c;
    int limit;
    c = random_command();
    limit = frac_limit(mode_standard, c.chroma);
    case ($urandom_range(5))
      0: c.width = 2 * int'($urandom_range(31)) + 1;
      1: c.height = 2 * int'($urandom_range(31)) + 1;
      2: begin
        c.chroma = 0;
        if ($urandom_range(1)) c.width = 2;
        else c.height = 2;
      end
      3: begin
        if (limit == 15) c.width = 1;
        else c.frac_x0 = $urandom_range(15, limit + 1);
      end
      4: begin
        if (limit == 15) c.height = 63;
        else c.frac_y0 = $urandom_range(15, limit + 1);
      end
      default: begin
        c.bi = 1;
        if (limit == 15) c.width = 35;
        else if ($urandom_range(1)) c.frac_x1 = $urandom_range(15, limit + 1);
        else c.frac_y1 = $urandom_range(15, limit + 1);
      end
    endcase
    return c;
  endfunction

  task automatic test_illegal();
    command_t c;
    fill_random();
    for (int m = 0; m < 8; m++) begin
      set_mode(m % 4, (m / 4) ? 10 : 8);
      cmd_gap_pct = (m % 2) ? 0 : 30;
      ref_gap_pct = cmd_gap_pct;
      pred_stall_pct = cmd_gap_pct;
      for (int i = 0; i < 16; i++) begin
        c = ($urandom_range(1)) ? illegal_command() : random_command();
        send(c);
      end
      if (mode_standard == HEVC || mode_standard == H264) begin
        // An L1 fraction out of range is ignored for a uni-predicted command
        c = random_command();
        c.bi = 0;
        c.frac_x1 = 15;
        c.frac_y1 = 15;
        send(c);
      end
      for (int i = 0; i < 3; i++) send(illegal_command());
    end
    check_counters();
    if (accepted_illegal == 0) fail("no illegal command was sent");
  endtask

  // TEST: REGISTER RING
  task automatic test_ring_registers();
    logic [15:0] header;
    logic [15:0] value;
    bit got;
    ring_run_t run;
    command_t c;
    int hop;

    // Reads after reset
    ring_check_latency = 1'b1;
    expect_register(REG_MODE, 16'h0000, "MODE");
    expect_register(REG_STATUS, 16'h0000, "STATUS");
    expect_register(REG_CMD_COUNT, 16'h0000, "CMD_COUNT");
    expect_register(REG_ERROR_COUNT, 16'h0000, "ERROR_COUNT");
    expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT");
    expect_register(REG_ID, 16'(ID_VALUE), "ID");
    expect_register('h06, 16'h0000, "unknown 06");
    expect_register('h80, 16'h0000, "unknown 80");
    expect_register('hFF, 16'h0000, "unknown FF");

    // Writes to read-only and unknown addresses change nothing
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_CMD_COUNT, 16'h5555);
    ring_write('h07, 16'hBEEF);
    expect_register(REG_ID, 16'(ID_VALUE), "ID after write");
    expect_register(REG_STATUS, 16'h0000, "STATUS after write");
    expect_register(REG_CMD_COUNT, 16'h0000, "CMD_COUNT after write");
    expect_register('h07, 16'h0000, "unknown 07 after write");

    // MODE keeps only its fields
    ring_write(REG_MODE, 16'hFFF9);
    expect_register(REG_MODE, 16'h0001, "MODE fields");
    wait_mode_loaded();
    mode_standard = H264;
    mode_bd = 8;

    // Requests for farther nodes pass with the hop count less one, answered frames pass unchanged
    for (int i = 0; i < 6; i++) begin
      hop = $urandom_range(15, 1);
      header = ring_header(0, hop, i % 2, REG_MODE);
      ring_frame(header, 16'h0006, got, run);
      if (!got || run.word0 !== ring_header(0, hop - 1, i % 2, REG_MODE) || run.word1 !== 16'h0006) begin
        fail($sformatf("request with hop %0d came back as %04h %04h", hop, run.word0, run.word1));
      end
      header = ring_header(1, $urandom_range(15), i % 2, (i < 3) ? REG_MODE : REG_ID);
      value = 16'($urandom);
      ring_frame(header, value, got, run);
      if (!got || run.word0 !== header || run.word1 !== value) begin
        fail($sformatf("answered frame %04h %04h came back as %04h %04h", header, value, run.word0, run.word1));
      end
    end
    expect_register(REG_MODE, 16'h0001, "MODE after passing frames");

    // Malformed runs are dropped whole
    for (int length = 1; length <= 4; length++) begin
      if (length == 2) continue;
      ring_send_run(length, ring_header(0, 0, 1, REG_MODE), 16'h0007);
      expect_ring_silence(12, $sformatf("run of %0d words", length));
      expect_register(REG_MODE, 16'h0001, $sformatf("MODE after a run of %0d words", length));
    end

    // Frames one idle cycle apart are all answered in order
    in_runs.delete();
    for (int i = 0; i < 6; i++) ring_send_run(2, ring_header(0, 0, 0, i), 16'($urandom));
    ring_cycles(6);
    if (out_runs.size() != 6) fail($sformatf("%0d answers to 6 close frames", out_runs.size()));
    for (int i = 0; i < 6 && i < out_runs.size(); i++) begin
      if (out_runs[i].word0 !== ring_header(1, 0, 0, i) || out_runs[i].length != 2) begin
        fail($sformatf("close frame %0d answered as %04h", i, out_runs[i].word0));
      end
      if (i < in_runs.size() && out_runs[i].start - in_runs[i].start != 3) fail("close frames: latency not 3");
    end
    out_runs.delete();

    // Traffic under the H.264 mode, then VP9 10-bit, with blocks of the old mode still in flight
    fill_random();
    for (int i = 0; i < 10; i++) send(random_command());
    set_mode(VP9, 10);
    for (int i = 0; i < 10; i++) send(random_command());

    // Two MODE writes one idle cycle apart: the last one reaches the core
    wait_commands_taken();
    ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(HEVC, 10));
    ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(AV1, 8));
    ring_cycles(6);
    out_runs.delete();
    wait_mode_loaded();
    mode_standard = AV1;
    mode_bd = 8;
    expect_register(REG_MODE, mode_word(AV1, 8), "MODE after two writes");
    for (int i = 0; i < 10; i++) send(random_command());

    // A waiting beat reads as busy
    wait_idle();
    pred_hold = 1'b1;
    c = base_command(0, 1, 32, 32);
    send(c);
    core_cycles(600);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %04h while a beat waits, busy expected", value));
    pred_hold = 1'b0;
    check_counters();
    expect_register(REG_MODE, mode_word(AV1, 8), "MODE at the end");
  endtask

  // Read frames of one register back to back, each answered three ring cycles after its data word
  task automatic ring_poll(int address, int frames);
    for (int i = 0; i < frames; i++) ring_send_run(2, ring_header(0, 0, 0, address), 16'($urandom));
    ring_cycles(6);
  endtask

  // A count crosses in a word held stable while the handshake runs, so a read can show it only after the
  // two synchronizer flops and the copy register, over three ring periods after its event at the port.
  // It must show it within the specification's 24 ring cycles.
  task automatic test_status_latency();
    logic [15:0] count_before;
    real age;
    real first_new;
    int answers;
    fill_random();
    set_mode(HEVC, 8);
    for (int round = 0; round < STATUS_ROUNDS; round++) begin
      part = $sformatf("status latency, round %0d", round);
      wait_idle();
      ring_cycles(16);
      ring_read(REG_CMD_COUNT, count_before);
      out_runs.delete();
      fork
        ring_poll(REG_CMD_COUNT, STATUS_POLLS);
        begin
          ring_cycles(4);
          #(RING_PERIOD * (round % 8) / 8.0);
          send(base_command(0, 0, 4, 4));
        end
      join
      answers = 0;
      first_new = 0.0;
      foreach (out_runs[i]) begin
        if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_CMD_COUNT)) continue;
        answers++;
        age = out_runs[i].stamp - accept_time;
        if (out_runs[i].word1 === count_before + 16'd1) begin
          if (age <= 3.0 * RING_PERIOD) begin
            fail($sformatf("CMD_COUNT read %0.3f ns after the command was taken shows it already", age));
          end
          if (first_new == 0.0) first_new = age;
        end else if (out_runs[i].word1 === count_before) begin
          if (age > READY_RING_CYCLES * RING_PERIOD) begin
            fail($sformatf("CMD_COUNT read %0.3f ns after the command was taken still reads %0d", age,
                           count_before));
          end
        end else begin
          fail($sformatf("CMD_COUNT reads %0d, expected %0d or %0d", out_runs[i].word1, count_before,
                         count_before + 16'd1));
        end
      end
      if (answers != STATUS_POLLS) fail($sformatf("%0d of %0d status reads answered", answers, STATUS_POLLS));
      if (first_new == 0.0) fail("no read showed the new count");
      if (diagnose) begin
        $display("%s: first read with the new count %0.3f ns after the command was taken", part, first_new);
      end
      out_runs.delete();
    end
    part = "";
    check_counters();
  endtask

  task automatic test_ring();
    if (selected("registers")) test_ring_registers();
    if (selected("status_latency")) test_status_latency();
  endtask

  // TEST: CORE RESET WITH A COMMAND OR A WINDOW IN FLIGHT
  // With modes other than the defaults in the ring, a command waits at the port across a core reset.
  // The core holds cmd_ready low until its requested mode set is back, and the command takes the ring's modes.
  task automatic test_reset_waiting_command();
    int modes[4][2] = '{'{VP9, 10}, '{H264, 10}, '{AV1, 8}, '{H264, 8}};
    command_t c;
    bit done;
    int cycles;
    real release_time;
    real ready_time;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    foreach (modes[round]) begin
      set_mode(modes[round][0], modes[round][1]);
      part = $sformatf("command waiting across a core reset, round %0d", round);
      for (int i = 0; i < 4; i++) send(random_command());
      core_cycles($urandom_range(300, 20));
      core_phase();
      core_reset_begin();
      core_cycles(8);
      if (round == 3) begin
        // MODE written while the core is in reset
        ring_write(REG_MODE, mode_word(VP9, 8));
        mode_standard = VP9;
        mode_bd = 8;
      end
      // Outside the HEVC luma range for VP9 and AV1, so the defaults would reject it
      c = base_command(0, round % 2, 8, 8);
      randomize_fields(c);
      if (mode_standard == VP9 || mode_standard == AV1) begin
        c.frac_x0 = 9;
        c.frac_y0 = 13;
      end
      send(c);
      send(random_command());
      core_reset_end((round == 3) ? 200 : CORE_RESET_CYCLES);
      release_time = $realtime;

      // Ready only after the mode set is back, and the request alone needs two ring_clk edges to cross
      @(negedge core_clk);
      while (cmd_ready !== 1'b1 && $realtime - release_time < READY_RING_CYCLES * RING_PERIOD) @(negedge core_clk);
      ready_time = $realtime;
      if (cmd_ready !== 1'b1) begin
        fail($sformatf("cmd_ready still 0 %0d ring cycles after core_rst_n rose", READY_RING_CYCLES));
      end else if (ready_time - release_time < RING_PERIOD) begin
        fail($sformatf("cmd_ready high %0.3f ns after core_rst_n rose, before a mode set can have come back",
                       ready_time - release_time));
      end
      $display("%s: cmd_ready high %0.3f ns after core_rst_n rose", part, ready_time - release_time);

      wait_predictions(4000, done, cycles);
      if (!done) begin
        abort($sformatf("waiting command (%s) not predicted after %0d cycles: %0d beats missing", describe(c), cycles,
                        expected.size()));
      end
      check_counters();
      if (accepted_legal != 2 || accepted_illegal != 0) begin
        fail($sformatf("%0d legal and %0d illegal commands after the reset, expected 2 and 0", accepted_legal,
                       accepted_illegal));
      end
    end
    part = "";
  endtask

  // A core reset in the middle of a 69-beat window, after which the next window belongs to the next command
  task automatic test_reset_mid_window();
    // bi, beats accepted before the reset, next beat on the bus at the reset
    int cuts[6][3] = '{'{0, 30, 0}, '{0, 30, 1}, '{0, 1, 0}, '{0, 68, 1}, '{1, 99, 0}, '{1, 69, 1}};
    command_t c;
    int count;
    fill_random();
    set_mode(HEVC, 10);
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    foreach (cuts[n]) begin
      part = $sformatf("core reset after %0d window beats", cuts[n][1]);
      if (cuts[n][2]) part = {part, ", next beat valid"};
      wait_idle();
      ref_taken = 0;
      ref_cap = cuts[n][1];
      c = base_command(0, cuts[n][0], 16, 16);
      randomize_fields(c);
      send(c);
      count = 0;
      while (ref_taken < ref_cap) begin
        @(posedge core_clk);
        count++;
        if (count > 2000) abort($sformatf("only %0d window beats taken", ref_taken));
      end
      core_cycles(2);
      if (cuts[n][2]) begin
        ref_cap = -1;
        @(posedge core_clk);
      end
      #(core_period * 0.5);
      core_reset_begin();
      core_reset_end(CORE_RESET_CYCLES);
      ref_cap = -1;
      $display("%s: %0d of %0d beats taken before the port closed", part, ref_taken,
               window_beats(16, 16, HEVC, 0, 10) * (cuts[n][0] + 1));

      // Traffic resumes with whole windows of new commands
      for (int i = 0; i < 3; i++) begin
        c = base_command(0, i % 2, 16, 16);
        randomize_fields(c);
        send(c);
      end
      c = base_command(1, 1, 8, 8);
      randomize_fields(c);
      send(c);
      check_counters();
    end
    part = "";
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_core_reset();
    logic [15:0] value;
    int length;
    if (selected("waiting_command")) test_reset_waiting_command();
    if (selected("mid_window")) test_reset_mid_window();
    if (!selected("rounds")) return;
    fill_random();
    for (int round = 0; round < 8; round++) begin
      set_mode((round + 1) % 4, (round % 2) ? 8 : 10);
      cmd_gap_pct = $urandom_range(30);
      ref_gap_pct = $urandom_range(30);
      pred_stall_pct = $urandom_range(30);
      for (int i = 0; i < 12; i++) send(random_command());
      core_cycles($urandom_range(1500, 20));
      if (round % 3 == 1) begin
        // Packer full behind a stalled output
        pred_hold = 1'b1;
        core_cycles($urandom_range(300, 100));
      end
      core_phase();
      length = (round % 2) ? CORE_RESET_CYCLES : int'($urandom_range(80, CORE_RESET_CYCLES));
      if (round == 3) length = 400;
      core_reset_begin();
      core_cycles(8);
      pred_hold = 1'b0;
      if (round == 3) begin
        // Ring view of a core in reset
        ring_read(REG_STATUS, value);
        if (value[1:0] !== 2'b10) fail($sformatf("STATUS %04h during a core reset", value));
        expect_register(REG_CMD_COUNT, 16'h0000, "CMD_COUNT during core reset");
        expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT during core reset");
      end
      // A command waits across the release
      send(random_command());
      core_reset_end(length);
      for (int i = 0; i < 6; i++) send(random_command());
      check_counters();
      expect_register(REG_MODE, mode_word(mode_standard, mode_bd), "MODE after core reset");
    end
  endtask

  // TEST: RING RESET ALONE
  task automatic test_ring_reset();
    bit got;
    ring_run_t run;
    int length;
    logic [15:0] value;
    logic [15:0] last_mode;
    fill_random();
    for (int round = 0; round < 6; round++) begin
      set_mode((round + 2) % 4, (round % 2) ? 10 : 8);
      cmd_gap_pct = $urandom_range(20);
      ref_gap_pct = $urandom_range(20);
      pred_stall_pct = $urandom_range(40);
      for (int i = 0; i < 10; i++) send(random_command());
      // Commands all taken, blocks still in flight
      wait_commands_taken();
      ring_phase();
      length = (round % 2) ? RING_RESET_CYCLES : int'($urandom_range(30, RING_RESET_CYCLES));
      fork
        ring_reset_pulse(length);
        begin
          // A frame sent during the reset is lost
          ring_cycles(2);
          ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(AV1, 10));
        end
      join
      mode_standard = HEVC;
      mode_bd = 8;
      // A frame in the first cycle after release, answered or not
      ring_check_runs = 1'b0;
      out_runs.delete();
      value = mode_word(VP9, 10);
      ring_send_run(2, ring_header(0, 0, 1, REG_MODE), value, 1'b1);
      ring_wait_run(got, run);
      ring_check_runs = 1'b1;
      last_mode = 16'h0000;
      if (got) begin
        if (run.word0 !== ring_header(1, 0, 1, REG_MODE) || run.word1 !== value) begin
          fail($sformatf("first frame after ring reset came back as %04h %04h", run.word0, run.word1));
        end
        last_mode = value;
      end
      ring_recover();
      expect_register(REG_MODE, last_mode, "MODE after ring reset");
      mode_standard = last_mode[1:0];
      mode_bd = last_mode[2] ? 10 : 8;
      for (int i = 0; i < 8; i++) send(random_command());
      check_counters();
    end
    test_ring_reset_bursts();
  endtask

  // L5: ring reset asserted and released at every cycle of a burst of MODE writes
  task automatic test_ring_reset_bursts();
    logic [15:0] values[$];
    logic [15:0] last_mode;
    for (int offset = 0; offset < 18; offset++) begin
      values.delete();
      out_runs.delete();
      ring_check_runs = 1'b0;
      fork
        begin
          for (int i = 0; i < 12; i++) begin
            values.push_back(mode_word(1 + (i + offset) % 3, (i % 2) ? 10 : 8));
            ring_send_run(2, ring_header(0, 0, 1, REG_MODE), values[i]);
          end
        end
        begin
          ring_cycles(offset + 1);
          #(RING_PERIOD * $urandom_range(900, 100) / 1000.0);
          ring_reset_pulse(RING_RESET_CYCLES + offset % 3);
        end
      join
      ring_cycles(6);
      ring_check_runs = 1'b1;
      // Answers that left before the release belong to the old register
      last_mode = 16'h0000;
      foreach (out_runs[i]) begin
        if (out_runs[i].start > ring_release_cycle) begin
          if (out_runs[i].length != 2 || out_runs[i].word0 !== ring_header(1, 0, 1, REG_MODE)
              || !(out_runs[i].word1 inside {values})) begin
            fail($sformatf("burst offset %0d: run of %0d words %04h %04h after release", offset,
                           out_runs[i].length, out_runs[i].word0, out_runs[i].word1));
          end
          last_mode = out_runs[i].word1;
        end
      end
      ring_recover();
      expect_register(REG_MODE, last_mode, $sformatf("MODE after burst offset %0d", offset));
      mode_standard = last_mode[1:0];
      mode_bd = last_mode[2] ? 10 : 8;
      send(base_command(0, offset % 2, 8, 8));
      wait_idle();
    end
  endtask

  real ring_release_time = 0.0;

  always @(posedge ring_rst_n) begin
    ring_release_cycle = ring_cycle;
    ring_release_time = $realtime;
  end

  // TEST: BOTH RESETS
  // With the core released first, the core's status transfer must wait for the ring, so the ring's copy never
  // shows the counts from before the resets.
  task automatic test_status_after_resets();
    int answers;
    fill_random();
    for (int round = 0; round < 4; round++) begin
      part = $sformatf("status copy after both resets, round %0d", round);
      set_mode(round % 2 ? VP9 : HEVC, 10);
      for (int i = 0; i < 5 + round; i++) send(base_command(0, i % 2, 8, 8));
      check_counters();
      core_phase();
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        ring_reset_pulse(RING_RESET_CYCLES + 4 * round);
      join
      mode_standard = HEVC;
      mode_bd = 8;
      out_runs.delete();
      for (int i = 0; i < 16; i++) begin
        ring_send_run(2, ring_header(0, 0, 0, (i % 2) ? REG_BLOCK_COUNT : REG_CMD_COUNT), 16'($urandom));
      end
      ring_cycles(6);
      answers = 0;
      foreach (out_runs[i]) begin
        if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_CMD_COUNT)
            && out_runs[i].word0 !== ring_header(1, 0, 0, REG_BLOCK_COUNT)) continue;
        answers++;
        if (out_runs[i].word1 !== 16'h0000) begin
          fail($sformatf("%s reads %0d %0.1f ns after the ring reset, expected 0",
                         (out_runs[i].word0[7:0] == REG_CMD_COUNT) ? string'("CMD_COUNT") : string'("BLOCK_COUNT"),
                         out_runs[i].word1, out_runs[i].stamp - ring_release_time));
        end
      end
      if (answers < 12) fail($sformatf("%0d of 16 reads answered after the resets", answers));
      ring_recover();
      for (int i = 0; i < 3; i++) send(random_command());
      check_counters();
    end
    part = "";
  endtask

  task automatic test_both_resets();
    command_t c;
    int core_length;
    int ring_length;
    if (selected("status_copy")) test_status_after_resets();
    if (!selected("rounds")) return;
    fill_random();
    for (int round = 0; round < 6; round++) begin
      set_mode((round % 3) + 1, 10);
      cmd_gap_pct = 10;
      ref_gap_pct = 10;
      pred_stall_pct = 20;
      for (int i = 0; i < 10; i++) send(random_command());
      core_cycles($urandom_range(1200, 30));
      core_phase();
      core_length = (round < 3) ? CORE_RESET_CYCLES : int'($urandom_range(200, CORE_RESET_CYCLES));
      ring_length = (round < 3) ? RING_RESET_CYCLES : int'($urandom_range(40, RING_RESET_CYCLES));
      if (round == 1) core_length = 120;
      fork
        begin
          core_reset_begin();
          core_cycles(8);
          // Waiting command, which must take the defaults
          mode_standard = HEVC;
          mode_bd = 8;
          c = random_command();
          send(c);
          core_reset_end(core_length);
        end
        ring_reset_pulse(ring_length);
      join
      ring_recover();
      expect_register(REG_MODE, 16'h0000, "MODE after both resets");
      for (int i = 0; i < 6; i++) send(random_command());
      check_counters();
    end
  endtask

  // TEST: MINIMUM RESETS IN EVERY CYCLE OF A MODE TRANSFER
  // Sends a MODE write and returns on the edge that takes its data word.
  task automatic mode_transfer_start(int standard, int bd);
    wait_idle();
    out_runs.delete();
    ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(standard, bd));
  endtask

  task automatic expect_write_answer(int standard, int bd);
    bit got;
    ring_run_t run;
    ring_wait_run(got, run, 40);
    if (!got || run.word0 !== ring_header(1, 0, 1, REG_MODE) || run.word1 !== mode_word(standard, bd)) begin
      fail($sformatf("MODE write across a core reset answered as %04h %04h", run.word0, run.word1));
    end
  endtask

  task automatic test_reset_sweep();
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    // Core reset from k core cycles after the node takes the MODE write
    for (int k = 0; k < 64; k++) begin
      set_mode(AV1, 8);
      mode_transfer_start(H264, 10);
      core_cycles(k);
      #(core_period * 0.3);
      core_reset_begin();
      core_cycles(8);
      mode_standard = H264;
      mode_bd = 10;
      send(base_command(0, k % 2, 8, 8));
      core_reset_end(CORE_RESET_CYCLES);
      expect_write_answer(H264, 10);
      wait_idle();
      if (k % 8 == 0) check_counters();
    end
    // Ring reset from k half ring cycles after the write
    for (int k = 0; k < 20; k++) begin
      set_mode(VP9, 10);
      mode_transfer_start(AV1, 10);
      ring_cycles(k / 2);
      #(RING_PERIOD * ((k % 2) ? 0.7 : 0.2));
      ring_reset_pulse(RING_RESET_CYCLES);
      mode_standard = HEVC;
      mode_bd = 8;
      ring_recover();
      expect_register(REG_MODE, 16'h0000, "MODE after ring reset in a transfer");
      send(base_command(0, k % 2, 8, 8));
      wait_idle();
    end
    // Both resets from k half ring cycles after the write
    for (int k = 0; k < 16; k++) begin
      set_mode(H264, 8);
      mode_transfer_start(VP9, 8);
      ring_cycles(k / 2);
      #(RING_PERIOD * ((k % 2) ? 0.6 : 0.15));
      fork
        begin
          core_reset_begin();
          core_cycles(8);
          mode_standard = HEVC;
          mode_bd = 8;
          send(base_command(0, 1, 8, 8));
          core_reset_end(CORE_RESET_CYCLES);
        end
        ring_reset_pulse(RING_RESET_CYCLES);
      join
      ring_recover();
      wait_idle();
      if (k % 4 == 0) check_counters();
    end
    // Minimum core resets from random starts in traffic
    for (int round = 0; round < 6; round++) begin
      set_mode(round % 4, 10);
      for (int i = 0; i < 6; i++) send(random_command());
      core_cycles($urandom_range(900));
      #(core_period * $urandom_range(999) / 1000.0);
      core_reset_pulse(CORE_RESET_CYCLES);
      send(random_command());
      check_counters();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("only=%s", only));
    diagnose = $test$plusargs("diagnose");
    void'($urandom(seed));
    pictures[0] = new(PICTURE_SIDE, PICTURE_SIDE);
    pictures[1] = new(PICTURE_SIDE, PICTURE_SIDE);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "directed": begin
        model_self_check();
        if (selected("lone_block")) test_lone_block();
        if (selected("small_stream")) test_small_stream();
        if (selected("chroma_two")) test_chroma_two();
        if (selected("chroma_switch")) test_chroma_switch();
        if (selected("hand_cases")) send_hand_cases();
      end
      "standards": test_standards(22, 15);
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "illegal": test_illegal();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    $display("%0d blocks and %0d beats checked, %0d core cycles", block_serial, beats_checked, core_cycle);
    finish_run();
  end

endmodule
