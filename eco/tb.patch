diff -ruN a/tb/rds_tb.sv b/tb/rds_tb.sv
--- a/tb/rds_tb.sv
+++ b/tb/rds_tb.sv
@@ -203,6 +203,10 @@
   logic previous_rsp_ready;
   logic [63:0] previous_rsp_data;
   logic previous_rsp_last;
+  longint start_taken_cycle;
+  bit start_waiting;
+  string start_waiting_kind;
+  bit start_timed;
 
   function automatic void clear_port_state();
     in_packet = 0;
@@ -273,11 +277,18 @@
       if (edges_since_release == 5 && !command_port_opened && (cmd_tready !== 1'b1 || mem_rready !== 1'b1))
         fail($sformatf("cmd_tready %b mem_rready %b five edges after core reset, expected both high", cmd_tready, mem_rready));
 
-      // with responses always taken, a command waits at most 16 cycles
+      // with responses always taken, cmd_tready is low for at most 86 cycles, and for at most 16 unless a
+      // START waits for the ring checks
       response_ready_run = cmd_rsp_tready ? response_ready_run + 1 : 0;
       command_stall_run = (!cmd_tready && response_ready_run > 24 && edges_since_release > 5) ? command_stall_run + 1 : 0;
-      if (command_stall_run == 17)
-        fail("cmd_tready low for 17 cycles while cmd_rsp_tready was held high");
+      if (command_stall_run > command_stall_largest)
+        command_stall_largest = command_stall_run;
+      if (command_stall_run == COMMAND_STALL_LIMIT + 1)
+        fail($sformatf("cmd_tready low for %0d cycles while cmd_rsp_tready was held high", COMMAND_STALL_LIMIT + 1));
+      if (command_stall_run == COMMAND_STALL_PLAIN_LIMIT + 1
+          && !(start_waiting && (start_waiting_kind == "accepted" || start_waiting_kind == "ring_rule")))
+        fail($sformatf("cmd_tready low for %0d cycles with no START waiting for the ring checks",
+                       COMMAND_STALL_PLAIN_LIMIT + 1));
 
       if (core_cycle - core_released_cycle > 4) begin
         if ($isunknown({isp_tvalid, mem_arvalid, cmd_rsp_tvalid, cmd_tready, cmd_irq, mem_rready}))
@@ -353,8 +364,23 @@
   always @(posedge core_clk) begin
     bit accepted;
     accepted = cmd_tvalid && cmd_tready && core_rst_n && !core_reset_before && !offer_during_reset;
+    if (!core_rst_n)
+      start_waiting = 0;
+    if (start_waiting && cmd_tready) begin
+      if (start_timed && cmd_rsp_tready)
+        start_answered(start_waiting_kind, int'(core_cycle - start_taken_cycle));
+      start_waiting = 0;
+    end
+    if (start_waiting && !cmd_rsp_tready)
+      start_timed = 0;
     if (accepted) begin
       command_sent(cmd_tdata, core_cycle);
+      if (cmd_tdata[63:60] == OP_START && cmd_tdata[59:56] < CONTEXTS) begin
+        start_waiting = 1;
+        start_waiting_kind = start_kind;
+        start_taken_cycle = core_cycle;
+        start_timed = response_ready_run > 24;
+      end
       void'(command_queue.pop_front());
       commands_sent++;
     end
@@ -391,6 +417,8 @@
     scan_in = '0;
     // the first edge of the power-up reset is not judged, since the flops have not seen it yet
     core_reset_before = 1'b0;
+    start_waiting = 0;
+    start_timed = 0;
     edges_since_release = 0;
     response_ready_run = 0;
     command_stall_run = 0;
@@ -399,12 +427,14 @@
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     trace_rows = $test$plusargs("trace_rows");
+    ring_rules_unchecked = $test$plusargs("ring_rules_unchecked");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
 
     case (test)
       "frame1080": watchdog_ns = 2_000_000;
       "reset_core", "reset_cam", "reset_both": watchdog_ns = 300_000;
+      "ring_rules": watchdog_ns = 500_000;
       default: watchdog_ns = 150_000;
     endcase
     fork
diff -ruN a/tb/rds_tb_memory.sv b/tb/rds_tb_memory.sv
--- a/tb/rds_tb_memory.sv
+++ b/tb/rds_tb_memory.sv
@@ -91,6 +91,7 @@
     foreach (outstanding[i])
       if (outstanding[i].id == arid)
         fail($sformatf("burst at %h uses ID %0d, which is still outstanding", araddr, arid));
+    ring_burst_seen(araddr, arlen);
     entry.error = burst_issued(araddr, arlen);
     entry.early_last = entry.error && error_by_rlast && entry.beats > 1;
     if (entry.early_last)
diff -ruN a/tb/rds_tb_pkg.sv b/tb/rds_tb_pkg.sv
--- a/tb/rds_tb_pkg.sv
+++ b/tb/rds_tb_pkg.sv
@@ -10,6 +10,18 @@
   // margin after which a live segment is taken as committed in the output stage
   localparam int LIVE_COMMIT_CYCLES = 16;
 
+  // cmd_tready timing with cmd_rsp_tready high: cycles from a START to the next word taken, and
+  // the longest run of cmd_tready low, with and without a START waiting for the ring checks
+  localparam int START_REFUSED_CYCLES = 8;
+  localparam int START_BUSY_CYCLES = 6;
+  localparam int START_ACCEPTED_CYCLES = 86;
+  localparam int START_RING_RULE_CYCLES = 87;
+  localparam int COMMAND_STALL_LIMIT = 86;
+  localparam int COMMAND_STALL_PLAIN_LIMIT = 16;
+
+  // an accepted job starts, and loads its deadline, this many cycles later than in release 1.0
+  localparam int CHECK_CYCLES = START_ACCEPTED_CYCLES - 7;
+
   longint core_cycle;
   real core_period_ns;
   int errors;
@@ -84,8 +96,8 @@
 
     function new(int context_id, job_config_t cfg, longint cycle);
       super.new(context_id, cfg);
-      start_cycle = cycle;
-      deadline = TIME_WIDTH'(cycle) + TIME_WIDTH'(cfg.budget);
+      start_cycle = cycle + CHECK_CYCLES;
+      deadline = TIME_WIDTH'(start_cycle) + TIME_WIDTH'(cfg.budget);
       aborting = 0;
       read_error = 0;
       error_row = -1;
@@ -93,7 +105,7 @@
       rows_fetched = 0;
       rows_sent = 0;
       overtaken = 0;
-      last_row_cycle = cycle;
+      last_row_cycle = start_cycle;
     endfunction
 
     function int tiles_done();
@@ -295,6 +307,73 @@
 
   live_channel live[2];
 
+  // ring of each START taken, held until its refusal or JOB_END
+  bit ring_armed[CONTEXTS];
+  logic [39:0] ring_low[CONTEXTS];
+  logic [40:0] ring_high[CONTEXTS];
+  int ring_bursts_checked;
+  int ring_faults;
+
+  function automatic void arm_ring(int c, job_config_t cfg);
+    ring_armed[c] = 1;
+    ring_low[c] = cfg.ring_base;
+    ring_high[c] = {1'b0, cfg.ring_base} + {1'b0, cfg.ring_size};
+  endfunction
+
+  function automatic void ring_burst_seen(logic [39:0] address, logic [7:0] length);
+    logic [40:0] finish;
+    finish = {1'b0, address} + 41'(32 * (int'(length) + 1));
+    ring_bursts_checked++;
+    for (int c = 0; c < CONTEXTS; c++)
+      if (ring_armed[c] && address >= ring_low[c] && finish <= ring_high[c])
+        return;
+    ring_faults++;
+    fail($sformatf("ar_in_ring: burst %h to %h is not inside the ring of any started job", address, finish));
+  endfunction
+
+  // set for the fault case, where START takes jobs that break the ring rules as release 1.0 did
+  bit ring_rules_unchecked;
+
+  // START timing
+  string start_kind;
+  bit start_timing_check;
+  int start_cycles_low[string];
+  int start_cycles_high[string];
+  int command_stall_largest;
+
+  // refusals by the ring checks, which need a division, are answered later than the others
+  function automatic string kind_of_start(job_config_t cfg, logic [3:0] reason);
+    longint ring_end;
+    if (reason == 0)
+      return "accepted";
+    if (reason != WHY_RING)
+      return "refused";
+    ring_end = longint'(cfg.ring_base) + longint'(cfg.ring_size);
+    if (cfg.ring_size == 0 || cfg.frame_addr < cfg.ring_base || longint'(cfg.frame_addr) >= ring_end)
+      return "refused";
+    if (ring_end > 64'h100_0000_0000)
+      return "refused";
+    return "ring_rule";
+  endfunction
+
+  function automatic int start_cycles_stated(string kind);
+    case (kind)
+      "accepted": return START_ACCEPTED_CYCLES;
+      "ring_rule": return START_RING_RULE_CYCLES;
+      "busy": return START_BUSY_CYCLES;
+      default: return START_REFUSED_CYCLES;
+    endcase
+  endfunction
+
+  function automatic void start_answered(string kind, int cycles);
+    if (!start_cycles_low.exists(kind) || cycles < start_cycles_low[kind])
+      start_cycles_low[kind] = cycles;
+    if (!start_cycles_high.exists(kind) || cycles > start_cycles_high[kind])
+      start_cycles_high[kind] = cycles;
+    if (start_timing_check && cycles != start_cycles_stated(kind))
+      fail($sformatf("START %s: next word taken after %0d cycles, expected %0d", kind, cycles, start_cycles_stated(kind)));
+  endfunction
+
   // figures
   int live_latency_largest;
   int live_latency_count;
@@ -307,6 +386,7 @@
              response_count[1], response_count[2], response_count[3], response_count[4], response_count[5]);
     $display("packet boundaries with a live segment waiting: %0d, with both waiting: %0d", live_first_checks,
              alternation_checks);
+    $display("bursts checked against their ring: %0d, outside: %0d", ring_bursts_checked, ring_faults);
   endfunction
 
   function automatic void bench_reset_state();
@@ -358,6 +438,13 @@
     end
     for (int s = 0; s < 2; s++)
       live[s] = new(s);
+    ring_armed = '{default: 0};
+    ring_rules_unchecked = 0;
+    ring_bursts_checked = 0;
+    ring_faults = 0;
+    start_kind = "";
+    start_timing_check = 0;
+    command_stall_largest = 0;
   endfunction
 
   // core reset: jobs, responses and fetches are gone
@@ -375,6 +462,7 @@
     command_queue.delete();
     deadline_check = 0;
     error_context = -1;
+    ring_armed = '{default: 0};
     for (int s = 0; s < 2; s++)
       live[s].core_reset(cycle);
   endfunction
@@ -422,7 +510,7 @@
     if (row_last) begin
       if (deadline_check)
         for (int other = 0; other < CONTEXTS; other++)
-          if (other != c && jobs[other] != null)
+          if (other != c && jobs[other] != null && core_cycle >= jobs[other].start_cycle)
             if (!jobs[other].aborting && !jobs[other].fetch_done() && deadline_earlier(jobs[other].deadline, job.deadline)) begin
               jobs[other].overtaken++;
               if (jobs[other].overtaken == DEADLINE_SLACK_ROWS + 1)
@@ -526,10 +614,17 @@
       end
       OP_START: begin
         if (jobs[c] != null) begin
+          start_kind = "busy";
           expect_refusal(word, WHY_BUSY, cycle);
         end else begin
           cfg = config_from_registers(registers[c]);
           reason = start_refusal(cfg);
+          start_kind = kind_of_start(cfg, reason);
+          if (ring_rules_unchecked && start_kind == "ring_rule") begin
+            reason = 0;
+            start_kind = "accepted";
+          end
+          arm_ring(c, cfg);
           if (reason != 0) begin
             expect_refusal(word, reason, cycle);
           end else begin
@@ -617,6 +712,7 @@
     last_flags[c] = flags;
     last_tiles[c] = tiles;
     jobs[c] = null;
+    ring_armed[c] = 0;
     jobs_ended++;
   endfunction
 
@@ -658,6 +754,8 @@
         end
       end
       RSP_REFUSED, RSP_STATUS: begin
+        if (word[63:60] == RSP_REFUSED && word[47:44] == OP_START && word[55:48] != 8'(WHY_BUSY) && c < CONTEXTS)
+          ring_armed[c] = 0;
         while (command_responses.size() > 0 && command_responses[0].optional
                && (word & command_responses[0].mask) != (command_responses[0].value & command_responses[0].mask))
           take_optional_write(command_responses.pop_front());
diff -ruN a/tb/rds_tb_tests.sv b/tb/rds_tb_tests.sv
--- a/tb/rds_tb_tests.sv
+++ b/tb/rds_tb_tests.sv
@@ -13,6 +13,8 @@
 
   class bench_tests;
 
+    int accepted_cases;
+
     // waiting
 
     task wait_cycles(int count);
@@ -172,7 +174,17 @@
 
     // both resets at their minimum lengths, the cam reset delayed when both are given
 
+    function bit on_core_edge();
+      real edges;
+      edges = ($realtime - core_period_ns / 2.0) / core_period_ns;
+      return edges - $floor(edges + 0.5) < 0.0001 && $floor(edges + 0.5) - edges < 0.0001;
+    endfunction
+
     task reset_pulse(bit core, bit cam, real cam_delay_ns);
+      // a core reset asserted on a core_clk edge races the design's flops against the bench's checks,
+      // so it is moved 1 ps later
+      if (core && on_core_edge())
+        #(0.001);
       if (core) begin
         core_reset_n = 1'b0;
         core_reset_state(core_cycle);
@@ -592,7 +604,7 @@
         fail("cmd_irq set after IRQ_CLEAR and STATUS");
 
       // a job's size comes from its own context, also when no other command follows its START
-      launch(1, frame(40'h01_1000_0000, 64, 768, 0, 128, 66, PACK_RAW12, 32'd1_000_000));
+      launch(1, frame(40'h01_1000_0000, 66, 768, 0, 128, 66, PACK_RAW12, 32'd1_000_000));
       wait_quiet(20000, "second size on one context");
 
       // a WRITE racing a job's end is refused with nothing changed, or taken; the START's phase
@@ -737,6 +749,376 @@
       end
     endtask
 
+    // ring rules at START
+
+    function job_config_t ring_config(logic [39:0] ring_base, logic [39:0] ring_size, int stride,
+                                      logic [39:0] frame_addr, int width, int height, logic [1:0] format);
+      job_config_t cfg;
+      cfg.ring_base = ring_base;
+      cfg.ring_size = ring_size;
+      cfg.stride = 24'(stride);
+      cfg.frame_addr = frame_addr;
+      cfg.width = 16'(width);
+      cfg.height = 16'(height);
+      cfg.format = format;
+      cfg.budget = 32'd1_000_000;
+      return cfg;
+    endfunction
+
+    // the reason is the one that the rules give, and the model must agree
+    task start_case(int c, job_config_t cfg, logic [3:0] reason, string what);
+      logic [3:0] predicted;
+      predicted = start_refusal(cfg);
+      if (predicted != reason)
+        fail($sformatf("%s: the model gives reason %0d, the rules give %0d", what, predicted, reason));
+      if (jobs[c] != null)
+        wait_job_end(c, 40000);
+      post_configure(c, cfg);
+      command(op_word(OP_START, c));
+      if (reason == 0 && jobs[c] == null)
+        fail($sformatf("%s: the job was expected to start", what));
+      $display("%s: %0s", what, reason == 0 ? "started" : $sformatf("refused with %0d", reason));
+    endtask
+
+    task run_ring_defect();
+      job_config_t cfg;
+      cfg = ring_config(40'd0, 40'd16384, 256, 40'd32, 128, 64, PACK_RAW16);
+      if (ring_rules_unchecked) begin
+        launch(0, cfg);
+        wait_quiet(20000, "defect taken");
+      end else begin
+        start_case(0, cfg, WHY_RING, "defect");
+        wait_cycles(3000);
+        wait_quiet(20000, "defect");
+      end
+    endtask
+
+    task ring_refusals(int c);
+      logic [39:0] top;
+      logic [39:0] base;
+      int largest_stride;
+      top = 40'hff_ffff_ffe0;
+      base = 40'h00_0100_0000;
+      largest_stride = 24'hff_ffe0;
+
+      // each rule broken alone
+      start_case(c, ring_config(40'hff_ffff_c020, 40'd16384, 256, 40'hff_ffff_c020, 128, 64, PACK_RAW16), WHY_RING,
+                 "ring end 32 past 2^40");
+      start_case(c, ring_config(base, 40'd16384 + 40'd32, 256, base, 128, 64, PACK_RAW16), WHY_RING,
+                 "ring size not a multiple of the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd320 + 40'd160, 320, base + 40'd640, 128, 64, PACK_RAW16), WHY_RING,
+                 "ring size half a stride over");
+      start_case(c, ring_config(base, 40'd63 * 40'd256, 256, base, 128, 64, PACK_RAW16), WHY_RING,
+                 "ring one stride short of the height");
+      start_case(c, ring_config(base, 40'd65 * 40'd384, 384, base, 128, 66, PACK_RAW12), WHY_RING,
+                 "ring one stride short of height 66");
+      start_case(c, ring_config(base, 40'd64 * 40'd256, 256, base + 40'd32, 192, 64, PACK_RAW10), WHY_RING,
+                 "line past the stride");
+
+      // the other side of each boundary
+      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd5 * 40'd288 + 40'd64, 128, 64, PACK_RAW16),
+                 WHY_RING, "line 32 past the stride, RAW16");
+      start_case(c, ring_config(base, 40'd64 * 40'd192, 192, base + 40'd64, 128, 64, PACK_RAW10), WHY_RING,
+                 "line 32 past the stride, RAW10");
+      start_case(c, ring_config(base, 40'd64 * 40'd224, 224, base + 40'd64, 128, 64, PACK_RAW12), WHY_RING,
+                 "line 32 past the stride, RAW12");
+      start_case(c, ring_config(40'd0 - 40'd64 * 40'd320 + 40'd32, 40'd64 * 40'd320, 320, 40'd0 - 40'd64 * 40'd320 + 40'd32,
+                                128, 64, PACK_RAW10), WHY_RING, "ring end 32 past 2^40, RAW10");
+
+      // lines that end 2, 4, 8, 16 and 22 bytes past the stride
+      start_case(c, ring_config(base, 40'd64 * 40'd320, 320, base + 40'd32, 232, 64, PACK_RAW10), WHY_RING,
+                 "290-byte line 2 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd32, 208, 64, PACK_RAW10), WHY_RING,
+                 "260-byte line 4 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd256, 256, base + 40'd32, 152, 64, PACK_RAW12), WHY_RING,
+                 "228-byte line 4 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd224, 224, base + 40'd32, 160, 64, PACK_RAW10), WHY_RING,
+                 "200-byte line 8 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd32, 176, 64, PACK_RAW12), WHY_RING,
+                 "264-byte line 8 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd131072, 131072, base + 40'd32, 65528, 64, PACK_RAW16), WHY_RING,
+                 "widest RAW16 line 16 past the stride");
+      start_case(c, ring_config(base, 40'd64 * 40'd81920, 81920, base + 40'd32, 65528, 64, PACK_RAW10), WHY_RING,
+                 "widest RAW10 line 22 past the stride");
+
+      // largest values
+      start_case(c, ring_config(40'd0, top, 1024, 40'd0, 128, 64, PACK_RAW16), WHY_RING,
+                 "largest ring size, not a multiple of the stride");
+      start_case(c, ring_config(40'd64, top, 992, 40'd64, 128, 64, PACK_RAW16), WHY_RING,
+                 "largest ring size, end 32 past 2^40");
+      start_case(c, ring_config(40'd0, 40'd63 * 40'(largest_stride), largest_stride, 40'd0, 128, 64, PACK_RAW16), WHY_RING,
+                 "largest stride, ring one stride short");
+      start_case(c, ring_config(40'd0, 40'd64 * 40'(largest_stride), largest_stride, 40'(largest_stride) - 40'd224, 128, 64,
+                                PACK_RAW16), WHY_RING, "largest stride, line 32 past it");
+      start_case(c, ring_config(40'd0, 40'd65533 * 40'd256, 256, 40'd0, 128, 65534, PACK_RAW16), WHY_RING,
+                 "largest height, ring one stride short");
+      start_case(c, ring_config(40'd0, 40'd16384, 256, 40'd16384 - 40'd32, 128, 64, PACK_RAW16), WHY_RING,
+                 "frame in the ring's last bytes");
+      wait_quiet(2000, "ring refusals");
+    endtask
+
+    task ring_accepted_case(job_config_t cfg, string what);
+      start_case(accepted_cases % CONTEXTS, cfg, 4'd0, what);
+      accepted_cases++;
+      wait_quiet(40000, what);
+    endtask
+
+    task ring_boundaries();
+      logic [39:0] top;
+      logic [39:0] base;
+      int largest_stride;
+      top = 40'hff_ffff_ffe0;
+      base = 40'h00_0100_0000;
+      largest_stride = 24'hff_ffe0;
+
+      ring_accepted_case(ring_config(base, 40'd64 * 40'd256, 256, base + 40'd10 * 40'd256, 128, 64, PACK_RAW16),
+                         "ring of exactly height lines");
+      ring_accepted_case(ring_config(base, 40'd66 * 40'd384, 384, base + 40'd65 * 40'd384, 128, 66, PACK_RAW12),
+                         "ring of exactly height 66 lines");
+      ring_accepted_case(ring_config(40'd0 - 40'd64 * 40'd256, 40'd64 * 40'd256, 256, 40'd0 - 40'd256, 128, 64, PACK_RAW16),
+                         "ring ending at 2^40");
+      ring_accepted_case(ring_config(40'd0 - 40'd64 * 40'd320, 40'd64 * 40'd320, 320, 40'd0 - 40'd3 * 40'd320 + 40'd32, 128, 64,
+                                     PACK_RAW10), "ring ending at 2^40, RAW10");
+      ring_accepted_case(ring_config(base, 40'd64 * 40'd288, 288, base + 40'd5 * 40'd288 + 40'd32, 128, 64, PACK_RAW16),
+                         "line ending at the stride, RAW16");
+      ring_accepted_case(ring_config(base, 40'd64 * 40'd192, 192, base + 40'd63 * 40'd192 + 40'd32, 128, 64, PACK_RAW10),
+                         "line ending at the stride, RAW10");
+      ring_accepted_case(ring_config(base, 40'd70 * 40'd224, 224, base + 40'd32, 128, 64, PACK_RAW12),
+                         "line ending at the stride, RAW12");
+
+      // largest values
+      ring_accepted_case(ring_config(40'd0, 40'd64 * 40'(largest_stride), largest_stride,
+                                     40'd63 * 40'(largest_stride) + 40'(largest_stride) - 40'd256, 128, 64, PACK_RAW16),
+                         "largest stride, height lines, line ending at the stride");
+      ring_accepted_case(ring_config(40'd0, 40'd65536 * 40'(largest_stride), largest_stride, 40'd65535 * 40'(largest_stride),
+                                     128, 64, PACK_RAW16), "largest stride, 65,536 lines");
+      ring_accepted_case(ring_config(40'd0, top, 992, top - 40'd992 + 40'd736, 128, 64, PACK_RAW16),
+                         "largest ring size");
+      ring_accepted_case(ring_config(40'd32, top, 992, 40'd32 + top - 40'd992, 256, 64, PACK_RAW12),
+                         "largest ring size ending at 2^40");
+      ring_accepted_case(ring_config(base, 40'd65568 * 40'd256, 256, base + 40'd65567 * 40'd256, 128, 64, PACK_RAW16),
+                         "65,568 lines for height 64");
+
+      // largest height, aborted in its first tile
+      start_case(0, ring_config(40'd0, 40'd65534 * 40'd256, 256, 40'd0, 128, 65534, PACK_RAW16), 4'd0, "largest height");
+      wait_cycles(200);
+      command(op_word(OP_ABORT, 0));
+      wait_quiet(20000, "largest height");
+
+      // frames after a line header, in each packing
+      ring_accepted_case(ring_config(40'd0, 40'd32768, 512, 40'd32, 128, 64, PACK_RAW16), "header offset, RAW16");
+      ring_accepted_case(ring_config(base, 40'd70 * 40'd512, 512, base + 40'd3 * 40'd512 + 40'd160, 264, 64, PACK_RAW10),
+                         "header offset, RAW10");
+      ring_accepted_case(ring_config(base, 40'd66 * 40'd416, 416, base + 40'd96, 200, 66, PACK_RAW12),
+                         "header offset, RAW12");
+    endtask
+
+    // a legal job in context c's own quarter of the address space, or one with a single rule broken
+    function job_config_t random_ring_job(int c, int broken);
+      job_config_t cfg;
+      logic [39:0] region;
+      longint line;
+      longint stride;
+      longint lines;
+      longint room;
+      longint offset;
+      longint first_line;
+      int width;
+      int height;
+      // at most two tiles, since the ISP port sends one tile at a time whatever the contexts
+      cfg.format = 2'($urandom_range(2));
+      width = 128 + 8 * $urandom_range(16);
+      height = width == 128 ? 64 + 2 * $urandom_range(8) : 64;
+      line = byte_position(cfg.format, longint'(width));
+      stride = (line + 31) / 32 * 32 + 32 * longint'($urandom_range(6));
+      lines = longint'(height) + longint'($urandom_range(6));
+      case ($urandom_range(7))
+        0: stride = 32 * longint'($urandom_range(24'h7_ffff, 24'h1_0000));
+        1: lines = longint'(height) + longint'($urandom_range(200000));
+        default: ;
+      endcase
+      room = (stride - line) / 32;
+      offset = 32 * ($urandom_range(1) == 0 ? room : longint'($urandom_range(int'(room))));
+      first_line = longint'($urandom_range(int'(lines - 1)));
+      case (broken)
+        1: lines = longint'(height) - 1 - longint'($urandom_range(3));
+        2: offset = 32 * ((stride - line) / 32 + 1 + longint'($urandom_range(1) * $urandom_range(3)));
+        default: ;
+      endcase
+      if (first_line >= lines)
+        first_line = lines - 1;
+      region = 40'(c % 4) << 38;
+      cfg.ring_size = 40'(lines * stride);
+      if (broken == 3)
+        cfg.ring_size = cfg.ring_size + 40'(32 * (1 + $urandom_range(int'(stride / 32) - 2)));
+      case ($urandom_range(3))
+        0: cfg.ring_base = region + (40'h40_0000_0000 - cfg.ring_size);
+        1: cfg.ring_base = region;
+        default: cfg.ring_base = region + 40'(32 * longint'($urandom_range(32'h3fff_ffff)));
+      endcase
+      if (broken == 4)
+        cfg.ring_base = 40'hff_ffff_ffe0 - cfg.ring_size + 40'(64 + 32 * $urandom_range(100));
+      cfg.stride = 24'(stride);
+      cfg.frame_addr = cfg.ring_base + 40'(first_line * stride + offset);
+      cfg.width = 16'(width);
+      cfg.height = 16'(height);
+      cfg.budget = 32'd1_000_000;
+      return cfg;
+    endfunction
+
+    task ring_random(int count);
+      job_config_t cfg;
+      int broken;
+      int started;
+      started = 0;
+      arready_percent = 80;
+      rvalid_gap_percent = 10;
+      isp_ready_percent = 90;
+      for (int i = 0; i < count; i++) begin
+        int c;
+        c = i % CONTEXTS;
+        broken = $urandom_range(3) == 0 ? 1 + $urandom_range(3) : 0;
+        cfg = random_ring_job(c, broken);
+        if (jobs[c] != null)
+          wait_job_end(c, 40000);
+        start_case(c, cfg, broken == 0 ? 4'd0 : WHY_RING, $sformatf("random %0d", i));
+        if (jobs[c] != null)
+          started++;
+      end
+      wait_quiet(60000, "random rings");
+      $display("random rings: %0d of %0d started", started, count);
+      arready_percent = 100;
+      rvalid_gap_percent = 0;
+      isp_ready_percent = 100;
+    endtask
+
+    // commands offered while a START is checked wait for its answer
+    task ring_commands();
+      job_config_t good;
+      job_config_t refused;
+      logic [39:0] base;
+      base = 40'h00_0200_0000;
+      good = ring_config(base, 40'd64 * 40'd320, 320, base + 40'd32, 128, 64, PACK_RAW10);
+      refused = good;
+      refused.frame_addr = base + 40'd192;
+
+      // STATUS and START to other contexts
+      post_configure(0, good);
+      post_configure(1, ring_config(base + 40'h10_0000, 40'd64 * 40'd256, 256, base + 40'h10_0000, 128, 64, PACK_RAW16));
+      post(op_word(OP_START, 0));
+      post(op_word(OP_STATUS, 1));
+      post(op_word(OP_START, 1));
+      post(op_word(OP_STATUS, 0));
+      command(op_word(OP_STATUS, 1));
+      wait_quiet(20000, "STATUS and START behind an accepted START");
+      post_configure(0, refused);
+      post(op_word(OP_START, 0));
+      post(op_word(OP_STATUS, 1));
+      command(op_word(OP_START, 1));
+      wait_quiet(20000, "STATUS and START behind a refused START");
+
+      // WRITE and ABORT to the context being checked
+      post_configure(0, good);
+      post(op_word(OP_START, 0));
+      post(write_word(0, REG_FRAME_ADDR, {8'd0, refused.frame_addr}));
+      command(op_word(OP_ABORT, 0));
+      wait_quiet(20000, "WRITE and ABORT behind an accepted START");
+      post_configure(0, refused);
+      post(op_word(OP_START, 0));
+      post(write_word(0, REG_FRAME_ADDR, {8'd0, good.frame_addr}));
+      post(op_word(OP_ABORT, 0));
+      command(op_word(OP_START, 0));
+      wait_quiet(20000, "WRITE and ABORT behind a refused START");
+
+      // register and value fields of other commands are ignored; each context also gets a read
+      // error and an ABORT with STATUS while it aborts
+      for (int c = 0; c < CONTEXTS; c++)
+        configure(c, ring_config(base + 40'(c) * 40'h10_0000, 40'd64 * 40'd320, 320, base + 40'(c) * 40'h10_0000 + 40'd32,
+                                 128, 64, 2'(c % 3)));
+      for (int c = 0; c < CONTEXTS; c++) begin
+        for (int k = 0; k < 6; k++)
+          post({OP_STATUS, 4'(c), 8'(k), 48'hffff_ffff_ffff});
+        error_context = c;
+        command({OP_START, 4'(c), 8'(c + 2), 48'hffff_ffff_ffff});
+        if (jobs[c] == null)
+          fail($sformatf("context %0d: the job was expected to start", c));
+        wait_cycles(START_ACCEPTED_CYCLES + 200);
+        post({OP_ABORT, 4'(c), 8'(5 - c), 48'hffff_ffff_ffff});
+        command({OP_STATUS, 4'(c), 8'(c), 48'hffff_ffff_ffff});
+        wait_quiet(20000, "commands with their unused fields set");
+      end
+
+      // core reset in the middle of the check, and a START in the first cycle after it
+      for (int i = 0; i < 10; i++) begin
+        int delay;
+        delay = i < 4 ? i : i == 4 ? START_ACCEPTED_CYCLES / 2 : START_ACCEPTED_CYCLES - 8 + i;
+        configure(1, i % 2 == 0 ? good : refused);
+        command(op_word(OP_START, 1));
+        wait_cycles(delay);
+        #(0.3);
+        reset_pulse(1'b1, 1'b0, 0.0);
+        command(op_word(OP_START, 1));
+        wait_quiet(200, "START after a reset in the check");
+        start_case(1, good, 4'd0, $sformatf("START after a reset %0d cycles into the check", delay));
+        wait_quiet(20000, "job after a reset in the check");
+      end
+    endtask
+
+    // cmd_tready after each kind of START
+    task ring_timing();
+      job_config_t good;
+      job_config_t cfg;
+      logic [39:0] base;
+      base = 40'h00_0300_0000;
+      good = ring_config(base, 40'd64 * 40'd256, 256, base, 128, 64, PACK_RAW16);
+      wait_cycles(40);
+      for (int i = 0; i < 9; i++) begin
+        cfg = good;
+        case (i)
+          0: cfg.format = 2'd3;
+          1: cfg.width = 16'd120;
+          2: cfg.stride = 24'd224;
+          3: cfg.frame_addr = base + cfg.ring_size;
+          4: cfg.ring_size = 40'd63 * 40'd256;
+          5: cfg.frame_addr = base + 40'd32;
+          6: cfg.ring_size = cfg.ring_size + 40'd32;
+          7: begin
+            cfg.ring_base = 40'hff_ffff_c000 + 40'd32;
+            cfg.frame_addr = cfg.ring_base;
+          end
+          default: ;
+        endcase
+        configure(1, cfg);
+        wait_cycles(30);
+        post(op_word(OP_START, 1));
+        command(op_word(OP_STATUS, 2));
+        wait_quiet(i == 8 ? 20000 : 400, "START timing");
+      end
+      launch(1, good);
+      wait_cycles(30);
+      post(op_word(OP_START, 1));
+      command(op_word(OP_STATUS, 2));
+      wait_quiet(20000, "START timing while busy");
+      foreach (start_cycles_high[kind]) begin
+        $display("START %0s: next word taken after %0d to %0d cycles", kind, start_cycles_low[kind], start_cycles_high[kind]);
+        $display("FIGURE start_%0s_cycles %0d", kind, start_cycles_high[kind]);
+      end
+      $display("FIGURE cmd_tready_low_cycles %0d", command_stall_largest);
+    endtask
+
+    task run_ring_rules();
+      start_timing_check = 1;
+      run_ring_defect();
+      for (int c = 0; c < CONTEXTS; c++)
+        ring_refusals(c);
+      ring_boundaries();
+      ring_commands();
+      ring_random(40);
+      ring_timing();
+      if (ring_bursts_checked == 0)
+        fail("no burst was checked against its ring");
+    endtask
+
     task run(string test);
       case (test)
         "workload": run_workload();
@@ -750,6 +1132,8 @@
         "reset_core": run_resets(1'b1, 1'b0);
         "reset_cam": run_resets(1'b0, 1'b1);
         "reset_both": run_resets(1'b1, 1'b1);
+        "ring_rules": run_ring_rules();
+        "ring_defect": run_ring_defect();
         default: fail($sformatf("unknown test %s", test));
       endcase
       wait_quiet(20000, "end of run");
