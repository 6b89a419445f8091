module unpack_ref_harness
  import rds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  row_desc_t    beat_desc,
  input  logic         pix_ready
);

  // release 3.0's unpacker and this one, both with scan_en at 0
  logic         beat_ready [2];
  logic         pix_valid [2];
  logic [127:0] pix_data [2];
  logic         pix_first [2];
  logic         pix_last [2];
  row_desc_t    pix_desc [2];

  rds_unpack_ref gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready[0]),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_desc  (beat_desc),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data[0]),
    .pix_first  (pix_first[0]),
    .pix_last   (pix_last[0]),
    .pix_desc   (pix_desc[0])
  );

  rds_unpack_open copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready[1]),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_desc  (beat_desc),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data[1]),
    .pix_first  (pix_first[1]),
    .pix_last   (pix_last[1]),
    .pix_desc   (pix_desc[1])
  );

  // the ports agree
  always_comb begin
    assert (beat_ready[0] == beat_ready[1]);
    assert (pix_valid[0] == pix_valid[1]);
    assert (pix_data[0] == pix_data[1]);
    assert (pix_first[0] == pix_first[1]);
    assert (pix_last[0] == pix_last[1]);
    assert (pix_desc[0] == pix_desc[1]);
  end

  // nothing changes before the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

`include "same_state.svh"

  // window, shift stage and pixel register
  always_comb begin
    `same(low_valid)
    `same(low_last)
    `same(high_valid)
    `same(high_first)
    `same(high_last)
    `same(low_data)
    `same(high_data)
    `same(high_tag)
    `same(high_offset)
    `same(tag)
    `same(ptr)
    `same(count)
    `same(ptr_sum)
    `same(row_done)
    `same(shift_valid)
    `same(shift_bytes)
    `same(shift_fine)
    `same(shift_tag)
    `same(shift_first)
    `same(shift_last)
    `same(shift_lanes_up)
    `same(pix_valid)
    `same(pix_data)
    `same(pix_first)
    `same(pix_last)
    `same(pix_tag)
  end

`undef same

endmodule
