`timescale 1ns/1ps

// rds by default; rds_deep's checks define CHECK_TOP rds_deep and CHECK_ID_BITS 5
`ifndef CHECK_TOP
`define CHECK_TOP rds
`endif
`ifndef CHECK_ID_BITS
`define CHECK_ID_BITS 4
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;
  localparam int SEARCH_WINDOW = 64;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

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
  wire live0_tready;
  wire live1_tready;
  wire isp_tvalid;
  wire isp_tlast;
  wire [127:0] isp_tdata;
  wire [3:0] isp_tid;
  wire [3:0] isp_tuser;

  // the resets stay released, because test_mode takes them past the synchronizers
  `CHECK_TOP dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .core_rst_n(1'b1),
    .cam_rst_n(1'b1),
    .cmd_tvalid(1'b0),
    .cmd_tlast(1'b0),
    .cmd_tdata(64'd0),
    .cmd_tready(cmd_tready),
    .cmd_rsp_tvalid(cmd_rsp_tvalid),
    .cmd_rsp_tlast(cmd_rsp_tlast),
    .cmd_rsp_tdata(cmd_rsp_tdata),
    .cmd_rsp_tready(1'b0),
    .cmd_irq(cmd_irq),
    .mem_arvalid(mem_arvalid),
    .mem_arready(1'b0),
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
    .live0_tvalid(1'b0),
    .live0_tlast(1'b0),
    .live0_tuser(1'b0),
    .live0_tdata(64'd0),
    .live0_tready(live0_tready),
    .live1_tvalid(1'b0),
    .live1_tlast(1'b0),
    .live1_tuser(1'b0),
    .live1_tdata(64'd0),
    .live1_tready(live1_tready),
    .isp_tvalid(isp_tvalid),
    .isp_tlast(isp_tlast),
    .isp_tready(1'b0),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  logic held [CHAINS][$];
  int failures = 0;

  function automatic void fail(string message);
    $display("SCAN FAIL %s", message);
    failures++;
  endfunction

  // a single one walks through the chain once, then random bits fill it twice more
  function automatic void make_pattern(int chain, int cycles);
    logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    pattern[chain].delete();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < REPORT_LENGTH[chain]) begin
        pattern[chain].push_back(cycle == 0);
      end else begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  // scan_in changes and scan_out is read 1 ns after the falling edge
  task automatic shift(bit cam, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CAM_CHAIN[chain] == cam) begin
          observed[chain].push_back(scan_out[chain]);
          scan_in[chain] = pattern[chain][cycle];
        end else begin
          held[chain].push_back(scan_out[chain]);
          scan_in[chain] = ~scan_in[chain];
        end
      end
      #(PERIOD / 2 - 1);
      if (cam) cam_clk = 1'b1;
      else core_clk = 1'b1;
      #(PERIOD / 2);
      if (cam) cam_clk = 1'b0;
      else core_clk = 1'b0;
    end
  endtask

  function automatic int count_mismatches(int chain, int length, bit invert, output int first);
    int count = 0;
    first = -1;
    for (int cycle = length; cycle < observed[chain].size(); cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit reproduces(int chain, int length, bit invert);
    for (int cycle = length; cycle < observed[chain].size(); cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void judge(int chain);
    string clock = CAM_CHAIN[chain] ? "cam_clk" : "core_clk";
    string polarity = INVERTING[chain] ? "inverted" : "not inverted";
    int length = REPORT_LENGTH[chain];
    int compared = observed[chain].size() - length;
    int first;
    int wrong;

    if (TRACE_NOTE[chain] != "") fail($sformatf("chain %0d: %s", chain, TRACE_NOTE[chain]));

    wrong = count_mismatches(chain, length, INVERTING[chain], first);
    if (wrong == 0) begin
      $display("SCAN chain %0d on %s: %0d flops, %s, %0d bits compared", chain, clock, length, polarity, compared);
      return;
    end
    fail($sformatf("chain %0d: %0d of %0d bits at scan_out[%0d] differ from scan_in[%0d] %0d cycles earlier, %s, first at cycle %0d",
                   chain, wrong, compared, chain, chain, length, polarity, first));

    // the length and polarity at which the chain does shift, over at least SEARCH_WINDOW bits
    for (int delay = 1; delay <= observed[chain].size() - SEARCH_WINDOW; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (!reproduces(chain, delay, invert)) continue;
        if (delay == length) begin
          fail($sformatf("chain %0d: shifts through its %0d flops %s, where the netlist gives %0d flops and %0d inverters",
                         chain, delay, invert ? "inverted" : "not inverted", TRACED_LENGTH[chain], INVERTERS[chain]));
        end else begin
          fail($sformatf("chain %0d: shifts through %0d stages, %s, where the stitching report gives %0d flops",
                         chain, delay, invert ? "inverted" : "not inverted", length));
        end
        return;
      end
    end
    fail($sformatf("chain %0d: no shift length up to %0d cycles reproduces scan_in[%0d]",
                   chain, observed[chain].size() - SEARCH_WINDOW, chain));
  endfunction

  // the other domain's chains must stand still
  function automatic void judge_held(int chain, string clock);
    for (int cycle = 1; cycle < held[chain].size(); cycle++) begin
      if (held[chain][cycle] !== held[chain][0]) begin
        fail($sformatf("chain %0d: scan_out[%0d] moved at cycle %0d while only %s ran", chain, chain, cycle, clock));
        return;
      end
    end
  endfunction

  function automatic int phase_cycles(bit cam);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CAM_CHAIN[chain] == cam && REPORT_LENGTH[chain] > longest) longest = REPORT_LENGTH[chain];
    end
    return 3 * longest + MARGIN;
  endfunction

  initial begin
    int core_cycles;
    int cam_cycles;

    core_cycles = phase_cycles(1'b0);
    cam_cycles = phase_cycles(1'b1);

    if (CHAINS != $bits(scan_in)) fail($sformatf("the stitching report lists %0d chains for %0d scan inputs", CHAINS, $bits(scan_in)));
    if (TRACED_FLOPS != SCAN_FLOPS) fail($sformatf("the chains reach %0d of the netlist's %0d scan flops", TRACED_FLOPS, SCAN_FLOPS));

    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, CAM_CHAIN[chain] ? cam_cycles : core_cycles);
    end

    // core chains first with cam_clk stopped, then the cam chains
    shift(1'b0, core_cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CAM_CHAIN[chain]) judge_held(chain, "core_clk");
      else judge(chain);
      held[chain].delete();
    end

    shift(1'b1, cam_cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CAM_CHAIN[chain]) judge(chain);
      else judge_held(chain, "cam_clk");
    end

    if (failures != 0) begin
      $error("SCAN FAIL %0d findings", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
