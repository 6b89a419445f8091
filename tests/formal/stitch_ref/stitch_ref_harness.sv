module stitch_ref_harness
  import rds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  input  logic         pix_first,
  input  logic         pix_last,
  input  row_desc_t    pix_desc,
  input  logic         t_ready
);

  // release 3.0's stitcher and this one, both with scan_en at 0
  logic         pix_ready [2];
  logic         t_valid [2];
  logic [127:0] t_data [2];
  logic [3:0]   t_tid [2];
  logic [3:0]   t_user [2];
  logic         t_last [2];

  rds_stitch_ref gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready[0]),
    .pix_data  (pix_data),
    .pix_first (pix_first),
    .pix_last  (pix_last),
    .pix_desc  (pix_desc),
    .t_valid   (t_valid[0]),
    .t_ready   (t_ready),
    .t_data    (t_data[0]),
    .t_tid     (t_tid[0]),
    .t_user    (t_user[0]),
    .t_last    (t_last[0])
  );

  rds_stitch_open copy (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready[1]),
    .pix_data  (pix_data),
    .pix_first (pix_first),
    .pix_last  (pix_last),
    .pix_desc  (pix_desc),
    .t_valid   (t_valid[1]),
    .t_ready   (t_ready),
    .t_data    (t_data[1]),
    .t_tid     (t_tid[1]),
    .t_user    (t_user[1]),
    .t_last    (t_last[1])
  );

  // the ports agree
  always_comb begin
    assert (pix_ready[0] == pix_ready[1]);
    assert (t_valid[0] == t_valid[1]);
    assert (t_data[0] == t_data[1]);
    assert (t_tid[0] == t_tid[1]);
    assert (t_user[0] == t_user[1]);
    assert (t_last[0] == t_last[1]);
  end

  // nothing changes before the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

`include "same_state.svh"

  // input queue and buffer requests
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      `same(queue[i])
    end
    `same(write_ptr)
    `same(read_ptr)
    `same(level)
    `same(full)
    `same(request_valid)
    `same(request_write)
    `same(request_upper)
    `same(request_addr)
    `same(request_data)
  end

  // overlap buffers
  for (genvar k = 0; k < 2; k++) begin : buffer
    always_comb begin
      for (int a = 0; a < 256; a++) begin
        `same(u_buffer[k].u_macro.memory[a])
      end
      `same(u_buffer[k].u_macro.rd_out)
    end
  end

  // overlap word and row framing
  always_comb begin
    `same(read_returning)
    `same(read_upper)
    `same(overlap_valid)
    `same(overlap)
    `same(overlap_sent)
    `same(last_lane)
    `same(t_valid)
    `same(t_data)
    `same(t_tid)
    `same(t_user)
    `same(t_last)
  end

`undef same

endmodule
