package rds_tb_tests;

  import rds_pkg::*;
  import rds_ref_pkg::*;
  import rds_tb_pkg::*;

  localparam int TILE_CYCLES_LIMIT = 1300;
  localparam int LIVE_LATENCY_LIMIT = 6;

  // minimum reset lengths
  localparam real CORE_RESET_NS = 20.0;
  localparam real CAM_RESET_NS = 8 * CAM_PERIOD_NS;

  class bench_tests;

    int accepted_cases;

    // waiting

    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    function bit quiet();
      for (int c = 0; c < CONTEXTS; c++)
        if (jobs[c] != null)
          return 0;
      if (command_responses.size() != 0 || command_queue.size() != 0)
        return 0;
      for (int s = 0; s < 2; s++)
        if (live[s].plan.size() != 0 || live[s].beats_waiting() != 0 || live[s].errors_seen != live[s].model.odd_lines)
          return 0;
      return 1;
    endfunction

    function void report_busy(string what, int limit);
      for (int c = 0; c < CONTEXTS; c++)
        if (jobs[c] != null)
          fail($sformatf("%s: context %0d still running after %0d cycles: tile %0d row %0d of %0d tiles, %0d rows issued, %0d sent",
                         what, c, limit, jobs[c].output_tile, jobs[c].output_row, jobs[c].tiles, jobs[c].rows_fetched,
                         jobs[c].rows_sent));
      if (command_responses.size() != 0)
        fail($sformatf("%s: %0d command responses missing", what, command_responses.size()));
      if (command_queue.size() != 0)
        fail($sformatf("%s: %0d command words not taken", what, command_queue.size()));
      for (int s = 0; s < 2; s++)
        if (live[s].plan.size() != 0 || live[s].beats_waiting() != 0 || live[s].errors_seen != live[s].model.odd_lines)
          fail($sformatf("%s: live%0d has %0d words unsent, %0d beats not seen, %0d of %0d LIVE_ERROR responses",
                         what, s, live[s].plan.size(), live[s].beats_waiting(), live[s].errors_seen, live[s].model.odd_lines));
    endfunction

    task wait_quiet(int limit, string what);
      int waited;
      waited = 0;
      while (!quiet() && waited < limit) begin
        @(core_tick);
        waited++;
      end
      if (!quiet())
        report_busy(what, limit);
    endtask

    task wait_job_end(int c, int limit);
      int waited;
      waited = 0;
      while (jobs[c] != null && waited < limit) begin
        @(core_tick);
        waited++;
      end
      if (jobs[c] != null)
        fail($sformatf("context %0d: no JOB_END after %0d cycles (tile %0d row %0d of %0d tiles)", c, limit,
                       jobs[c].output_tile, jobs[c].output_row, jobs[c].tiles));
    endtask

    // commands

    function logic [63:0] write_word(int c, logic [7:0] number, logic [47:0] value);
      return {OP_WRITE, 4'(c), number, value};
    endfunction

    function logic [63:0] op_word(logic [3:0] opcode, int c);
      return {opcode, 4'(c), 56'd0};
    endfunction

    function void post(logic [63:0] word, bit last = 1'b1);
      command_t entry;
      entry.word = word;
      entry.last = last;
      command_queue.push_back(entry);
    endfunction

    task command(logic [63:0] word, bit last = 1'b1);
      int target;
      post(word, last);
      target = commands_sent + command_queue.size();
      wait (commands_sent >= target);
    endtask

    function void post_configure(int c, job_config_t cfg);
      post(write_word(c, REG_RING_BASE, {8'd0, cfg.ring_base}), 1'b0);
      post(write_word(c, REG_RING_SIZE, {8'd0, cfg.ring_size}), 1'b0);
      post(write_word(c, REG_STRIDE, {24'd0, cfg.stride}), 1'b0);
      post(write_word(c, REG_FRAME_ADDR, {8'd0, cfg.frame_addr}), 1'b0);
      post(write_word(c, REG_FRAME_SIZE, {16'd0, cfg.height, cfg.width}), 1'b0);
      post(write_word(c, REG_FORMAT, {46'd0, cfg.format}), 1'b0);
      post(write_word(c, REG_BUDGET, {16'd0, cfg.budget}), 1'b1);
    endfunction

    task configure(int c, job_config_t cfg);
      post_configure(c, cfg);
      wait (command_queue.size() == 0);
    endtask

    task launch(int c, job_config_t cfg);
      post_configure(c, cfg);
      command(op_word(OP_START, c));
      if (jobs[c] == null)
        fail($sformatf("context %0d: the job was expected to start", c));
    endtask

    function job_config_t frame(logic [39:0] ring_base, int ring_lines, int stride, int first_line,
                                int width, int height, logic [1:0] format, logic [31:0] budget);
      job_config_t cfg;
      cfg.ring_base = ring_base;
      cfg.ring_size = 40'(ring_lines) * 40'(stride);
      cfg.stride = 24'(stride);
      cfg.frame_addr = ring_base + 40'(first_line) * 40'(stride);
      cfg.width = 16'(width);
      cfg.height = 16'(height);
      cfg.format = format;
      cfg.budget = budget;
      return cfg;
    endfunction

    // smallest stride for the line, rounded up to 32 bytes
    function int tight_stride(int width, logic [1:0] format);
      return int'((byte_position(format, longint'(width)) + 31) / 32 * 32);
    endfunction

    // live sources

    function logic [63:0] live_data(int s, int frame_number, int line, int word);
      logic [36:0] key;
      logic [63:0] data;
      key = {1'(s), 8'(frame_number), 14'(line), 14'(word)};
      for (int i = 0; i < 8; i++)
        data[8*i +: 8] = memory_byte({key, 3'(i)});
      return data;
    endfunction

    function void live_line(int s, int pixels, bit frame_start);
      live_word_t word;
      int words;
      int line;
      words = pixels / 4;
      line = live[s].words_sent + live[s].plan.size();
      for (int w = 0; w < words; w++) begin
        word.data = live_data(s, live[s].frame_number, line, w);
        word.user = frame_start && w == 0;
        word.last = w == words - 1;
        live[s].plan.push_back(word);
      end
    endfunction

    function void live_frame(int s, int lines, int pixels);
      live[s].frame_number++;
      for (int line = 0; line < lines; line++)
        live_line(s, pixels, line == 0);
    endfunction

    function int live_words_held(int s);
      return live[s].words_accepted - 2 * live[s].beats_seen;
    endfunction

    // both resets at their minimum lengths, the cam reset delayed when both are given

    function bit on_core_edge();
      real edges;
      edges = ($realtime - core_period_ns / 2.0) / core_period_ns;
      return edges - $floor(edges + 0.5) < 0.0001 && $floor(edges + 0.5) - edges < 0.0001;
    endfunction

    task reset_pulse(bit core, bit cam, real cam_delay_ns);
      // a core reset asserted on a core_clk edge races the design's flops against the bench's checks,
      // so it is moved 1 ps later
      if (core && on_core_edge())
        #(0.001);
      if (core) begin
        core_reset_n = 1'b0;
        core_reset_state(core_cycle);
        $display("cycle %0d: core reset", core_cycle);
      end
      if (cam_delay_ns > 0.0)
        #(cam_delay_ns);
      if (cam) begin
        cam_reset_n = 1'b0;
        if (!core)
          for (int s = 0; s < 2; s++)
            live[s].cam_reset(core_cycle);
        $display("cycle %0d: cam reset", core_cycle);
      end
      if (core && cam) begin
        if (cam_delay_ns + CAM_RESET_NS > CORE_RESET_NS) begin
          #(CORE_RESET_NS - cam_delay_ns);
          core_reset_n = 1'b1;
          #(cam_delay_ns + CAM_RESET_NS - CORE_RESET_NS);
          cam_reset_n = 1'b1;
        end else begin
          #(CAM_RESET_NS);
          cam_reset_n = 1'b1;
          #(CORE_RESET_NS - cam_delay_ns - CAM_RESET_NS);
          core_reset_n = 1'b1;
        end
      end else if (core) begin
        #(CORE_RESET_NS);
        core_reset_n = 1'b1;
      end else begin
        #(CAM_RESET_NS);
        cam_reset_n = 1'b1;
      end
    endtask

    task figure_tile_cycles(bench_job job, string what, bit print);
      int cycles;
      cycles = job.largest_tile_interval(1);
      if (print)
        $display("FIGURE tile_cycles %0d", cycles);
      else
        $display("%s: tile_cycles %0d", what, cycles);
      if (job.tile_first_cycle.size() < 3)
        fail($sformatf("%s: only %0d tiles seen, too few to measure tile_cycles", what, job.tile_first_cycle.size()));
      if (cycles > TILE_CYCLES_LIMIT)
        fail($sformatf("%s: tile_cycles %0d over %0d", what, cycles, TILE_CYCLES_LIMIT));
    endtask

    // runs

    task run_workload();
      bench_job job;
      job_config_t cfg;

      // one context, port free
      cfg = frame(40'h01_0000_0000, 160, 1280, 40, 512, 128, PACK_RAW16, 32'd1_000_000);
      launch(0, cfg);
      job = jobs[0];
      wait_quiet(20000, "workload single context");
      figure_tile_cycles(job, "workload", 1'b1);

      // every context and both live inputs, port back-pressured
      isp_ready_percent = 70;
      live[0].gap_percent = 10;
      live[1].gap_percent = 30;
      for (int f = 0; f < 3; f++) begin
        live_frame(0, 6, 256);
        live_frame(1, 10, 64);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [1:0] format;
        format = 2'(c % 3);
        post_configure(c, frame(40'h02_0000_0000 + 40'(c) * 40'h100_0000, 80, tight_stride(256, format) + 64, 10 * c, 256,
                                c % 2 == 0 ? 64 : 65 + c, format, 32'(30000 + 4000 * c)));
      end
      for (int c = 0; c < CONTEXTS; c++)
        post(op_word(OP_START, c), c == CONTEXTS - 1);
      wait (command_queue.size() == 0);
      for (int c = 0; c < CONTEXTS; c++)
        if (jobs[c] == null)
          fail($sformatf("context %0d: the job was expected to start", c));
      wait_quiet(40000, "workload all contexts");

      // live latency behind tile rows, uncontended
      isp_ready_percent = 100;
      live[0].gap_percent = 0;
      measure_live_latency = 1;
      cfg = frame(40'h03_0000_0000, 64, 320, 0, 256, 64, PACK_RAW10, 32'd1_000_000);
      launch(1, cfg);
      wait_cycles(200);
      for (int i = 0; i < 24; i++) begin
        live_frame(0, 1, 64);
        wait_cycles(40 + $urandom_range(40));
      end
      wait_quiet(20000, "workload live latency");
      measure_live_latency = 0;
      $display("FIGURE live_latency_cycles %0d", live_latency_largest);
      $display("live latency measured on %0d segments", live_latency_count);
      if (live_latency_count == 0)
        fail("no live segment was measured behind a tile row");
      if (live_latency_largest > LIVE_LATENCY_LIMIT)
        fail($sformatf("live_latency_cycles %0d over %0d", live_latency_largest, LIVE_LATENCY_LIMIT));
    endtask

    task run_latency220();
      bench_job job;
      latency_min = 220;
      latency_max = 220;
      launch(0, frame(40'h01_0000_0000, 64, 1280, 7, 512, 64, PACK_RAW16, 32'd1_000_000));
      job = jobs[0];
      wait_quiet(20000, "latency220");
      figure_tile_cycles(job, "latency220", 1'b1);
    endtask

    task run_packing();
      arready_percent = 70;
      rvalid_gap_percent = 20;
      isp_ready_percent = 80;
      launch(0, frame(40'h01_0000_0000, 140, tight_stride(264, PACK_RAW10), 3, 264, 128, PACK_RAW10, 32'd1_000_000));
      launch(1, frame(40'h01_1000_0000, 140, tight_stride(128, PACK_RAW12) + 32, 100, 128, 130, PACK_RAW12, 32'd1_000_000));
      launch(2, frame(40'h01_2000_0000, 70, tight_stride(392, PACK_RAW16), 20, 392, 64, PACK_RAW16, 32'd1_000_000));
      if (CONTEXTS > 3)
        launch(3, frame(40'h01_3000_0000, 64, tight_stride(136, PACK_RAW10), 0, 136, 64, PACK_RAW10, 32'd1_000_000));
      wait_quiet(60000, "packing");

      // a last column starts at every byte offset that its packing allows
      for (int i = 0; i < 26; i++) begin
        int c;
        int width;
        logic [1:0] format;
        c = i % CONTEXTS;
        format = i < 16 ? PACK_RAW10 : i < 24 ? PACK_RAW12 : PACK_RAW16;
        width = 136 + 8 * (i < 16 ? i : i < 24 ? i - 16 : i - 24);
        if (jobs[c] != null)
          wait_job_end(c, 20000);
        launch(c, frame(40'h01_4000_0000 + 40'(i) * 40'h10_0000, 64, tight_stride(width, format), 2 * i, width, 64, format,
                        32'd1_000_000));
      end
      wait_quiet(60000, "packing offsets");
    endtask

    task run_frame1080();
      launch(0, frame(40'h10_0000_0000, 1080, tight_stride(1920, PACK_RAW10), 500, 1920, 1080, PACK_RAW10, 32'hffff_ffff));
      launch(1, frame(40'h20_0000_0000, 1100, tight_stride(1920, PACK_RAW12), 0, 1920, 1080, PACK_RAW12, 32'hffff_ffff));
      launch(2, frame(40'h30_0000_0000, 1080, 3840, 1079, 1920, 1080, PACK_RAW16, 32'hffff_ffff));
      wait_quiet(1_000_000, "frame1080");
    endtask

    task run_ring();
      bench_job job;
      int first_line;
      logic [1:0] format;
      logic [39:0] base;

      // frames from each of the ring's last five lines, and frames ending in each of its first five
      for (int i = 0; i < 10; i++) begin
        int c;
        c = i % CONTEXTS;
        if (jobs[c] != null)
          wait_job_end(c, 20000);
        first_line = i < 5 ? 65 + i : 7 + (i - 5);
        format = 2'(i % 3);
        base = 40'h04_0000_0000 + 40'(i) * 40'h10_0000 + 40'(96 * i);
        launch(c, frame(base, 70, 1312, first_line, 128, 64, format, 32'd1_000_000));
      end
      wait_quiet(40000, "ring wrap");

      // 4 KB crossings in one row of 16 at the x0 = 1920 column
      launch(0, frame(40'h05_0000_0000, 64, 8192 + 256, 32, 4096, 64, PACK_RAW16, 32'd1_000_000));
      job = jobs[0];
      while (job.tile_first_cycle.size() < 17 && jobs[0] != null)
        @(core_tick);
      command(op_word(OP_ABORT, 0));
      wait_quiet(20000, "ring 4 KB");
      figure_tile_cycles(job, "ring 4 KB stride", 1'b0);
    endtask

    task run_deadline();
      latency_min = 40;
      latency_max = 80;

      // earliest deadline first, whatever the context number
      deadline_check = 1;
      launch(0, frame(40'h01_0000_0000, 64, 320, 0, 128, 64, PACK_RAW10, 32'd30000));
      launch(1, frame(40'h01_1000_0000, 64, 384, 0, 128, 64, PACK_RAW12, 32'd50000));
      launch(2, frame(40'h01_2000_0000, 64, 256, 0, 128, 64, PACK_RAW16, 32'd20000));
      if (CONTEXTS > 3)
        launch(3, frame(40'h01_3000_0000, 64, 320, 0, 128, 64, PACK_RAW10, 32'd40000));
      wait_quiet(20000, "deadline order");

      // two overdue contexts keep their order
      post_configure(0, frame(40'h01_0000_0000, 64, 320, 0, 256, 64, PACK_RAW10, 32'd300));
      post_configure(1, frame(40'h01_1000_0000, 64, 384, 0, 256, 64, PACK_RAW12, 32'd200));
      post(op_word(OP_START, 0), 1'b0);
      command(op_word(OP_START, 1));
      wait_quiet(20000, "two overdue contexts");

      // a long budget started while another context is overdue
      launch(2, frame(40'h01_2000_0000, 64, 768, 0, 384, 64, PACK_RAW16, 32'd100));
      wait_cycles(1500);
      if (CONTEXTS > 3)
        launch(3, frame(40'h01_3000_0000, 64, 320, 0, 128, 64, PACK_RAW10, 32'hffff_ffff));
      launch(0, frame(40'h01_0000_0000, 64, 320, 0, 128, 64, PACK_RAW10, 32'h8000_0000));
      wait_quiet(20000, "long budget behind an overdue job");

      // an earlier deadline takes the port in mid-band, and contexts 0 and 3 share overlap addresses
      launch(CONTEXTS - 1, frame(40'h01_3000_0000, 64, 1024, 0, 512, 64, PACK_RAW16, 32'd1_000_000));
      while (jobs[CONTEXTS - 1] != null && jobs[CONTEXTS - 1].tile_first_cycle.size() < 2)
        @(core_tick);
      wait_cycles(300);
      launch(0, frame(40'h01_0000_0000, 64, 640, 0, 512, 64, PACK_RAW10, 32'd100));
      wait_quiet(30000, "preemption in mid-band");

      // context 3 takes the port in context 0's first column, and each keeps its own overlap words
      if (CONTEXTS > 3) begin
        launch(0, frame(40'h01_0000_0000, 64, 768, 0, 384, 64, PACK_RAW16, 32'd1_000_000));
        while (jobs[0] != null && jobs[0].rows_sent < 24)
          @(core_tick);
        launch(3, frame(40'h01_3000_0000, 64, 512, 0, 256, 64, PACK_RAW16, 32'd20000));
        wait_quiet(30000, "other stitch buffer in a first column");
      end
      deadline_check = 0;
    endtask

    task run_live();
      live_word_t word;
      int held;
      int settled;
      int base0;
      int base1;

      // words before the first frame start are discarded
      for (int w = 0; w < 40; w++) begin
        word.user = 1'b0;
        word.last = w % 16 == 15;
        word.data = live_data(0, 0, 99, w);
        live[0].plan.push_back(word);
        word.data = live_data(1, 0, 99, w);
        live[1].plan.push_back(word);
      end

      // short lines and frame starts
      live_frame(0, 6, 16);
      live_frame(0, 4, 8);
      live_frame(1, 8, 32);
      live_frame(1, 3, 128);
      wait_quiet(10000, "live short lines");

      // lines with an odd word count are padded and reported
      live_frame(0, 1, 12);
      live_frame(0, 2, 4);
      live_frame(1, 3, 8);
      live[1].frame_number++;
      live_line(1, 20, 1'b1);
      live_line(1, 64, 1'b0);
      wait_quiet(10000, "live odd lines");

      // long lines in segments, beside tile rows and under back-pressure
      isp_ready_percent = 60;
      live[0].gap_percent = 20;
      live[1].gap_percent = 5;
      launch(0, frame(40'h01_0000_0000, 64, 320, 0, 256, 64, PACK_RAW10, 32'd1_000_000));
      for (int f = 0; f < 4; f++) begin
        live_frame(0, 4, 320);
        live_frame(1, 3, 512);
      end
      wait_quiet(20000, "live beside tiles");

      // a full FIFO and a full line-mark queue hold liveN_tready low
      isp_ready_percent = 100;
      live[0].gap_percent = 0;
      live[1].gap_percent = 0;
      base0 = live_words_held(0);
      base1 = live_words_held(1);
      isp_stall = 1;
      live_frame(0, 2, 1024);
      live_frame(1, 30, 8);
      wait_cycles(900);
      held = live_words_held(0) - base0;
      settled = live_words_held(1) - base1;
      wait_cycles(200);
      if (live_words_held(0) - base0 != held || live_words_held(1) - base1 != settled)
        fail("live inputs still taking words after 900 cycles with the ISP port stalled");
      $display("port stalled: live0 took %0d words, live1 took %0d one-beat lines", held, settled / 2);
      if (held < 256)
        fail($sformatf("live0 took only %0d words with the port stalled, the buffer holds 256", held));
      if (settled < 16)
        fail($sformatf("live1 took only %0d one-beat lines with the port stalled, the line-mark queue holds 8", settled / 2));
      isp_stall = 0;
      wait_quiet(20000, "live after stall");
    endtask

    task run_commands();
      job_config_t good;
      job_config_t cfg;
      int first_sent;
      int c3;
      int c2;
      c3 = 3 % CONTEXTS;
      c2 = 2 % CONTEXTS;

      // refusals and status while idle
      if (irq_level !== 1'b0)
        fail("cmd_irq set after reset");
      command(op_word(OP_STATUS, 0));
      wait_quiet(200, "status idle");
      if (irq_level !== 1'b0)
        fail("cmd_irq set by a STATUS response");
      post(op_word(4'd0, 1));
      post(op_word(4'd6, 2));
      command(op_word(4'd15, 0));
      wait_quiet(200, "bad opcodes");
      if (irq_level !== 1'b1)
        fail("cmd_irq low after REFUSED responses");
      command(op_word(OP_IRQ_CLEAR, 0));
      wait_cycles(8);
      if (irq_level !== 1'b0)
        fail("cmd_irq still set 8 cycles after IRQ_CLEAR");
      post(write_word(CONTEXTS, REG_RING_BASE, 48'h0));
      post(op_word(OP_START, CONTEXTS));
      post(op_word(OP_ABORT, 15));
      post(op_word(OP_STATUS, CONTEXTS));
      post(write_word(0, 8'd7, 48'h1));
      post(write_word(1, 8'd255, 48'h1));
      post(op_word(OP_ABORT, 2));
      wait_quiet(400, "context and register refusals");

      // each START rule, one at a time
      good = frame(40'h01_0000_0000, 64, 320, 5, 256, 64, PACK_RAW10, 32'd1_000_000);
      post_configure(c3, good);
      post(write_word(c3, REG_FORMAT, 48'h3));
      post(write_word(c3, REG_FRAME_SIZE, 48'h0));
      post(op_word(OP_START, c3));
      post(write_word(c3, REG_FORMAT, 48'h2));
      post(op_word(OP_START, c3));
      for (int i = 0; i < 12; i++) begin
        cfg = good;
        case (i)
          0: cfg.width = 16'd120;
          1: cfg.width = 16'd132;
          2: cfg.height = 16'd63;
          3: cfg.height = 16'd131;
          4: cfg.ring_base = good.ring_base + 40'd16;
          5: cfg.ring_size = good.ring_size + 40'd8;
          6: cfg.frame_addr = good.frame_addr + 40'd4;
          7: cfg.stride = good.stride + 24'd16;
          8: cfg.stride = 24'(tight_stride(256, PACK_RAW10) - 32);
          9: cfg.frame_addr = good.ring_base - 40'd32;
          10: cfg.frame_addr = good.ring_base + good.ring_size;
          default: cfg.ring_size = 40'd0;
        endcase
        post_configure(i % CONTEXTS, cfg);
        post(op_word(OP_START, i % CONTEXTS));
      end
      wait_quiet(600, "START rules");

      // a running job refuses writes and starts, and reports its status
      launch(0, good);
      wait_cycles(600);
      post(write_word(0, REG_FRAME_ADDR, {8'd0, good.ring_base}));
      post(op_word(OP_START, 0));
      command(op_word(OP_STATUS, 0));
      wait_job_end(0, 20000);
      command(op_word(OP_STATUS, 0));
      command(op_word(OP_START, 0));
      wait_quiet(20000, "second job with the registers unchanged");

      // ABORT mid-tile, a second ABORT while aborting, and the deadline passing while aborting
      launch(1, frame(40'h01_1000_0000, 64, 768, 0, 512, 64, PACK_RAW12, 32'd2000));
      while (jobs[1] != null && jobs[1].tile_first_cycle.size() < 2)
        @(core_tick);
      wait_cycles(300);
      post(op_word(OP_ABORT, 1));
      post(op_word(OP_STATUS, 1));
      command(op_word(OP_ABORT, 1));
      wait_quiet(20000, "abort");
      command(op_word(OP_STATUS, 1));

      // ABORT before the first row
      post_configure(c2, frame(40'h01_2000_0000, 64, 256, 0, 256, 64, PACK_RAW16, 32'd1_000_000));
      post(op_word(OP_START, c2));
      command(op_word(OP_ABORT, c2));
      wait_quiet(20000, "abort at start");

      // a read error is reported and the tile stays complete
      error_context = 0;
      launch(0, frame(40'h01_0000_0000, 64, 320, 9, 128, 64, PACK_RAW10, 32'd1_000_000));
      wait_quiet(20000, "read error");
      command(op_word(OP_STATUS, 0));

      // so is a mem_rlast before the burst's last beat
      error_context = 2 % CONTEXTS;
      error_by_rlast = 1;
      launch(2 % CONTEXTS, frame(40'h01_2000_0000, 64, 256, 3, 128, 64, PACK_RAW16, 32'd1_000_000));
      wait_quiet(20000, "early mem_rlast");
      error_by_rlast = 0;

      // a deadline miss while the response queue is full, and cmd_tready under back-pressure
      command(op_word(OP_IRQ_CLEAR, 0));
      launch(1, frame(40'h01_1000_0000, 64, 384, 0, 128, 64, PACK_RAW12, 32'd400));
      response_stall = 1;
      first_sent = commands_sent;
      for (int i = 0; i < 16; i++)
        post(op_word(OP_STATUS, c2));
      wait_cycles(3000);
      $display("commands taken with the response stream stalled: %0d of 16", commands_sent - first_sent);
      if (commands_sent - first_sent >= 16)
        fail("16 STATUS commands taken while no response could leave");
      response_stall = 0;
      wait_quiet(20000, "responses after a stall");
      if (irq_level !== 1'b1)
        fail("cmd_irq low after JOB_END and DEADLINE_MISS");
      post(op_word(OP_IRQ_CLEAR, 0));
      command(op_word(OP_STATUS, 0));
      wait_quiet(200, "irq clear");
      if (irq_level !== 1'b0)
        fail("cmd_irq set after IRQ_CLEAR and STATUS");

      // a job's size comes from its own context, also when no other command follows its START
      launch(1, frame(40'h01_1000_0000, 66, 768, 0, 128, 66, PACK_RAW12, 32'd1_000_000));
      wait_quiet(20000, "second size on one context");

      // a WRITE racing a job's end is refused with nothing changed, or taken; the START's phase
      // and the WRITE's delay are both swept so that the WRITE meets every cycle around the end
      configure(1, frame(40'h01_1000_0000, 64, 384, 0, 128, 64, PACK_RAW12, 32'd1_000_000));
      job_end_race = 1;
      for (int trial = 0; trial < 60; trial++) begin
        while (core_cycle % 6 != trial / 10)
          @(core_tick);
        command(op_word(OP_START, 1));
        if (jobs[1] == null) begin
          command(write_word(1, REG_FRAME_SIZE, {16'd0, 16'd64, 16'd128}));
          command(op_word(OP_START, 1));
        end
        command(op_word(OP_ABORT, 1));
        wait_cycles(trial % 10);
        command(write_word(1, REG_FRAME_SIZE, {16'd0, 16'd63, 16'd128}));
        wait_job_end(1, 3000);
        wait_cycles(20);
        settle_optional_refusals();
      end
      job_end_race = 0;
      command(op_word(OP_START, 1));
      if (jobs[1] != null)
        command(op_word(OP_ABORT, 1));
      wait_quiet(3000, "writes racing a job end");

      // START offered during a core reset is not taken, and the reset clears cmd_irq
      command(op_word(4'd0, 0));
      wait_quiet(200, "refusal before a reset");
      configure(0, good);
      if (irq_level !== 1'b1)
        fail("cmd_irq low after a REFUSED response");
      wait_cycles(2);
      #(0.3);
      core_reset_n = 1'b0;
      core_reset_state(core_cycle);
      offer_word = op_word(OP_START, 0);
      offer_during_reset = 1;
      #(CORE_RESET_NS - 2.0);
      offer_during_reset = 0;
      #(2.0);
      core_reset_n = 1'b1;
      command(op_word(OP_STATUS, 0));
      wait_cycles(300);
      wait_quiet(200, "START during reset");
      if (irq_level !== 1'b0)
        fail("cmd_irq set after a core reset and a STATUS");
    endtask

    // resets in mid-traffic

    function job_config_t reset_job(int iteration);
      int c;
      c = iteration % CONTEXTS;
      return frame(40'h01_0000_0000 + 40'(c) * 40'h100_0000, 64, 512, iteration % 8, 128 + 8 * (iteration % 8), 64,
                   2'(iteration % 3), 32'd1_000_000);
    endfunction

    function void reset_live_traffic();
      for (int s = 0; s < 2; s++)
        if (live[s].plan.size() < 200)
          live_frame(s, 3, s == 0 ? 160 : 96);
    endfunction

    task run_resets(bit core, bit cam);
      real phase;
      real cam_delay;
      int c;
      int next;
      bit start_in_reset;
      int timed;
      isp_ready_percent = 90;
      for (int i = 0; i < 8; i++) begin
        c = i % CONTEXTS;
        if (jobs[c] == null)
          launch(c, reset_job(i));
        reset_live_traffic();

        // a START taken during a cam reset alone is carried out as usual
        next = (i + 1) % CONTEXTS;
        start_in_reset = !core && jobs[next] == null;
        if (start_in_reset)
          configure(next, reset_job(i + 1));

        // mid-segment on even turns, mid tile row on odd ones
        if (i % 2 == 0) begin
          while (!live[0].mid_segment)
            @(core_tick);
        end else begin
          while (!(isp_in_packet && isp_packet_tid < CONTEXTS))
            @(core_tick);
        end
        repeat (i % 4) @(cam_tick);
        phase = CAM_PERIOD_NS * (i % 6) / 6.0 + 0.05;
        #(phase);

        cam_delay = 0.0;
        if (core && cam)
          case (i % 4)
            1: cam_delay = 3.1;
            2: cam_delay = CORE_RESET_NS - CAM_RESET_NS;
            3: cam_delay = 9.7;
            default: cam_delay = 0.0;
          endcase
        if (start_in_reset)
          post(op_word(OP_START, next));
        reset_pulse(core, cam, cam_delay);

        // a command is offered in the first cycle after a core reset
        if (core) begin
          launch(c, reset_job(i));
          for (int k = 0; k < CONTEXTS; k++)
            if (jobs[k] != null)
              wait_job_end(k, 30000);
        end else begin
          if (start_in_reset && jobs[next] == null)
            fail($sformatf("context %0d: START during a cam reset was not carried out", next));
          wait_cycles(400);
        end
      end
      reset_live_traffic();
      wait_quiet(60000, "after resets");

      // a cam reset early in a segment makes the core side drain it, and a stall keeps the
      // drain going until the cam side has left its reset
      if (cam && !core) begin
        isp_ready_percent = 100;
        live_frame(0, 2, 256);
        while (!live[0].mid_segment)
          @(core_tick);
        timed = live[0].handshakes_timed;
        isp_stall = 1;
        reset_pulse(1'b0, 1'b1, 0.0);
        wait_cycles(20);
        isp_stall = 0;
        wait_cycles(100);
        if (live[0].handshakes_timed == timed)
          fail("live0: the handshake after a drained packet was not timed");
        live_frame(0, 1, 64);
        wait_quiet(20000, "after the drained reset");
      end
    endtask

    // ring rules at START

    function job_config_t ring_config(logic [39:0] ring_base, logic [39:0] ring_size, int stride,
                                      logic [39:0] frame_addr, int width, int height, logic [1:0] format);
      job_config_t cfg;
      cfg.ring_base = ring_base;
      cfg.ring_size = ring_size;
      cfg.stride = 24'(stride);
      cfg.frame_addr = frame_addr;
      cfg.width = 16'(width);
      cfg.height = 16'(height);
      cfg.format = format;
      cfg.budget = 32'd1_000_000;
      return cfg;
    endfunction

    // the reason is the one that the rules give, and the model must agree
    task start_case(int c, job_config_t cfg, logic [3:0] reason, string what);
      logic [3:0] predicted;
      predicted = start_refusal(cfg);
      if (predicted != reason)
        fail($sformatf("%s: the model gives reason %0d, the rules give %0d", what, predicted, reason));
      if (jobs[c] != null)
        wait_job_end(c, 40000);
      post_configure(c, cfg);
      command(op_word(OP_START, c));
      if (reason == 0 && jobs[c] == null)
        fail($sformatf("%s: the job was expected to start", what));
      $display("%s: %0s", what, reason == 0 ? "started" : $sformatf("refused with %0d", reason));
    endtask

    task run_ring_defect();
      job_config_t cfg;
      cfg = ring_config(40'd0, 40'd16384, 256, 40'd32, 128, 64, PACK_RAW16);
      if (ring_rules_unchecked) begin
        launch(0, cfg);
        wait_quiet(20000, "defect taken");
      end else begin
        start_case(0, cfg, WHY_RING, "defect");
        wait_cycles(3000);
        wait_quiet(20000, "defect");
      end
    endtask

    task ring_refusals(int c);
      logic [39:0] top;
      logic [39:0] base;
      int largest_stride;
      top = 40'hff_ffff_ffe0;
      base = 40'h00_0100_0000;
      largest_stride = 24'hff_ffe0;

      // each rule broken alone
      start_case(c, ring_config(40'hff_ffff_c020, 40'd16384, 256, 40'hff_ffff_c020, 128, 64, PACK_RAW16), WHY_RING,
                 "ring end 32 past 2^40");
      start_case(c, ring_config(base, 40'd16384 + 40'd32, 256, base, 128, 64, PACK_RAW16), WHY_RING,
                 "ring size not a multiple of the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd320 + 40'd160, 320, base + 40'd640, 128, 64, PACK_RAW16), WHY_RING,
                 "ring size half a stride over");
      start_case(c, ring_config(base, 40'd63 * 40'd256, 256, base, 128, 64, PACK_RAW16), WHY_RING,
                 "ring one stride short of the height");
      start_case(c, ring_config(base, 40'd65 * 40'd384, 384, base, 128, 66, PACK_RAW12), WHY_RING,
                 "ring one stride short of height 66");
      start_case(c, ring_config(base, 40'd64 * 40'd256, 256, base + 40'd32, 192, 64, PACK_RAW10), WHY_RING,
                 "line past the stride");

      // the other side of each boundary
      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd5 * 40'd288 + 40'd64, 128, 64, PACK_RAW16),
                 WHY_RING, "line 32 past the stride, RAW16");
      start_case(c, ring_config(base, 40'd64 * 40'd192, 192, base + 40'd64, 128, 64, PACK_RAW10), WHY_RING,
                 "line 32 past the stride, RAW10");
      start_case(c, ring_config(base, 40'd64 * 40'd224, 224, base + 40'd64, 128, 64, PACK_RAW12), WHY_RING,
                 "line 32 past the stride, RAW12");
      start_case(c, ring_config(40'd0 - 40'd64 * 40'd320 + 40'd32, 40'd64 * 40'd320, 320, 40'd0 - 40'd64 * 40'd320 + 40'd32,
                                128, 64, PACK_RAW10), WHY_RING, "ring end 32 past 2^40, RAW10");

      // lines that end 2, 4, 8, 16 and 22 bytes past the stride
      start_case(c, ring_config(base, 40'd64 * 40'd320, 320, base + 40'd32, 232, 64, PACK_RAW10), WHY_RING,
                 "290-byte line 2 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd32, 208, 64, PACK_RAW10), WHY_RING,
                 "260-byte line 4 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd256, 256, base + 40'd32, 152, 64, PACK_RAW12), WHY_RING,
                 "228-byte line 4 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd224, 224, base + 40'd32, 160, 64, PACK_RAW10), WHY_RING,
                 "200-byte line 8 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd288, 288, base + 40'd32, 176, 64, PACK_RAW12), WHY_RING,
                 "264-byte line 8 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd131072, 131072, base + 40'd32, 65528, 64, PACK_RAW16), WHY_RING,
                 "widest RAW16 line 16 past the stride");
      start_case(c, ring_config(base, 40'd64 * 40'd81920, 81920, base + 40'd32, 65528, 64, PACK_RAW10), WHY_RING,
                 "widest RAW10 line 22 past the stride");

      // largest values
      start_case(c, ring_config(40'd0, top, 1024, 40'd0, 128, 64, PACK_RAW16), WHY_RING,
                 "largest ring size, not a multiple of the stride");
      start_case(c, ring_config(40'd64, top, 992, 40'd64, 128, 64, PACK_RAW16), WHY_RING,
                 "largest ring size, end 32 past 2^40");
      start_case(c, ring_config(40'd0, 40'd63 * 40'(largest_stride), largest_stride, 40'd0, 128, 64, PACK_RAW16), WHY_RING,
                 "largest stride, ring one stride short");
      start_case(c, ring_config(40'd0, 40'd64 * 40'(largest_stride), largest_stride, 40'(largest_stride) - 40'd224, 128, 64,
                                PACK_RAW16), WHY_RING, "largest stride, line 32 past it");
      start_case(c, ring_config(40'd0, 40'd65533 * 40'd256, 256, 40'd0, 128, 65534, PACK_RAW16), WHY_RING,
                 "largest height, ring one stride short");
      start_case(c, ring_config(40'd0, 40'd16384, 256, 40'd16384 - 40'd32, 128, 64, PACK_RAW16), WHY_RING,
                 "frame in the ring's last bytes");
      wait_quiet(2000, "ring refusals");
    endtask

    task ring_accepted_case(job_config_t cfg, string what);
      start_case(accepted_cases % CONTEXTS, cfg, 4'd0, what);
      accepted_cases++;
      wait_quiet(40000, what);
    endtask

    task ring_boundaries();
      logic [39:0] top;
      logic [39:0] base;
      int largest_stride;
      top = 40'hff_ffff_ffe0;
      base = 40'h00_0100_0000;
      largest_stride = 24'hff_ffe0;

      ring_accepted_case(ring_config(base, 40'd64 * 40'd256, 256, base + 40'd10 * 40'd256, 128, 64, PACK_RAW16),
                         "ring of exactly height lines");
      ring_accepted_case(ring_config(base, 40'd66 * 40'd384, 384, base + 40'd65 * 40'd384, 128, 66, PACK_RAW12),
                         "ring of exactly height 66 lines");
      ring_accepted_case(ring_config(40'd0 - 40'd64 * 40'd256, 40'd64 * 40'd256, 256, 40'd0 - 40'd256, 128, 64, PACK_RAW16),
                         "ring ending at 2^40");
      ring_accepted_case(ring_config(40'd0 - 40'd64 * 40'd320, 40'd64 * 40'd320, 320, 40'd0 - 40'd3 * 40'd320 + 40'd32, 128, 64,
                                     PACK_RAW10), "ring ending at 2^40, RAW10");
      ring_accepted_case(ring_config(base, 40'd64 * 40'd288, 288, base + 40'd5 * 40'd288 + 40'd32, 128, 64, PACK_RAW16),
                         "line ending at the stride, RAW16");
      ring_accepted_case(ring_config(base, 40'd64 * 40'd192, 192, base + 40'd63 * 40'd192 + 40'd32, 128, 64, PACK_RAW10),
                         "line ending at the stride, RAW10");
      ring_accepted_case(ring_config(base, 40'd70 * 40'd224, 224, base + 40'd32, 128, 64, PACK_RAW12),
                         "line ending at the stride, RAW12");

      // largest values
      ring_accepted_case(ring_config(40'd0, 40'd64 * 40'(largest_stride), largest_stride,
                                     40'd63 * 40'(largest_stride) + 40'(largest_stride) - 40'd256, 128, 64, PACK_RAW16),
                         "largest stride, height lines, line ending at the stride");
      ring_accepted_case(ring_config(40'd0, 40'd65536 * 40'(largest_stride), largest_stride, 40'd65535 * 40'(largest_stride),
                                     128, 64, PACK_RAW16), "largest stride, 65,536 lines");
      ring_accepted_case(ring_config(40'd0, top, 992, top - 40'd992 + 40'd736, 128, 64, PACK_RAW16),
                         "largest ring size");
      ring_accepted_case(ring_config(40'd32, top, 992, 40'd32 + top - 40'd992, 256, 64, PACK_RAW12),
                         "largest ring size ending at 2^40");
      ring_accepted_case(ring_config(base, 40'd65568 * 40'd256, 256, base + 40'd65567 * 40'd256, 128, 64, PACK_RAW16),
                         "65,568 lines for height 64");

      // largest height, aborted in its first tile
      start_case(0, ring_config(40'd0, 40'd65534 * 40'd256, 256, 40'd0, 128, 65534, PACK_RAW16), 4'd0, "largest height");
      wait_cycles(200);
      command(op_word(OP_ABORT, 0));
      wait_quiet(20000, "largest height");

      // frames after a line header, in each packing
      ring_accepted_case(ring_config(40'd0, 40'd32768, 512, 40'd32, 128, 64, PACK_RAW16), "header offset, RAW16");
      ring_accepted_case(ring_config(base, 40'd70 * 40'd512, 512, base + 40'd3 * 40'd512 + 40'd160, 264, 64, PACK_RAW10),
                         "header offset, RAW10");
      ring_accepted_case(ring_config(base, 40'd66 * 40'd416, 416, base + 40'd96, 200, 66, PACK_RAW12),
                         "header offset, RAW12");
    endtask

    // a legal job in context c's own quarter of the address space, or one with a single rule broken
    function job_config_t random_ring_job(int c, int broken);
      job_config_t cfg;
      logic [39:0] region;
      longint line;
      longint stride;
      longint lines;
      longint room;
      longint offset;
      longint first_line;
      int width;
      int height;
      // at most two tiles, since the ISP port sends one tile at a time whatever the contexts
      cfg.format = 2'($urandom_range(2));
      width = 128 + 8 * $urandom_range(16);
      height = width == 128 ? 64 + 2 * $urandom_range(8) : 64;
      line = byte_position(cfg.format, longint'(width));
      stride = (line + 31) / 32 * 32 + 32 * longint'($urandom_range(6));
      lines = longint'(height) + longint'($urandom_range(6));
      case ($urandom_range(7))
        0: stride = 32 * longint'($urandom_range(24'h7_ffff, 24'h1_0000));
        1: lines = longint'(height) + longint'($urandom_range(200000));
        default: ;
      endcase
      room = (stride - line) / 32;
      offset = 32 * ($urandom_range(1) == 0 ? room : longint'($urandom_range(int'(room))));
      first_line = longint'($urandom_range(int'(lines - 1)));
      case (broken)
        1: lines = longint'(height) - 1 - longint'($urandom_range(3));
        2: offset = 32 * ((stride - line) / 32 + 1 + longint'($urandom_range(1) * $urandom_range(3)));
        default: ;
      endcase
      if (first_line >= lines)
        first_line = lines - 1;
      region = 40'(c % 4) << 38;
      cfg.ring_size = 40'(lines * stride);
      if (broken == 3)
        cfg.ring_size = cfg.ring_size + 40'(32 * (1 + $urandom_range(int'(stride / 32) - 2)));
      case ($urandom_range(3))
        0: cfg.ring_base = region + (40'h40_0000_0000 - cfg.ring_size);
        1: cfg.ring_base = region;
        default: cfg.ring_base = region + 40'(32 * longint'($urandom_range(32'h3fff_ffff)));
      endcase
      if (broken == 4)
        cfg.ring_base = 40'hff_ffff_ffe0 - cfg.ring_size + 40'(64 + 32 * $urandom_range(100));
      cfg.stride = 24'(stride);
      cfg.frame_addr = cfg.ring_base + 40'(first_line * stride + offset);
      cfg.width = 16'(width);
      cfg.height = 16'(height);
      cfg.budget = 32'd1_000_000;
      return cfg;
    endfunction

    task ring_random(int count);
      job_config_t cfg;
      int broken;
      int started;
      started = 0;
      arready_percent = 80;
      rvalid_gap_percent = 10;
      isp_ready_percent = 90;
      for (int i = 0; i < count; i++) begin
        int c;
        c = i % CONTEXTS;
        broken = $urandom_range(3) == 0 ? 1 + $urandom_range(3) : 0;
        cfg = random_ring_job(c, broken);
        if (jobs[c] != null)
          wait_job_end(c, 40000);
        start_case(c, cfg, broken == 0 ? 4'd0 : WHY_RING, $sformatf("random %0d", i));
        if (jobs[c] != null)
          started++;
      end
      wait_quiet(60000, "random rings");
      $display("random rings: %0d of %0d started", started, count);
      arready_percent = 100;
      rvalid_gap_percent = 0;
      isp_ready_percent = 100;
    endtask

    // commands offered while a START is checked wait for its answer
    task ring_commands();
      job_config_t good;
      job_config_t refused;
      logic [39:0] base;
      base = 40'h00_0200_0000;
      good = ring_config(base, 40'd64 * 40'd320, 320, base + 40'd32, 128, 64, PACK_RAW10);
      refused = good;
      refused.frame_addr = base + 40'd192;

      // STATUS and START to other contexts
      post_configure(0, good);
      post_configure(1, ring_config(base + 40'h10_0000, 40'd64 * 40'd256, 256, base + 40'h10_0000, 128, 64, PACK_RAW16));
      post(op_word(OP_START, 0));
      post(op_word(OP_STATUS, 1));
      post(op_word(OP_START, 1));
      post(op_word(OP_STATUS, 0));
      command(op_word(OP_STATUS, 1));
      wait_quiet(20000, "STATUS and START behind an accepted START");
      post_configure(0, refused);
      post(op_word(OP_START, 0));
      post(op_word(OP_STATUS, 1));
      command(op_word(OP_START, 1));
      wait_quiet(20000, "STATUS and START behind a refused START");

      // WRITE and ABORT to the context being checked
      post_configure(0, good);
      post(op_word(OP_START, 0));
      post(write_word(0, REG_FRAME_ADDR, {8'd0, refused.frame_addr}));
      command(op_word(OP_ABORT, 0));
      wait_quiet(20000, "WRITE and ABORT behind an accepted START");
      post_configure(0, refused);
      post(op_word(OP_START, 0));
      post(write_word(0, REG_FRAME_ADDR, {8'd0, good.frame_addr}));
      post(op_word(OP_ABORT, 0));
      command(op_word(OP_START, 0));
      wait_quiet(20000, "WRITE and ABORT behind a refused START");

      // register and value fields of other commands are ignored; each context also gets a read
      // error and an ABORT with STATUS while it aborts
      for (int c = 0; c < CONTEXTS; c++)
        configure(c, ring_config(base + 40'(c) * 40'h10_0000, 40'd64 * 40'd320, 320, base + 40'(c) * 40'h10_0000 + 40'd32,
                                 128, 64, 2'(c % 3)));
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < 6; k++)
          post({OP_STATUS, 4'(c), 8'(k), 48'hffff_ffff_ffff});
        error_context = c;
        command({OP_START, 4'(c), 8'(c + 2), 48'hffff_ffff_ffff});
        if (jobs[c] == null)
          fail($sformatf("context %0d: the job was expected to start", c));
        wait_cycles(START_ACCEPTED_CYCLES + 200);
        post({OP_ABORT, 4'(c), 8'(5 - c), 48'hffff_ffff_ffff});
        command({OP_STATUS, 4'(c), 8'(c), 48'hffff_ffff_ffff});
        wait_quiet(20000, "commands with their unused fields set");
      end

      // core reset in the middle of the check, and a START in the first cycle after it
      for (int i = 0; i < 10; i++) begin
        int delay;
        delay = i < 4 ? i : i == 4 ? START_ACCEPTED_CYCLES / 2 : START_ACCEPTED_CYCLES - 8 + i;
        configure(1, i % 2 == 0 ? good : refused);
        command(op_word(OP_START, 1));
        wait_cycles(delay);
        #(0.3);
        reset_pulse(1'b1, 1'b0, 0.0);
        command(op_word(OP_START, 1));
        wait_quiet(200, "START after a reset in the check");
        start_case(1, good, 4'd0, $sformatf("START after a reset %0d cycles into the check", delay));
        wait_quiet(20000, "job after a reset in the check");
      end
    endtask

    // cmd_tready after each kind of START
    task ring_timing();
      job_config_t good;
      job_config_t cfg;
      logic [39:0] base;
      base = 40'h00_0300_0000;
      good = ring_config(base, 40'd64 * 40'd256, 256, base, 128, 64, PACK_RAW16);
      wait_cycles(40);
      for (int i = 0; i < 9; i++) begin
        cfg = good;
        case (i)
          0: cfg.format = 2'd3;
          1: cfg.width = 16'd120;
          2: cfg.stride = 24'd224;
          3: cfg.frame_addr = base + cfg.ring_size;
          4: cfg.ring_size = 40'd63 * 40'd256;
          5: cfg.frame_addr = base + 40'd32;
          6: cfg.ring_size = cfg.ring_size + 40'd32;
          7: begin
            cfg.ring_base = 40'hff_ffff_c000 + 40'd32;
            cfg.frame_addr = cfg.ring_base;
          end
          default: ;
        endcase
        configure(1, cfg);
        wait_cycles(30);
        post(op_word(OP_START, 1));
        command(op_word(OP_STATUS, 2));
        wait_quiet(i == 8 ? 20000 : 400, "START timing");
      end
      launch(1, good);
      wait_cycles(30);
      post(op_word(OP_START, 1));
      command(op_word(OP_STATUS, 2));
      wait_quiet(20000, "START timing while busy");
      foreach (start_cycles_high[kind]) begin
        $display("START %0s: next word taken after %0d to %0d cycles", kind, start_cycles_low[kind], start_cycles_high[kind]);
        $display("FIGURE start_%0s_cycles %0d", kind, start_cycles_high[kind]);
      end
      $display("FIGURE cmd_tready_low_cycles %0d", command_stall_largest);
    endtask

    task run_ring_rules();
      start_timing_check = 1;
      run_ring_defect();
      for (int c = 0; c < CONTEXTS; c++)
        ring_refusals(c);
      ring_boundaries();
      ring_commands();
      ring_random(40);
      ring_timing();
      if (ring_bursts_checked == 0)
        fail("no burst was checked against its ring");
    endtask

    task run(string test);
      case (test)
        "workload": run_workload();
        "latency220": run_latency220();
        "packing": run_packing();
        "frame1080": run_frame1080();
        "ring": run_ring();
        "deadline": run_deadline();
        "live": run_live();
        "commands": run_commands();
        "reset_core": run_resets(1'b1, 1'b0);
        "reset_cam": run_resets(1'b0, 1'b1);
        "reset_both": run_resets(1'b1, 1'b1);
        "ring_rules": run_ring_rules();
        "ring_defect": run_ring_defect();
        default: fail($sformatf("unknown test %s", test));
      endcase
      wait_quiet(20000, "end of run");
      if (row_order.size() != 0)
        fail($sformatf("%0d issued rows never reached the ISP port", row_order.size()));
    endtask

  endclass

endpackage
