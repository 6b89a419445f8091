--- a/rtl/rds_context.sv
+++ b/rtl/rds_context.sv
@@ -76,6 +76,7 @@
   logic [15:0] height;
   logic [1:0] format;
   logic [31:0] budget;
+  logic abort_at_deadline;
 
   logic [15:0] last_x0;
   logic [15:0] last_y0;
@@ -429,9 +430,14 @@
       endcase
 
       deadline_due <= (time_now == deadline);
+      // a miss acts as an ABORT taken in its cycle; job_live rules out an idle or ending job
       if (miss_now && !flag_missed) begin
         flag_missed <= 1'b1;
         miss_req <= 1'b1;
+        if (abort_at_deadline && !aborting) begin
+          aborting <= 1'b1;
+          flag_aborted <= 1'b1;
+        end
       end
       if (miss_ack) begin
         miss_req <= 1'b0;
@@ -560,6 +566,7 @@
       height <= '0;
       format <= '0;
       budget <= '0;
+      abort_at_deadline <= 1'b0;
     end else if (register_write) begin
       case (ctl_reg)
         REG_RING_BASE:  ring_base <= ctl_value[ADDR_WIDTH-1:0];
@@ -571,7 +578,10 @@
           height <= ctl_value[31:16];
         end
         REG_FORMAT:     format <= ctl_value[1:0];
-        default:        budget <= ctl_value[31:0];
+        default: begin
+          budget <= ctl_value[31:0];
+          abort_at_deadline <= ctl_value[32];
+        end
       endcase
     end
   end
