diff -ruN a/model/rds_ref_pkg.sv b/model/rds_ref_pkg.sv
--- a/model/rds_ref_pkg.sv
+++ b/model/rds_ref_pkg.sv
@@ -88,6 +88,7 @@
   // first failing rule of a START to an idle context, 0 when it starts
   function automatic logic [3:0] start_refusal(job_config_t cfg);
     longint ring_end;
+    longint line_offset;
     if (cfg.format == 2'd3)
       return WHY_FORMAT;
     if (cfg.width % 8 != 0 || cfg.width < 128 || cfg.height % 2 != 0 || cfg.height < 64)
@@ -99,6 +100,15 @@
     ring_end = longint'(cfg.ring_base) + longint'(cfg.ring_size);
     if (cfg.ring_size == 0 || cfg.frame_addr < cfg.ring_base || longint'(cfg.frame_addr) >= ring_end)
       return WHY_RING;
+
+    // the frame fits the ring
+    line_offset = longint'(cfg.frame_addr - cfg.ring_base) % longint'(cfg.stride);
+    if (ring_end > 64'h100_0000_0000 || longint'(cfg.ring_size) % longint'(cfg.stride) != 0)
+      return WHY_RING;
+    if (longint'(cfg.ring_size) < longint'(cfg.height) * longint'(cfg.stride))
+      return WHY_RING;
+    if (line_offset + byte_position(cfg.format, longint'(cfg.width)) > longint'(cfg.stride))
+      return WHY_RING;
     return 4'd0;
   endfunction
 
@@ -237,15 +247,17 @@
   // bursts of a row: one, or two where the row crosses a 4 KB boundary
   function automatic int row_bursts(row_fetch_t fetch, output logic [39:0] first_address, output int first_beats,
                                     output logic [39:0] second_address, output int second_beats);
-    logic [39:0] start;
-    logic [39:0] finish;
-    logic [39:0] boundary;
-    start = {fetch.address[39:5], 5'd0};
-    finish = fetch.address + fetch.bytes + 40'd31;
-    finish = {finish[39:5], 5'd0};
-    boundary = {start[39:12], 12'd0} + 40'd4096;
-    first_address = start;
-    second_address = boundary;
+    logic [40:0] start;
+    logic [40:0] finish;
+    logic [40:0] boundary;
+
+    // 41 bits, so that a row in the last 4 KB below 2^40 does not wrap
+    start = {1'b0, fetch.address[39:5], 5'd0};
+    finish = {1'b0, fetch.address} + {1'b0, fetch.bytes} + 41'd31;
+    finish = {finish[40:5], 5'd0};
+    boundary = {start[40:12], 12'd0} + 41'd4096;
+    first_address = start[39:0];
+    second_address = boundary[39:0];
     second_beats = 0;
     if (finish > boundary) begin
       first_beats = int'((boundary - start) >> 5);
