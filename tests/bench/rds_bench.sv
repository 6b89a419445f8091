module rds_bench;

  // the released testbench and the checkers added since, on the same ports
  rds_tb bench ();

  rds_reset_outputs reset_outputs (
    .core_clk   (bench.core_clk),
    .core_rst_n (bench.core_rst_n),
    .isp_tvalid (bench.isp_tvalid),
    .isp_tdata  (bench.isp_tdata),
    .isp_tid    (bench.isp_tid),
    .isp_tuser  (bench.isp_tuser),
    .isp_tlast  (bench.isp_tlast)
  );

endmodule
