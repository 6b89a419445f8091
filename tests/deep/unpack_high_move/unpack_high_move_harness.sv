module unpack_high_move_harness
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

  // the unpacker and an edited copy of it, both with scan_en at 0
  logic         beat_ready [2];
  logic         pix_valid [2];
  logic [127:0] pix_data [2];
  logic         pix_first [2];
  logic         pix_last [2];
  row_desc_t    pix_desc [2];

  rds_unpack gold (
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

  rds_unpack_copy copy (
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

  // both copies start in one state and are reset at the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // row framing of the beat stream
  logic row_open;

  always_ff @(posedge clk) begin
    if (!rst_n) row_open <= 1'b0;
    else if (beat_valid && beat_ready[0]) row_open <= !beat_last;
  end

  // The fetch engine sets beat_first from a beat index that returns to 0 only after a row's
  // last beat, and it is reset with the unpacker, so a beat that follows one without
  // beat_last never has beat_first. Its unit test checks both flags on every beat at both
  // sizes, and no proof covers it.
  always_comb begin
    if (rst_n && beat_valid && beat_ready[0] && row_open) assume (!beat_first);
  end

  // window order
  // The high slot holds the beat accepted after the low one, so a high beat behind a low beat
  // that is not its row's last never starts a row, and the moved-down high beat that the copy
  // keeps when both slots retire cannot restart the row.
  always_comb begin
    if (!first) begin
      if (gold.high_valid) assert (gold.low_valid);
      if (gold.high_valid) assert (row_open == !gold.high_last);
      if (!gold.high_valid && gold.low_valid) assert (row_open == !gold.low_last);
      if (gold.high_valid && !gold.low_last) assert (!gold.high_first);
    end
  end

`include "same_state.svh"

  // the low slot's word and last flag are read only while it is valid
  always_comb begin
    if (first) assume (gold.low_valid == copy.low_valid);
    assert (gold.low_valid == copy.low_valid);
    if (first) assume (gold.low_last == copy.low_last);
    if (first) assume (gold.low_data == copy.low_data);
    if (gold.low_valid) assert (gold.low_last == copy.low_last);
    if (gold.low_valid) assert (gold.low_data == copy.low_data);
    `same(high_valid)
    `same(high_first)
    `same(high_last)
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
