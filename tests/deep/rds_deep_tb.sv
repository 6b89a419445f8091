`timescale 1ns/1ps

module rds_deep_tb;

  import rds_pkg::*;
  import rds_ref_pkg::*;
  import rds_tb_pkg::*;
  import rds_tb_tests::*;
  import rds_deep_pkg::*;
  import rds_deep_tests::*;

  string test;

  logic core_clk;
  logic cam_clk;
  logic core_rst_n;
  logic cam_rst_n;

  assign core_rst_n = core_reset_n;
  assign cam_rst_n = cam_reset_n;

  logic cmd_tvalid;
  logic cmd_tlast;
  logic [63:0] cmd_tdata;
  logic cmd_tready;
  logic cmd_rsp_tvalid;
  logic cmd_rsp_tlast;
  logic [63:0] cmd_rsp_tdata;
  logic cmd_rsp_tready;
  logic cmd_irq;

  logic mem_arvalid;
  logic mem_arready;
  logic [39:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic [4:0] mem_arid;
  logic mem_rvalid;
  logic mem_rlast;
  logic mem_rready;
  logic [255:0] mem_rdata;
  logic [4:0] mem_rid;
  logic [1:0] mem_rresp;

  logic live0_tvalid;
  logic live0_tlast;
  logic live0_tuser;
  logic [63:0] live0_tdata;
  logic live0_tready;
  logic live1_tvalid;
  logic live1_tlast;
  logic live1_tuser;
  logic [63:0] live1_tdata;
  logic live1_tready;

  logic isp_tvalid;
  logic isp_tlast;
  logic isp_tready;
  logic [127:0] isp_tdata;
  logic [3:0] isp_tid;
  logic [3:0] isp_tuser;

  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  rds_deep dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .core_rst_n(core_rst_n),
    .cam_rst_n(cam_rst_n),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tlast(cmd_tlast),
    .cmd_tdata(cmd_tdata),
    .cmd_tready(cmd_tready),
    .cmd_rsp_tvalid(cmd_rsp_tvalid),
    .cmd_rsp_tlast(cmd_rsp_tlast),
    .cmd_rsp_tdata(cmd_rsp_tdata),
    .cmd_rsp_tready(cmd_rsp_tready),
    .cmd_irq(cmd_irq),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_arid(mem_arid),
    .mem_rvalid(mem_rvalid),
    .mem_rlast(mem_rlast),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rid(mem_rid),
    .mem_rresp(mem_rresp),
    .live0_tvalid(live0_tvalid),
    .live0_tlast(live0_tlast),
    .live0_tuser(live0_tuser),
    .live0_tdata(live0_tdata),
    .live0_tready(live0_tready),
    .live1_tvalid(live1_tvalid),
    .live1_tlast(live1_tlast),
    .live1_tuser(live1_tuser),
    .live1_tdata(live1_tdata),
    .live1_tready(live1_tready),
    .isp_tvalid(isp_tvalid),
    .isp_tlast(isp_tlast),
    .isp_tready(isp_tready),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rds_deep_memory u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arvalid(mem_arvalid),
    .arready(mem_arready),
    .araddr(mem_araddr),
    .arlen(mem_arlen),
    .arsize(mem_arsize),
    .arburst(mem_arburst),
    .arid(mem_arid),
    .rvalid(mem_rvalid),
    .rready(mem_rready),
    .rdata(mem_rdata),
    .rid(mem_rid),
    .rresp(mem_rresp),
    .rlast(mem_rlast)
  );

  rds_tb_live #(.STREAM(0)) u_live0 (
    .clk(cam_clk),
    .cam_rst_n(cam_rst_n),
    .core_rst_n(core_rst_n),
    .tvalid(live0_tvalid),
    .tready(live0_tready),
    .tdata(live0_tdata),
    .tlast(live0_tlast),
    .tuser(live0_tuser)
  );

  rds_tb_live #(.STREAM(1)) u_live1 (
    .clk(cam_clk),
    .cam_rst_n(cam_rst_n),
    .core_rst_n(core_rst_n),
    .tvalid(live1_tvalid),
    .tready(live1_tready),
    .tdata(live1_tdata),
    .tlast(live1_tlast),
    .tuser(live1_tuser)
  );

  // ISP and response outputs at and after a core reset
  rds_reset_outputs u_reset_outputs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .isp_tvalid(isp_tvalid),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .isp_tlast(isp_tlast)
  );

  rds_response_outputs u_response_outputs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_rsp_tvalid(cmd_rsp_tvalid),
    .cmd_rsp_tdata(cmd_rsp_tdata),
    .cmd_rsp_tlast(cmd_rsp_tlast)
  );

  // clocks

  initial begin
    core_period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    core_clk = 1'b0;
    cam_clk = 1'b0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #0.377;
        forever #(CAM_PERIOD_NS / 2.0) cam_clk = ~cam_clk;
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // sinks

  always @(posedge core_clk) begin
    isp_tready <= !isp_stall && ($urandom_range(99) < isp_ready_percent);
    cmd_rsp_tready <= !response_stall && ($urandom_range(99) < response_ready_percent);
  end

  // ISP port checks

  logic core_reset_before;
  int edges_since_release;
  bit command_port_opened;
  int response_ready_run;
  int command_stall_run;
  logic previous_valid;
  logic previous_ready;
  isp_beat_t previous_beat;
  logic [3:0] previous_tid;
  bit in_packet;
  int packet_tid;
  bit packet_seen;
  longint tlast_visible_cycle;
  int last_live_served;
  bit row_end_valid;
  longint row_end_cycle;
  bit row_end_pending[2];
  logic previous_rsp_valid;
  logic previous_rsp_ready;
  logic [63:0] previous_rsp_data;
  logic previous_rsp_last;
  longint start_taken_cycle;
  bit start_waiting;
  string start_waiting_kind;
  bit start_timed;

  function automatic void clear_port_state();
    in_packet = 0;
    packet_seen = 0;
    row_end_valid = 0;
    last_live_served = -1;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_rsp_valid = 1'b0;
    previous_rsp_ready = 1'b0;
  endfunction

  function automatic void packet_start(int tid, longint cycle);
    bit pending[2];
    if (packet_seen && cycle - core_released_cycle > 64) begin
      for (int s = 0; s < 2; s++)
        pending[s] = live[s].surely_pending(tlast_visible_cycle);
      if (pending[0] || pending[1])
        live_first_checks++;
      if (pending[0] && pending[1])
        alternation_checks++;
      if ((pending[0] || pending[1]) && tid < 8)
        fail($sformatf("tile row of context %0d sent while live%0d had a segment waiting", tid, pending[0] ? 0 : 1));
      if (pending[0] && pending[1] && last_live_served >= 0 && tid == 8 + last_live_served)
        fail($sformatf("live%0d sent twice in a row while live%0d was waiting", last_live_served, 1 - last_live_served));
      if (pending[0] && pending[1] && last_live_served < 0 && tid != 8)
        fail("both live inputs waiting after a core reset, and live0 did not go first");
    end
    if (tid >= 8 && row_end_valid && measure_live_latency && row_end_pending[tid - 8] && !row_end_pending[9 - tid]) begin
      live_latency_count++;
      if (int'(cycle - row_end_cycle) > live_latency_largest)
        live_latency_largest = int'(cycle - row_end_cycle);
    end
    row_end_valid = 0;
  endfunction

  always @(posedge core_clk) begin
    isp_beat_t beat;
    int tid;
    beat.data = isp_tdata;
    beat.user = isp_tuser;
    beat.last = isp_tlast;
    tid = int'(isp_tid);
    if (!core_rst_n) begin
      if (!core_reset_before && isp_tvalid && isp_tready)
        $display("cycle %0d: ISP beat at the first edge of a core reset, dropped with the port", core_cycle);
      if (core_reset_before && (isp_tvalid || mem_arvalid || cmd_rsp_tvalid || cmd_tready || mem_rready))
        fail($sformatf("core reset: isp_tvalid %b mem_arvalid %b cmd_rsp_tvalid %b cmd_tready %b mem_rready %b, all must be 0",
                       isp_tvalid, mem_arvalid, cmd_rsp_tvalid, cmd_tready, mem_rready));
      clear_port_state();
      isp_in_packet = 0;
    end else begin
      if (core_reset_before) begin
        core_released_cycle = core_cycle;
        edges_since_release = 0;
      end
      edges_since_release++;

      // the command and fabric ports open on the third or fourth edge after release
      if (edges_since_release <= 3 && (cmd_tready !== 1'b0 || mem_rready !== 1'b0))
        fail($sformatf("cmd_tready %b mem_rready %b at edge %0d after core reset, expected to rise on the third or fourth",
                       cmd_tready, mem_rready, edges_since_release));
      if (edges_since_release == 4) begin
        command_port_opened = cmd_tready === 1'b1;
        if (mem_rready !== cmd_tready)
          fail("mem_rready and cmd_tready rose on different edges after core reset");
      end
      if (edges_since_release == 5 && !command_port_opened && (cmd_tready !== 1'b1 || mem_rready !== 1'b1))
        fail($sformatf("cmd_tready %b mem_rready %b five edges after core reset, expected both high", cmd_tready, mem_rready));

      // with responses always taken, cmd_tready is low for at most 86 cycles, and for at most 16 unless a
      // START waits for the ring checks
      response_ready_run = cmd_rsp_tready ? response_ready_run + 1 : 0;
      command_stall_run = (!cmd_tready && response_ready_run > 24 && edges_since_release > 5) ? command_stall_run + 1 : 0;
      if (command_stall_run > command_stall_largest)
        command_stall_largest = command_stall_run;
      if (command_stall_run == COMMAND_STALL_LIMIT + 1)
        fail($sformatf("cmd_tready low for %0d cycles while cmd_rsp_tready was held high", COMMAND_STALL_LIMIT + 1));
      if (command_stall_run == COMMAND_STALL_PLAIN_LIMIT + 1
          && !(start_waiting && (start_waiting_kind == "accepted" || start_waiting_kind == "ring_rule")))
        fail($sformatf("cmd_tready low for %0d cycles with no START waiting for the ring checks",
                       COMMAND_STALL_PLAIN_LIMIT + 1));

      if (core_cycle - core_released_cycle > 4) begin
        if ($isunknown({isp_tvalid, mem_arvalid, cmd_rsp_tvalid, cmd_tready, cmd_irq, mem_rready}))
          fail("control output unknown after reset");
        if (isp_tvalid && $isunknown({isp_tid, isp_tuser, isp_tlast}))
          fail("ISP flags unknown while isp_tvalid");
      end
      if (core_cycle - core_released_cycle > 8 && mem_rready !== 1'b1)
        fail("mem_rready low out of reset");

      // port stalled or taken by another source, for the live handshake timing
      for (int s = 0; s < 2; s++)
        if (!isp_tready || (isp_tvalid && tid != 8 + s))
          live[s].blocked_cycle = core_cycle;

      // stalled beats hold
      if (previous_valid && !previous_ready)
        if (!isp_tvalid || beat != previous_beat || isp_tid != previous_tid)
          fail("ISP beat changed or withdrawn while isp_tready was low");
      if (isp_tvalid && isp_tlast && !(previous_valid && !previous_ready))
        tlast_visible_cycle = core_cycle;

      if (isp_tvalid && isp_tready) begin
        if (in_packet && tid != packet_tid)
          fail($sformatf("ISP packet of tid %0d interrupted by tid %0d", packet_tid, tid));
        if (!in_packet)
          packet_start(tid, core_cycle);
        in_packet = !isp_tlast;
        packet_tid = tid;
        isp_in_packet = in_packet;
        isp_packet_tid = tid;
        if (tid < CONTEXTS) begin
          tile_beat_seen(tid, beat, core_cycle);
          if (isp_tlast) begin
            row_end_valid = 1;
            row_end_cycle = core_cycle;
            for (int s = 0; s < 2; s++)
              row_end_pending[s] = live[s].surely_pending(core_cycle);
          end
        end else if (tid == 8 || tid == 9) begin
          live[tid - 8].check_beat(beat, core_cycle);
          last_live_served = tid - 8;
        end else begin
          fail($sformatf("ISP beat with tid %0d", tid));
        end
        if (isp_tlast)
          packet_seen = 1;
      end
      previous_valid = isp_tvalid;
      previous_ready = isp_tready;
      previous_beat = beat;
      previous_tid = isp_tid;

      // responses
      if (previous_rsp_valid && !previous_rsp_ready)
        if (!cmd_rsp_tvalid || cmd_rsp_tdata != previous_rsp_data || cmd_rsp_tlast != previous_rsp_last)
          fail("response changed or withdrawn while cmd_rsp_tready was low");
      if (cmd_rsp_tvalid && cmd_rsp_tready) begin
        if (cmd_rsp_tdata[63:60] != RSP_STATUS && !irq_cleared_ever && cmd_irq !== 1'b1)
          fail($sformatf("response %h on the port while cmd_irq is low", cmd_rsp_tdata));
        response_seen(cmd_rsp_tdata, cmd_rsp_tlast, core_cycle);
      end
      previous_rsp_valid = cmd_rsp_tvalid;
      previous_rsp_ready = cmd_rsp_tready;
      previous_rsp_data = cmd_rsp_tdata;
      previous_rsp_last = cmd_rsp_tlast;
    end
    core_reset_before <= !core_rst_n;
  end

  // command stream

  always @(posedge core_clk) begin
    bit accepted;
    accepted = cmd_tvalid && cmd_tready && core_rst_n && !core_reset_before && !offer_during_reset;
    if (!core_rst_n)
      start_waiting = 0;
    if (start_waiting && cmd_tready) begin
      if (start_timed && cmd_rsp_tready)
        start_answered(start_waiting_kind, int'(core_cycle - start_taken_cycle));
      start_waiting = 0;
    end
    if (start_waiting && !cmd_rsp_tready)
      start_timed = 0;
    if (accepted) begin
      command_sent(cmd_tdata, core_cycle);
      if (cmd_tdata[63:60] == OP_START && cmd_tdata[59:56] < CONTEXTS) begin
        start_waiting = 1;
        start_waiting_kind = start_kind;
        start_taken_cycle = core_cycle;
        start_timed = response_ready_run > 24;
      end
      void'(command_queue.pop_front());
      commands_sent++;
    end
    if (!core_rst_n) begin
      cmd_tvalid <= offer_during_reset;
      cmd_tdata <= offer_word;
      cmd_tlast <= 1'b1;
    end else if (!(cmd_tvalid && !accepted)) begin
      cmd_tvalid <= command_queue.size() > 0;
      if (command_queue.size() > 0) begin
        cmd_tdata <= command_queue[0].word;
        cmd_tlast <= command_queue[0].last;
      end
    end
    irq_level = cmd_irq;
    -> core_tick;
  end

  always @(posedge cam_clk)
    -> cam_tick;

  initial begin
    deep_tests tests;
    int seed;
    longint watchdog_ns;
    bench_reset_state();
    deep_reset_state();
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    cmd_tdata = '0;
    isp_tready = 1'b0;
    cmd_rsp_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    // the first edge of the power-up reset is not judged, since the flops have not seen it yet
    core_reset_before = 1'b0;
    start_waiting = 0;
    start_timed = 0;
    edges_since_release = 0;
    response_ready_run = 0;
    command_stall_run = 0;
    tlast_visible_cycle = 0;
    clear_port_state();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace_rows = $test$plusargs("trace_rows");
    ring_rules_unchecked = $test$plusargs("ring_rules_unchecked");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test)
      "frames", "resets", "reset_deep": watchdog_ns = 600_000;
      "ring_rules": watchdog_ns = 500_000;
      default: watchdog_ns = 150_000;
    endcase
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #40.0;
    cam_reset_n = 1'b1;
    #3.3;
    core_reset_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("test %s, %0d contexts", test, CONTEXTS);
    tests = new();
    tests.run(test);
    print_summary();
    print_deep_summary();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
