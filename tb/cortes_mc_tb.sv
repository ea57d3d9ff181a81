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
  localparam int RELEASE_CYCLES = 13;       // header cycles 0 to 12 after a ring release
  localparam int NOMINAL_FIRST_CYCLE = 5;   // first answered header cycle of a nominal ring release
  localparam int PENDING_CYCLES = 6;        // answered cycles from the first that read mode transfer pending
  localparam int ROW_SAMPLES = 4;           // samples of one output row in a prediction beat

  // THROUGHPUT WORKLOAD
  localparam int WORKLOAD_CASES = 8;        // four standards at 8 and 10 bits
  localparam int LARGE_WARM = 3;
  localparam int LARGE_COUNT = 12;
  localparam int SMALL_WARM = 4;
  localparam int SMALL_COUNT = 24;
  localparam int TAIL_BLOCKS = 8;           // sent after the last measured block, so the window ends in steady state
  localparam int WEIGHT_GAP = 3;            // idle cycles between the L0 and L1 passes at the weighting SRAM
  localparam int RESOURCES = 4;

  // H.264 positions {frac_x, frac_y} by class, each taking a third of the blocks in a fixed cycle, with both
  // fractions non-zero. Diagonal (e, g, p, r) and i, k read both planes; f, q and the centre j read plane 0 alone.
  // The measured counts are multiples of 3, and of 6 for the small stream, so the shares are exact and every
  // class meets both small shapes equally.
  localparam int H264_CLASSES = 3;
  localparam int H264_POSITIONS [H264_CLASSES][4][2] = '{
    '{'{1, 1}, '{3, 1}, '{1, 3}, '{3, 3}},
    '{'{1, 2}, '{3, 2}, '{1, 2}, '{3, 2}},
    '{'{2, 1}, '{2, 3}, '{2, 2}, '{2, 2}}
  };

  // STATUS CROSSING
  localparam int STATUS_ROUNDS = 40;
  localparam int STATUS_POLLS = 12;         // three ring cycles each, past the 24-cycle bound
  localparam int HELD_RING_CYCLES = 60;     // with no command taken, before CMD_COUNT is read

  // MODE WRITES CUT BY RESETS
  localparam int MODE_CUT_TRIALS = 15;      // core reset falls from 0.1 to 4.3 ns after the write's idle edge
  localparam int MODE_CUT_PHASES = 6;       // per reset, for both resets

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

  // WINDOW FRAMING
  int window_length[int];        // lengths for the windows of the next block sent, by pass
  bit window_queue[$];           // verdict of each window sent and not yet closed, in stream order
  int window_errors = 0;         // malformed windows whose ref_tlast was taken since the last core reset
  bit block_undefined[int];      // blocks with a malformed window, whose prediction values go unchecked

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
  // A long part raises the limit while it runs.
  int watchdog_us = 400;

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
    abort($sformatf("watchdog: run still going after %0d us", watchdog_us));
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
      window_queue.delete();
      window_errors = 0;
      ref_tvalid <= 1'b0;
      ref_flush = 1'b0;
    end else begin
      if (ref_tvalid && ref_tready_sample) begin
        void'(ref_queue.pop_front());
        ref_taken++;
        if (ref_tlast && window_queue.size() == 0) fail("ref_tlast taken with no window left to close");
        else if (ref_tlast) window_errors += window_queue.pop_front();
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
    if (((pred_tdata !== item.beat.data && !block_undefined.exists(item.block)) || pred_tlast !== item.beat.last
         || pred_tuser !== item.beat.user) && !(diagnose && block_bad.exists(item.block))) begin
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

  // Columns of two values, by the parity of x
  function automatic void fill_columns(int even_value, int odd_value);
    for (int list = 0; list < 2; list++) begin
      for (int y = 0; y < PICTURE_SIDE; y++) begin
        for (int x = 0; x < PICTURE_SIDE; x++) pictures[list].set(x, y, (x % 2) ? odd_value : even_value);
      end
    end
  endfunction

  function automatic void fill_random_top(int top);
    for (int list = 0; list < 2; list++) begin
      foreach (pictures[list].sample[i]) pictures[list].sample[i] = int'($urandom_range(top));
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
    bit verdicts[$];
    word = encode(c);
    word[95:80] = 16'($urandom);
    decoded = decode(word, mode_standard, mode_bd);
    block = new();
    block.build(decoded, pictures[0], pictures[1], x0, y0, x1, y1);
    foreach (window_length[pass]) block.resize_window(pass, window_length[pass]);
    window_length.delete();
    block.window_verdicts(verdicts);
    cmd_queue.push_back(word);
    cmd_legal_queue.push_back(legal(decoded));
    foreach (block.ref_beats[i]) ref_queue.push_back(block.ref_beats[i]);
    foreach (block.pred_beats[i]) expected.push_back('{beat: block.pred_beats[i], block: block_serial, index: i});
    block_text[block_serial] = describe(decoded);
    foreach (verdicts[i]) begin
      window_queue.push_back(verdicts[i]);
      if (verdicts[i]) begin
        block_undefined[block_serial] = 1'b1;
        block_text[block_serial] = {block_text[block_serial], $sformatf(", window %0d malformed", i)};
      end
    end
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

  // One read site for all registers keeps the compiled bench small, since every call is expanded in place
  task automatic check_counters();
    int addresses[5] = '{REG_CMD_COUNT, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_WINDOW_ERROR_COUNT, REG_STATUS};
    string names[5] = '{"CMD_COUNT", "ERROR_COUNT", "BLOCK_COUNT", "WINDOW_ERROR_COUNT", "STATUS"};
    int values[5];
    wait_idle();
    ring_cycles(16);
    values = '{accepted_legal, accepted_illegal, blocks_done, window_errors, 0};
    foreach (addresses[i]) expect_register(addresses[i], count_reading(addresses[i], values[i]), names[i]);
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
    int lengths[6] = '{68, 69, 70, 66, 325, 581};
    bit verdicts[$];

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

    // VP9 over columns of 255 and 0, regular 1 from window column 0 = 255: even outputs take the taps
    // 0 - 5 + 8 + 1 = 4, (4 x 255 + 64) >> 7 = 8, odd ones 1 + 126 - 3 = 124, (124 x 255 + 64) >> 7 = 247
    fill_columns(0, 255);
    c = model_command(VP9, 8, 0, 0, 8, 4);
    c.frac_x0 = 1;
    hand_check("VP9 regular 1 over alternate columns", c, '{8, 247, 8, 247});

    // AV1 weights above 255 are unsigned. Flat 255, P0 = P1 = 4080, (4080 x 256) >> 4 = 65280, clipped to 255.
    // Flat 50 at 10 bits, w0 300: P0 = 800, (800 x 300) >> 4 = 15000, (15000 + 8) >> 4 = 938
    fill_constant(255, 255);
    c = model_command(AV1, 8, 0, 1, 8, 8);
    c.weighted = 1;
    c.frac_x0 = 8;
    c.frac_y1 = 8;
    c.w0 = 256;
    hand_check("AV1 weight 256", c, '{255, 255, 255, 255});
    fill_constant(50, 50);
    c.bd = 10;
    c.w0 = 300;
    hand_check("AV1 weight 300, 10 bits", c, '{938, 938, 938, 938});
    check_kernel_tables();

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

    // Malformed windows: a 16x16 HEVC luma window at 10 bits counts unless it has 69 beats, and a bi-predicted
    // block with both windows malformed counts twice
    foreach (lengths[i]) begin
      if (window_malformed(lengths[i], 16, 16, HEVC, 0, 10) != (lengths[i] != 69)) begin
        fail($sformatf("model check: window of %0d beats", lengths[i]));
      end
    end
    c = model_command(HEVC, 10, 0, 1, 16, 16);
    block = new();
    block.build(c, pictures[0], pictures[1], 20, 20, 20, 20);
    block.resize_window(0, 66);
    block.resize_window(1, 325);
    block.window_verdicts(verdicts);
    if (verdicts.size() != 2 || verdicts.sum() with (int'(item)) != 2 || block.ref_beats.size() != 66 + 325) begin
      fail("model check: bi-predicted block with two malformed windows");
    end
    c = model_command(HEVC, 8, 0, 1, 24, 8);
    if (pass_beats(c, 0) != 2 * 15 || pass_beats(c, 3) != 15) fail("model check: pass geometry");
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

  // Eight-tap rows sum to 128, and VP9's rows f and 16 - f mirror each other. VP9 and AV1 share only
  // fraction 0 and bilinear.
  function automatic void check_kernel_tables();
    int vp9[8];
    int av1[8];
    int mirror[8];
    int sum;
    int vp9_first[8] = '{0, 1, -5, 126, 8, -3, 1, 0};
    kernel(VP9, 0, 1, REGULAR, 0, vp9);
    if (vp9 != vp9_first) fail("model check: VP9 regular fraction 1");
    for (int filt = REGULAR; filt <= BILINEAR; filt++) begin
      for (int frac = 0; frac < 16; frac++) begin
        kernel(VP9, 0, frac, filt, 0, vp9);
        kernel(AV1, 0, frac, filt, 0, av1);
        kernel(VP9, 0, (16 - frac) % 16, filt, 0, mirror);
        sum = 0;
        foreach (vp9[i]) sum += vp9[i];
        if (sum != 128) fail($sformatf("model check: VP9 filter %0d fraction %0d sums to %0d", filt, frac, sum));
        sum = 0;
        foreach (av1[i]) sum += av1[i];
        if (sum != 128) fail($sformatf("model check: AV1 filter %0d fraction %0d sums to %0d", filt, frac, sum));
        kernel(AV1, 0, frac, filt, 1, av1);
        sum = 0;
        foreach (av1[i]) sum += av1[i];
        if (sum != 128) fail($sformatf("model check: AV1 short filter %0d fraction %0d sums to %0d", filt, frac, sum));
        kernel(AV1, 0, frac, filt, 0, av1);
        if ((vp9 == av1) != (frac == 0 || filt == BILINEAR)) begin
          fail($sformatf("model check: VP9 and AV1 filter %0d fraction %0d", filt, frac));
        end
        for (int i = 0; i < 8; i++) begin
          if (frac != 0 && vp9[i] != mirror[7 - i]) fail($sformatf("model check: VP9 filter %0d fraction %0d mirror",
                                                                  filt, frac));
        end
      end
    end
  endfunction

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
  // H side cycles of one pass: a window row takes the greater of its window reads and its positions over the lanes.
  // AV1 blocks with a side of 4 or less take four-tap kernels but keep the 8-tap window, so their bounds are HEVC's.
  function automatic int h_pass_cycles(int sw, int sh, int standard, int bd);
    int rows;
    int reads;
    int groups;
    rows = sh + taps(standard, 0) - 1;
    reads = window_beats(sw, sh, standard, 0, bd);
    groups = (rows * sw + cmc_pkg::LANES - 1) / cmc_pkg::LANES;
    return (reads > groups) ? reads : groups;
  endfunction

  function automatic int v_pass_cycles(int sw, int sh);
    return ((sw + 3) / 4) * ((4 * sh + cmc_pkg::LANES - 1) / cmc_pkg::LANES);
  endfunction

  function automatic string resource_name(int resource);
    case (resource)
      0: return "h_side";
      1: return "weighting_port";
      2: return "reference_stream";
      default: return "prediction_stream";
    endcase
  endfunction

  // Cycles of one resource for a bi-predicted block of one sub-block. The weighting port writes and reads in
  // step with the V groups, so its count covers the V lanes as well.
  function automatic int resource_cycles(int resource, int width, int height, int standard, int bd);
    case (resource)
      0: return 2 * h_pass_cycles(width, height, standard, bd);
      1: return 2 * v_pass_cycles(width, height) + WEIGHT_GAP;
      2: return 2 * window_beats(width, height, standard, 0, bd);
      default: return block_beats(width, height);
    endcase
  endfunction

  // Floor of a stream that alternates two shapes: the busiest resource's cycles per block
  function automatic real stream_floor(int shapes[2][2], int standard, int bd, output string binding);
    real cycles;
    real floor_cycles;
    floor_cycles = 0.0;
    binding = "";
    for (int resource = 0; resource < RESOURCES; resource++) begin
      cycles = 0.0;
      foreach (shapes[s]) cycles += real'(resource_cycles(resource, shapes[s][0], shapes[s][1], standard, bd));
      cycles = cycles / 2.0;
      if (cycles > floor_cycles) begin
        floor_cycles = cycles;
        binding = resource_name(resource);
      end
    end
    return floor_cycles;
  endfunction

  // Block n of a stream takes H.264 class n mod 3 on both lists. Its two positions are the first two of the class
  // on even rounds of the cycle and the last two on odd rounds. VP9 and AV1 cycle through the filter types.
  function automatic command_t workload_command(int width, int height, int index);
    command_t c;
    int limit;
    int position_class;
    int first;
    c = base_command(0, 1, width, height);
    if (mode_standard == H264) begin
      position_class = index % H264_CLASSES;
      first = 2 * ((index / H264_CLASSES) % 2);
      c.frac_x0 = H264_POSITIONS[position_class][first][0];
      c.frac_y0 = H264_POSITIONS[position_class][first][1];
      c.frac_x1 = H264_POSITIONS[position_class][first + 1][0];
      c.frac_y1 = H264_POSITIONS[position_class][first + 1][1];
    end else begin
      limit = frac_limit(mode_standard, 0);
      c.frac_x0 = $urandom_range(limit, 1);
      c.frac_y0 = $urandom_range(limit, 1);
      c.frac_x1 = $urandom_range(limit, 1);
      c.frac_y1 = $urandom_range(limit, 1);
      c.filt_x = index % 4;
      c.filt_y = 3 - c.filt_x;
    end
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

  // Blocks warm + 1 to warm + count are the measured ones
  function automatic string h264_share(int warm, int count);
    int blocks[H264_CLASSES];
    foreach (blocks[k]) blocks[k] = 0;
    for (int i = warm + 1; i <= warm + count; i++) blocks[i % H264_CLASSES]++;
    return $sformatf("diagonal %0d/%0d two_plane_half %0d/%0d one_plane_half %0d/%0d", blocks[0], count, blocks[1],
                     count, blocks[2], count);
  endfunction

  task automatic measure_stream(string name, int shapes[2][2], int warm, int count, real target, output real cycles);
    real floor_cycles;
    string binding;
    tlast_cycles.delete();
    for (int i = 0; i < warm + count + 1 + TAIL_BLOCKS; i++) begin
      send(workload_command(shapes[i % 2][0], shapes[i % 2][1], i));
    end
    wait_idle();
    cycles = window_cycles(warm, count);
    floor_cycles = stream_floor(shapes, mode_standard, mode_bd, binding);

    // Two pass switches per bi-predicted block
    $display("INFO %s_cycles %0.2f", name, cycles);
    $display("INFO %s_floor %0.2f %s", name, floor_cycles, binding);
    $display("INFO %s_switch_cost %0.2f", name, (cycles - floor_cycles) / 2.0);
    if (mode_standard == H264) $display("INFO %s_positions %s", name, h264_share(warm, count));
    judge_figure({name, "_cycles"}, cycles, floor_cycles, target);
  endtask

  task automatic test_workload();
    int large_shapes[2][2] = '{'{16, 16}, '{16, 16}};
    int small_shapes[2][2] = '{'{4, 8}, '{8, 4}};
    string names[4] = '{"hevc", "h264", "vp9", "av1"};
    string cases[WORKLOAD_CASES];
    real large_cycles[WORKLOAD_CASES];
    real small_cycles[WORKLOAD_CASES];
    real cycles;
    int index;
    int worst_large;
    int worst_small;
    fill_random();
    for (int standard = HEVC; standard <= AV1; standard++) begin
      for (int bd = 8; bd <= 10; bd += 2) begin
        index = 2 * standard + (bd - 8) / 2;
        cases[index] = $sformatf("%s_%0dbit", names[standard], bd);
        set_mode(standard, bd);
        measure_stream({cases[index], "_large_block"}, large_shapes, LARGE_WARM, LARGE_COUNT,
                       190.0 * 4.0 / cmc_pkg::LANES, cycles);
        large_cycles[index] = cycles;
        measure_stream({cases[index], "_small_block"}, small_shapes, SMALL_WARM, SMALL_COUNT, 72.0, cycles);
        small_cycles[index] = cycles;
      end
    end

    // Worst case of each figure
    worst_large = 0;
    worst_small = 0;
    for (int i = 1; i < WORKLOAD_CASES; i++) begin
      if (large_cycles[i] > large_cycles[worst_large]) worst_large = i;
      if (small_cycles[i] > small_cycles[worst_small]) worst_small = i;
    end
    $display("FIGURE lanes %0d", cmc_pkg::LANES);
    $display("FIGURE large_block_cycles %0.2f", large_cycles[worst_large]);
    $display("INFO large_block_worst_case %s", cases[worst_large]);
    $display("FIGURE small_block_cycles %0.2f", small_cycles[worst_small]);
    $display("INFO small_block_worst_case %s", cases[worst_small]);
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

  // TEST: VP9 KERNELS
  // Every fraction of regular, smooth and sharp on both axes, over random windows at both bit depths, after
  // the alternate-column case worked in the model check
  task automatic test_vp9_kernels();
    command_t c;
    set_mode(VP9, 8);
    fill_columns(0, 255);
    c = base_command(0, 0, 8, 4);
    c.frac_x0 = 1;
    send_at(c, 10, 20, 10, 20);
    wait_idle();
    fill_random();
    for (int bd = 8; bd <= 10; bd += 2) begin
      set_mode(VP9, bd);
      for (int filt = REGULAR; filt <= SHARP; filt++) begin
        for (int frac = 0; frac < 16; frac++) begin
          c = base_command(0, frac % 2, 8, 8);
          c.filt_x = filt;
          c.filt_y = (frac < 8) ? filt : (filt + 1) % 3;
          c.frac_x0 = frac;
          c.frac_y0 = (frac + 5) % 16;
          c.frac_x1 = (frac + 11) % 16;
          c.frac_y1 = 15 - frac;
          send(c);
        end
      end
      wait_idle();
    end
    check_counters();
  endtask

  // TEST: AV1 WEIGHTS ABOVE 255
  // The flat cases of the model check, then random weights from 256 to 511 over windows scaled so that most
  // predictions stay below the clip
  task automatic test_av1_weights();
    command_t c;
    int weights[3][2] = '{'{256, 0}, '{0, 300}, '{511, 511}};
    set_mode(AV1, 8);
    fill_constant(255, 255);
    foreach (weights[i]) begin
      c = base_command(0, 1, 8, 8);
      c.weighted = 1;
      c.frac_x0 = 8;
      c.frac_y1 = 8;
      c.w0 = weights[i][0];
      c.w1 = weights[i][1];
      send(c);
    end
    wait_idle();
    for (int bd = 8; bd <= 10; bd += 2) begin
      set_mode(AV1, bd);
      for (int i = 0; i < 16; i++) begin
        c = base_command(0, 1, (i % 4 == 3) ? 4 : 8 << (i % 2), 8);
        randomize_fields(c);
        c.weighted = 1;
        c.w0 = $urandom_range(511, 256);
        c.w1 = (i % 3 == 0) ? int'($urandom_range(16)) : int'($urandom_range(511, 256));
        if (i % 5 == 0) begin
          c.w1 = c.w0;
          c.w0 = $urandom_range(16);
        end
        fill_random_top((((1 << bd) - 1) * 20) / (c.w0 + c.w1));
        send(c);
      end
      wait_idle();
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

  // Weighted blocks with offsets of opposite sign, back to back, so that each pass's offset must switch in the
  // idle rows between two passes and not reach the last rows of the pass before
  task automatic test_offset_switch();
    int shapes[3][3] = '{'{0, 4, 4}, '{1, 2, 2}, '{1, 4, 2}};
    command_t c;
    bit done;
    int cycles;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int standard = HEVC; standard <= H264; standard++) begin
      for (int bd = 8; bd <= 10; bd += 2) begin
        set_mode(standard, bd);
        part = $sformatf("offset switch, %s %0d bits", (standard == HEVC) ? string'("HEVC") : string'("H.264"), bd);
        foreach (shapes[s]) begin
          for (int i = 0; i < 12; i++) begin
            c = base_command(shapes[s][0], (standard == H264) ? i / 6 : 0, shapes[s][1], shapes[s][2]);
            randomize_fields(c);
            c.weighted = 1;
            c.denom = 2;
            c.w0 = 4;
            c.w1 = 4;
            c.o0 = (i % 2) ? -128 : 127;
            c.o1 = c.o0;
            send(c);
          end
        end
        wait_predictions(4000, done, cycles);
        if (!done) abort($sformatf("blocks not predicted after %0d cycles: %0d beats missing", cycles, expected.size()));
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

  // TEST: HELD ERROR COUNT
  // Reads of a held error counter while more errors arrive, every answer FFFF
  task automatic poll_held_count(int address, string name);
    int answers;
    out_runs.delete();
    ring_poll(address, STATUS_POLLS);
    answers = 0;
    foreach (out_runs[i]) begin
      if (out_runs[i].word0 !== ring_header(1, 0, 0, address)) continue;
      answers++;
      if (out_runs[i].word1 !== 16'(ERROR_COUNT_TOP)) begin
        fail($sformatf("%s reads %04h past its top, expected %04h", name, out_runs[i].word1, ERROR_COUNT_TOP));
      end
    end
    if (answers != STATUS_POLLS) fail($sformatf("%0d of %0d reads of %s answered", answers, STATUS_POLLS, name));
    out_runs.delete();
  endtask

  // Polls ERROR_COUNT from the ninth ring cycle after a ring reset. Every header from cycle 8 on comes after
  // the first status copy of any release, so every answer must show the held count.
  task automatic poll_after_ring_reset();
    int answers;
    int age;
    ring_check_runs = 1'b0;
    out_runs.delete();
    // The release cycle is recorded by another process, so its count is read one edge later
    @(posedge ring_clk);
    while (ring_cycle - ring_release_cycle < 8) @(posedge ring_clk);
    ring_poll(REG_ERROR_COUNT, STATUS_POLLS);
    ring_check_runs = 1'b1;
    answers = 0;
    foreach (out_runs[i]) begin
      age = out_runs[i].start - ring_release_cycle;
      if (diagnose) $display("%s: answer %04h %04h %0d ring cycles after the release", part, out_runs[i].word0,
                             out_runs[i].word1, age);
      if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_ERROR_COUNT) || out_runs[i].length != 2) begin
        fail($sformatf("poll answered as a run of %0d words %04h %04h", out_runs[i].length, out_runs[i].word0,
                       out_runs[i].word1));
        continue;
      end
      answers++;
      if (out_runs[i].word1 !== 16'(ERROR_COUNT_TOP)) begin
        fail($sformatf("ERROR_COUNT reads %04h in header cycle %0d after the ring reset, expected FFFF",
                       out_runs[i].word1, age - 2));
      end
    end
    if (answers != STATUS_POLLS) begin
      fail($sformatf("%0d of %0d reads answered after the ring reset", answers, STATUS_POLLS));
    end
    out_runs.delete();
  endtask

  // ERROR_COUNT holds at FFFF through ring writes and a ring reset, and a core reset clears it
  task automatic test_error_saturation();
    real start;
    int first;
    bit answered;
    logic [15:0] value;
    fill_random();
    set_mode(VP9, 10);
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    watchdog_us += 400;

    // Rejected commands back to back up to FFFF, from the count that earlier parts left
    part = "error count saturation";
    check_counters();
    first = accepted_illegal;
    start = $realtime;
    for (int i = first; i < ERROR_COUNT_TOP - 1; i++) begin
      while (cmd_queue.size() > 16) @(posedge core_clk);
      send(illegal_command());
    end
    check_counters();
    $display("INFO error_saturation %0d rejected commands in %0.1f us", accepted_illegal - first,
             ($realtime - start) / 1000.0);
    send(illegal_command());
    check_counters();
    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT at its top");

    // Past the top, read while the commands flow, with legal blocks among them
    for (int i = 0; i < 400; i++) send((i % 100 == 50) ? random_command() : illegal_command());
    poll_held_count(REG_ERROR_COUNT, "ERROR_COUNT");
    check_counters();
    if (accepted_illegal != ERROR_COUNT_TOP + 396) begin
      fail($sformatf("%0d rejected commands sent, %0d planned", accepted_illegal, ERROR_COUNT_TOP + 396));
    end

    // Ring writes to a read-only count
    part = "ring writes to a held ERROR_COUNT";
    ring_write(REG_ERROR_COUNT, 16'h0000);
    ring_write(REG_ERROR_COUNT, 16'h0001);
    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT after ring writes");

    // The ring's copy of the held count is cleared by a ring reset, and the first status copy lands after
    // the read in the first answered cycle of a nominal release takes its value
    part = "ring reset with ERROR_COUNT held, read in the first answered cycle";
    ring_reset_read(REG_ERROR_COUNT, NOMINAL_FIRST_CYCLE, answered, value);
    if (!answered) begin
      fail($sformatf("read of ERROR_COUNT in cycle %0d after the ring release lost", NOMINAL_FIRST_CYCLE));
    end else if (value !== 16'h0000) begin
      fail($sformatf("ERROR_COUNT reads %04h in cycle %0d after the ring release, expected 0000", value,
                     NOMINAL_FIRST_CYCLE));
    end
    ring_recover();

    // Ring reset: the core keeps its count
    part = "ring reset with ERROR_COUNT held";
    ring_phase();
    ring_reset_pulse(RING_RESET_CYCLES);
    mode_standard = HEVC;
    mode_bd = 8;
    poll_after_ring_reset();
    ring_recover();
    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT after a ring reset");
    for (int i = 0; i < 4; i++) send(illegal_command());
    check_counters();

    // Core reset: the count clears and counts again
    part = "core reset with ERROR_COUNT held";
    core_phase();
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_register(REG_ERROR_COUNT, 16'h0000, "ERROR_COUNT straight after a core reset");
    check_counters();
    for (int i = 0; i < 3; i++) send(illegal_command());
    send(random_command());
    check_counters();
    if (accepted_illegal != 3) begin
      fail($sformatf("%0d rejected commands after the core reset, 3 planned", accepted_illegal));
    end
    part = "";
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
    expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT");
    expect_register('h80, 16'h0000, "unknown 80");
    expect_register('hFF, 16'h0000, "unknown FF");

    // Writes to read-only and unknown addresses change nothing
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_CMD_COUNT, 16'h5555);
    ring_write(REG_WINDOW_ERROR_COUNT, 16'hA5A5);
    ring_write('h07, 16'hBEEF);
    expect_register(REG_ID, 16'(ID_VALUE), "ID after write");
    expect_register(REG_STATUS, 16'h0000, "STATUS after write");
    expect_register(REG_CMD_COUNT, 16'h0000, "CMD_COUNT after write");
    expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT after write");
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

  // CMD_COUNT counts a legal command when the port takes it, also while its windows are held back and it
  // waits in the intake. The port stops taking commands, and the count is read once none has been taken for
  // HELD_RING_CYCLES.
  task automatic test_held_commands();
    int first_count;
    int taken;
    int rounds;
    fill_random();
    set_mode(HEVC, 8);
    wait_idle();
    first_count = accepted_legal;
    ref_taken = 0;
    ref_cap = 0;
    for (int i = 0; i < 6; i++) send(base_command(0, 0, 16, 16));
    rounds = 0;
    do begin
      taken = accepted_legal;
      ring_cycles(HELD_RING_CYCLES);
      rounds++;
      if (rounds > 20) abort("the port kept taking commands with no window beat sent");
    end while (accepted_legal != taken);
    $display("CMD_COUNT with windows held back: %0d of 6 commands taken, read %0.1f ring cycles after the last",
             taken - first_count, ($realtime - accept_time) / RING_PERIOD);
    expect_register(REG_CMD_COUNT, count_reading(REG_CMD_COUNT, taken), "CMD_COUNT with windows held back");
    ref_cap = -1;
    check_counters();
  endtask

  task automatic test_ring();
    if (selected("registers")) test_ring_registers();
    if (selected("status_latency")) test_status_latency();
    if (selected("held_commands")) run_own_part(PART_HELD_COMMANDS);
    if (selected("window_saturation")) run_window_part("saturation");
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

  // A MODE write of AV1 is crossing when core_rst_n falls, 0.1 to 4.3 ns after the edge that takes its idle
  // cycle, and HEVC is written during the reset. The command waiting at the port must be predicted as HEVC.
  task automatic test_reset_cuts_mode_write();
    command_t c;
    real fall;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int trial = 0; trial < MODE_CUT_TRIALS; trial++) begin
      fall = 0.1 + 4.2 * trial / (MODE_CUT_TRIALS - 1);
      part = $sformatf("core reset %0.2f ns after the idle edge of a MODE write", fall);
      set_mode(HEVC, 8);
      wait_idle();
      ring_cycles(trial % 3);
      out_runs.delete();
      ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(AV1, 8));
      @(posedge ring_clk);
      #(fall);
      core_reset_begin();
      ring_send_run(2, ring_header(0, 0, 1, REG_MODE), mode_word(HEVC, 8));
      c = base_command(0, 0, 8, 8);
      c.frac_x0 = 1 + trial % 3;
      c.frac_y0 = 3 - trial % 3;
      send(c);
      core_reset_end(CORE_RESET_CYCLES);
      ring_cycles(6);
      out_runs.delete();
      expect_register(REG_MODE, mode_word(HEVC, 8), "MODE after the core reset");
      wait_idle();
    end
    part = "";
    check_counters();
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_core_reset();
    logic [15:0] value;
    int length;
    if (selected("mode_write")) run_own_part(PART_CORE_RESET_MODE_WRITE);
    if (selected("waiting_command")) test_reset_waiting_command();
    if (selected("mid_window")) test_reset_mid_window();
    if (selected("window_count")) run_window_part("core_reset");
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

  // TEST: READS AROUND A NOMINAL RING RELEASE
  // Resets the ring alone, rising half a period or more clear of an edge, with one read whose header is on
  // ring_in at edge `cycle` after the release, edge 0 being the last one before the rise. Nothing but its
  // answer may leave ring_out. The monitor stamps a run with the edge that puts it out, one before the edge
  // that the next node takes it on, so an answer to a header at edge n is stamped n + 2.
  task automatic ring_reset_read(int address, int cycle, output bit answered, output logic [15:0] value);
    int last_edge;
    logic [15:0] header;
    header = ring_header(0, 0, 0, address);
    answered = 1'b0;
    value = 'x;
    out_runs.delete();
    @(posedge ring_clk);
    #(RING_PERIOD * (0.55 + 0.3 * $urandom_range(100) / 100.0));
    last_edge = ring_cycle + RING_RESET_CYCLES;
    fork
      ring_reset_pulse(RING_RESET_CYCLES);
      begin
        while (ring_cycle < last_edge + cycle - 1) ring_step();
        ring_send_run(2, header, 16'($urandom), 1'b1);
      end
    join
    while (ring_cycle < last_edge + cycle + 10) ring_step();
    if (ring_release_cycle != last_edge) begin
      fail($sformatf("ring reset released after edge %0d, planned after %0d", ring_release_cycle, last_edge));
    end
    if (out_runs.size() > 1) begin
      fail($sformatf("read of %02h in cycle %0d after the ring release: %0d runs on ring_out", address, cycle,
                     out_runs.size()));
    end else if (out_runs.size() == 1) begin
      answered = 1'b1;
      value = out_runs[0].word1;
      if (out_runs[0].length != 2 || out_runs[0].word0 !== (header | 16'h8000)
          || out_runs[0].start != last_edge + cycle + 2) begin
        fail($sformatf("read of %02h in cycle %0d after the ring release left as %0d words %04h %04h in cycle %0d",
                       address, cycle, out_runs[0].length, out_runs[0].word0, out_runs[0].word1,
                       out_runs[0].start - last_edge + 1));
      end
    end
    out_runs.delete();
    mode_standard = HEVC;
    mode_bd = 8;
  endtask

  // Answered values after a nominal release with the core idle and holding its modes. The counter reads 0
  // before the first status copy, which lands two or three edges after the first answered cycle.
  function automatic bit nominal_release_value(int address, int cycle, logic [15:0] value, logic [15:0] count);
    case (address)
      REG_MODE: return value === 16'h0000;
      REG_ID: return value === 16'(ID_VALUE);
      REG_STATUS: return value === 16'h0004
                         || (value === 16'h0000 && cycle >= NOMINAL_FIRST_CYCLE + PENDING_CYCLES);
      default: return (value === 16'h0000 && cycle <= NOMINAL_FIRST_CYCLE + 1)
                      || (value === count && cycle >= NOMINAL_FIRST_CYCLE + 1);
    endcase
  endfunction

  function automatic string release_reading(bit answered, logic [15:0] value);
    return answered ? $sformatf("%04h", value) : "lost";
  endfunction

  // One ring reset for each register and header cycle, with MODE written away from its reset value first
  task automatic test_release_sweep();
    int addresses[4] = '{REG_MODE, REG_STATUS, REG_ID, REG_CMD_COUNT};
    string names[4] = '{"MODE", "STATUS", "ID", "CMD_COUNT"};
    bit answered[4];
    logic [15:0] values[4];
    logic [15:0] count;
    fill_random();
    for (int i = 0; i < 6; i++) send(random_command());
    check_counters();
    count = count_reading(REG_CMD_COUNT, accepted_legal);
    if (count == 16'h0000) fail("no command counted before the release sweep");
    $display("INFO release_sweep cycle  MODE  STATUS  ID    CMD_COUNT (%04h before the resets)", count);
    for (int cycle = 0; cycle < RELEASE_CYCLES; cycle++) begin
      foreach (addresses[i]) begin
        part = $sformatf("%s read in cycle %0d after a nominal ring release", names[i], cycle);
        set_mode(1 + (cycle + i) % 3, (i % 2) ? 10 : 8);
        ring_reset_read(addresses[i], cycle, answered[i], values[i]);
        if (answered[i] != (cycle >= NOMINAL_FIRST_CYCLE)) begin
          fail($sformatf("frame %s, expected %s", answered[i] ? "answered" : "lost",
                         answered[i] ? "lost" : "answered"));
        end else if (answered[i] && !nominal_release_value(addresses[i], cycle, values[i], count)) begin
          fail($sformatf("%s reads %04h, outside the values of a nominal release", names[i], values[i]));
        end
        ring_recover();
      end
      $display("INFO release_sweep %5d  %s  %s    %s  %s", cycle, release_reading(answered[0], values[0]),
               release_reading(answered[1], values[1]), release_reading(answered[2], values[2]),
               release_reading(answered[3], values[3]));
    end
    part = "";
    check_counters();
  endtask

  // TEST: RING RESET ALONE
  task automatic test_ring_reset();
    bit got;
    ring_run_t run;
    int length;
    logic [15:0] value;
    logic [15:0] last_mode;
    if (selected("window_count")) run_window_part("ring_reset");
    if (selected("release_sweep")) test_release_sweep();
    if (!selected("rounds")) return;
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
      // A frame in the first cycle after the release is lost
      ring_check_runs = 1'b0;
      out_runs.delete();
      value = mode_word(VP9, 10);
      ring_send_run(2, ring_header(0, 0, 1, REG_MODE), value, 1'b1);
      ring_wait_run(got, run);
      ring_check_runs = 1'b1;
      last_mode = 16'h0000;
      if (got) begin
        fail($sformatf("MODE write in the first cycle after the ring release came back as %04h %04h", run.word0,
                       run.word1));
        if (run.word0 === ring_header(1, 0, 1, REG_MODE) && run.word1 === value) last_mode = value;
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
      // Answers that left before the release belong to the old register. After it, the first header that a
      // nominal release answers is in cycle 5, and the monitor stamps its answer two edges later.
      last_mode = 16'h0000;
      foreach (out_runs[i]) begin
        if (out_runs[i].start > ring_release_cycle) begin
          if (out_runs[i].start - ring_release_cycle < NOMINAL_FIRST_CYCLE + 2) begin
            fail($sformatf("burst offset %0d: answer %04h %04h to a header in cycle %0d after the ring release",
                           offset, out_runs[i].word0, out_runs[i].word1,
                           out_runs[i].start - ring_release_cycle - 2));
          end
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

  // Both resets at their minimum lengths around a MODE write of VP9 over AV1: core_rst_n falls just before the
  // edge that takes the write's data word, and ring_rst_n just after the second edge from there. cmd_ready
  // stays 0 until the ring has left reset and sent its defaults, which takes more than three ring cycles after
  // ring_rst_n rises, and the commands waiting at the port use HEVC at 8 bits.
  task automatic test_resets_cut_mode_write();
    command_t c;
    real core_lead;
    real ring_lag;
    real core_release;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int pair = 0; pair < MODE_CUT_PHASES * MODE_CUT_PHASES; pair++) begin
      core_lead = 0.1 + 0.3 * (pair % MODE_CUT_PHASES);
      ring_lag = 0.1 + 0.3 * (pair / MODE_CUT_PHASES);
      part = $sformatf("core reset %0.1f ns before the MODE data edge, ring reset %0.1f ns after edge 2 from it",
                       core_lead, ring_lag);
      set_mode(AV1, 8);
      wait_idle();
      out_runs.delete();
      @(posedge ring_clk);
      fork
        begin
          #(RING_PERIOD * 0.2);
          ring_in_valid = 1'b1;
          ring_in_data = ring_header(0, 0, 1, REG_MODE);
          ring_step();
          ring_in_data = mode_word(VP9, 8);
          ring_step();
          ring_in_valid = 1'b0;
          ring_cycles(2);
          #(ring_lag);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
        begin
          #(2.0 * RING_PERIOD - core_lead);
          core_reset_begin();
          core_cycles(8);
          mode_standard = HEVC;
          mode_bd = 8;
          for (int i = 0; i < 2; i++) begin
            c = base_command(0, i, 8, 8);
            c.frac_x0 = 1 + i;
            c.frac_y0 = 2;
            c.frac_x1 = 3;
            c.frac_y1 = 1;
            send(c);
          end
          core_reset_end(CORE_RESET_CYCLES);
          core_release = $realtime;
          while (ring_rst_n !== 1'b1 || $realtime - ring_release_time < 3.0 * RING_PERIOD) begin
            @(negedge core_clk);
            if (cmd_ready === 1'b1) begin
              if (ring_rst_n !== 1'b1) begin
                fail($sformatf("cmd_ready high %0.3f ns after core_rst_n rose, with ring_rst_n still low",
                               $realtime - core_release));
              end else begin
                fail($sformatf("cmd_ready high %0.3f ns after ring_rst_n rose, before the defaults can have come",
                               $realtime - ring_release_time));
              end
              break;
            end
          end
        end
      join
      ring_recover();
      expect_register(REG_MODE, 16'h0000, "MODE after both resets");
      wait_idle();
    end
    part = "";
    check_counters();
  endtask

  task automatic test_both_resets();
    command_t c;
    int core_length;
    int ring_length;
    if (selected("mode_write")) run_own_part(PART_BOTH_RESETS_MODE_WRITE);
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

  // TEST: WINDOW FRAMING
  function automatic void expect_window_errors(int value);
    if (window_errors != value) begin
      fail($sformatf("model counts %0d malformed windows, worked value %0d", window_errors, value));
    end
  endfunction

  // Side of at most 24, so that the blocks stay short
  function automatic int short_side(int min_side);
    return 2 * int'($urandom_range(12, min_side / 2));
  endfunction

  // The windows of a 32x32 bi-predicted block keep the window sequencer busy while the MODE changes, so the
  // command taken next under the old mode has its window framed after the change, straight before the first
  // window of the new mode.
  task automatic send_across_mode(int standard0, int bd0, int standard1, int bd1, int chroma, bit borrowed);
    command_t c;
    set_mode(standard0, bd0);
    c = base_command(0, 1, 32, 32);
    randomize_fields(c);
    send(c);
    c = base_command(chroma, 0, 8, 8);
    randomize_fields(c);
    if (borrowed) window_length[0] = window_beats(8, 8, standard1, chroma, bd1);
    send(c);
    set_mode(standard1, bd1);
    c = base_command(chroma, 0, 8, 8);
    randomize_fields(c);
    send(c);
    check_counters();
  endtask

  task automatic test_window_framing();
    int lengths[12] = '{68, 70, 66, 1, 133, 197, 255, 256, 257, 325, 581, 69};
    int modes[3][5] = '{'{HEVC, 10, HEVC, 8, 0}, '{HEVC, 8, HEVC, 10, 0}, '{H264, 10, VP9, 8, 1}};
    command_t c;
    int count;
    int pass;
    int delta;
    int sw;
    int sh;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;

    // Lengths around a 16x16 HEVC luma window at 10 bits (69 beats), each followed by an exact window
    set_mode(HEVC, 10);
    count = window_errors;
    foreach (lengths[i]) begin
      part = $sformatf("window of %0d beats for 69", lengths[i]);
      c = base_command(0, 0, 16, 16);
      randomize_fields(c);
      window_length[0] = lengths[i];
      send(c);
      c = base_command(0, 1, 16, 16);
      randomize_fields(c);
      send(c);
      check_counters();
    end
    expect_window_errors(count + 11);

    // Bi-predicted: L0 one row short, L1 one beat long, then both
    for (int lists = 1; lists <= 3; lists++) begin
      part = $sformatf("bi-predicted block, malformed lists %0d", lists);
      c = base_command(0, 1, 16, 16);
      randomize_fields(c);
      if (lists % 2) window_length[0] = 66;
      if (lists / 2) window_length[1] = 70;
      send(c);
      check_counters();
    end
    expect_window_errors(count + 15);

    // Each window of a 24x24 bi-predicted block in turn takes the length of another sub-block's window
    for (pass = 0; pass < 8; pass++) begin
      part = $sformatf("24x24 block, pass %0d with the length of pass %0d", pass, (pass + 2) % 8);
      c = base_command(0, 1, 24, 24);
      randomize_fields(c);
      window_length[pass] = pass_beats(c, (pass + 2) % 8);
      send(c);
    end
    part = "24x24 blocks";
    check_counters();
    expect_window_errors(count + 23);

    // A correct window straight after one of the other bit depth or standard, across a MODE change
    foreach (modes[i]) begin
      for (int borrowed = 0; borrowed < 2; borrowed++) begin
        part = $sformatf("window across a MODE change, case %0d%s", i, borrowed ? ", length of the new mode" : "");
        send_across_mode(modes[i][0], modes[i][1], modes[i][2], modes[i][3], modes[i][4], borrowed);
      end
    end
    expect_window_errors(count + 26);

    // Luma and chroma of every standard at both depths: one exact block, then one malformed window
    for (int m = 0; m < 8; m++) begin
      set_mode(m % 4, (m / 4) ? 10 : 8);
      for (int chroma = 0; chroma < 2; chroma++) begin
        part = $sformatf("framing, mode %0d %s", m, chroma ? "chroma" : "luma");
        c = base_command(chroma, $urandom_range(1), short_side(chroma ? 2 : 4), short_side(chroma ? 2 : 4));
        randomize_fields(c);
        send(c);
        c = base_command(chroma, $urandom_range(1), short_side(chroma ? 2 : 4), short_side(chroma ? 2 : 4));
        randomize_fields(c);
        pass = $urandom_range((c.bi + 1) * sub_count(c.width) * sub_count(c.height) - 1);
        case ($urandom_range(3))
          0: delta = -1;
          1: delta = 1;
          2: begin
            pass_sub_block(c, pass, sw, sh);
            delta = -pass_beats(c, pass) / (sh + taps(c.standard, chroma) - 1);
          end
          default: delta = 256;
        endcase
        window_length[pass] = pass_beats(c, pass) + delta;
        send(c);
        check_counters();
      end
    end
    expect_window_errors(count + 42);

    // One malformed window in traffic under back-pressure, the blocks around it still exact
    part = "malformed window in traffic";
    set_mode(AV1, 10);
    cmd_gap_pct = 20;
    ref_gap_pct = 20;
    pred_stall_pct = 20;
    for (int i = 0; i < 12; i++) begin
      c = base_command($urandom_range(1), $urandom_range(1), 0, 0);
      c.width = short_side(c.chroma ? 2 : 4);
      c.height = short_side(c.chroma ? 2 : 4);
      randomize_fields(c);
      if (i == 6) begin
        pass = $urandom_range((c.bi + 1) * sub_count(c.width) * sub_count(c.height) - 1);
        window_length[pass] = pass_beats(c, pass) + (($urandom_range(1)) ? 1 : -1);
      end
      send(c);
    end
    check_counters();
    expect_window_errors(count + 43);
    part = "";
  endtask

  // WINDOW_ERROR_COUNT holds at FFFF while CMD_COUNT and BLOCK_COUNT wrap. H.264 chroma 2x2 uni-predicted
  // blocks are the shortest passes, and each window is cut to one beat.
  function automatic void send_short_window(int bi, int pass);
    command_t c;
    c = base_command(1, bi, 2, 2);
    window_length[pass] = 1;
    send(c);
  endfunction

  task automatic test_window_saturation();
    real start;
    fill_random();
    set_mode(H264, 8);
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    watchdog_us += 2000;

    // Malformed windows back to back up to FFFF
    part = "window count saturation";
    start = $realtime;
    for (int i = 0; i < ERROR_COUNT_TOP - 1; i++) begin
      while (cmd_queue.size() > 16) @(posedge core_clk);
      send_short_window(0, 0);
    end
    check_counters();
    $display("INFO window_saturation %0d windows in %0.1f us", window_errors, ($realtime - start) / 1000.0);
    send_short_window(0, 0);
    check_counters();
    expect_register(REG_WINDOW_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "WINDOW_ERROR_COUNT at its top");

    // Past the top, read while the windows flow, with a bi-predicted block of one good window among them
    for (int i = 0; i < 32; i++) send_short_window((i == 16) ? 1 : 0, (i == 16) ? 1 : 0);
    poll_held_count(REG_WINDOW_ERROR_COUNT, "WINDOW_ERROR_COUNT");
    check_counters();
    if (window_errors != ERROR_COUNT_TOP + 32) begin
      fail($sformatf("%0d malformed windows sent, %0d planned", window_errors, ERROR_COUNT_TOP + 32));
    end
    if (accepted_legal <= 65536) fail($sformatf("%0d commands taken, too few to wrap CMD_COUNT", accepted_legal));

    // Ring writes to a read-only count
    part = "ring writes to a held WINDOW_ERROR_COUNT";
    ring_write(REG_WINDOW_ERROR_COUNT, 16'h0000);
    ring_write(REG_WINDOW_ERROR_COUNT, 16'h0001);
    expect_register(REG_WINDOW_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "WINDOW_ERROR_COUNT after ring writes");

    // Core reset: the count clears and counts again
    part = "core reset with WINDOW_ERROR_COUNT held";
    core_phase();
    core_reset_pulse(CORE_RESET_CYCLES);
    check_counters();
    send_short_window(0, 0);
    send_short_window(1, 1);
    check_counters();
    expect_window_errors(2);
    part = "";
  endtask

  // TEST: WINDOW COUNT ACROSS A CORE RESET
  // A reset in the middle of a window: the count clears, and the cut window is never judged
  task automatic test_reset_window_count();
    // length of the cut window, beats taken before the reset, reset length in core cycles
    int cuts[5][3] = '{'{69, 1, 24}, '{69, 40, 400}, '{69, 68, 24}, '{325, 69, 30}, '{581, 300, 24}};
    command_t c;
    int count;
    bit got;
    ring_run_t run;
    fill_random();
    set_mode(HEVC, 10);
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    foreach (cuts[n]) begin
      part = $sformatf("core reset after %0d beats of a %0d-beat window", cuts[n][1], cuts[n][0]);
      c = base_command(0, 1, 16, 16);
      randomize_fields(c);
      window_length[1] = 68;
      send(c);
      check_counters();
      if (window_errors == 0) fail("no count before the reset");

      ref_taken = 0;
      ref_cap = cuts[n][1];
      c = base_command(0, 0, 16, 16);
      randomize_fields(c);
      window_length[0] = cuts[n][0];
      send(c);
      count = 0;
      while (ref_taken < ref_cap) begin
        @(posedge core_clk);
        count++;
        if (count > 2000) abort($sformatf("only %0d window beats taken", ref_taken));
      end
      core_cycles(2);
      #(core_period * 0.5);
      core_reset_begin();
      if (cuts[n][2] > 200) begin
        ring_cycles(24);
        expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT during a core reset");
      end
      core_reset_end(cuts[n][2]);
      ref_cap = -1;

      // Header in the first ring cycle after the release
      out_runs.delete();
      ring_send_run(2, ring_header(0, 0, 0, REG_WINDOW_ERROR_COUNT), 16'($urandom), 1'b1);
      ring_wait_run(got, run);
      if (!got || run.word0 !== ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT) || run.word1 !== 16'h0000) begin
        fail($sformatf("read in the first ring cycle after the core reset answered as %04h %04h, expected %04h 0000",
                       run.word0, run.word1, ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT)));
      end

      // Whole windows follow, the last one malformed
      c = base_command(0, 1, 16, 16);
      randomize_fields(c);
      send(c);
      c = base_command(0, 0, 8, 8);
      randomize_fields(c);
      window_length[0] = pass_beats(c, 0) + 1;
      send(c);
      check_counters();
      expect_window_errors(1);
    end
    part = "";
  endtask

  // TEST: WINDOW COUNT ACROSS A RING RESET
  // The core keeps its count. Reads with their header from cycle 8 after the release follow the first status
  // copy of any release, so each shows the kept count, and STATUS shows the core ready.
  task automatic test_ring_reset_window_count();
    command_t c;
    int count;
    int seen;
    fill_random();
    cmd_gap_pct = 0;
    ref_gap_pct = 0;
    pred_stall_pct = 0;
    for (int round = 0; round < 3; round++) begin
      part = $sformatf("window count across a ring reset, round %0d", round);
      set_mode(VP9, (round % 2) ? 10 : 8);
      for (int i = 0; i < 3; i++) begin
        c = base_command(i % 2, 0, 8, 8);
        randomize_fields(c);
        window_length[0] = pass_beats(c, 0) + ((i % 2) ? 1 : -1);
        send(c);
      end
      check_counters();
      count = window_errors;
      ring_phase();
      ring_reset_pulse(RING_RESET_CYCLES + 3 * round);
      mode_standard = HEVC;
      mode_bd = 8;

      // A read in the first cycle after the release is lost; polls start at the tenth
      ring_check_runs = 1'b0;
      out_runs.delete();
      ring_send_run(2, ring_header(0, 0, 0, REG_WINDOW_ERROR_COUNT), 16'($urandom), 1'b1);
      while (ring_cycle - ring_release_cycle < 8) @(posedge ring_clk);
      for (int i = 0; i < 16; i++) begin
        ring_send_run(2, ring_header(0, 0, 0, (i % 2) ? REG_STATUS : REG_WINDOW_ERROR_COUNT), 16'($urandom));
      end
      ring_cycles(6);
      ring_check_runs = 1'b1;
      seen = 0;
      foreach (out_runs[i]) begin
        if (out_runs[i].start - ring_release_cycle < 12) begin
          fail($sformatf("frame sent in the first cycle after the ring reset answered as %04h %04h",
                         out_runs[i].word0, out_runs[i].word1));
          continue;
        end
        if (out_runs[i].word0 == ring_header(1, 0, 0, REG_STATUS)) begin
          if (out_runs[i].word1[1] !== 1'b0) begin
            fail($sformatf("STATUS reads %04h in header cycle %0d after the ring reset, core not ready expected 0",
                           out_runs[i].word1, out_runs[i].start - ring_release_cycle - 2));
          end
          continue;
        end
        if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT) || out_runs[i].length != 2) begin
          fail($sformatf("poll answered as a run of %0d words %04h %04h", out_runs[i].length, out_runs[i].word0,
                         out_runs[i].word1));
          continue;
        end
        seen++;
        if (out_runs[i].word1 !== 16'(count)) begin
          fail($sformatf("WINDOW_ERROR_COUNT reads %04h in header cycle %0d after the ring reset, expected %04h",
                         out_runs[i].word1, out_runs[i].start - ring_release_cycle - 2, count));
        end
      end
      if (seen != 8) fail($sformatf("%0d of 8 count reads answered after the ring reset", seen));
      out_runs.delete();
      ring_recover();
      expect_register(REG_WINDOW_ERROR_COUNT, 16'(count), "WINDOW_ERROR_COUNT after a ring reset");

      // Counting goes on from the kept value
      c = base_command(1, 1, 4, 4);
      randomize_fields(c);
      window_length[1] = pass_beats(c, 1) + 16;
      send(c);
      check_counters();
      expect_window_errors(count + 1);
    end
    part = "";
  endtask

  // WINDOW PARTS
  // The window parts run in a process of their own, which the main process starts and waits for. Every task
  // call is expanded in place in the compiled bench, and a second process keeps the main one from growing.
  string window_part = "";

  initial begin
    forever begin
      wait (window_part != "");
      case (window_part)
        "framing": test_window_framing();
        "saturation": test_window_saturation();
        "core_reset": test_reset_window_count();
        "ring_reset": test_ring_reset_window_count();
        default: abort($sformatf("unknown window part %s", window_part));
      endcase
      window_part = "";
    end
  end

  task automatic run_window_part(string name);
    window_part = name;
    wait (window_part == "");
  endtask

  // HELD ERROR COUNT PROCESS
  // Runs in a process of its own from a single call, for the same reason as the window parts
  bit error_saturation_run = 1'b0;

  initial begin
    wait (error_saturation_run);
    test_error_saturation();
    error_saturation_run = 1'b0;
  end

  task automatic run_error_saturation();
    error_saturation_run = 1'b1;
    wait (!error_saturation_run);
  endtask

  // PARTS IN PROCESSES OF THEIR OWN
  // One process for each, for the same reason as the window parts
  localparam int PART_VP9_KERNELS = 1;
  localparam int PART_AV1_WEIGHTS = 2;
  localparam int PART_HELD_COMMANDS = 3;
  localparam int PART_CORE_RESET_MODE_WRITE = 4;
  localparam int PART_BOTH_RESETS_MODE_WRITE = 5;
  int own_part = 0;

  initial begin
    wait (own_part == PART_VP9_KERNELS);
    test_vp9_kernels();
    own_part = 0;
  end

  initial begin
    wait (own_part == PART_AV1_WEIGHTS);
    test_av1_weights();
    own_part = 0;
  end

  initial begin
    wait (own_part == PART_HELD_COMMANDS);
    test_held_commands();
    own_part = 0;
  end

  initial begin
    wait (own_part == PART_CORE_RESET_MODE_WRITE);
    test_reset_cuts_mode_write();
    own_part = 0;
  end

  initial begin
    wait (own_part == PART_BOTH_RESETS_MODE_WRITE);
    test_resets_cut_mode_write();
    own_part = 0;
  end

  task automatic run_own_part(int code);
    own_part = code;
    wait (own_part == 0);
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
        if (selected("offset_switch")) test_offset_switch();
        if (selected("hand_cases")) send_hand_cases();
        if (selected("vp9_kernels")) run_own_part(PART_VP9_KERNELS);
        if (selected("av1_weights")) run_own_part(PART_AV1_WEIGHTS);
        if (selected("window_framing")) run_window_part("framing");
      end
      "standards": test_standards(22, 15);
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "illegal": begin
        if (selected("commands")) test_illegal();
        if (selected("error_saturation")) run_error_saturation();
      end
      "saturation": run_error_saturation();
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
