module rds_response_outputs (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cmd_rsp_tvalid,
  input logic [63:0] cmd_rsp_tdata,
  input logic        cmd_rsp_tlast
);

  // words offered since the last core reset
  bit sent [logic [63:0]];
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
      sent.delete();
    end else if (reset_seen) begin
      if (cmd_rsp_tvalid)
        sent[cmd_rsp_tdata] = 1'b1;
      else if (cmd_rsp_tlast || (cmd_rsp_tdata != '0 && !sent.exists(cmd_rsp_tdata)))
        $error("response_outputs: idle cmd_rsp_tdata %h tlast %b is neither 0 nor a word sent since the core reset",
               cmd_rsp_tdata, cmd_rsp_tlast);
    end
  end

endmodule
