`timescale 1ns/1ps

// rds by default; rds_deep's run defines IDLE_TOP rds_deep and IDLE_ID_BITS 5
`ifndef IDLE_TOP
`define IDLE_TOP rds
`endif
`ifndef IDLE_ID_BITS
`define IDLE_ID_BITS 4
`endif

module idle_tb;

  localparam real CAM_PERIOD = 1.876;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CAM_RESET_CYCLES = 8;
  localparam real RESET_START = 5.3;
  localparam int READY_TIMEOUT = 200;

  // +period_ns sets core_clk; the activity window opens at +window_ns and lasts +idle_cycles
  real core_period = 1.25;
  real window_ns = 1000.0;
  int idle_cycles = 4000;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cam_rst_n = 1'b1;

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
  wire [`IDLE_ID_BITS-1:0] mem_arid;
  wire mem_rready;
  wire live0_tready;
  wire live1_tready;
  wire isp_tvalid;
  wire isp_tlast;
  wire [127:0] isp_tdata;
  wire [3:0] isp_tid;
  wire [3:0] isp_tuser;
  wire [9:0] scan_out;

  // functional mode, no valid input, every ready input high
  `IDLE_TOP dut (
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
    .mem_rready(mem_rready),
    .mem_rvalid(1'b0),
    .mem_rlast(1'b0),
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
    .isp_tready(1'b1),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    forever #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  end

  // the block's control outputs, which must not move in the window
  wire [7:0] control = {cmd_tready, cmd_rsp_tvalid, cmd_irq, mem_arvalid, mem_rready, live0_tready, live1_tready, isp_tvalid};
  bit watching = 1'b0;
  int changes = 0;
  always @(control) begin
    if (watching) begin
      changes++;
      $display("IDLE FAIL control outputs changed to %b at %.3f ns", control, $realtime);
    end
  end

  initial begin
    real core_reset_ns;
    real first_edge;
    int waited;

    // both resets at their minimum lengths; a core reset spans the cam minimum as well
    core_reset_ns = CORE_RESET_CYCLES * core_period;
    if (core_reset_ns < CAM_RESET_CYCLES * CAM_PERIOD) core_reset_ns = CAM_RESET_CYCLES * CAM_PERIOD;
    #(RESET_START);
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    fork
      #(CAM_RESET_CYCLES * CAM_PERIOD) cam_rst_n = 1'b1;
      #(core_reset_ns) core_rst_n = 1'b1;
    join

    waited = 0;
    while (!(cmd_tready === 1'b1 && mem_rready === 1'b1 && live0_tready === 1'b1 && live1_tready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        $fatal(1, "IDLE FAIL the block was not ready %0d core_clk cycles after both resets", READY_TIMEOUT);
      end
    end
    $display("IDLE ready at %.3f ns", $realtime);
    if ($realtime >= window_ns) begin
      $fatal(1, "IDLE FAIL the window at %.3f ns opens before the block is ready", window_ns);
    end
    if (isp_tvalid !== 1'b0 || mem_arvalid !== 1'b0 || cmd_rsp_tvalid !== 1'b0 || cmd_irq !== 1'b0) begin
      $fatal(1, "IDLE FAIL the block is not idle after reset (control outputs %b)", control);
    end

    #(window_ns - $realtime);
    watching = 1'b1;
    @(posedge core_clk);
    first_edge = $realtime;
    repeat (idle_cycles - 1) @(posedge core_clk);

    // the simulator rounds each half period to its precision, so the period is measured
    $display("IDLE window %.3f to %.3f ns, %0d core_clk cycles of %.4f ns as simulated (%.4f ns asked), cam_clk %.3f ns",
             window_ns, $realtime, idle_cycles, ($realtime - first_edge) / (idle_cycles - 1), core_period, CAM_PERIOD);
    if (changes != 0) begin
      $error("IDLE FAIL %0d changes of the control outputs", changes);
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
