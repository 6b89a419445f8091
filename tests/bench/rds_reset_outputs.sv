module rds_reset_outputs (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         isp_tvalid,
  input logic [127:0] isp_tdata,
  input logic [3:0]   isp_tid,
  input logic [3:0]   isp_tuser,
  input logic         isp_tlast
);

  // ISP outputs when a core reset is released
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= !core_rst_n;
    if (core_rst_n && reset_seen) begin
      if (isp_tvalid || isp_tdata != '0 || isp_tid != '0 || isp_tuser != '0 || isp_tlast)
        $error("reset_outputs: ISP port at the release of the core reset: tvalid %b tdata %h tid %h tuser %h tlast %b",
               isp_tvalid, isp_tdata, isp_tid, isp_tuser, isp_tlast);
    end
  end

endmodule
