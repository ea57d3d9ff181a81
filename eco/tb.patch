diff -ruN a/tb/cmc_model_pkg.sv b/tb/cmc_model_pkg.sv
--- a/tb/cmc_model_pkg.sv	2026-12-24 01:48:50.043643511 +0000
+++ b/tb/cmc_model_pkg.sv	2026-12-24 01:48:51.814883620 +0000
@@ -19,6 +19,7 @@
   localparam int REG_ERROR_COUNT = 'h03;
   localparam int REG_BLOCK_COUNT = 'h04;
   localparam int REG_ID = 'h05;
+  localparam int REG_WINDOW_ERROR_COUNT = 'h06;
   localparam int ID_VALUE = 'h4D43;
 
   // HEVC KERNELS
@@ -280,6 +281,26 @@
     return per_row * (sh + t - 1);
   endfunction
 
+  // A window of any other length than its geometry's is malformed, however long it is
+  function automatic bit window_malformed(int beats, int sw, int sh, int standard, int chroma, int bd);
+    return beats != window_beats(sw, sh, standard, chroma, bd);
+  endfunction
+
+  // Sub-block of pass n in stream order: sub-blocks in raster order, L0 then L1 when bi-predicted
+  function automatic void pass_sub_block(command_t c, int pass, output int sw, output int sh);
+    int sub;
+    sub = pass / (c.bi + 1);
+    sw = sub_size(c.width, sub % sub_count(c.width));
+    sh = sub_size(c.height, sub / sub_count(c.width));
+  endfunction
+
+  function automatic int pass_beats(command_t c, int pass);
+    int sw;
+    int sh;
+    pass_sub_block(c, pass, sw, sh);
+    return window_beats(sw, sh, c.standard, c.chroma, c.bd);
+  endfunction
+
   function automatic int block_beats(int width, int height);
     int total;
     total = 0;
@@ -557,6 +578,8 @@
     pred_beat_t pred_beats[$];
     int last_pred0[];       // V results of the last sub-block, for directed checks
     int last_pred1[];
+    int pass_width[$];
+    int pass_height[$];
 
     function cmc_window cut_window(cmc_picture picture, int x, int y, int rows, int cols);
       cmc_window window;
@@ -584,6 +607,8 @@
       windows.delete();
       ref_beats.delete();
       pred_beats.delete();
+      pass_width.delete();
+      pass_height.delete();
       if (!legal(c)) return;
       t = taps(c.standard, c.chroma);
       margin = t / 2 - 1;
@@ -593,12 +618,16 @@
           sh = sub_size(c.height, sy);
           window = cut_window(picture0, x0 + 16 * sx - margin, y0 + 16 * sy - margin, sh + t - 1, sw + t - 1);
           windows.push_back(window);
+          pass_width.push_back(sw);
+          pass_height.push_back(sh);
           pack_window(window, c.bd, ref_beats);
           horizontal_pass(c, 0, sw, window, plane0, plane1);
           vertical_pass(c, 0, sw, sh, plane0, plane1, last_pred0);
           if (c.bi != 0) begin
             window = cut_window(picture1, x1 + 16 * sx - margin, y1 + 16 * sy - margin, sh + t - 1, sw + t - 1);
             windows.push_back(window);
+            pass_width.push_back(sw);
+            pass_height.push_back(sh);
             pack_window(window, c.bd, ref_beats);
             horizontal_pass(c, 1, sw, window, plane0, plane1);
             vertical_pass(c, 1, sw, sh, plane0, plane1, last_pred1);
@@ -613,6 +642,51 @@
       pred_beats[pred_beats.size() - 1].last = 1'b1;
     endfunction
 
+    // Cuts the window of one pass short, or pads it with random beats, to the given length
+    function void resize_window(int pass, int beats);
+      ref_beat_t kept[$];
+      ref_beat_t beat;
+      int window;
+      int count;
+      window = 0;
+      count = 0;
+      foreach (ref_beats[i]) begin
+        if (window != pass) begin
+          kept.push_back(ref_beats[i]);
+        end else begin
+          count++;
+          beat = ref_beats[i];
+          beat.last = (count == beats);
+          if (count <= beats) kept.push_back(beat);
+          while (ref_beats[i].last && count < beats) begin
+            count++;
+            beat.data = {$urandom, $urandom, $urandom, $urandom};
+            beat.last = (count == beats);
+            kept.push_back(beat);
+          end
+        end
+        if (ref_beats[i].last) window++;
+      end
+      ref_beats = kept;
+    endfunction
+
+    // One verdict a window, in stream order: the lengths come from the ref_tlast framing of the beats
+    function void window_verdicts(ref bit verdicts[$]);
+      int window;
+      int count;
+      window = 0;
+      count = 0;
+      foreach (ref_beats[i]) begin
+        count++;
+        if (ref_beats[i].last) begin
+          verdicts.push_back(window_malformed(count, pass_width[window], pass_height[window], cmd.standard,
+                                              cmd.chroma, cmd.bd));
+          window++;
+          count = 0;
+        end
+      end
+    endfunction
+
     // Strips of four columns, two rows a beat
     function void pack_predictions(int sw, int sh, int result[]);
       pred_beat_t beat;
diff -ruN a/tb/cortes_mc_tb.sv b/tb/cortes_mc_tb.sv
--- a/tb/cortes_mc_tb.sv	2026-12-24 01:48:50.043760971 +0000
+++ b/tb/cortes_mc_tb.sv	2026-12-24 01:48:51.815011360 +0000
@@ -124,6 +124,12 @@
   bit block_bad[int];
   bit diagnose = 1'b0;
 
+  // WINDOW FRAMING
+  int window_length[int];        // lengths for the windows of the next block sent, by pass
+  bit window_queue[$];           // verdict of each window sent and not yet closed, in stream order
+  int window_errors = 0;         // malformed windows whose ref_tlast was taken since the last core reset
+  bit block_undefined[int];      // blocks with a malformed window, whose prediction values go unchecked
+
   // BACK-PRESSURE KNOBS
   int cmd_gap_pct = 0;
   int ref_gap_pct = 0;
@@ -218,12 +224,13 @@
   end
 
   // WATCHDOG
+  // A long part raises the limit while it runs.
+  int watchdog_us = 400;
+
   initial begin
-    int limit_us;
-    limit_us = 400;
-    void'($value$plusargs("watchdog_us=%d", limit_us));
-    #(limit_us * 1000.0);
-    abort($sformatf("watchdog: run still going after %0d us", limit_us));
+    void'($value$plusargs("watchdog_us=%d", watchdog_us));
+    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
+    abort($sformatf("watchdog: run still going after %0d us", watchdog_us));
   end
 
   // SAMPLES BEFORE EACH RISING EDGE
@@ -266,12 +273,16 @@
     bit present;
     if (ref_flush) begin
       ref_queue.delete();
+      window_queue.delete();
+      window_errors = 0;
       ref_tvalid <= 1'b0;
       ref_flush = 1'b0;
     end else begin
       if (ref_tvalid && ref_tready_sample) begin
         void'(ref_queue.pop_front());
         ref_taken++;
+        if (ref_tlast && window_queue.size() == 0) fail("ref_tlast taken with no window left to close");
+        else if (ref_tlast) window_errors += window_queue.pop_front();
       end
       if (!ref_tvalid || ref_tready_sample) begin
         present = (ref_queue.size() > 0) && (ref_cap < 0 || ref_taken < ref_cap) && ($urandom_range(99) >= ref_gap_pct);
@@ -296,8 +307,8 @@
       return;
     end
     item = expected.pop_front();
-    if ((pred_tdata !== item.beat.data || pred_tlast !== item.beat.last || pred_tuser !== item.beat.user)
-        && !(diagnose && block_bad.exists(item.block))) begin
+    if (((pred_tdata !== item.beat.data && !block_undefined.exists(item.block)) || pred_tlast !== item.beat.last
+         || pred_tuser !== item.beat.user) && !(diagnose && block_bad.exists(item.block))) begin
       fail($sformatf("block %0d (%s) beat %0d: expected data %h last %b user %02h, got data %h last %b user %02h",
                      item.block, block_text[item.block], item.index, item.beat.data, item.beat.last,
                      item.beat.user, pred_tdata, pred_tlast, pred_tuser));
@@ -459,16 +470,27 @@
     cmc_block block;
     logic [95:0] word;
     command_t decoded;
+    bit verdicts[$];
     word = encode(c);
     word[95:80] = 16'($urandom);
     decoded = decode(word, mode_standard, mode_bd);
     block = new();
     block.build(decoded, pictures[0], pictures[1], x0, y0, x1, y1);
+    foreach (window_length[pass]) block.resize_window(pass, window_length[pass]);
+    window_length.delete();
+    block.window_verdicts(verdicts);
     cmd_queue.push_back(word);
     cmd_legal_queue.push_back(legal(decoded));
     foreach (block.ref_beats[i]) ref_queue.push_back(block.ref_beats[i]);
     foreach (block.pred_beats[i]) expected.push_back('{beat: block.pred_beats[i], block: block_serial, index: i});
     block_text[block_serial] = describe(decoded);
+    foreach (verdicts[i]) begin
+      window_queue.push_back(verdicts[i]);
+      if (verdicts[i]) begin
+        block_undefined[block_serial] = 1'b1;
+        block_text[block_serial] = {block_text[block_serial], $sformatf(", window %0d malformed", i)};
+      end
+    end
     block_serial++;
   endfunction
 
@@ -696,13 +718,15 @@
     mode_bd = bd;
   endtask
 
+  // One read site for all registers keeps the compiled bench small, since every call is expanded in place
   task automatic check_counters();
+    int addresses[5] = '{REG_CMD_COUNT, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_WINDOW_ERROR_COUNT, REG_STATUS};
+    string names[5] = '{"CMD_COUNT", "ERROR_COUNT", "BLOCK_COUNT", "WINDOW_ERROR_COUNT", "STATUS"};
+    int values[5];
     wait_idle();
     ring_cycles(16);
-    expect_register(REG_CMD_COUNT, 16'(accepted_legal), "CMD_COUNT");
-    expect_register(REG_ERROR_COUNT, 16'(accepted_illegal), "ERROR_COUNT");
-    expect_register(REG_BLOCK_COUNT, 16'(blocks_done), "BLOCK_COUNT");
-    expect_register(REG_STATUS, 16'h0000, "STATUS");
+    values = '{accepted_legal, accepted_illegal, blocks_done, window_errors, 0};
+    foreach (addresses[i]) expect_register(addresses[i], 16'(values[i]), names[i]);
   endtask
 
   // RESETS
@@ -801,6 +825,8 @@
     cmc_block block;
     command_t round_trip;
     logic [95:0] word;
+    int lengths[6] = '{68, 69, 70, 66, 325, 581};
+    bit verdicts[$];
 
     // HEVC luma, 8 bits, half-sample x over R = x. Block at x 10, window from x 7:
     // acc = 64 (7 + c) + 224, P0 = acc, (P0 + 32) >> 6 = c + 11
@@ -912,6 +938,25 @@
     // Beat counts: a 16x16 10-bit 8-tap window is 23 rows of 3 beats; 24x8 splits into 16x8 and 8x8
     if (window_beats(16, 16, HEVC, 0, 10) != 69) fail("model check: 16x16 window beats");
     if (block_beats(24, 8) != 24 || block_beats(18, 2) != 5) fail("model check: block beats");
+
+    // Malformed windows: a 16x16 HEVC luma window at 10 bits counts unless it has 69 beats, and a bi-predicted
+    // block with both windows malformed counts twice
+    foreach (lengths[i]) begin
+      if (window_malformed(lengths[i], 16, 16, HEVC, 0, 10) != (lengths[i] != 69)) begin
+        fail($sformatf("model check: window of %0d beats", lengths[i]));
+      end
+    end
+    c = model_command(HEVC, 10, 0, 1, 16, 16);
+    block = new();
+    block.build(c, pictures[0], pictures[1], 20, 20, 20, 20);
+    block.resize_window(0, 66);
+    block.resize_window(1, 325);
+    block.window_verdicts(verdicts);
+    if (verdicts.size() != 2 || verdicts.sum() with (int'(item)) != 2 || block.ref_beats.size() != 66 + 325) begin
+      fail("model check: bi-predicted block with two malformed windows");
+    end
+    c = model_command(HEVC, 8, 0, 1, 24, 8);
+    if (pass_beats(c, 0) != 2 * 15 || pass_beats(c, 3) != 15) fail("model check: pass geometry");
     fill_random();
     for (int i = 0; i < 20; i++) begin
       mode_standard = i % 4;
@@ -1394,6 +1439,41 @@
     part = "";
   endtask
 
+  // Weighted blocks with offsets of opposite sign, back to back, so that each pass's offset must switch in the
+  // idle rows between two passes and not reach the last rows of the pass before
+  task automatic test_offset_switch();
+    int shapes[3][3] = '{'{0, 4, 4}, '{1, 2, 2}, '{1, 4, 2}};
+    command_t c;
+    bit done;
+    int cycles;
+    fill_random();
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+    for (int standard = HEVC; standard <= H264; standard++) begin
+      for (int bd = 8; bd <= 10; bd += 2) begin
+        set_mode(standard, bd);
+        part = $sformatf("offset switch, %s %0d bits", (standard == HEVC) ? string'("HEVC") : string'("H.264"), bd);
+        foreach (shapes[s]) begin
+          for (int i = 0; i < 12; i++) begin
+            c = base_command(shapes[s][0], (standard == H264) ? i / 6 : 0, shapes[s][1], shapes[s][2]);
+            randomize_fields(c);
+            c.weighted = 1;
+            c.denom = 2;
+            c.w0 = 4;
+            c.w1 = 4;
+            c.o0 = (i % 2) ? -128 : 127;
+            c.o1 = c.o0;
+            send(c);
+          end
+        end
+        wait_predictions(4000, done, cycles);
+        if (!done) abort($sformatf("blocks not predicted after %0d cycles: %0d beats missing", cycles, expected.size()));
+      end
+    end
+    part = "";
+  endtask
+
   task automatic test_chroma_two();
     int shapes[5][2] = '{'{2, 2}, '{2, 4}, '{4, 2}, '{8, 2}, '{2, 8}};
     command_t c;
@@ -1588,7 +1668,7 @@
     expect_register(REG_ERROR_COUNT, 16'h0000, "ERROR_COUNT");
     expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT");
     expect_register(REG_ID, 16'(ID_VALUE), "ID");
-    expect_register('h06, 16'h0000, "unknown 06");
+    expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT");
     expect_register('h80, 16'h0000, "unknown 80");
     expect_register('hFF, 16'h0000, "unknown FF");
 
@@ -1596,10 +1676,12 @@
     ring_write(REG_ID, 16'h1234);
     ring_write(REG_STATUS, 16'hFFFF);
     ring_write(REG_CMD_COUNT, 16'h5555);
+    ring_write(REG_WINDOW_ERROR_COUNT, 16'hA5A5);
     ring_write('h07, 16'hBEEF);
     expect_register(REG_ID, 16'(ID_VALUE), "ID after write");
     expect_register(REG_STATUS, 16'h0000, "STATUS after write");
     expect_register(REG_CMD_COUNT, 16'h0000, "CMD_COUNT after write");
+    expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT after write");
     expect_register('h07, 16'h0000, "unknown 07 after write");
 
     // MODE keeps only its fields
@@ -1743,6 +1825,7 @@
   task automatic test_ring();
     if (selected("registers")) test_ring_registers();
     if (selected("status_latency")) test_status_latency();
+    if (selected("window_wrap")) run_window_part("wrap");
   endtask
 
   // TEST: CORE RESET WITH A COMMAND OR A WINDOW IN FLIGHT
@@ -1869,6 +1952,7 @@
     int length;
     if (selected("waiting_command")) test_reset_waiting_command();
     if (selected("mid_window")) test_reset_mid_window();
+    if (selected("window_count")) run_window_part("core_reset");
     if (!selected("rounds")) return;
     fill_random();
     for (int round = 0; round < 8; round++) begin
@@ -1912,6 +1996,8 @@
     int length;
     logic [15:0] value;
     logic [15:0] last_mode;
+    if (selected("window_count")) run_window_part("ring_reset");
+    if (!selected("rounds")) return;
     fill_random();
     for (int round = 0; round < 6; round++) begin
       set_mode((round + 2) % 4, (round % 2) ? 10 : 8);
@@ -2173,6 +2259,363 @@
     end
   endtask
 
+  // TEST: WINDOW FRAMING
+  function automatic void expect_window_errors(int value);
+    if (window_errors != value) begin
+      fail($sformatf("model counts %0d malformed windows, worked value %0d", window_errors, value));
+    end
+  endfunction
+
+  // Side of at most 24, so that the blocks stay short
+  function automatic int short_side(int min_side);
+    return 2 * int'($urandom_range(12, min_side / 2));
+  endfunction
+
+  // The windows of a 32x32 bi-predicted block keep the window sequencer busy while the MODE changes, so the
+  // command taken next under the old mode has its window framed after the change, straight before the first
+  // window of the new mode.
+  task automatic send_across_mode(int standard0, int bd0, int standard1, int bd1, int chroma, bit borrowed);
+    command_t c;
+    set_mode(standard0, bd0);
+    c = base_command(0, 1, 32, 32);
+    randomize_fields(c);
+    send(c);
+    c = base_command(chroma, 0, 8, 8);
+    randomize_fields(c);
+    if (borrowed) window_length[0] = window_beats(8, 8, standard1, chroma, bd1);
+    send(c);
+    set_mode(standard1, bd1);
+    c = base_command(chroma, 0, 8, 8);
+    randomize_fields(c);
+    send(c);
+    check_counters();
+  endtask
+
+  task automatic test_window_framing();
+    int lengths[12] = '{68, 70, 66, 1, 133, 197, 255, 256, 257, 325, 581, 69};
+    int modes[3][5] = '{'{HEVC, 10, HEVC, 8, 0}, '{HEVC, 8, HEVC, 10, 0}, '{H264, 10, VP9, 8, 1}};
+    command_t c;
+    int count;
+    int pass;
+    int delta;
+    int sw;
+    int sh;
+    fill_random();
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+
+    // Lengths around a 16x16 HEVC luma window at 10 bits (69 beats), each followed by an exact window
+    set_mode(HEVC, 10);
+    count = window_errors;
+    foreach (lengths[i]) begin
+      part = $sformatf("window of %0d beats for 69", lengths[i]);
+      c = base_command(0, 0, 16, 16);
+      randomize_fields(c);
+      window_length[0] = lengths[i];
+      send(c);
+      c = base_command(0, 1, 16, 16);
+      randomize_fields(c);
+      send(c);
+      check_counters();
+    end
+    expect_window_errors(count + 11);
+
+    // Bi-predicted: L0 one row short, L1 one beat long, then both
+    for (int lists = 1; lists <= 3; lists++) begin
+      part = $sformatf("bi-predicted block, malformed lists %0d", lists);
+      c = base_command(0, 1, 16, 16);
+      randomize_fields(c);
+      if (lists % 2) window_length[0] = 66;
+      if (lists / 2) window_length[1] = 70;
+      send(c);
+      check_counters();
+    end
+    expect_window_errors(count + 15);
+
+    // Each window of a 24x24 bi-predicted block in turn takes the length of another sub-block's window
+    for (pass = 0; pass < 8; pass++) begin
+      part = $sformatf("24x24 block, pass %0d with the length of pass %0d", pass, (pass + 2) % 8);
+      c = base_command(0, 1, 24, 24);
+      randomize_fields(c);
+      window_length[pass] = pass_beats(c, (pass + 2) % 8);
+      send(c);
+    end
+    part = "24x24 blocks";
+    check_counters();
+    expect_window_errors(count + 23);
+
+    // A correct window straight after one of the other bit depth or standard, across a MODE change
+    foreach (modes[i]) begin
+      for (int borrowed = 0; borrowed < 2; borrowed++) begin
+        part = $sformatf("window across a MODE change, case %0d%s", i, borrowed ? ", length of the new mode" : "");
+        send_across_mode(modes[i][0], modes[i][1], modes[i][2], modes[i][3], modes[i][4], borrowed);
+      end
+    end
+    expect_window_errors(count + 26);
+
+    // Luma and chroma of every standard at both depths: one exact block, then one malformed window
+    for (int m = 0; m < 8; m++) begin
+      set_mode(m % 4, (m / 4) ? 10 : 8);
+      for (int chroma = 0; chroma < 2; chroma++) begin
+        part = $sformatf("framing, mode %0d %s", m, chroma ? "chroma" : "luma");
+        c = base_command(chroma, $urandom_range(1), short_side(chroma ? 2 : 4), short_side(chroma ? 2 : 4));
+        randomize_fields(c);
+        send(c);
+        c = base_command(chroma, $urandom_range(1), short_side(chroma ? 2 : 4), short_side(chroma ? 2 : 4));
+        randomize_fields(c);
+        pass = $urandom_range((c.bi + 1) * sub_count(c.width) * sub_count(c.height) - 1);
+        case ($urandom_range(3))
+          0: delta = -1;
+          1: delta = 1;
+          2: begin
+            pass_sub_block(c, pass, sw, sh);
+            delta = -pass_beats(c, pass) / (sh + taps(c.standard, chroma) - 1);
+          end
+          default: delta = 256;
+        endcase
+        window_length[pass] = pass_beats(c, pass) + delta;
+        send(c);
+        check_counters();
+      end
+    end
+    expect_window_errors(count + 42);
+
+    // One malformed window in traffic under back-pressure, the blocks around it still exact
+    part = "malformed window in traffic";
+    set_mode(AV1, 10);
+    cmd_gap_pct = 20;
+    ref_gap_pct = 20;
+    pred_stall_pct = 20;
+    for (int i = 0; i < 12; i++) begin
+      c = base_command($urandom_range(1), $urandom_range(1), 0, 0);
+      c.width = short_side(c.chroma ? 2 : 4);
+      c.height = short_side(c.chroma ? 2 : 4);
+      randomize_fields(c);
+      if (i == 6) begin
+        pass = $urandom_range((c.bi + 1) * sub_count(c.width) * sub_count(c.height) - 1);
+        window_length[pass] = pass_beats(c, pass) + (($urandom_range(1)) ? 1 : -1);
+      end
+      send(c);
+    end
+    check_counters();
+    expect_window_errors(count + 43);
+    part = "";
+  endtask
+
+  // WINDOW_ERROR_COUNT wraps at 2^16. H.264 chroma 2x2 bi-predicted blocks are the shortest passes, and each
+  // of their windows is cut to one beat.
+  task automatic test_window_wrap();
+    command_t c;
+    real start;
+    fill_random();
+    set_mode(H264, 8);
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+    watchdog_us += 2000;
+    start = $realtime;
+    part = "window count wrap";
+    for (int i = 0; i < 32767; i++) begin
+      while (cmd_queue.size() > 16) @(posedge core_clk);
+      c = base_command(1, 1, 2, 2);
+      window_length[0] = 1;
+      window_length[1] = 1;
+      send(c);
+    end
+    check_counters();
+    $display("INFO window_wrap %0d windows in %0.1f us", window_errors, ($realtime - start) / 1000.0);
+    for (int i = 0; i < 3; i++) begin
+      c = base_command(1, 1, 2, 2);
+      window_length[i % 2] = 1;
+      send(c);
+      check_counters();
+    end
+    if (window_errors != 65537) fail($sformatf("%0d windows sent for the wrap, 65537 planned", window_errors));
+    part = "";
+  endtask
+
+  // TEST: WINDOW COUNT ACROSS A CORE RESET
+  // A reset in the middle of a window: the count clears, and the cut window is never judged
+  task automatic test_reset_window_count();
+    // length of the cut window, beats taken before the reset, reset length in core cycles
+    int cuts[5][3] = '{'{69, 1, 24}, '{69, 40, 400}, '{69, 68, 24}, '{325, 69, 30}, '{581, 300, 24}};
+    command_t c;
+    int count;
+    bit got;
+    ring_run_t run;
+    fill_random();
+    set_mode(HEVC, 10);
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+    foreach (cuts[n]) begin
+      part = $sformatf("core reset after %0d beats of a %0d-beat window", cuts[n][1], cuts[n][0]);
+      c = base_command(0, 1, 16, 16);
+      randomize_fields(c);
+      window_length[1] = 68;
+      send(c);
+      check_counters();
+      if (window_errors == 0) fail("no count before the reset");
+
+      ref_taken = 0;
+      ref_cap = cuts[n][1];
+      c = base_command(0, 0, 16, 16);
+      randomize_fields(c);
+      window_length[0] = cuts[n][0];
+      send(c);
+      count = 0;
+      while (ref_taken < ref_cap) begin
+        @(posedge core_clk);
+        count++;
+        if (count > 2000) abort($sformatf("only %0d window beats taken", ref_taken));
+      end
+      core_cycles(2);
+      #(core_period * 0.5);
+      core_reset_begin();
+      if (cuts[n][2] > 200) begin
+        ring_cycles(24);
+        expect_register(REG_WINDOW_ERROR_COUNT, 16'h0000, "WINDOW_ERROR_COUNT during a core reset");
+      end
+      core_reset_end(cuts[n][2]);
+      ref_cap = -1;
+
+      // Header in the first ring cycle after the release
+      out_runs.delete();
+      ring_send_run(2, ring_header(0, 0, 0, REG_WINDOW_ERROR_COUNT), 16'($urandom), 1'b1);
+      ring_wait_run(got, run);
+      if (!got || run.word0 !== ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT) || run.word1 !== 16'h0000) begin
+        fail($sformatf("read in the first ring cycle after the core reset answered as %04h %04h, expected %04h 0000",
+                       run.word0, run.word1, ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT)));
+      end
+
+      // Whole windows follow, the last one malformed
+      c = base_command(0, 1, 16, 16);
+      randomize_fields(c);
+      send(c);
+      c = base_command(0, 0, 8, 8);
+      randomize_fields(c);
+      window_length[0] = pass_beats(c, 0) + 1;
+      send(c);
+      check_counters();
+      expect_window_errors(1);
+    end
+    part = "";
+  endtask
+
+  // TEST: WINDOW COUNT ACROSS A RING RESET
+  // The core keeps its count. The ring reads 0 until its first status copy after the reset, and a later STATUS
+  // read that still shows the core not ready proves that no copy had arrived.
+  task automatic test_ring_reset_window_count();
+    command_t c;
+    int count;
+    int seen;
+    int copied_reads;
+    bit copied;
+    fill_random();
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+    for (int round = 0; round < 3; round++) begin
+      part = $sformatf("window count across a ring reset, round %0d", round);
+      set_mode(VP9, (round % 2) ? 10 : 8);
+      for (int i = 0; i < 3; i++) begin
+        c = base_command(i % 2, 0, 8, 8);
+        randomize_fields(c);
+        window_length[0] = pass_beats(c, 0) + ((i % 2) ? 1 : -1);
+        send(c);
+      end
+      check_counters();
+      count = window_errors;
+      ring_phase();
+      ring_reset_pulse(RING_RESET_CYCLES + 3 * round);
+      mode_standard = HEVC;
+      mode_bd = 8;
+
+      // A read in the first cycle after the release is lost; polls start at the tenth
+      ring_check_runs = 1'b0;
+      out_runs.delete();
+      ring_send_run(2, ring_header(0, 0, 0, REG_WINDOW_ERROR_COUNT), 16'($urandom), 1'b1);
+      while (ring_cycle - ring_release_cycle < 8) @(posedge ring_clk);
+      for (int i = 0; i < 16; i++) begin
+        ring_send_run(2, ring_header(0, 0, 0, (i % 2) ? REG_STATUS : REG_WINDOW_ERROR_COUNT), 16'($urandom));
+      end
+      ring_cycles(6);
+      ring_check_runs = 1'b1;
+      seen = 0;
+      copied_reads = 0;
+      copied = 1'b0;
+      foreach (out_runs[i]) begin
+        if (out_runs[i].start - ring_release_cycle < 12) begin
+          fail($sformatf("frame sent in the first cycle after the ring reset answered as %04h %04h",
+                         out_runs[i].word0, out_runs[i].word1));
+          continue;
+        end
+        if (out_runs[i].word0 == ring_header(1, 0, 0, REG_STATUS)) begin
+          // Reset value of core not ready, so no copy yet: every earlier count read must be 0
+          if (out_runs[i].word1[1] && copied) begin
+            fail($sformatf("WINDOW_ERROR_COUNT showed %0d before a STATUS read %04h without a status copy", count,
+                           out_runs[i].word1));
+          end
+          continue;
+        end
+        if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_WINDOW_ERROR_COUNT) || out_runs[i].length != 2) begin
+          fail($sformatf("poll answered as a run of %0d words %04h %04h", out_runs[i].length, out_runs[i].word0,
+                         out_runs[i].word1));
+          continue;
+        end
+        seen++;
+        if (out_runs[i].word1 === 16'(count)) begin
+          copied = 1'b1;
+          copied_reads++;
+        end else if (out_runs[i].word1 !== 16'h0000 || copied) begin
+          fail($sformatf("WINDOW_ERROR_COUNT reads %04h %0d ring cycles after the ring reset, expected %s",
+                         out_runs[i].word1, out_runs[i].start - ring_release_cycle,
+                         copied ? $sformatf("%0d", count) : $sformatf("0 or %0d", count)));
+        end
+      end
+      $display("%s: %0d of %0d count reads before the first status copy", part, seen - copied_reads, seen);
+      if (seen != 8) fail($sformatf("%0d of 8 count reads answered after the ring reset", seen));
+      if (!copied) fail($sformatf("WINDOW_ERROR_COUNT never showed the kept count %0d after the ring reset", count));
+      out_runs.delete();
+      ring_recover();
+      expect_register(REG_WINDOW_ERROR_COUNT, 16'(count), "WINDOW_ERROR_COUNT after a ring reset");
+
+      // Counting goes on from the kept value
+      c = base_command(1, 1, 4, 4);
+      randomize_fields(c);
+      window_length[1] = pass_beats(c, 1) + 16;
+      send(c);
+      check_counters();
+      expect_window_errors(count + 1);
+    end
+    part = "";
+  endtask
+
+  // WINDOW PARTS
+  // The window parts run in a process of their own, which the main process starts and waits for. Every task
+  // call is expanded in place in the compiled bench, and a second process keeps the main one from growing.
+  string window_part = "";
+
+  initial begin
+    forever begin
+      wait (window_part != "");
+      case (window_part)
+        "framing": test_window_framing();
+        "wrap": test_window_wrap();
+        "core_reset": test_reset_window_count();
+        "ring_reset": test_ring_reset_window_count();
+        default: abort($sformatf("unknown window part %s", window_part));
+      endcase
+      window_part = "";
+    end
+  end
+
+  task automatic run_window_part(string name);
+    window_part = name;
+    wait (window_part == "");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2192,7 +2635,9 @@
         if (selected("small_stream")) test_small_stream();
         if (selected("chroma_two")) test_chroma_two();
         if (selected("chroma_switch")) test_chroma_switch();
+        if (selected("offset_switch")) test_offset_switch();
         if (selected("hand_cases")) send_hand_cases();
+        if (selected("window_framing")) run_window_part("framing");
       end
       "standards": test_standards(22, 15);
       "sizes": test_sizes();
