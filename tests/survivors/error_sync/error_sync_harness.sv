module error_sync_harness (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        l_ready
);

  // live input 0 and its edited copy
  logic         tready [2];
  logic         l_valid [2];
  logic [127:0] l_data [2];
  logic [3:0]   l_user [2];
  logic         l_last [2];
  logic         live_err [2];

  rds_live #(.PORT_ID(0)) gold (
    .cam_clk    (cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .tvalid     (tvalid),
    .tready     (tready[0]),
    .tdata      (tdata),
    .tlast      (tlast),
    .tuser      (tuser),
    .l_valid    (l_valid[0]),
    .l_ready    (l_ready),
    .l_data     (l_data[0]),
    .l_user     (l_user[0]),
    .l_last     (l_last[0]),
    .live_err   (live_err[0])
  );

  rds_live_copy #(.PORT_ID(0)) copy (
    .cam_clk    (cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .tvalid     (tvalid),
    .tready     (tready[1]),
    .tdata      (tdata),
    .tlast      (tlast),
    .tuser      (tuser),
    .l_valid    (l_valid[1]),
    .l_ready    (l_ready),
    .l_data     (l_data[1]),
    .l_user     (l_user[1]),
    .l_last     (l_last[1]),
    .live_err   (live_err[1])
  );

  // Both copies start from the same power-up state (zeros) and are checked
  // from the first core reset on. The error chain reaches no port but
  // live_err, so the other ports are equal by construction and are left out,
  // together with the macros behind them.
  logic core_reset_done = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) core_reset_done <= 1'b1;
  end

  always_comb begin
    if (core_reset_done) begin
      assert (live_err[0] == live_err[1]);
    end
  end

`ifndef PORTS_ONLY
  // induction strengthening
  // core cycles since the core reset, up to 7
  logic [2:0] core_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycles <= 3'd0;
    end else if (core_cycles != 3'd7) begin
      core_cycles <= core_cycles + 3'd1;
    end
  end

  // The copies differ only in the error chain, where each stage is inverted
  // from the cycle that the reset value has left it. The read side leaves the
  // cleared state no sooner than six cycles after the core reset, when the
  // first stage's inversion has passed error_last.
  always_comb begin
    // the control registers, which the two copies share
    `include "live_registers.svh"

    assert (gold.u_sync_error.meta == copy.u_sync_error.meta);
    assert ((gold.error_sync != copy.error_sync) == (core_cycles >= 3'd1));
    assert ((gold.error_delay != copy.error_delay) == (core_cycles >= 3'd2));
    assert ((gold.error_seen != copy.error_seen) == (core_cycles >= 3'd3));
    assert ((gold.error_last != copy.error_last) == (core_cycles >= 3'd4));

    if (core_reset_done) begin
      assert (gold.settle_count <= core_cycles);
      if (gold.core_clear) assert (core_cycles >= 3'd5);
      if (gold.read_state != 2'd2) assert (core_cycles >= 3'd6);
    end
  end
`endif

endmodule
