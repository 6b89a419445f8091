module fakeregfile_128x64 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic wclk,
  input  logic rclk,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] waddr_in,
  input  logic [6:0] raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] rdata_out
);

  // The read register loads the read address in place of the word, so that
  // the proof compares which edges read which address without the memory.
  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= {57'd0, raddr_in};
  end

endmodule
