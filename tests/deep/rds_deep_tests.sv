package rds_deep_tests;

  import rds_pkg::*;
  import rds_ref_pkg::*;
  import rds_tb_pkg::*;
  import rds_tb_tests::*;
  import rds_deep_pkg::*;

  localparam int TILE_CYCLES_400NS_LIMIT = 1300;
  localparam int LATENCY_400NS_CYCLES = 375;

  class deep_tests extends bench_tests;

    function void require(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    task wait_in_flight(int count, int limit, string what);
      int waited;
      waited = 0;
      while (in_flight < count && waited < limit) begin
        @(core_tick);
        waited++;
      end
      if (in_flight < count)
        fail($sformatf("%s: %0d bursts in flight after %0d cycles, expected %0d", what, in_flight, limit, count));
    endtask

    task wait_rows(int c, int rows, int limit);
      int waited;
      waited = 0;
      while (jobs[c] != null && jobs[c].rows_fetched < rows && waited < limit) begin
        @(core_tick);
        waited++;
      end
    endtask

    // runs

    task run_latency375();
      bench_job job;
      int cycles;
      latency_min = LATENCY_400NS_CYCLES;
      latency_max = LATENCY_400NS_CYCLES;
      launch(0, frame(40'h01_0000_0000, 64, 1280, 7, 512, 64, PACK_RAW16, 32'd1_000_000));
      job = jobs[0];
      wait_quiet(20000, "latency375");
      cycles = job.largest_tile_interval(1);
      $display("FIGURE tile_cycles_400ns %0d", cycles);
      if (job.tile_first_cycle.size() < 3)
        fail($sformatf("latency375: only %0d tiles seen, too few to measure", job.tile_first_cycle.size()));
      if (cycles > TILE_CYCLES_400NS_LIMIT)
        fail($sformatf("latency375: tile_cycles_400ns %0d over %0d", cycles, TILE_CYCLES_400NS_LIMIT));
    endtask

    // wide frames in each packing with overlapping last column and band, the rings wrapping inside
    // the frame
    task run_frames();
      launch(0, frame(40'h10_0000_0000, 1080, tight_stride(1928, PACK_RAW10), 1050, 1928, 72, PACK_RAW10, 32'hffff_ffff));
      launch(1, frame(40'h20_0000_0000, 1100, tight_stride(1928, PACK_RAW12) + 32, 1090, 1928, 72, PACK_RAW12,
                      32'hffff_ffff));
      launch(2, frame(40'h30_0000_0000, 1080, tight_stride(1928, PACK_RAW16), 1079, 1928, 72, PACK_RAW16, 32'hffff_ffff));
      wait_quiet(300_000, "frames");
      require(split_rows > 0, "frames: no row was split at 4 KB");
    endtask

    task run_all_resets();
      run_resets(1'b1, 1'b0);
      run_resets(1'b0, 1'b1);
      run_resets(1'b1, 1'b1);
    endtask

    // 32 bursts in flight, IDs in turn, regions across both bank boundaries, out-of-order returns
    task deep_in_flight();
      latency_min = 300;
      latency_max = 700;
      launch(0, frame(40'h06_0000_0000, 140, 192, 3, 128, 128, PACK_RAW10, 32'd1_000_000));
      wait_in_flight(DEEP_IDS, 2000, "short rows at long latency");
      // a budget that takes the deadline just past 2^32, so that its sum carries through every bit
      launch(1, frame(40'h06_1000_0000, 66, 288, 9, 136, 64, PACK_RAW16,
                      32'hffff_ffff - 32'(core_cycle - core_released_cycle + CHECK_CYCLES) + 32'd64));
      launch(2, frame(40'h06_2000_0000, 64, 224, 5, 128, 64, PACK_RAW12, 32'd1_000_000));
      wait_quiet(30000, "32 bursts in flight");
    endtask

    // split rows whose two bursts take IDs 31 and 0, with 32 IDs in use
    // the latency keeps the 32 IDs, not the ring, the bound: 16 rows of 8 beats
    task deep_splits();
      latency_min = 330;
      latency_max = 450;

      // one row of this frame is split, so 73 bursts in all make the next ID odd
      if (next_id % 2 == 0) begin
        launch(0, frame(40'h07_0000_0000 + 40'd4064, 70, 4128, 0, 128, 64, PACK_RAW16, 32'd1_000_000));
        wait_quiet(20000, "odd burst count");
      end
      require(next_id % 2 == 1, $sformatf("next ID %0d after the odd burst count, expected an odd one", next_id));

      // every row crosses 4 KB 128 bytes in, as two bursts of 4 beats
      launch(1, frame(40'h07_1000_0000 + 40'd3968, 140, 4096, 0, 128, 128, PACK_RAW16, 32'd1_000_000));
      wait_in_flight(DEEP_IDS, 2000, "split rows at long latency");
      wait_rows(1, 40, 10000);
      error_job_context = 1;
      wait_quiet(30000, "split rows");
      command(op_word(OP_STATUS, 1));

      // error beats on a split row's first burst alone still mark the row
      launch(1, frame(40'h07_1000_0000 + 40'd3968, 140, 4096, 7, 128, 64, PACK_RAW16, 32'd1_000_000));
      wait_rows(1, 20, 10000);
      error_next_kind = ERROR_DECERR_MIDDLE;
      error_split_context = 1;
      wait_quiet(30000, "split rows with an error in the first half");
      require(error_split_context < 0, "no split row took the error beats in its first half");
    endtask

    // every context's job gets error beats in one burst, on another ID each round, so that an error
    // reported to the wrong context is missing from its own JOB_END
    task deep_errors();
      latency_min = 300;
      latency_max = 600;
      for (int round = 0; round < DEEP_IDS / CONTEXTS; round++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          launch(c, frame(40'h08_0000_0000 + 40'(c) * 40'h100_0000, 70, 192, round + c, 128, 64, PACK_RAW10, 32'd1_000_000));
          error_id[c] = round * CONTEXTS + c;
        end
        command(op_word(OP_STATUS, round % CONTEXTS));
        wait_quiet(30000, "error beats");
        command(op_word(OP_STATUS, (round + 1) % CONTEXTS));
        for (int c = 0; c < CONTEXTS; c++)
          if (error_id[c] >= 0)
            fail($sformatf("context %0d: no burst with ID %0d to carry error beats", c, error_id[c]));
        error_id = '{default: -1};
      end
      require(&error_ids_seen, $sformatf("error beats on IDs %b only", error_ids_seen));
    endtask

    // deadlines

    // time count of the design in the cycle that a START taken `ahead` cycles from now loads its deadline
    function logic [39:0] time_at_start(int ahead);
      return 40'(core_cycle - core_released_cycle + longint'(ahead) + longint'(CHECK_CYCLES));
    endfunction

    // one tile in each context, started in turn, each deadline at its target in the design's time count
    task deadline_round(logic [39:0] target[CONTEXTS], string what);
      job_config_t cfg;
      deadline_check = 1;
      for (int c = 0; c < CONTEXTS; c++) begin
        wait (command_queue.size() == 0);
        wait_cycles(START_ACCEPTED_CYCLES + 4);
        cfg = frame(40'h0b_0000_0000 + 40'(c) * 40'h100_0000, 64, 320, c, 128, 64, 2'(c % 3), 32'd0);
        // seven register writes of about four cycles each come before the START
        cfg.budget = 32'(target[c] - time_at_start(30));
        launch(c, cfg);
      end
      wait_quiet(30000, what);
      deadline_check = 0;
    endtask

    // deadlines on both sides of a multiple of 2^10, 2^20 or 2^30, where the order takes a borrow
    // from the parts below; the multiple of 2^10 is taken ahead of each round
    task deadline_straddle(int part);
      logic [39:0] boundary;
      logic [39:0] target[CONTEXTS];
      int offsets[2][CONTEXTS] = '{'{-400, -200, 200, 400}, '{-400, 200, -200, 400}};
      for (int round = 0; round < 2; round++) begin
        boundary = part == 1 ? (time_at_start(10000) + 40'd1023) & ~40'd1023 : 40'd1 << (10 * part);
        for (int c = 0; c < CONTEXTS; c++)
          target[c] = boundary + 40'(offsets[round][c]);
        deadline_round(target, $sformatf("deadlines across %0h, round %0d", boundary, round));
      end
    endtask

    // budgets with bits 20 to 31 set over a clear group at 16 to 19, so that a carry out of bit 15
    // stops there, in ascending and then descending order
    task deadline_low_carry();
      logic [39:0] target[CONTEXTS];
      logic [39:0] now;
      for (int round = 0; round < 2; round++) begin
        // the time count's low 16 bits must exceed the largest step taken off 0xffff
        while (time_at_start(0) % 65536 < 3500 || time_at_start(0) % 65536 > 60000)
          @(core_tick);
        now = time_at_start(0);
        for (int c = 0; c < CONTEXTS; c++)
          target[c] = now + 40'(c) * 40'(START_ACCEPTED_CYCLES + 40) + 40'hfff0_ffff - 40'd100
                      - 40'(1000 * (round == 0 ? CONTEXTS - 1 - c : c));
        deadline_round(target, $sformatf("budgets around a clear group at bits 16 to 19, round %0d", round));
      end
    endtask

    // budgets with bits 16 to 31 set, so that a time count above 2^16 carries from inside that group
    // into bit 32
    task deadline_high_carry();
      logic [39:0] target[CONTEXTS];
      logic [39:0] now;
      while (time_at_start(0) < 40'd66000)
        @(core_tick);
      for (int round = 0; round < 2; round++) begin
        now = time_at_start(0);
        for (int c = 0; c < CONTEXTS; c++)
          target[c] = now + 40'(c) * 40'(START_ACCEPTED_CYCLES + 40) + 40'hffff_0000 + 40'd300
                      + 40'(1000 * (round == 0 ? c : CONTEXTS - 1 - c));
        deadline_round(target, $sformatf("budgets with bits 16 to 31 set, round %0d", round));
      end
    endtask

    task deep_deadlines();
      latency_min = 40;
      latency_max = 80;
      for (int part = 1; part < 4; part++)
        deadline_straddle(part);
      deadline_low_carry();
      deadline_high_carry();
    endtask

    // commands

    // every context misses its deadline and ends while the response stream is held, so that each has
    // a miss and an end waiting together
    task deep_misses_held();
      for (int c = 0; c < CONTEXTS; c++)
        launch(c, frame(40'h0c_0000_0000 + 40'(c) * 40'h100_0000, 64, 320, c, 128, 64, 2'(c % 3), 32'd700));
      // nine STATUS answers fill the response queue and its output register; no further command is
      // offered, since its answer could follow a JOB_END that is queued but not yet seen
      response_stall = 1;
      for (int i = 0; i < 9; i++)
        post(op_word(OP_STATUS, i % CONTEXTS));
      for (int c = 0; c < CONTEXTS; c++)
        while (jobs[c] != null && !jobs[c].output_done())
          @(core_tick);
      wait_cycles(200);
      for (int c = 0; c < CONTEXTS; c++)
        if (jobs[c] == null)
          fail($sformatf("context %0d: JOB_END while the response stream was held", c));
      response_stall = 0;
      wait_quiet(20000, "misses and ends held back together");
    endtask

    // registers written in the reverse order, so that a write that also reaches a register written
    // before it shows; as a budget, the low bits of each address and of the format miss at once
    function void post_configure_reversed(int c, job_config_t cfg);
      post(write_word(c, REG_BUDGET, {16'd0, cfg.budget}), 1'b0);
      post(write_word(c, REG_FORMAT, {46'd0, cfg.format}), 1'b0);
      post(write_word(c, REG_FRAME_SIZE, {16'd0, cfg.height, cfg.width}), 1'b0);
      post(write_word(c, REG_FRAME_ADDR, {8'd0, cfg.frame_addr}), 1'b0);
      post(write_word(c, REG_STRIDE, {24'd0, cfg.stride}), 1'b0);
      post(write_word(c, REG_RING_SIZE, {8'd0, cfg.ring_size}), 1'b0);
      post(write_word(c, REG_RING_BASE, {8'd0, cfg.ring_base}), 1'b1);
    endfunction

    task deep_reversed_writes();
      for (int c = 0; c < CONTEXTS; c++) begin
        post_configure_reversed(c, frame(40'h0d_0000_0000 + 40'(c) * 40'h1_0000_0000, 64, 320, 0, 128, 64, 2'(c % 3),
                                         32'd1_000_000));
        command(op_word(OP_START, c));
        if (jobs[c] == null)
          fail($sformatf("context %0d: the job was expected to start", c));
      end
      wait_quiet(20000, "registers written in reverse order");
    endtask

    // a START refused by the ring checks, and one refused at once, leave the flags and count of the
    // last job, which was aborted, read with an error and late; so does another context's START that
    // passes the ring checks, while the job aborts and after it has ended
    task deep_flags_kept();
      job_config_t ring_refused;
      job_config_t format_refused;
      int other;
      for (int c = 0; c < CONTEXTS; c++) begin
        other = (c + 1) % CONTEXTS;
        error_context = c;
        launch(c, frame(40'h0e_0000_0000 + 40'(c) * 40'h100_0000, 64, 512, 0, 256, 64, PACK_RAW16, 32'd300));
        while (jobs[c] != null && jobs[c].rows_fetched < 10)
          @(core_tick);
        command(op_word(OP_ABORT, c));
        launch(other, frame(40'h0e_8000_0000 + 40'(other) * 40'h100_0000, 64, 320, 0, 128, 64, PACK_RAW10,
                            32'd1_000_000));
        wait_job_end(c, 20000);
        if (last_flags[c] != 3'b111)
          fail($sformatf("context %0d: last job ended with flags %b, expected 111", c, last_flags[c]));
        ring_refused = frame(40'h0e_0000_0000 + 40'(c) * 40'h100_0000, 64, 256, 0, 192, 64, PACK_RAW10, 32'd300);
        ring_refused.frame_addr = ring_refused.ring_base + 40'd32;
        start_case(c, ring_refused, WHY_RING, $sformatf("context %0d, line past the stride after an aborted job", c));
        command(op_word(OP_STATUS, c));
        format_refused = ring_refused;
        format_refused.format = 2'd3;
        start_case(c, format_refused, WHY_FORMAT, $sformatf("context %0d, format 3 after an aborted job", c));
        command(op_word(OP_STATUS, c));
        wait_job_end(other, 20000);
        command(op_word(OP_STATUS, (c + CONTEXTS - 1) % CONTEXTS));
        wait_quiet(2000, "flags after refused STARTs");
      end
    endtask

    task deep_commands();
      command(op_word(OP_IRQ_CLEAR, 0));
      deep_misses_held();
      deep_reversed_writes();
      deep_flags_kept();
    endtask

    // ring rules

    // a frame below its ring base by a borrow that ends at each bit position in turn
    task deep_frame_below_base();
      logic [39:0] base;
      for (int c = 0; c < CONTEXTS; c++)
        for (int k = 6; k < 40; k++) begin
          base = 40'd1 << k;
          start_case(c, ring_config(base, 40'd64 * 40'd256, 256, 40'd32, 128, 64, PACK_RAW16), WHY_RING,
                     $sformatf("context %0d, frame at 32 under a base of 2^%0d", c, k));
          start_case(c, ring_config(base, 40'd64 * 40'd256, 256, base - 40'd32, 128, 64, PACK_RAW16), WHY_RING,
                     $sformatf("context %0d, frame just below a base of 2^%0d", c, k));
        end
      wait_quiet(2000, "frames below the ring base");
    endtask

    task run_deep();
      deep_in_flight();
      deep_splits();
      deep_errors();
      require(in_flight_largest == DEEP_IDS, $sformatf("at most %0d bursts were in flight, expected %0d", in_flight_largest,
                                                      DEEP_IDS));
      require(id_wraps >= 20, $sformatf("IDs wrapped from 31 to 0 only %0d times", id_wraps));
      require(split_wraps >= 2, $sformatf("%0d split rows took IDs 31 and 0, expected at least 2", split_wraps));
      require(full_with_splits >= 5, $sformatf("every ID in flight with 8 or more split rows %0d times, expected 5", full_with_splits));
      require(bank_crossings >= 20 && ring_crossings >= 20,
              $sformatf("%0d regions across slots 127/128 and %0d across 255/0, expected 20 of each", bank_crossings,
                        ring_crossings));
      require(out_of_order_bursts >= 200, $sformatf("only %0d bursts finished out of order", out_of_order_bursts));
      for (int kind = 0; kind < int'(ERROR_KINDS); kind++)
        require(error_kind_count[kind] > 0, $sformatf("no burst with error kind %0d", kind));
    endtask

    // core resets with every ID outstanding; beats of the dropped bursts still come back, and the job
    // started in the first cycle after the reset must be exact
    task run_reset_deep();
      real phase;
      int delay;
      job_config_t first;
      stale_returns = 1;
      for (int i = 0; i < 6; i++) begin
        latency_min = 300;
        latency_max = 600;
        launch(0, frame(40'h09_0000_0000, 140, 192, i, 128, 128, PACK_RAW10, 32'd1_000_000));
        launch(1, frame(40'h09_1000_0000, 66, 288, i, 136, 64, PACK_RAW16, 32'd1_000_000));
        wait_in_flight(DEEP_IDS, 3000, "before the core reset");
        delay = i < 3 ? i : 150 * (i - 2);
        wait_cycles(delay);
        phase = core_period_ns * (i % 4) / 4.0 + 0.05;
        #(phase);
        $display("core reset with %0d bursts in flight", in_flight);
        reset_pulse(1'b1, 1'b0, 0.0);

        latency_min = 20 + 40 * i;
        latency_max = 200 + 40 * i;
        first = frame(40'h09_2000_0000 + 40'(i) * 40'h10_0000, 66, i % 2 == 0 ? 192 : 288, i, i % 2 == 0 ? 128 : 136,
                      64, i % 2 == 0 ? PACK_RAW10 : PACK_RAW16, 32'd1_000_000);
        launch(i % CONTEXTS, first);
        wait_job_end(i % CONTEXTS, 20000);
        command(op_word(OP_STATUS, i % CONTEXTS));
        wait_quiet(2000, "first job after a core reset");
      end
      stale_returns = 0;
      require(resets_at_full >= 3, $sformatf("only %0d core resets came with %0d bursts outstanding", resets_at_full, DEEP_IDS));
      require(stale_beats_sent >= 200, $sformatf("only %0d stale beats were offered after the resets", stale_beats_sent));
      require(stale_beats_after_done >= 20, $sformatf("only %0d stale beats came after their ID's new burst", stale_beats_after_done));
    endtask

    task run(string test);
      case (test)
        "workload": run_workload();
        "latency375": run_latency375();
        "packing": run_packing();
        "frames": run_frames();
        "ring": run_ring();
        "deadline": begin
          run_deadline();
          deep_deadlines();
        end
        "live": run_live();
        "commands": begin
          run_commands();
          deep_commands();
        end
        "resets": run_all_resets();
        "ring_rules": begin
          run_ring_rules();
          deep_frame_below_base();
        end
        "deep": run_deep();
        "reset_deep": run_reset_deep();
        default: fail($sformatf("unknown test %s", test));
      endcase
      wait_quiet(20000, "end of run");
      if (row_order.size() != 0)
        fail($sformatf("%0d issued rows never reached the ISP port", row_order.size()));
    endtask

  endclass

endpackage
