module live_ref_harness (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        l_ready
);

  // release 3.0's live unit and this one, both with scan_en at 0
  logic         tready [2];
  logic         l_valid [2];
  logic [127:0] l_data [2];
  logic [3:0]   l_user [2];
  logic         l_last [2];
  logic         live_err [2];

  rds_live_ref gold (
    .cam_clk    (cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .tvalid     (tvalid),
    .tready     (tready[0]),
    .tdata      (tdata),
    .tlast      (tlast),
    .tuser      (tuser),
    .l_valid    (l_valid[0]),
    .l_ready    (l_ready),
    .l_data     (l_data[0]),
    .l_user     (l_user[0]),
    .l_last     (l_last[0]),
    .live_err   (live_err[0])
  );

  rds_live_open copy (
    .cam_clk    (cam_clk),
    .cam_rst_n  (cam_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .tvalid     (tvalid),
    .tready     (tready[1]),
    .tdata      (tdata),
    .tlast      (tlast),
    .tuser      (tuser),
    .l_valid    (l_valid[1]),
    .l_ready    (l_ready),
    .l_data     (l_data[1]),
    .l_user     (l_user[1]),
    .l_last     (l_last[1]),
    .live_err   (live_err[1])
  );

  // the ports agree
  always_comb begin
    assert (tready[0] == tready[1]);
    assert (l_valid[0] == l_valid[1]);
    assert (l_data[0] == l_data[1]);
    assert (l_user[0] == l_user[1]);
    assert (l_last[0] == l_last[1]);
    assert (live_err[0] == live_err[1]);
  end

  // nothing changes before the first edge of either clock
  logic first;
  logic first_cam = 1'b1;
  logic first_core = 1'b1;

  always_ff @(posedge cam_clk) first_cam <= 1'b0;
  always_ff @(posedge core_clk) first_core <= 1'b0;

  assign first = first_cam && first_core;

`include "same_state.svh"

  // camera side
  always_comb begin
    `same(in_valid)
    `same(in_data)
    `same(in_last)
    `same(in_user)
    `same(input_ready)
    `same(cam_run)
    `same(discard)
    `same(line_open)
    `same(pad_pending)
    `same(write_pointer)
    `same(mark_write_pointer)
    `same(write_pointer_gray)
    `same(mark_write_pointer_gray)
    `same(error_toggle)
    `same(read_pointer_seen)
    `same(mark_read_pointer_seen)
    `same(u_sync_core_clear.meta)
    `same(u_sync_core_clear.stable)
    `same(u_sync_read_pointer.meta)
    `same(u_sync_read_pointer.stable)
    `same(u_sync_mark_read_pointer.meta)
    `same(u_sync_mark_read_pointer.stable)
    for (int i = 0; i < 8; i++) begin
      `same(marks[i])
    end
  end

  // live buffer
  for (genvar k = 0; k < 2; k++) begin : buffer
    always_comb begin
      for (int a = 0; a < 128; a++) begin
        `same(u_buffer[k].u_macro.mem[a])
      end
      `same(u_buffer[k].u_macro.rdata_out)
    end
  end

  // core side
  always_comb begin
    `same(u_sync_write_pointer.meta)
    `same(u_sync_write_pointer.stable)
    `same(u_sync_mark_write_pointer.meta)
    `same(u_sync_mark_write_pointer.stable)
    `same(u_sync_cam_up.meta)
    `same(u_sync_cam_up.stable)
    `same(u_sync_error.meta)
    `same(u_sync_error.stable)
    `same(mark_delay)
    `same(mark_seen)
    `same(error_delay)
    `same(error_seen)
    `same(error_last)
    for (int i = 0; i < 3; i++) begin
      `same(write_delay[i])
    end
    `same(write_seen)
    `same(read_state)
    `same(settle_count)
    `same(core_clear)
    `same(commit_pointer)
    `same(issue_pointer)
    `same(reads_left)
    `same(segment_first)
    `same(segment_line_start)
    `same(segment_line_end)
    `same(segment_frame_start)
    `same(line_started)
    `same(frame_pending)
    `same(head_valid)
    `same(head)
    `same(mark_read_pointer)
    `same(read_pointer_gray)
    `same(mark_read_pointer_gray)
    `same(m_valid)
    `same(m_user)
    `same(m_last)
    `same(d_valid)
    `same(d_user)
    `same(d_last)
    `same(d_data)
    `same(l_valid)
    `same(h_user)
    `same(l_last)
    `same(l_data)
    `same(in_packet)
    `same(lasts_in_pipe)
    `same(live_err)
  end

`undef same

endmodule
