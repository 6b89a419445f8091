module fetch_issued_reset_harness
  import rds_pkg::*;
#(
  parameter int IDS = 16,
  parameter int ROWS = 16,
  parameter int SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  row_desc_t    desc,
  input  logic         mem_arready,
  input  logic         mem_rvalid,
  input  logic [255:0] mem_rdata,
  input  logic [$clog2(IDS)-1:0] mem_rid,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic         beat_ready
);

  // the fetch engine and an edited copy of it, both with exact gates and scan_en at 0
  logic         desc_ready [2];
  logic         mem_arvalid [2];
  logic [39:0]  mem_araddr [2];
  logic [7:0]   mem_arlen [2];
  logic [2:0]   mem_arsize [2];
  logic [1:0]   mem_arburst [2];
  logic [$clog2(IDS)-1:0] mem_arid [2];
  logic         mem_rready [2];
  logic         beat_valid [2];
  logic [255:0] beat_data [2];
  logic         beat_first [2];
  logic         beat_last [2];
  row_desc_t    beat_desc [2];
  logic         rd_error_valid [2];
  logic [2:0]   rd_error_ctx [2];

  rds_fetch #(
    .IDS(IDS),
    .ROWS(ROWS),
    .SLOTS(SLOTS),
    .EXACT_GATES(1'b1)
  ) gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready[0]),
    .desc           (desc),
    .mem_arvalid    (mem_arvalid[0]),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr[0]),
    .mem_arlen      (mem_arlen[0]),
    .mem_arsize     (mem_arsize[0]),
    .mem_arburst    (mem_arburst[0]),
    .mem_arid       (mem_arid[0]),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready[0]),
    .mem_rdata      (mem_rdata),
    .mem_rid        (mem_rid),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .beat_valid     (beat_valid[0]),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data[0]),
    .beat_first     (beat_first[0]),
    .beat_last      (beat_last[0]),
    .beat_desc      (beat_desc[0]),
    .rd_error_valid (rd_error_valid[0]),
    .rd_error_ctx   (rd_error_ctx[0])
  );

  rds_fetch_copy #(
    .IDS(IDS),
    .ROWS(ROWS),
    .SLOTS(SLOTS),
    .EXACT_GATES(1'b1)
  ) copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready[1]),
    .desc           (desc),
    .mem_arvalid    (mem_arvalid[1]),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr[1]),
    .mem_arlen      (mem_arlen[1]),
    .mem_arsize     (mem_arsize[1]),
    .mem_arburst    (mem_arburst[1]),
    .mem_arid       (mem_arid[1]),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready[1]),
    .mem_rdata      (mem_rdata),
    .mem_rid        (mem_rid),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .beat_valid     (beat_valid[1]),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data[1]),
    .beat_first     (beat_first[1]),
    .beat_last      (beat_last[1]),
    .beat_desc      (beat_desc[1]),
    .rd_error_valid (rd_error_valid[1]),
    .rd_error_ctx   (rd_error_ctx[1])
  );

  // the ports agree
  always_comb begin
    assert (desc_ready[0] == desc_ready[1]);
    assert (mem_arvalid[0] == mem_arvalid[1]);
    assert (mem_araddr[0] == mem_araddr[1]);
    assert (mem_arlen[0] == mem_arlen[1]);
    assert (mem_arsize[0] == mem_arsize[1]);
    assert (mem_arburst[0] == mem_arburst[1]);
    assert (mem_arid[0] == mem_arid[1]);
    assert (mem_rready[0] == mem_rready[1]);
    assert (beat_valid[0] == beat_valid[1]);
    assert (beat_data[0] == beat_data[1]);
    assert (beat_first[0] == beat_first[1]);
    assert (beat_last[0] == beat_last[1]);
    assert (beat_desc[0] == beat_desc[1]);
    assert (rd_error_valid[0] == rd_error_valid[1]);
    assert (rd_error_ctx[0] == rd_error_ctx[1]);
  end

  // both copies start in one state and are reset at the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

`include "same_state.svh"

  // descriptor, bursts and allocation
  always_comb begin
    `same(row_valid)
    `same(row_desc)
    `same(row_last_beat)
    `same(burst_valid)
    `same(burst_second)
    `same(burst_desc)
    `same(burst_split)
    `same(burst_row_minus1)
    `same(burst_len0_minus1)
    `same(burst_len1_minus1)
    `same(burst_len0)
    `same(burst_len1)
    `same(burst_addr0)
    `same(burst_addr1)
    `same(alloc_id)
    `same(alloc_slot)
    `same(ring_free)
    `same(bursts)
    `same(rows)
  end

  // AR queue and R pin register
  always_comb begin
    `same(ar_write)
    `same(ar_read)
    `same(ar_count)
    for (int i = 0; i < 2; i++) begin
      `same(ar_queue_addr[i])
      `same(ar_queue_len[i])
      `same(ar_queue_id[i])
    end
    `same(mem_arvalid)
    `same(mem_araddr)
    `same(mem_arlen)
    `same(mem_arid)
    `same(mem_rready)
    `same(r_valid)
    `same(r_data)
    `same(r_id)
    `same(r_bad)
    `same(r_last)
    `same(ar_done)
    `same(ar_done_id)
  end

  // ID table
  always_comb begin
    for (int i = 0; i < IDS; i++) begin
      `same(id_slot[i])
      `same(id_remaining[i])
      `same(id_len[i])
      `same(id_ctx[i])
      `same(id_bad[i])
      `same(id_row_end[i])
      `same(id_done[i])
    end
  end

  // The copy resets an issued flag to 1, so the flags differ from reset until the ID is
  // allocated. The flag is read only with beats left, and an ID has none before its allocation,
  // which clears both flags.
  always_comb begin
    for (int i = 0; i < IDS; i++) begin
      if (first) assume (gold.id_issued[i] == copy.id_issued[i]);
`ifndef PORTS_ONLY
      assert (gold.id_issued[i] == copy.id_issued[i] || (copy.id_issued[i] && gold.id_remaining[i] == '0));
`endif
    end
  end

  // row table and release
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      `same(row_table[i])
      `same(row_table_minus1[i])
    end
    `same(release_id)
    `same(release_end)
    `same(row_bad)
    if (first) assume (gold.rd_error_valid == copy.rd_error_valid);
    if (first) assume (gold.rd_error_ctx == copy.rd_error_ctx);
    `same(row_write)
  end

  // reorder macros
  for (genvar k = 0; k < SLOTS / 32; k++) begin : reorder
    always_comb begin
      for (int a = 0; a < 128; a++) begin
        if (first) assume (gold.u_reorder[k].u_macro.mem[a] == copy.u_reorder[k].u_macro.mem[a]);
`ifndef PORTS_ONLY
        assert (gold.u_reorder[k].u_macro.mem[a] == copy.u_reorder[k].u_macro.mem[a]);
`endif
      end
      if (first) assume (gold.u_reorder[k].u_macro.rdata_out == copy.u_reorder[k].u_macro.rdata_out);
`ifndef PORTS_ONLY
      assert (gold.u_reorder[k].u_macro.rdata_out == copy.u_reorder[k].u_macro.rdata_out);
`endif
    end
  end

  if (SLOTS > 128) begin : bank
    always_comb begin
      `same(g_banks.read_bank)
    end
  end

  // read issue, skid and head descriptor
  always_comb begin
    `same(read_ptr)
    `same(read_row)
    `same(read_index)
    `same(read_valid)
    `same(read_valid_first)
    `same(read_valid_last)
    for (int i = 0; i < 3; i++) begin
      `same(skid_data[i])
    end
    `same(skid_first)
    `same(skid_last)
    `same(skid_write)
    `same(skid_read)
    `same(skid_count)
    `same(out_row)
    `same(out_desc)
  end

`undef same

endmodule
