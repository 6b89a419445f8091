module read_pin_harness (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        l_ready
);

  // live input 1 and its edited copy, in function mode
  logic live_cam_clk;

`ifdef PORTS_ONLY
  assign live_cam_clk = core_clk;
`else
  assign live_cam_clk = cam_clk;
`endif
  logic         tready [2];
  logic         l_valid [2];
  logic [127:0] l_data [2];
  logic [3:0]   l_user [2];
  logic         l_last [2];
  logic         live_err [2];

  rds_live #(.PORT_ID(1)) gold (
    .cam_clk    (live_cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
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

  rds_live_copy #(.PORT_ID(1)) copy (
    .cam_clk    (live_cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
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

  // The proof starts both copies from the same power-up state (zeros), as one
  // chip would, and checks every port in every cycle. The fault case checks
  // them once both resets have been applied.
  logic checking;

  always_comb begin
    if (checking) begin
      assert (tready[0] == tready[1]);
      assert (l_valid[0] == l_valid[1]);
      assert (l_data[0] == l_data[1]);
      assert (l_user[0] == l_user[1]);
      assert (l_last[0] == l_last[1]);
      assert (live_err[0] == live_err[1]);
    end
  end

`ifdef PORTS_ONLY
  // one clock for both sides, both resets in the first two cycles, and one
  // frame of one-word lines, so that a read comes within a short search
  logic [1:0] cycle = '0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
  end

  assign checking = (cycle == 2'd3);

  always_comb begin
    assume (core_rst_n == (cycle >= 2'd2) && cam_rst_n == (cycle >= 2'd2));
    assume (tvalid && tlast && tuser);
  end
`else
  assign checking = 1'b1;

  // induction strengthening
  // The read gate of each macro opens only for a read, so a read pin held
  // high reads in exactly the cycles of the original, and the macros' read
  // registers and the data registers behind them hold the same words.
  always_comb begin
    // the control registers, which the two copies share
    `include "live_registers.svh"

    assert (gold.error_sync == copy.error_sync);
    assert (gold.u_sync_error.meta == copy.u_sync_error.meta);
    assert (gold.error_delay == copy.error_delay);
    assert (gold.error_seen == copy.error_seen);
    assert (gold.error_last == copy.error_last);
    assert (gold.in_data == copy.in_data);
    assert (gold.d_data == copy.d_data);
    assert (gold.u_buffer[0].u_macro.rdata_out == copy.u_buffer[0].u_macro.rdata_out);
    assert (gold.u_buffer[1].u_macro.rdata_out == copy.u_buffer[1].u_macro.rdata_out);
  end
`endif

endmodule
