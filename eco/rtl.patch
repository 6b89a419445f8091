diff -ruN a/rtl/rds.sv b/rtl/rds.sv
--- a/rtl/rds.sv
+++ b/rtl/rds.sv
@@ -162,6 +162,16 @@
   logic rd_error_valid;
   logic [2:0] rd_error_ctx;
 
+  logic [NUM_CONTEXTS-1:0] check_request;
+  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_ring_base;
+  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_ring_size;
+  logic [NUM_CONTEXTS-1:0][23:0] check_stride;
+  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_frame_addr;
+  logic [NUM_CONTEXTS-1:0][15:0] check_height;
+  logic [NUM_CONTEXTS-1:0][16:0] check_line_bytes;
+  logic check_done;
+  logic check_pass;
+
   for (genvar k = 0; k < NUM_CONTEXTS; k++) begin : u_context
     rds_context #(
       .CTX_ID(k)
@@ -193,10 +203,36 @@
       .end_tiles(end_tiles[k]),
       .end_ack(end_ack[k]),
       .miss_req(miss_req[k]),
-      .miss_ack(miss_ack[k])
+      .miss_ack(miss_ack[k]),
+      .check_request(check_request[k]),
+      .check_ring_base(check_ring_base[k]),
+      .check_ring_size(check_ring_size[k]),
+      .check_stride(check_stride[k]),
+      .check_frame_addr(check_frame_addr[k]),
+      .check_height(check_height[k]),
+      .check_line_bytes(check_line_bytes[k]),
+      .check_done(check_done),
+      .check_pass(check_pass)
     );
   end
 
+  // ring checker shared by the contexts
+  rds_ring_check #(
+    .NUM_CONTEXTS(NUM_CONTEXTS)
+  ) u_ring_check (
+    .clk(core_clk),
+    .rst_n(core_rst_n_sync),
+    .request(check_request),
+    .ring_base(check_ring_base),
+    .ring_size(check_ring_size),
+    .stride(check_stride),
+    .frame_addr(check_frame_addr),
+    .height(check_height),
+    .line_bytes(check_line_bytes),
+    .done(check_done),
+    .pass(check_pass)
+  );
+
   // deadline scheduler
   logic fetch_desc_valid;
   logic fetch_desc_ready;
diff -ruN a/rtl/rds_context.sv b/rtl/rds_context.sv
--- a/rtl/rds_context.sv
+++ b/rtl/rds_context.sv
@@ -38,7 +38,17 @@
   output logic [31:0] end_tiles,
   input  logic end_ack,
   output logic miss_req,
-  input  logic miss_ack
+  input  logic miss_ack,
+
+  output logic check_request,
+  output logic [ADDR_WIDTH-1:0] check_ring_base,
+  output logic [ADDR_WIDTH-1:0] check_ring_size,
+  output logic [23:0] check_stride,
+  output logic [ADDR_WIDTH-1:0] check_frame_addr,
+  output logic [15:0] check_height,
+  output logic [16:0] check_line_bytes,
+  input  logic check_done,
+  input  logic check_pass
 );
 
   typedef enum logic [3:0] {
@@ -52,7 +62,8 @@
     S_ROW,
     S_ROW_WAIT,
     S_DRAIN,
-    S_END
+    S_END,
+    S_CHECK_RING
   } state_t;
 
   state_t state;
@@ -147,11 +158,21 @@
       refusal = WHY_ALIGN;
     end else if (stride < {7'd0, line_bytes}) begin
       refusal = WHY_STRIDE;
-    end else if (ring_size == '0 || frame_addr < ring_base || {1'b0, frame_addr} >= ring_end) begin
+    end else if (ring_size == '0 || frame_addr < ring_base || {1'b0, frame_addr} >= ring_end
+                 || (ring_end[ADDR_WIDTH] && ring_end[ADDR_WIDTH-1:0] != '0)) begin
       refusal = WHY_RING;
     end
   end
 
+  // ring rules that need a division, in the shared checker
+  assign check_request = (state == S_CHECK_RING);
+  assign check_ring_base = ring_base;
+  assign check_ring_size = ring_size;
+  assign check_stride = stride;
+  assign check_frame_addr = frame_addr;
+  assign check_height = height;
+  assign check_line_bytes = line_bytes;
+
   // line address step with ring wrap
   logic step_backward;
   logic [ADDR_WIDTH-1:0] step_addr;
@@ -376,20 +397,33 @@
         end
 
         S_CHECK_RULES: begin
-          ack_valid <= 1'b1;
           if (refusal != 4'd0) begin
+            ack_valid <= 1'b1;
             ack_refused <= 1'b1;
             ack_reason <= refusal;
             state <= S_IDLE;
           end else begin
-            deadline <= time_now + {8'd0, budget};
-            aborting <= 1'b0;
-            flag_aborted <= 1'b0;
-            flag_rd_error <= 1'b0;
-            flag_missed <= 1'b0;
-            tiles_done <= '0;
-            job_live <= 1'b1;
-            state <= S_SETUP;
+            state <= S_CHECK_RING;
+          end
+        end
+
+        S_CHECK_RING: begin
+          if (check_done) begin
+            ack_valid <= 1'b1;
+            if (!check_pass) begin
+              ack_refused <= 1'b1;
+              ack_reason <= WHY_RING;
+              state <= S_IDLE;
+            end else begin
+              deadline <= time_now + {8'd0, budget};
+              aborting <= 1'b0;
+              flag_aborted <= 1'b0;
+              flag_rd_error <= 1'b0;
+              flag_missed <= 1'b0;
+              tiles_done <= '0;
+              job_live <= 1'b1;
+              state <= S_SETUP;
+            end
           end
         end
 
@@ -513,6 +547,7 @@
 
   // status
   always_comb begin
+    // the decoder holds every command until a START is answered, so S_CHECK_RING is never reported
     if (state == S_IDLE || state == S_CHECK_SUMS || state == S_CHECK_RULES) begin
       st_state = STATE_IDLE;
     end else if (aborting) begin
diff -ruN a/rtl/rds_ring_check.sv b/rtl/rds_ring_check.sv
--- a/rtl/rds_ring_check.sv
+++ b/rtl/rds_ring_check.sv
@@ -0,0 +1,190 @@
+module rds_ring_check
+  import rds_pkg::*;
+#(
+  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS
+) (
+  input  logic clk,
+  input  logic rst_n,
+
+  input  logic [NUM_CONTEXTS-1:0] request,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_base,
+  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_size,
+  input  logic [NUM_CONTEXTS-1:0][23:0] stride,
+  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] frame_addr,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [NUM_CONTEXTS-1:0][15:0] height,
+  input  logic [NUM_CONTEXTS-1:0][16:0] line_bytes,
+
+  output logic done,
+  output logic pass
+);
+
+  // operands are in units of 32 bytes, the alignment that START has already checked
+  localparam int DIVIDEND_WIDTH = ADDR_WIDTH - 5;
+  localparam int DIVISOR_WIDTH = 19;
+  localparam int STEPS = DIVIDEND_WIDTH;
+
+  typedef enum logic [2:0] {
+    P_IDLE,
+    P_LOAD,
+    P_SIZE,
+    P_BASE,
+    P_OFFSET,
+    P_RESULT
+  } phase_t;
+
+  phase_t phase;
+
+  // operands of the context that asked, selected by registers of their own
+  // The request comes from the context's state decode, which already fans out widely. The frame
+  // address and ring base have their own copies of the choice, which synthesis keeps, so that
+  // each copy drives a third of the selection.
+  logic [NUM_CONTEXTS-1:0] chosen;
+  logic [NUM_CONTEXTS-1:0] chosen_frame;
+  logic [NUM_CONTEXTS-1:0] chosen_base;
+  logic [ADDR_WIDTH-1:0] pick_base;
+  logic [ADDR_WIDTH-1:0] pick_size;
+  logic [23:0] pick_stride;
+  logic [ADDR_WIDTH-1:0] pick_frame;
+  logic [15:0] pick_height;
+  logic [16:0] pick_line_bytes;
+
+  always_comb begin
+    pick_base = '0;
+    pick_size = '0;
+    pick_stride = '0;
+    pick_frame = '0;
+    pick_height = '0;
+    pick_line_bytes = '0;
+    for (int k = 0; k < NUM_CONTEXTS; k++) begin
+      if (chosen[k]) begin
+        pick_size = pick_size | ring_size[k];
+        pick_stride = pick_stride | stride[k];
+        pick_height = pick_height | height[k];
+        pick_line_bytes = pick_line_bytes | line_bytes[k];
+      end
+      if (chosen_frame[k]) begin
+        pick_frame = pick_frame | frame_addr[k];
+      end
+      if (chosen_base[k]) begin
+        pick_base = pick_base | ring_base[k];
+      end
+    end
+  end
+
+  // restoring division, one quotient bit a cycle
+  logic [5:0] step;
+  logic [DIVISOR_WIDTH-1:0] divisor;
+  logic [DIVISOR_WIDTH-1:0] remainder;
+  logic [DIVIDEND_WIDTH-1:0] quotient;
+  logic size_fail;
+  logic borrow;
+
+  // trial subtraction in two carry-select halves
+  logic [DIVISOR_WIDTH:0] trial;
+  logic [10:0] low_difference;
+  logic [10:0] high_plain;
+  logic [10:0] high_borrow;
+  logic [10:0] high_difference;
+  logic fits;
+
+  assign trial = {remainder, quotient[DIVIDEND_WIDTH-1]};
+  assign low_difference = {1'b0, trial[9:0]} - {1'b0, divisor[9:0]};
+  assign high_plain = {1'b0, trial[19:10]} - {2'b00, divisor[18:10]};
+  assign high_borrow = {1'b0, trial[19:10]} - {2'b00, divisor[18:10]} - 11'd1;
+  assign high_difference = low_difference[10] ? high_borrow : high_plain;
+  assign fits = !high_difference[10];
+
+  // results
+  logic short_quotient;
+  logic line_over;
+
+  assign short_quotient = (quotient[DIVIDEND_WIDTH-1:16] == '0) && (quotient[15:0] < pick_height);
+
+  // in P_RESULT the remainder register holds STRIDE less the remainder, both in units of 32 bytes
+  assign line_over = {7'd0, pick_line_bytes} > {remainder, 5'd0};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase <= P_IDLE;
+      chosen <= '0;
+      chosen_frame <= '0;
+      chosen_base <= '0;
+      step <= '0;
+      divisor <= '0;
+      remainder <= '0;
+      quotient <= '0;
+      size_fail <= 1'b0;
+      borrow <= 1'b0;
+      done <= 1'b0;
+      pass <= 1'b0;
+    end else begin
+      done <= 1'b0;
+
+      case (phase)
+        P_IDLE: begin
+          // the decoder holds one START at a time, so at most one request is high
+          if (request != '0 && !done) begin
+            chosen <= request;
+            chosen_frame <= request;
+            chosen_base <= request;
+            phase <= P_LOAD;
+          end
+        end
+
+        P_LOAD: begin
+          step <= '0;
+          divisor <= pick_stride[23:5];
+          remainder <= '0;
+          quotient <= pick_size[ADDR_WIDTH-1:5];
+          phase <= P_SIZE;
+        end
+
+        P_SIZE, P_OFFSET: begin
+          if (step != 6'(STEPS)) begin
+            remainder <= fits ? {high_difference[8:0], low_difference[9:0]} : trial[DIVISOR_WIDTH-1:0];
+            quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
+            step <= step + 6'd1;
+          end else if (phase == P_SIZE) begin
+            // RING_SIZE by STRIDE done; the frame offset follows, less the ring base in P_BASE
+            size_fail <= (remainder != '0) || short_quotient;
+            step <= '0;
+            borrow <= 1'b0;
+            quotient <= pick_frame[ADDR_WIDTH-1:5];
+            phase <= P_BASE;
+          end else begin
+            remainder <= divisor - remainder;
+            phase <= P_RESULT;
+          end
+        end
+
+        // the ring base is taken off in three parts of at most 12 bits, one a cycle
+        P_BASE: begin
+          case (step)
+            6'd0: {borrow, quotient[11:0]} <= {1'b0, quotient[11:0]} - {1'b0, pick_base[16:5]};
+            6'd1: {borrow, quotient[23:12]} <= {1'b0, quotient[23:12]} - {1'b0, pick_base[28:17]} - {12'd0, borrow};
+            default: quotient[34:24] <= quotient[34:24] - pick_base[39:29] - {10'd0, borrow};
+          endcase
+          if (step == 6'd2) begin
+            step <= '0;
+            remainder <= '0;
+            phase <= P_OFFSET;
+          end else begin
+            step <= step + 6'd1;
+          end
+        end
+
+        default: begin
+          done <= 1'b1;
+          pass <= !size_fail && !line_over;
+          chosen <= '0;
+          chosen_frame <= '0;
+          chosen_base <= '0;
+          phase <= P_IDLE;
+        end
+      endcase
+    end
+  end
+
+endmodule
