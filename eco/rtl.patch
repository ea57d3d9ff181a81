--- a/rtl/cmc_core_regs.sv	2026-12-24 18:27:23.808693678 +0000
+++ b/rtl/cmc_core_regs.sv	2026-12-24 18:27:23.968387245 +0000
@@ -66,13 +66,15 @@
       if (stat_accept) begin
         cmd_count <= cmd_count + 16'd1;
       end
-      if (stat_error) begin
+      // The error counters hold at 0xFFFF (release 2.2), so that a count that firmware reads seldom never
+      // wraps to a value that looks like few errors; the reset above still clears a held count
+      if (stat_error && (error_count != 16'hFFFF)) begin
         error_count <= error_count + 16'd1;
       end
       if (block_done) begin
         block_count <= block_count + 16'd1;
       end
-      if (window_error) begin
+      if (window_error && (window_error_count != 16'hFFFF)) begin
         window_error_count <= window_error_count + 16'd1;
       end
     end
