diff -ruN a/rtl/cmc_core_regs.sv b/rtl/cmc_core_regs.sv
--- a/rtl/cmc_core_regs.sv	2026-12-24 00:35:12.641662271 +0000
+++ b/rtl/cmc_core_regs.sv	2026-12-24 00:42:14.503592113 +0000
@@ -12,10 +12,11 @@
   input  logic        stat_accept,
   input  logic        stat_error,
   input  logic        block_done,
+  input  logic        window_error,
   input  logic        busy,               // work held in the units
   input  logic        status_send_ready,
   output logic        status_send_start,
-  output logic [48:0] status_send_data    // busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
+  output logic [64:0] status_send_data    // WINDOW_ERROR_COUNT, busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
 );
 
   // MODE COPY
@@ -51,6 +52,7 @@
   logic [15:0] cmd_count;
   logic [15:0] error_count;
   logic [15:0] block_count;
+  logic [15:0] window_error_count;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -58,6 +60,7 @@
       cmd_count <= '0;
       error_count <= '0;
       block_count <= '0;
+      window_error_count <= '0;
     end else begin
       busy_held <= busy || (cmd_count != block_count);
       if (stat_accept) begin
@@ -69,11 +72,15 @@
       if (block_done) begin
         block_count <= block_count + 16'd1;
       end
+      if (window_error) begin
+        window_error_count <= window_error_count + 16'd1;
+      end
     end
   end
 
-  // The status word is sent again as soon as the previous one is acknowledged
+  // The status word is sent again as soon as the previous one is acknowledged.
+  // WINDOW_ERROR_COUNT takes the top bits so that the older fields keep their places in the ECO netlist.
   assign status_send_start = status_send_ready;
-  assign status_send_data = {busy_held, cmd_count, error_count, block_count};
+  assign status_send_data = {window_error_count, busy_held, cmd_count, error_count, block_count};
 
 endmodule
diff -ruN a/rtl/cmc_ring_regs.sv b/rtl/cmc_ring_regs.sv
--- a/rtl/cmc_ring_regs.sv	2026-12-24 00:35:12.641662271 +0000
+++ b/rtl/cmc_ring_regs.sv	2026-12-24 00:42:09.152943749 +0000
@@ -17,7 +17,7 @@
   output mode_t       mode,
   input  logic        core_mode_request,  // from the core domain
   input  logic        status_valid,
-  input  logic [48:0] status_data         // busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
+  input  logic [64:0] status_data         // WINDOW_ERROR_COUNT, busy, CMD_COUNT, ERROR_COUNT, BLOCK_COUNT
 );
 
   // ADDRESSES
@@ -27,6 +27,7 @@
   localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h03;
   localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h04;
   localparam logic [7:0] ADDRESS_ID = 8'h05;
+  localparam logic [7:0] ADDRESS_WINDOW_ERROR_COUNT = 8'h06;
   localparam logic [15:0] ID_VALUE = 16'h4D43;
 
   // MODE
@@ -80,6 +81,7 @@
   logic [15:0] cmd_count;
   logic [15:0] error_count;
   logic [15:0] block_count;
+  logic [15:0] window_error_count;
 
   always_ff @(posedge clk) begin
     if (rst || !core_awake) begin
@@ -87,11 +89,13 @@
       cmd_count <= '0;
       error_count <= '0;
       block_count <= '0;
+      window_error_count <= '0;
     end else if (status_valid) begin
       core_busy <= status_data[48];
       cmd_count <= status_data[47:32];
       error_count <= status_data[31:16];
       block_count <= status_data[15:0];
+      window_error_count <= status_data[64:49];
     end
   end
 
@@ -108,6 +112,7 @@
       ADDRESS_ERROR_COUNT: reg_read_data = error_count;
       ADDRESS_BLOCK_COUNT: reg_read_data = block_count;
       ADDRESS_ID: reg_read_data = ID_VALUE;
+      ADDRESS_WINDOW_ERROR_COUNT: reg_read_data = window_error_count;
       default: reg_read_data = '0;
     endcase
   end
diff -ruN a/rtl/cmc_window_buffer.sv b/rtl/cmc_window_buffer.sv
--- a/rtl/cmc_window_buffer.sv	2026-12-24 00:35:12.641662271 +0000
+++ b/rtl/cmc_window_buffer.sv	2026-12-24 00:42:19.425995971 +0000
@@ -26,7 +26,10 @@
   input  logic [7:0]   win_rd_addr,
   output logic [127:0] win_rd_data,
   input  logic         win_release,
-  input  logic [1:0]   win_release_sel
+  input  logic [1:0]   win_release_sel,
+
+  // FRAMING CHECK
+  output logic         window_error
 );
 
   // Read timing: win_rd_data holds the word addressed by win_rd_en in cycle t during cycle t + 3
@@ -58,7 +61,7 @@
   // Command fields the window sequence never reads.
   logic unused_fields;
 
-  assign unused_fields = ^{win_cmd.tag, win_cmd.standard, win_cmd.bd10, win_cmd.chroma, win_cmd.weighted,
+  assign unused_fields = ^{win_cmd.tag, win_cmd.weighted,
                            win_cmd.frac_x0, win_cmd.frac_y0, win_cmd.frac_x1, win_cmd.frac_y1,
                            win_cmd.filt_x, win_cmd.filt_y, win_cmd.denom, win_cmd.w0, win_cmd.w1,
                            win_cmd.o0, win_cmd.o1};
@@ -99,6 +102,23 @@
     end
   end
 
+  // FRAMING CHECK
+  cmc_window_check u_window_check (
+    .clk(clk),
+    .rst(rst),
+    .win_cmd_pop(win_cmd_pop),
+    .standard(win_cmd.standard),
+    .chroma(win_cmd.chroma),
+    .cmd_bd10(win_cmd.bd10),
+    .width(win_cmd.width),
+    .height(win_cmd.height),
+    .bipred(bipred),
+    .window_list(window_list),
+    .window_end(window_end),
+    .write_addr(write_addr),
+    .window_error(window_error)
+  );
+
   // SLOT OCCUPANCY
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/cmc_window_check.sv b/rtl/cmc_window_check.sv
--- a/rtl/cmc_window_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cmc_window_check.sv	2026-12-24 00:46:33.597637688 +0000
@@ -0,0 +1,116 @@
+// Framing check that flags each reference window whose beat count differs from its geometry.
+module cmc_window_check
+  import cmc_pkg::*;
+(
+  input  logic       clk,
+  input  logic       rst,
+  input  logic       win_cmd_pop,
+  input  logic [1:0] standard,         // fields of the popped command
+  input  logic       chroma,
+  input  logic       cmd_bd10,
+  input  logic [6:0] width,
+  input  logic [6:0] height,
+  input  logic       bipred,
+  input  logic       window_list,
+  input  logic       window_end,
+  input  logic [7:0] write_addr,       // index of the beat, stops at 255
+  output logic       window_error
+);
+
+  // GEOMETRY OF THE BLOCK
+  logic [4:0] last_width;              // width of the last sub-block column, 2 to 16
+  logic [4:0] last_height;
+  logic [1:0] last_column;             // sub-block columns less one
+  logic [1:0] last_row;
+  logic [2:0] taps_m1;
+  logic       bd10;
+  logic [3:0] cmd_taps;
+
+  assign cmd_taps = taps(standard, chroma);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_width <= '0;
+      last_height <= '0;
+      last_column <= '0;
+      last_row <= '0;
+      taps_m1 <= '0;
+      bd10 <= 1'b0;
+    end else if (win_cmd_pop) begin
+      last_width <= (width[3:0] == 4'd0) ? 5'd16 : {1'b0, width[3:0]};
+      last_height <= (height[3:0] == 4'd0) ? 5'd16 : {1'b0, height[3:0]};
+      last_column <= 2'((width - 7'd1) >> 4);
+      last_row <= 2'((height - 7'd1) >> 4);
+      taps_m1 <= 3'(cmd_taps - 4'd1);
+      bd10 <= cmd_bd10;
+    end
+  end
+
+  // SUB-BLOCK OF THE NEXT WINDOW
+  logic [1:0] column;
+  logic [1:0] row;
+  logic       sub_block_end;
+
+  assign sub_block_end = window_end && (window_list || !bipred);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      column <= '0;
+      row <= '0;
+    end else if (win_cmd_pop) begin
+      column <= '0;
+      row <= '0;
+    end else if (sub_block_end) begin
+      if (column == last_column) begin
+        column <= '0;
+        row <= row + 2'd1;
+      end else begin
+        column <= column + 2'd1;
+      end
+    end
+  end
+
+  // EXPECTED INDEX OF THE LAST BEAT
+  // Both sides are summed ahead of the position select, and the product is a case on the beats per
+  // row (1 to 3), so that this path stays short without a second register stage.
+  logic [4:0] window_width;
+  logic [4:0] window_height;
+  logic [1:0] row_beats;
+  logic [6:0] rows;
+  logic [6:0] expected_next;
+  logic [6:0] expected_last;
+
+  assign window_width = (column == last_column) ? last_width + 5'(taps_m1) : 5'd16 + 5'(taps_m1);
+  assign window_height = (row == last_row) ? last_height + 5'(taps_m1) : 5'd16 + 5'(taps_m1);
+  assign row_beats = beats_per_row(window_width, bd10);
+  assign rows = 7'(window_height);
+
+  always_comb begin
+    case (row_beats)
+      2'd1: expected_next = rows - 7'd1;
+      2'd2: expected_next = (rows << 1) - 7'd1;
+      default: expected_next = (rows << 1) + rows - 7'd1;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      expected_last <= '0;
+    end else begin
+      expected_last <= expected_next;
+    end
+  end
+
+  // MISMATCH AT THE LAST BEAT
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      window_error <= 1'b0;
+    end else begin
+      window_error <= window_end && (write_addr != {1'b0, expected_last});
+    end
+  end
+
+  // CHECKS
+  pop_apart_from_window_end : assert property (@(posedge clk) disable iff (rst !== 1'b0) win_cmd_pop |-> !window_end);
+
+endmodule
diff -ruN a/rtl/cortes_mc.sv b/rtl/cortes_mc.sv
--- a/rtl/cortes_mc.sv	2026-12-24 00:35:12.641944845 +0000
+++ b/rtl/cortes_mc.sv	2026-12-24 00:42:09.153190452 +0000
@@ -87,7 +87,7 @@
   mode_t       ring_mode;
   logic        mode_request;
   logic        status_valid;
-  logic [48:0] status_data;
+  logic [64:0] status_data;
 
   cmc_ring_node u_ring_node (
     .clk(ring_clk),
@@ -124,7 +124,7 @@
   mode_t       mode_recv_data;
   logic        status_send_ready;
   logic        status_send_start;
-  logic [48:0] status_send_data;
+  logic [64:0] status_send_data;
 
   cmc_handshake #(.WIDTH($bits(mode_t))) u_mode_crossing (
     .send_clk(ring_clk),
@@ -142,7 +142,7 @@
 
   // The status is sent continuously, so its progress and the ring's state are not needed
   /* verilator lint_off PINCONNECTEMPTY */
-  cmc_handshake #(.WIDTH(49)) u_status_crossing (
+  cmc_handshake #(.WIDTH(65)) u_status_crossing (
     .send_clk(core_clk),
     .send_rst(core_rst),
     .send_start(status_send_start),
@@ -164,6 +164,7 @@
   logic  stat_error;
   logic  block_done;
   logic  busy;
+  logic  window_error;
 
   cmc_core_regs u_core_regs (
     .clk(core_clk),
@@ -176,6 +177,7 @@
     .stat_accept(stat_accept),
     .stat_error(stat_error),
     .block_done(block_done),
+    .window_error(window_error),
     .busy(busy),
     .status_send_ready(status_send_ready),
     .status_send_start(status_send_start),
@@ -295,7 +297,8 @@
     .win_rd_addr(win_rd_addr),
     .win_rd_data(win_rd_data),
     .win_release(win_release),
-    .win_release_sel(win_release_sel)
+    .win_release_sel(win_release_sel),
+    .window_error(window_error)
   );
 
   // HORIZONTAL SIDE
