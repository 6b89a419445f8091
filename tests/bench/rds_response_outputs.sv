module rds_response_outputs (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cmd_rsp_tvalid,
  input logic [63:0] cmd_rsp_tdata,
  input logic        cmd_rsp_tlast
);

  // response data from a core reset to the first response
  logic quiet = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      quiet <= 1'b1;
    else if (cmd_rsp_tvalid)
      quiet <= 1'b0;
    if (core_rst_n && quiet && !cmd_rsp_tvalid && (cmd_rsp_tdata != '0 || cmd_rsp_tlast))
      $error("response_outputs: cmd_rsp_tdata %h tlast %b before the first response after a core reset",
             cmd_rsp_tdata, cmd_rsp_tlast);
  end

endmodule
