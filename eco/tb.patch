diff -ru a/tb/cmc_model_pkg.sv b/tb/cmc_model_pkg.sv
--- a/tb/cmc_model_pkg.sv	2026-12-24 20:45:05.198538494 +0000
+++ b/tb/cmc_model_pkg.sv	2026-12-24 20:45:05.202405826 +0000
@@ -21,6 +21,7 @@
   localparam int REG_ID = 'h05;
   localparam int REG_WINDOW_ERROR_COUNT = 'h06;
   localparam int ID_VALUE = 'h4D43;
+  localparam int ERROR_COUNT_TOP = 'hFFFF;
 
   // HEVC KERNELS
   localparam int HEVC_LUMA [4][8] = '{
@@ -353,6 +354,15 @@
     end
   endfunction
 
+  // COUNTER READINGS
+  // ERROR_COUNT and WINDOW_ERROR_COUNT hold at their top value, while CMD_COUNT and BLOCK_COUNT wrap
+  function automatic logic [15:0] count_reading(int address, int count);
+    if ((address == REG_ERROR_COUNT || address == REG_WINDOW_ERROR_COUNT) && count > ERROR_COUNT_TOP) begin
+      return 16'(ERROR_COUNT_TOP);
+    end
+    return 16'(count);
+  endfunction
+
   // SAMPLE ARRAYS
   class cmc_picture;
     int width;
diff -ru a/tb/cortes_mc_tb.sv b/tb/cortes_mc_tb.sv
--- a/tb/cortes_mc_tb.sv	2026-12-24 20:45:05.198884984 +0000
+++ b/tb/cortes_mc_tb.sv	2026-12-24 20:45:05.202742157 +0000
@@ -726,7 +726,7 @@
     wait_idle();
     ring_cycles(16);
     values = '{accepted_legal, accepted_illegal, blocks_done, window_errors, 0};
-    foreach (addresses[i]) expect_register(addresses[i], 16'(values[i]), names[i]);
+    foreach (addresses[i]) expect_register(addresses[i], count_reading(addresses[i], values[i]), names[i]);
   endtask
 
   // RESETS
@@ -1651,6 +1651,131 @@
     if (accepted_illegal == 0) fail("no illegal command was sent");
   endtask
 
+  // TEST: HELD ERROR COUNT
+  // Reads of a held error counter while more errors arrive, every answer FFFF
+  task automatic poll_held_count(int address, string name);
+    int answers;
+    out_runs.delete();
+    ring_poll(address, STATUS_POLLS);
+    answers = 0;
+    foreach (out_runs[i]) begin
+      if (out_runs[i].word0 !== ring_header(1, 0, 0, address)) continue;
+      answers++;
+      if (out_runs[i].word1 !== 16'(ERROR_COUNT_TOP)) begin
+        fail($sformatf("%s reads %04h past its top, expected %04h", name, out_runs[i].word1, ERROR_COUNT_TOP));
+      end
+    end
+    if (answers != STATUS_POLLS) fail($sformatf("%0d of %0d reads of %s answered", answers, STATUS_POLLS, name));
+    out_runs.delete();
+  endtask
+
+  // Polls ERROR_COUNT from the ninth ring cycle after a ring reset. Reads answered within 24 ring cycles of the
+  // release may still show the reset value 0, and every later one must show the held count.
+  task automatic poll_after_ring_reset();
+    int answers;
+    int age;
+    bit held;
+    ring_check_runs = 1'b0;
+    out_runs.delete();
+    // The release cycle is recorded by another process, so its count is read one edge later
+    @(posedge ring_clk);
+    while (ring_cycle - ring_release_cycle < 8) @(posedge ring_clk);
+    ring_poll(REG_ERROR_COUNT, STATUS_POLLS);
+    ring_check_runs = 1'b1;
+    answers = 0;
+    held = 1'b0;
+    foreach (out_runs[i]) begin
+      age = out_runs[i].start - ring_release_cycle;
+      if (diagnose) $display("%s: answer %04h %04h %0d ring cycles after the release", part, out_runs[i].word0,
+                             out_runs[i].word1, age);
+      if (out_runs[i].word0 !== ring_header(1, 0, 0, REG_ERROR_COUNT) || out_runs[i].length != 2) begin
+        fail($sformatf("poll answered as a run of %0d words %04h %04h", out_runs[i].length, out_runs[i].word0,
+                       out_runs[i].word1));
+        continue;
+      end
+      answers++;
+      if (out_runs[i].word1 === 16'(ERROR_COUNT_TOP)) begin
+        held = 1'b1;
+      end else if (out_runs[i].word1 !== 16'h0000 || held || age > READY_RING_CYCLES) begin
+        fail($sformatf("ERROR_COUNT reads %04h %0d ring cycles after the ring reset, expected %s", out_runs[i].word1,
+                       age, (held || age > READY_RING_CYCLES) ? "FFFF" : "0000 or FFFF"));
+      end
+    end
+    if (answers != STATUS_POLLS) begin
+      fail($sformatf("%0d of %0d reads answered after the ring reset", answers, STATUS_POLLS));
+    end
+    if (!held) fail("ERROR_COUNT never showed the held count after the ring reset");
+    out_runs.delete();
+  endtask
+
+  // ERROR_COUNT holds at FFFF through ring writes and a ring reset, and a core reset clears it
+  task automatic test_error_saturation();
+    real start;
+    int first;
+    fill_random();
+    set_mode(VP9, 10);
+    cmd_gap_pct = 0;
+    ref_gap_pct = 0;
+    pred_stall_pct = 0;
+    watchdog_us += 400;
+
+    // Rejected commands back to back up to FFFF, from the count that earlier parts left
+    part = "error count saturation";
+    check_counters();
+    first = accepted_illegal;
+    start = $realtime;
+    for (int i = first; i < ERROR_COUNT_TOP - 1; i++) begin
+      while (cmd_queue.size() > 16) @(posedge core_clk);
+      send(illegal_command());
+    end
+    check_counters();
+    $display("INFO error_saturation %0d rejected commands in %0.1f us", accepted_illegal - first,
+             ($realtime - start) / 1000.0);
+    send(illegal_command());
+    check_counters();
+    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT at its top");
+
+    // Past the top, read while the commands flow, with legal blocks among them
+    for (int i = 0; i < 400; i++) send((i % 100 == 50) ? random_command() : illegal_command());
+    poll_held_count(REG_ERROR_COUNT, "ERROR_COUNT");
+    check_counters();
+    if (accepted_illegal != ERROR_COUNT_TOP + 396) begin
+      fail($sformatf("%0d rejected commands sent, %0d planned", accepted_illegal, ERROR_COUNT_TOP + 396));
+    end
+
+    // Ring writes to a read-only count
+    part = "ring writes to a held ERROR_COUNT";
+    ring_write(REG_ERROR_COUNT, 16'h0000);
+    ring_write(REG_ERROR_COUNT, 16'h0001);
+    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT after ring writes");
+
+    // Ring reset: the core keeps its count
+    part = "ring reset with ERROR_COUNT held";
+    ring_phase();
+    ring_reset_pulse(RING_RESET_CYCLES);
+    mode_standard = HEVC;
+    mode_bd = 8;
+    poll_after_ring_reset();
+    ring_recover();
+    expect_register(REG_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "ERROR_COUNT after a ring reset");
+    for (int i = 0; i < 4; i++) send(illegal_command());
+    check_counters();
+
+    // Core reset: the count clears and counts again
+    part = "core reset with ERROR_COUNT held";
+    core_phase();
+    core_reset_pulse(CORE_RESET_CYCLES);
+    expect_register(REG_ERROR_COUNT, 16'h0000, "ERROR_COUNT straight after a core reset");
+    check_counters();
+    for (int i = 0; i < 3; i++) send(illegal_command());
+    send(random_command());
+    check_counters();
+    if (accepted_illegal != 3) begin
+      fail($sformatf("%0d rejected commands after the core reset, 3 planned", accepted_illegal));
+    end
+    part = "";
+  endtask
+
   // TEST: REGISTER RING
   task automatic test_ring_registers();
     logic [15:0] header;
@@ -1825,7 +1950,7 @@
   task automatic test_ring();
     if (selected("registers")) test_ring_registers();
     if (selected("status_latency")) test_status_latency();
-    if (selected("window_wrap")) run_window_part("wrap");
+    if (selected("window_saturation")) run_window_part("saturation");
   endtask
 
   // TEST: CORE RESET WITH A COMMAND OR A WINDOW IN FLIGHT
@@ -2403,10 +2528,16 @@
     part = "";
   endtask
 
-  // WINDOW_ERROR_COUNT wraps at 2^16. H.264 chroma 2x2 bi-predicted blocks are the shortest passes, and each
-  // of their windows is cut to one beat.
-  task automatic test_window_wrap();
+  // WINDOW_ERROR_COUNT holds at FFFF while CMD_COUNT and BLOCK_COUNT wrap. H.264 chroma 2x2 uni-predicted
+  // blocks are the shortest passes, and each window is cut to one beat.
+  function automatic void send_short_window(int bi, int pass);
     command_t c;
+    c = base_command(1, bi, 2, 2);
+    window_length[pass] = 1;
+    send(c);
+  endfunction
+
+  task automatic test_window_saturation();
     real start;
     fill_random();
     set_mode(H264, 8);
@@ -2414,24 +2545,44 @@
     ref_gap_pct = 0;
     pred_stall_pct = 0;
     watchdog_us += 2000;
+
+    // Malformed windows back to back up to FFFF
+    part = "window count saturation";
     start = $realtime;
-    part = "window count wrap";
-    for (int i = 0; i < 32767; i++) begin
+    for (int i = 0; i < ERROR_COUNT_TOP - 1; i++) begin
       while (cmd_queue.size() > 16) @(posedge core_clk);
-      c = base_command(1, 1, 2, 2);
-      window_length[0] = 1;
-      window_length[1] = 1;
-      send(c);
+      send_short_window(0, 0);
     end
     check_counters();
-    $display("INFO window_wrap %0d windows in %0.1f us", window_errors, ($realtime - start) / 1000.0);
-    for (int i = 0; i < 3; i++) begin
-      c = base_command(1, 1, 2, 2);
-      window_length[i % 2] = 1;
-      send(c);
-      check_counters();
+    $display("INFO window_saturation %0d windows in %0.1f us", window_errors, ($realtime - start) / 1000.0);
+    send_short_window(0, 0);
+    check_counters();
+    expect_register(REG_WINDOW_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "WINDOW_ERROR_COUNT at its top");
+
+    // Past the top, read while the windows flow, with a bi-predicted block of one good window among them
+    for (int i = 0; i < 32; i++) send_short_window((i == 16) ? 1 : 0, (i == 16) ? 1 : 0);
+    poll_held_count(REG_WINDOW_ERROR_COUNT, "WINDOW_ERROR_COUNT");
+    check_counters();
+    if (window_errors != ERROR_COUNT_TOP + 32) begin
+      fail($sformatf("%0d malformed windows sent, %0d planned", window_errors, ERROR_COUNT_TOP + 32));
     end
-    if (window_errors != 65537) fail($sformatf("%0d windows sent for the wrap, 65537 planned", window_errors));
+    if (accepted_legal <= 65536) fail($sformatf("%0d commands taken, too few to wrap CMD_COUNT", accepted_legal));
+
+    // Ring writes to a read-only count
+    part = "ring writes to a held WINDOW_ERROR_COUNT";
+    ring_write(REG_WINDOW_ERROR_COUNT, 16'h0000);
+    ring_write(REG_WINDOW_ERROR_COUNT, 16'h0001);
+    expect_register(REG_WINDOW_ERROR_COUNT, 16'(ERROR_COUNT_TOP), "WINDOW_ERROR_COUNT after ring writes");
+
+    // Core reset: the count clears and counts again
+    part = "core reset with WINDOW_ERROR_COUNT held";
+    core_phase();
+    core_reset_pulse(CORE_RESET_CYCLES);
+    check_counters();
+    send_short_window(0, 0);
+    send_short_window(1, 1);
+    check_counters();
+    expect_window_errors(2);
     part = "";
   endtask
 
@@ -2602,7 +2753,7 @@
       wait (window_part != "");
       case (window_part)
         "framing": test_window_framing();
-        "wrap": test_window_wrap();
+        "saturation": test_window_saturation();
         "core_reset": test_reset_window_count();
         "ring_reset": test_ring_reset_window_count();
         default: abort($sformatf("unknown window part %s", window_part));
@@ -2616,6 +2767,21 @@
     wait (window_part == "");
   endtask
 
+  // HELD ERROR COUNT PROCESS
+  // Runs in a process of its own from a single call, for the same reason as the window parts
+  bit error_saturation_run = 1'b0;
+
+  initial begin
+    wait (error_saturation_run);
+    test_error_saturation();
+    error_saturation_run = 1'b0;
+  end
+
+  task automatic run_error_saturation();
+    error_saturation_run = 1'b1;
+    wait (!error_saturation_run);
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2642,7 +2808,11 @@
       "standards": test_standards(22, 15);
       "sizes": test_sizes();
       "backpressure": test_backpressure();
-      "illegal": test_illegal();
+      "illegal": begin
+        if (selected("commands")) test_illegal();
+        if (selected("error_saturation")) run_error_saturation();
+      end
+      "saturation": run_error_saturation();
       "ring": test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
