module live_settle_harness (
  input  logic        clk,
  input  logic        cam_rst_n,
  input  logic        core_rst_n,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        l_ready
);

  // One clock drives both sides. The script cuts every signal that the core side reads from
  // the cam side, so the core side sees any value there in any cycle, which covers a cam side
  // on a clock of its own.
  logic         tready;
  logic         l_valid;
  logic [127:0] l_data;
  logic [3:0]   l_user;
  logic         l_last;
  logic         live_err;

  rds_live dut (
    .cam_clk    (clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .tvalid     (tvalid),
    .tready     (tready),
    .tdata      (tdata),
    .tlast      (tlast),
    .tuser      (tuser),
    .l_valid    (l_valid),
    .l_ready    (l_ready),
    .l_data     (l_data),
    .l_user     (l_user),
    .l_last     (l_last),
    .live_err   (live_err)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!core_rst_n);
  end

  // cycles in a row with both read pointers at 0 where they cross, up to 4
  logic       pointers_clear;
  logic [2:0] cleared_cycles = 3'd0;
  logic       clear_before = 1'b0;

  assign pointers_clear = dut.read_pointer_gray == '0 && dut.mark_read_pointer_gray == '0;

  always_ff @(posedge clk) begin
    if (!pointers_clear) cleared_cycles <= 3'd0;
    else if (cleared_cycles < 3'd4) cleared_cycles <= cleared_cycles + 3'd1;
    clear_before <= dut.core_clear;
  end

  // core_clr rises only after both read pointers have been 0 for 4 core_clk cycles
  always_comb begin
    if (!first && dut.core_clear && !clear_before) assert (pointers_clear && cleared_cycles >= 3'd4);
  end

  // read side states
  // The fault case leaves these out, because its settle_count is already 1 outside CLEARED,
  // and its counterexample must end on the rule above.
`ifndef RULE_ONLY
  always_comb begin
    if (!first) begin
      assert (cleared_cycles <= 3'd4);
      assert (dut.read_state != 2'd3);
      assert (dut.settle_count <= 3'd4);
      if (dut.read_state != 2'd2) assert (dut.settle_count == 3'd0 && !dut.core_clear);
      if (dut.read_state == 2'd2 && dut.settle_count != 3'd0) assert (pointers_clear);
      if (dut.read_state == 2'd2 && dut.settle_count != 3'd0) assert (cleared_cycles >= dut.settle_count - 3'd1);
      if (dut.core_clear) assert (dut.settle_count == 3'd4 && cleared_cycles >= 3'd4);
    end
  end
`endif

endmodule
