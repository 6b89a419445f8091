module isp_out_ref_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         t_valid,
  input  logic [127:0] t_data,
  input  logic [3:0]   t_tid,
  input  logic [3:0]   t_user,
  input  logic         t_last,
  input  logic         l0_valid,
  input  logic [127:0] l0_data,
  input  logic [3:0]   l0_user,
  input  logic         l0_last,
  input  logic         l1_valid,
  input  logic [127:0] l1_data,
  input  logic [3:0]   l1_user,
  input  logic         l1_last,
  input  logic         isp_tready
);

  // release 3.0's output stage and this one, both with scan_en at 0
  logic         t_ready [2];
  logic         l0_ready [2];
  logic         l1_ready [2];
  logic         isp_tvalid [2];
  logic [127:0] isp_tdata [2];
  logic [3:0]   isp_tid [2];
  logic [3:0]   isp_tuser [2];
  logic         isp_tlast [2];
  logic         row_sent_valid [2];
  logic [2:0]   row_sent_ctx [2];
  logic         row_sent_tile_end [2];

  rds_isp_out_ref gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .t_valid           (t_valid),
    .t_ready           (t_ready[0]),
    .t_data            (t_data),
    .t_tid             (t_tid),
    .t_user            (t_user),
    .t_last            (t_last),
    .l0_valid          (l0_valid),
    .l0_ready          (l0_ready[0]),
    .l0_data           (l0_data),
    .l0_user           (l0_user),
    .l0_last           (l0_last),
    .l1_valid          (l1_valid),
    .l1_ready          (l1_ready[0]),
    .l1_data           (l1_data),
    .l1_user           (l1_user),
    .l1_last           (l1_last),
    .isp_tvalid        (isp_tvalid[0]),
    .isp_tready        (isp_tready),
    .isp_tdata         (isp_tdata[0]),
    .isp_tid           (isp_tid[0]),
    .isp_tuser         (isp_tuser[0]),
    .isp_tlast         (isp_tlast[0]),
    .row_sent_valid    (row_sent_valid[0]),
    .row_sent_ctx      (row_sent_ctx[0]),
    .row_sent_tile_end (row_sent_tile_end[0])
  );

  rds_isp_out_open copy (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .t_valid           (t_valid),
    .t_ready           (t_ready[1]),
    .t_data            (t_data),
    .t_tid             (t_tid),
    .t_user            (t_user),
    .t_last            (t_last),
    .l0_valid          (l0_valid),
    .l0_ready          (l0_ready[1]),
    .l0_data           (l0_data),
    .l0_user           (l0_user),
    .l0_last           (l0_last),
    .l1_valid          (l1_valid),
    .l1_ready          (l1_ready[1]),
    .l1_data           (l1_data),
    .l1_user           (l1_user),
    .l1_last           (l1_last),
    .isp_tvalid        (isp_tvalid[1]),
    .isp_tready        (isp_tready),
    .isp_tdata         (isp_tdata[1]),
    .isp_tid           (isp_tid[1]),
    .isp_tuser         (isp_tuser[1]),
    .isp_tlast         (isp_tlast[1]),
    .row_sent_valid    (row_sent_valid[1]),
    .row_sent_ctx      (row_sent_ctx[1]),
    .row_sent_tile_end (row_sent_tile_end[1])
  );

  // the ports agree
  always_comb begin
    assert (t_ready[0] == t_ready[1]);
    assert (l0_ready[0] == l0_ready[1]);
    assert (l1_ready[0] == l1_ready[1]);
    assert (isp_tvalid[0] == isp_tvalid[1]);
    assert (isp_tdata[0] == isp_tdata[1]);
    assert (isp_tid[0] == isp_tid[1]);
    assert (isp_tuser[0] == isp_tuser[1]);
    assert (isp_tlast[0] == isp_tlast[1]);
    assert (row_sent_valid[0] == row_sent_valid[1]);
    assert (row_sent_ctx[0] == row_sent_ctx[1]);
    assert (row_sent_tile_end[0] == row_sent_tile_end[1]);
  end

  // nothing changes before the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

`include "same_state.svh"

  // queues, packet select and output register
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      `same(queue[s][0])
      `same(queue[s][1])
      `same(write_ptr[s])
      `same(read_ptr[s])
    end
    `same(select)
    `same(boundary)
    `same(live1_served)
    `same(isp_tvalid)
    `same(isp_tdata)
    `same(isp_tid)
    `same(isp_tuser)
    `same(isp_tlast)
    `same(out_tile)
    `same(out_toggle)
    `same(held_row_end)
    `same(held_toggle)
    `same(held_ctx)
    `same(held_tile_end)
  end

`undef same

endmodule
