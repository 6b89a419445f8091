module live_reset_tb;

  // the 937.5 MHz half period is 533.3 ps
  timeunit 1ns;
  timeprecision 100fs;

  localparam real CAM_PERIOD = 1.876;
  localparam int SEGMENT_BEATS = 16;
  localparam int FIRST_WORD_CYCLE = 40;
  localparam int READY_LIMIT_CYCLES = 16;
  localparam int RESET_CYCLES = 8;
  localparam int STALE_LINE = 4;
  localparam int NEW_LINE = 5;
  localparam real STALL_AFTER_RESET = 30.0;
  localparam real TIMEOUT = 3000.0;

  // run settings
  real core_period;
  int phase_ps;
  string skew;
  string traffic;

  logic cam_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cam_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  logic tvalid = 1'b0;
  logic tready;
  logic [63:0] tdata = '0;
  logic tlast = 1'b0;
  logic tuser = 1'b0;

  logic l_valid;
  logic l_ready = 1'b1;
  logic [127:0] l_data;
  logic [3:0] l_user;
  logic l_last;
  logic live_err;

  rds_live dut (
    .cam_clk(cam_clk),
    .cam_rst_n(cam_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .tvalid(tvalid),
    .tready(tready),
    .tdata(tdata),
    .tlast(tlast),
    .tuser(tuser),
    .l_valid(l_valid),
    .l_ready(l_ready),
    .l_data(l_data),
    .l_user(l_user),
    .l_last(l_last),
    .live_err(live_err)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // expected beats, in the order in which they must leave
  typedef struct {
    logic [127:0] data;
    logic [3:0] user;
    logic last;
    int line;
    int beat;
  } beat_t;

  beat_t expected[$];

  // line model: words since the line's start or its last full segment
  logic [63:0] segment_words[$];
  bit model_discard = 1'b1;
  bit model_line_open = 1'b0;
  bit model_frame_line = 1'b0;
  int model_line = 0;
  int model_beat = 0;

  function automatic logic [63:0] word_of(int line, int index);
    return {8'(line), 8'hc5, 16'(index), 32'(line * 32'h9e37_79b1 + index * 32'h85eb_ca6b)};
  endfunction

  function automatic void emit_segment(bit line_end);
    if (segment_words.size() % 2 == 1) segment_words.push_back(64'd0);
    for (int k = 0; k < segment_words.size() / 2; k++) begin
      beat_t beat;
      beat.data = {segment_words[2 * k + 1], segment_words[2 * k]};
      beat.user[0] = (model_beat == 0);
      beat.user[1] = line_end && (2 * k + 2 == segment_words.size());
      beat.user[2] = model_frame_line && (model_beat == 0);
      beat.user[3] = 1'b0;
      beat.last = (2 * k + 2 == segment_words.size());
      beat.line = model_line;
      beat.beat = model_beat;
      expected.push_back(beat);
      model_beat++;
    end
    segment_words.delete();
  endfunction

  function automatic void model_word(logic [63:0] data, logic last, logic user, int line);
    if (model_discard && !user) return;
    model_discard = 1'b0;
    if (!model_line_open) begin
      model_line = line;
      model_beat = 0;
      model_frame_line = user;
      model_line_open = 1'b1;
    end
    segment_words.push_back(data);
    if (last) begin
      emit_segment(1'b1);
      model_line_open = 1'b0;
    end else if (segment_words.size() == 2 * SEGMENT_BEATS) begin
      emit_segment(1'b0);
    end
  endfunction

  // a cam reset drops the line being written and every beat after the packet that has begun, and
  // discards until a frame start
  function automatic void model_cam_reset(bit in_packet);
    int keep;
    keep = 0;
    if (in_packet) begin
      while (keep < expected.size() && !expected[keep].last) keep++;
      keep++;
    end
    while (expected.size() > keep) void'(expected.pop_back());
    segment_words.delete();
    model_line_open = 1'b0;
    model_discard = 1'b1;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("core_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("skew=%s", skew)) skew = "none";
    if (!$value$plusargs("traffic=%s", traffic)) traffic = "idle";
    if (!(skew inside {"none", "cam_run_late", "cam_run_early", "in_valid_early", "pad_pending_early",
                       "cam_up_seen_late"}))
      fail($sformatf("unknown skew %s", skew));
    if (!(traffic inside {"idle", "open", "queued", "writing"})) fail($sformatf("unknown traffic %s", traffic));
    fork
      forever #(CAM_PERIOD / 2.0) cam_clk = !cam_clk;
      begin
        #(real'(phase_ps) / 1000.0);
        forever #(core_period / 2.0) core_clk = !core_clk;
      end
    join_none
  end

  // port rules
  always @(posedge cam_clk) begin
    if (!cam_rst_n && tready) fail("tready high at a cam_clk edge in the cam reset");
  end

  always @(negedge cam_rst_n) begin
    #0.01;
    if (tready) fail("tready high after the cam reset was asserted");
  end

  // word driver, one word offered until taken
  int words_taken = 0;
  int line3_taken = 0;

  task automatic send_word(logic [63:0] data, logic last, logic user, int line);
    tvalid <= 1'b1;
    tdata <= data;
    tlast <= last;
    tuser <= user;
    do @(posedge cam_clk); while (!tready);
    model_word(data, last, user, line);
    words_taken++;
    if (line == 3) line3_taken++;
    tvalid <= 1'b0;
    tlast <= 1'b0;
    tuser <= 1'b0;
  endtask

  task automatic send_line(int line, int words, bit frame_start);
    for (int i = 0; i < words; i++) send_word(word_of(line, i), i == words - 1, frame_start && i == 0, line);
  endtask

  // output side
  bit reset_seen = 1'b0;
  bit window = 1'b0;
  bit open_at_reset = 1'b0;
  bit bench_in_packet = 1'b0;
  bit stall_over = 1'b0;
  int beats_out = 0;
  int errors_before = 0;
  int errors_after = 0;
  real reset_time = 0.0;

  always @(posedge core_clk) begin
    if (core_rst_n && live_err) begin
      if (!reset_seen) begin
        errors_before++;
      end else begin
        errors_after++;
        fail($sformatf("LIVE_ERROR pulse %0.3f ns after the cam reset was asserted", $realtime - reset_time));
      end
    end

    if (core_rst_n && l_valid && l_ready) begin
      beats_out++;
      if (window && expected.size() != 0 && expected[0].line == NEW_LINE) window = 1'b0;
      if (window) begin
        if (!open_at_reset) fail("beat left after the cam reset outside a packet already begun");
        if (l_last) open_at_reset = 1'b0;
      end
      if (expected.size() == 0) begin
        fail($sformatf("beat added: data %h user %b last %b", l_data, l_user, l_last));
      end else begin
        beat_t beat;
        beat = expected.pop_front();
        if (l_data != beat.data)
          fail($sformatf("line %0d beat %0d: data %h, expected %h", beat.line, beat.beat, l_data, beat.data));
        if (l_user != beat.user || l_last != beat.last)
          fail($sformatf("line %0d beat %0d: user %b last %b, expected user %b last %b", beat.line, beat.beat,
                         l_user, l_last, beat.user, beat.last));
      end
      bench_in_packet = !l_last;
    end

    // the open and queued cases stall the output inside the second line's packet until after the reset
    l_ready <= !(traffic inside {"open", "queued"} && beats_out >= 7 && !stall_over);
  end

  // cam reset with one register taking it an edge apart from the others
  task automatic cam_reset();
    #0.05;
    if (skew == "cam_run_early") force dut.cam_run = 1'b0;
    if (skew == "in_valid_early") force dut.in_valid = 1'b0;
    if (skew == "pad_pending_early") force dut.pad_pending = 1'b0;
    #(CAM_PERIOD - 0.15);
    if (skew == "cam_run_late") begin
      if (dut.cam_run !== 1'b1) fail("cam_run low before the cam reset");
      force dut.cam_run = 1'b1;
    end

    // the traffic must be where its case wants it
    if (traffic == "idle" && expected.size() != 0)
      fail($sformatf("%0d beats still to leave at the cam reset", expected.size()));
    if (traffic inside {"open", "queued"} && !(bench_in_packet && !l_ready))
      fail("no packet open and stalled at the cam reset");
    if (traffic inside {"open", "queued"} && (expected.size() == 0 ||
                                               expected[expected.size() - 1].line != (traffic == "open" ? 2 : 3)))
      fail($sformatf("%0d beats to leave at the cam reset, not those of the %s case", expected.size(), traffic));
    if (traffic == "writing" && !(line3_taken > 0 && line3_taken < 2 * SEGMENT_BEATS && expected.size() == 0))
      fail($sformatf("%0d words of the third line taken and %0d beats still to leave at the cam reset",
                     line3_taken, expected.size()));

    // the core side's cam_up synchronizer resolves one core_clk edge late on its fall
    if (skew == "cam_up_seen_late") begin
      fork
        begin
          @(negedge dut.cam_up);
          force dut.u_sync_cam_up.meta = 1'b1;
          @(posedge core_clk);
          #0.05;
          release dut.u_sync_cam_up.meta;
        end
      join_none
    end

    reset_time = $realtime;
    reset_seen = 1'b1;
    open_at_reset = bench_in_packet;
    window = 1'b1;
    cam_rst_n = 1'b0;
    model_cam_reset(bench_in_packet);

    @(posedge cam_clk);
    #0.05;
    if (skew == "cam_run_early" || skew == "cam_run_late") release dut.cam_run;
    if (skew == "in_valid_early") release dut.in_valid;
    if (skew == "pad_pending_early") release dut.pad_pending;
    repeat (RESET_CYCLES) @(posedge cam_clk);
    #0.05;
    cam_rst_n = 1'b1;
  endtask

  int cam_cycle = 0;

  always @(posedge cam_clk) cam_cycle <= cam_cycle + 1;

  task automatic wait_cam_cycle(int cycle);
    while (cam_cycle < cycle) @(posedge cam_clk);
  endtask

  // run
  int ready_cycles = -1;

  initial begin
    int reset_cycle;
    #30.0;
    @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
    @(posedge cam_clk);
    #0.05 cam_rst_n = 1'b1;

    wait_cam_cycle(FIRST_WORD_CYCLE);
    if (!tready) fail("tready low after the power-up handshake");
    case (traffic)
      "open", "queued": reset_cycle = FIRST_WORD_CYCLE + 64;
      "writing": reset_cycle = FIRST_WORD_CYCLE + 82;
      default: reset_cycle = FIRST_WORD_CYCLE + 90;
    endcase

    fork
      begin
        wait_cam_cycle(reset_cycle - 1);
        cam_reset();

        // the handshake, measured from the release or from the end of the drained packet
        wait (!open_at_reset);
        ready_cycles = 0;
        while (!tready && $realtime < TIMEOUT) begin
          @(posedge cam_clk);
          ready_cycles++;
        end
        if (ready_cycles > READY_LIMIT_CYCLES)
          fail($sformatf("tready rose %0d cam_clk cycles after the reset and the drain, %0d allowed", ready_cycles,
                         READY_LIMIT_CYCLES));
      end
      begin
        wait (reset_seen);
        #(STALL_AFTER_RESET);
        stall_over = 1'b1;
      end
      begin
        send_line(1, 3, 1'b1);
        send_line(2, 2 * SEGMENT_BEATS, 1'b0);

        // the queued case has a whole line waiting behind the stalled packet, and the writing case is reset
        // inside the third line, whose rest is discarded after the handshake
        if (traffic == "queued") send_line(3, 8, 1'b0);
        if (traffic == "writing") begin
          wait_cam_cycle(FIRST_WORD_CYCLE + 70);
          send_line(3, 28, 1'b0);
        end else begin
          wait (reset_seen && cam_rst_n);
          send_line(STALE_LINE, 6, 1'b0);
        end

        // a new frame
        send_line(NEW_LINE, 36, 1'b1);
      end
    join

    while (expected.size() != 0 && $realtime < TIMEOUT) @(posedge core_clk);
    repeat (40) @(posedge core_clk);

    if (model_line != NEW_LINE)
      fail($sformatf("the frame after the reset was not taken, line %0d the last modelled", model_line));
    if (expected.size() != 0)
      fail($sformatf("%0d beats lost, the first line %0d beat %0d", expected.size(), expected[0].line,
                     expected[0].beat));
    if (errors_before != 1) fail($sformatf("%0d LIVE_ERROR pulses before the cam reset, 1 expected", errors_before));

    $display("FIGURE live_errors_before %0d", errors_before);
    $display("FIGURE live_errors_after %0d", errors_after);
    $display("FIGURE ready_cycles %0d", ready_cycles);
    $display("FIGURE beats_out %0d", beats_out);
    if (errors == 0) begin
      $display("%s at %0.4f ns, phase %0d ps, %s: %0d words taken, %0d beats checked", skew, core_period, phase_ps,
               traffic, words_taken, beats_out);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(TIMEOUT + 200.0);
    fail("timeout");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
