module unpack_bit159_harness
  import rds_pkg::*;
#(
  parameter int START_ALIGN = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  row_desc_t    beat_desc,
  input  logic         pix_ready
);

  // original unpacker and the copy with shift_bytes[159] stuck at 0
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

  rds_unpack_bit159 stuck (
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

  // descriptors as the walker writes them
  // A row's descriptor is read with its first beat only. Its address is a
  // line address, a multiple of 32 by the ALIGN rule (Interface, Context
  // registers), plus the first byte of pixel x0, x0 + 4 or x0 - 4, where x0 is
  // a multiple of 8 (Plan, Tiles and the walker, Geometry). RAW16 puts that
  // pixel at byte 2x (Plan, Tiles and the walker, Byte positions), so every
  // RAW16 row starts on 8 bytes. FORMAT 3 is refused at START and never
  // arrives, and this unit would read it as RAW16, so it is held to the same
  // rule. The walker task proves the rule on the walker's own descriptors.
  always_comb begin
    if (beat_valid && beat_first && beat_desc.packing != PACK_RAW10 && beat_desc.packing != PACK_RAW12) begin
      assume (beat_desc.addr % START_ALIGN == 0);
    end
  end

  // checked from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // the ports agree
  always_comb begin
    if (reset_done) begin
      assert (beat_ready[0] == beat_ready[1]);
      assert (pix_valid[0] == pix_valid[1]);
      assert (pix_data[0] == pix_data[1]);
      assert (pix_first[0] == pix_first[1]);
      assert (pix_last[0] == pix_last[1]);
      assert (pix_desc[0] == pix_desc[1]);
    end
  end

  // induction strengthening
  // Both copies hold the same state but for shift_bytes[159], which the
  // mutant keeps at 0, and a 16-bit row keeps every byte pointer on an
  // 8-byte boundary. This holds for legal starts only, so a run that allows
  // other starts checks the ports alone.
  localparam bit LEGAL_STARTS = START_ALIGN % 8 == 0;

  function automatic logic read_as_raw16(logic [1:0] packing);
    return packing != PACK_RAW10 && packing != PACK_RAW12;
  endfunction

  logic [191:0] stuck_bit;

  assign stuck_bit = 192'd1 << 159;

  always_comb begin
    if (reset_done && LEGAL_STARTS) begin
      assert (gold.low_valid == stuck.low_valid);
      assert (gold.low_last == stuck.low_last);
      assert (gold.high_valid == stuck.high_valid);
      assert (gold.high_first == stuck.high_first);
      assert (gold.high_last == stuck.high_last);
      assert (gold.low_data == stuck.low_data);
      assert (gold.high_data == stuck.high_data);
      assert (gold.high_tag == stuck.high_tag);
      assert (gold.high_offset == stuck.high_offset);
      assert (gold.tag == stuck.tag);
      assert (gold.ptr == stuck.ptr);
      assert (gold.count == stuck.count);
      assert (gold.ptr_sum == stuck.ptr_sum);
      assert (gold.row_done == stuck.row_done);
      assert (gold.shift_valid == stuck.shift_valid);
      assert ((gold.shift_bytes & ~stuck_bit) == stuck.shift_bytes);
      assert (gold.shift_fine == stuck.shift_fine);
      assert (gold.shift_tag == stuck.shift_tag);
      assert (gold.shift_first == stuck.shift_first);
      assert (gold.shift_last == stuck.shift_last);
      assert (gold.shift_lanes_up == stuck.shift_lanes_up);
      assert (gold.pix_tag == stuck.pix_tag);

      if (read_as_raw16(gold.tag.packing)) assert (gold.ptr[2:0] == 3'd0 && gold.ptr_sum[2:0] == 3'd0);
      if (read_as_raw16(gold.high_tag.packing)) assert (gold.high_offset[2:0] == 3'd0);
      if (read_as_raw16(gold.shift_tag.packing)) assert (gold.shift_fine == 3'd0);
    end
  end

endmodule
