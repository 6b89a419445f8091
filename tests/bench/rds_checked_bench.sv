module rds_checked_bench;

  // release 2.0's bench top and the checkers added since
  rds_bench bench ();

  rds_response_outputs response_outputs (
    .core_clk       (bench.bench.core_clk),
    .core_rst_n     (bench.bench.core_rst_n),
    .cmd_rsp_tvalid (bench.bench.cmd_rsp_tvalid),
    .cmd_rsp_tdata  (bench.bench.cmd_rsp_tdata),
    .cmd_rsp_tlast  (bench.bench.cmd_rsp_tlast)
  );

endmodule
