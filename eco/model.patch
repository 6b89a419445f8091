--- a/model/rds_ref_pkg.sv
+++ b/model/rds_ref_pkg.sv
@@ -58,7 +58,8 @@
     case (number)
       REG_RING_BASE, REG_RING_SIZE, REG_FRAME_ADDR: return 48'hff_ffff_ffff;
       REG_STRIDE: return 48'hff_ffff;
-      REG_FRAME_SIZE, REG_BUDGET: return 48'hffff_ffff;
+      REG_FRAME_SIZE: return 48'hffff_ffff;
+      REG_BUDGET: return 48'h1_ffff_ffff;
       REG_FORMAT: return 48'h3;
       default: return 48'h0;
     endcase
@@ -77,6 +78,13 @@
     return cfg;
   endfunction
 
+  // AT_DEADLINE_ABORT, bit 32 of BUDGET in rds_deep from release 3.2; bits 47:33 are ignored
+  localparam int ABORT_AT_DEADLINE_BIT = 32;
+
+  function automatic bit abort_at_deadline(logic [47:0] budget_register);
+    return budget_register[ABORT_AT_DEADLINE_BIT];
+  endfunction
+
   function automatic longint byte_position(logic [1:0] format, longint pixel);
     case (format)
       PACK_RAW10: return (pixel * 5) / 4;
@@ -119,6 +127,19 @@
     return difference[TIME_WIDTH-1];
   endfunction
 
+  // a miss acts as an ABORT taken in its cycle, which is ignored while the job aborts or ends
+  function automatic bit miss_aborts(bit abort_bit, bit aborting, bit end_requested);
+    return abort_bit && !aborting && !end_requested;
+  endfunction
+
+  // tiles completed after an abort taken with rows_granted rows of the job granted: the tile of
+  // the last granted row is finished, and at a tile boundary no further row is issued
+  function automatic int abort_tiles(int rows_granted, int tiles);
+    int completed;
+    completed = (rows_granted + ROWS_PER_TILE - 1) / ROWS_PER_TILE;
+    return completed < tiles ? completed : tiles;
+  endfunction
+
   // frame geometry
 
   function automatic int mirror(int position, int size);
@@ -279,6 +300,7 @@
   class tile_job;
     int context_id;
     job_config_t cfg;
+    bit abort_bit;
     int tiles;
     int output_tile;
     int output_row;
@@ -290,6 +312,7 @@
     function new(int context_id, job_config_t cfg);
       this.context_id = context_id;
       this.cfg = cfg;
+      abort_bit = 0;
       tiles = job_tiles(cfg);
       output_tile = 0;
       output_row = 0;
