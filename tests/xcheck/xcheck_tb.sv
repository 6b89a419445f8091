`timescale 1ns/1ps

// rds by default; rds_deep's checks define CHECK_TOP rds_deep and CHECK_ID_BITS 5
`ifndef CHECK_TOP
`define CHECK_TOP rds
`endif
`ifndef CHECK_ID_BITS
`define CHECK_ID_BITS 4
`endif

module xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CAM_PERIOD = 1.876;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CAM_RESET_CYCLES = 8;

  // the resets change between clock edges, so each is low for exactly its minimum count of its own clock's rising edges
  localparam real RESET_START = 5.3;
  localparam real CAM_RESET_NS = CAM_RESET_CYCLES * CAM_PERIOD;

  // a core reset also resets the live write sides, so it spans the cam minimum as well
  localparam real CORE_RESET_NS = CORE_RESET_CYCLES * CORE_PERIOD > CAM_RESET_NS
                                  ? CORE_RESET_CYCLES * CORE_PERIOD : CAM_RESET_NS;

  localparam int LINE_WORDS = 16;
  localparam int READY_TIMEOUT = 64;
  localparam int PACKET_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 64;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cam_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CAM_PERIOD / 2) cam_clk = ~cam_clk;

  logic [1:0] live_tvalid = '0;
  logic [1:0] live_tlast = '0;
  logic [1:0] live_tuser = '0;
  logic [63:0] live_tdata [2] = '{64'd0, 64'd0};
  wire [1:0] live_tready;

  wire cmd_tready;
  wire cmd_rsp_tvalid;
  wire cmd_rsp_tlast;
  wire [63:0] cmd_rsp_tdata;
  wire cmd_irq;
  wire mem_arvalid;
  wire [39:0] mem_araddr;
  wire [7:0] mem_arlen;
  wire [2:0] mem_arsize;
  wire [1:0] mem_arburst;
  wire [`CHECK_ID_BITS-1:0] mem_arid;
  wire mem_rready;
  wire isp_tvalid;
  wire isp_tlast;
  wire [127:0] isp_tdata;
  wire [3:0] isp_tid;
  wire [3:0] isp_tuser;
  wire [9:0] scan_out;

  // functional mode with every ready input high, so that nothing waits on the testbench
  `CHECK_TOP dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .core_rst_n(core_rst_n),
    .cam_rst_n(cam_rst_n),
    .cmd_tvalid(1'b0),
    .cmd_tlast(1'b0),
    .cmd_tdata(64'd0),
    .cmd_tready(cmd_tready),
    .cmd_rsp_tvalid(cmd_rsp_tvalid),
    .cmd_rsp_tlast(cmd_rsp_tlast),
    .cmd_rsp_tdata(cmd_rsp_tdata),
    .cmd_rsp_tready(1'b1),
    .cmd_irq(cmd_irq),
    .mem_arvalid(mem_arvalid),
    .mem_arready(1'b1),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_arid(mem_arid),
    .mem_rvalid(1'b0),
    .mem_rlast(1'b0),
    .mem_rready(mem_rready),
    .mem_rdata(256'd0),
    .mem_rid('0),
    .mem_rresp(2'd0),
    .live0_tvalid(live_tvalid[0]),
    .live0_tlast(live_tlast[0]),
    .live0_tuser(live_tuser[0]),
    .live0_tdata(live_tdata[0]),
    .live0_tready(live_tready[0]),
    .live1_tvalid(live_tvalid[1]),
    .live1_tlast(live_tlast[1]),
    .live1_tuser(live_tuser[1]),
    .live1_tdata(live_tdata[1]),
    .live1_tready(live_tready[1]),
    .isp_tvalid(isp_tvalid),
    .isp_tlast(isp_tlast),
    .isp_tready(1'b1),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  bit checking = 1'b0;
  int core_cycle = 0;
  int cam_cycle = 0;
  int unknown [string];
  int failures = 0;
  int isp_beats = 0;
  int isp_packets = 0;

  function automatic void fail(string message);
    $display("XCHECK FAIL %s", message);
    failures++;
  endfunction

  function automatic void check_known(string name, logic [3:0] value, int width, string clock, int cycle);
    string bits;
    if (!$isunknown(value)) return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      bits = $sformatf("%b", value);
      bits = bits.substr(4 - width, 3);
      fail($sformatf("%s is %s at %.3f ns, %s cycle %0d after release", name, bits, $realtime, clock, cycle));
    end
    unknown[name]++;
  endfunction

  // control outputs, read before each rising edge of their clock
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      check_known("cmd_tready", cmd_tready, 1, "core_clk", core_cycle);
      check_known("cmd_rsp_tvalid", cmd_rsp_tvalid, 1, "core_clk", core_cycle);
      check_known("cmd_rsp_tlast", cmd_rsp_tlast, 1, "core_clk", core_cycle);
      check_known("cmd_irq", cmd_irq, 1, "core_clk", core_cycle);
      check_known("mem_arvalid", mem_arvalid, 1, "core_clk", core_cycle);
      check_known("mem_rready", mem_rready, 1, "core_clk", core_cycle);
      check_known("isp_tvalid", isp_tvalid, 1, "core_clk", core_cycle);
      check_known("isp_tlast", isp_tlast, 1, "core_clk", core_cycle);
      if (isp_tvalid !== 1'b0) begin
        check_known("isp_tid", isp_tid, 4, "core_clk", core_cycle);
        check_known("isp_tuser", isp_tuser, 4, "core_clk", core_cycle);
      end
      if (isp_tvalid === 1'b1) begin
        isp_beats++;
        if (isp_tlast === 1'b1) isp_packets++;
      end
    end
  end

  always @(negedge cam_clk) begin
    if (checking) begin
      cam_cycle++;
      check_known("live0_tready", live_tready[0], 1, "cam_clk", cam_cycle);
      check_known("live1_tready", live_tready[1], 1, "cam_clk", cam_cycle);
    end
  end

  // one line that starts a frame
  task automatic send_line(int stream);
    int waited = 0;
    while (live_tready[stream] !== 1'b1) begin
      @(posedge cam_clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail($sformatf("live%0d_tready stayed low for %0d cam_clk cycles after release", stream, READY_TIMEOUT));
        return;
      end
    end
    for (int word = 0; word < LINE_WORDS; word++) begin
      @(negedge cam_clk);
      live_tvalid[stream] = 1'b1;
      live_tuser[stream] = (word == 0);
      live_tlast[stream] = (word == LINE_WORDS - 1);
      live_tdata[stream] = {16'(4 * word + 3), 16'(4 * word + 2), 16'(4 * word + 1), 16'(4 * word)};
      do @(posedge cam_clk); while (live_tready[stream] !== 1'b1);
    end
    @(negedge cam_clk);
    live_tvalid[stream] = 1'b0;
    live_tuser[stream] = 1'b0;
    live_tlast[stream] = 1'b0;
  endtask

  initial begin
    // both resets from an unknown state, each at its minimum length
    #(RESET_START);
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    fork
      #(CAM_RESET_NS) cam_rst_n = 1'b1;
      #(CORE_RESET_NS) core_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("XCHECK resets released at %.3f ns", $realtime);

    // a short live line on each input makes isp_tid and isp_tuser matter
    fork
      send_line(0);
      send_line(1);
    join
    for (int cycle = 0; cycle < PACKET_TIMEOUT && isp_packets < 2; cycle++) begin
      @(posedge core_clk);
    end
    if (isp_packets < 2) begin
      fail($sformatf("%0d of 2 live packets reached the ISP port within %0d core_clk cycles", isp_packets, PACKET_TIMEOUT));
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);

    $display("XCHECK %0d core_clk and %0d cam_clk cycles after release, %0d ISP beats in %0d packets",
             core_cycle, cam_cycle, isp_beats, isp_packets);
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown in %0d cycles", name, unknown[name]);
    end
    if (failures != 0) begin
      $error("XCHECK FAIL %0d findings", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(10us);
    $fatal(1, "XCHECK FAIL watchdog");
  end

endmodule
