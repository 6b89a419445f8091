module fetch_rds
  import rds_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic desc_valid,
  output logic desc_ready,
  input  row_desc_t desc,
  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [39:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  output logic [3:0] mem_arid,
  input  logic mem_rvalid,
  output logic mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [3:0] mem_rid,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [255:0] beat_data,
  output logic beat_first,
  output logic beat_last,
  output row_desc_t beat_desc,
  output logic rd_error_valid,
  output logic [2:0] rd_error_ctx
);

  rds_fetch #(
    .IDS(16),
    .ROWS(16),
    .SLOTS(128),
    .EXACT_GATES(1'b1)
  ) u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_arid(mem_arid),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rid(mem_rid),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_desc(beat_desc),
    .rd_error_valid(rd_error_valid),
    .rd_error_ctx(rd_error_ctx)
  );

endmodule
