module context_ref_harness
  import rds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctl_valid,
  input  logic [3:0]            ctl_op,
  input  logic [3:0]            ctl_ctx,
  input  logic [7:0]            ctl_reg,
  input  logic [47:0]           ctl_value,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic                  desc_ready,
  input  logic                  row_sent,
  input  logic                  row_sent_tile_end,
  input  logic                  rd_error,
  // answer of the shared ring checker, free here
  input  logic                  check_done,
  input  logic                  check_pass,
  input  logic                  end_ack,
  input  logic                  miss_ack
);

  // release 3.0's context 0 and this one, both with scan_en at 0
  logic                  ack_valid [2];
  logic                  ack_refused [2];
  logic [3:0]            ack_reason [2];
  logic [1:0]            st_state [2];
  logic [2:0]            st_flags [2];
  logic [31:0]           st_tiles [2];
  logic [TIME_WIDTH-1:0] deadline [2];
  logic                  desc_valid [2];
  row_desc_t             desc [2];
  logic                  end_req [2];
  logic [2:0]            end_flags [2];
  logic [31:0]           end_tiles [2];
  logic                  miss_req [2];
  logic                  check_request [2];
  logic [ADDR_WIDTH-1:0] check_ring_base [2];
  logic [ADDR_WIDTH-1:0] check_ring_size [2];
  logic [23:0]           check_stride [2];
  logic [ADDR_WIDTH-1:0] check_frame_addr [2];
  logic [15:0]           check_height [2];
  logic [16:0]           check_line_bytes [2];

  rds_context_ref #(.CTX_ID(0)) gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_ctx           (ctl_ctx),
    .ctl_reg           (ctl_reg),
    .ctl_value         (ctl_value),
    .ack_valid         (ack_valid[0]),
    .ack_refused       (ack_refused[0]),
    .ack_reason        (ack_reason[0]),
    .st_state          (st_state[0]),
    .st_flags          (st_flags[0]),
    .st_tiles          (st_tiles[0]),
    .time_now          (time_now),
    .deadline          (deadline[0]),
    .desc_valid        (desc_valid[0]),
    .desc              (desc[0]),
    .desc_ready        (desc_ready),
    .row_sent          (row_sent),
    .row_sent_tile_end (row_sent_tile_end),
    .rd_error          (rd_error),
    .check_request     (check_request[0]),
    .check_ring_base   (check_ring_base[0]),
    .check_ring_size   (check_ring_size[0]),
    .check_stride      (check_stride[0]),
    .check_frame_addr  (check_frame_addr[0]),
    .check_height      (check_height[0]),
    .check_line_bytes  (check_line_bytes[0]),
    .check_done        (check_done),
    .check_pass        (check_pass),
    .end_req           (end_req[0]),
    .end_flags         (end_flags[0]),
    .end_tiles         (end_tiles[0]),
    .end_ack           (end_ack),
    .miss_req          (miss_req[0]),
    .miss_ack          (miss_ack)
  );

  rds_context_open #(.CTX_ID(0)) copy (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_ctx           (ctl_ctx),
    .ctl_reg           (ctl_reg),
    .ctl_value         (ctl_value),
    .ack_valid         (ack_valid[1]),
    .ack_refused       (ack_refused[1]),
    .ack_reason        (ack_reason[1]),
    .st_state          (st_state[1]),
    .st_flags          (st_flags[1]),
    .st_tiles          (st_tiles[1]),
    .time_now          (time_now),
    .deadline          (deadline[1]),
    .desc_valid        (desc_valid[1]),
    .desc              (desc[1]),
    .desc_ready        (desc_ready),
    .row_sent          (row_sent),
    .row_sent_tile_end (row_sent_tile_end),
    .rd_error          (rd_error),
    .check_request     (check_request[1]),
    .check_ring_base   (check_ring_base[1]),
    .check_ring_size   (check_ring_size[1]),
    .check_stride      (check_stride[1]),
    .check_frame_addr  (check_frame_addr[1]),
    .check_height      (check_height[1]),
    .check_line_bytes  (check_line_bytes[1]),
    .check_done        (check_done),
    .check_pass        (check_pass),
    .end_req           (end_req[1]),
    .end_flags         (end_flags[1]),
    .end_tiles         (end_tiles[1]),
    .end_ack           (end_ack),
    .miss_req          (miss_req[1]),
    .miss_ack          (miss_ack)
  );

  // the ports agree
  always_comb begin
    assert (ack_valid[0] == ack_valid[1]);
    assert (ack_refused[0] == ack_refused[1]);
    assert (ack_reason[0] == ack_reason[1]);
    assert (st_state[0] == st_state[1]);
    assert (st_flags[0] == st_flags[1]);
    assert (st_tiles[0] == st_tiles[1]);
    assert (deadline[0] == deadline[1]);
    assert (desc_valid[0] == desc_valid[1]);
    assert (desc[0] == desc[1]);
    assert (end_req[0] == end_req[1]);
    assert (end_flags[0] == end_flags[1]);
    assert (end_tiles[0] == end_tiles[1]);
    assert (miss_req[0] == miss_req[1]);
    assert (check_request[0] == check_request[1]);
    assert (check_ring_base[0] == check_ring_base[1]);
    assert (check_ring_size[0] == check_ring_size[1]);
    assert (check_stride[0] == check_stride[1]);
    assert (check_frame_addr[0] == check_frame_addr[1]);
    assert (check_height[0] == check_height[1]);
    assert (check_line_bytes[0] == check_line_bytes[1]);
  end

  // nothing changes before the first edge
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

`include "same_state.svh"

  // walker state and answers
  always_comb begin
    `same(state)
    `same(ack_valid)
    `same(ack_refused)
    `same(ack_reason)
    `same(desc_valid)
    `same(end_req)
    `same(miss_req)
    `same(aborting)
    `same(flag_aborted)
    `same(flag_rd_error)
    `same(flag_missed)
    `same(tiles_done)
    `same(rows_in_flight)
    `same(job_live)
    `same(deadline_due)
  end

  // job registers
  always_comb begin
    `same(ring_base)
    `same(ring_size)
    `same(stride)
    `same(frame_addr)
    `same(width)
    `same(height)
    `same(format)
    `same(budget)
  end

  // job sums
  always_comb begin
    `same(line_bytes)
    `same(ring_end)
    `same(stride_short)
    `same(frame_below_base)
    `same(forward_limit)
    `same(forward_wrap)
    `same(backward_limit)
  end

  // walker registers
  always_comb begin
    `same(step_backward)
    `same(last_x0)
    `same(last_y0)
    `same(bottom_row)
    `same(line_addr)
    `same(band_addr)
    `same(next_band_addr)
    `same(start_steps)
    `same(x0)
    `same(next_x0)
    `same(y0)
    `same(capture_row)
    `same(at_first_column)
    `same(at_last_column)
    `same(first_pixel)
    `same(last_band)
    `same(first_col)
    `same(last_col)
    `same(col_offset)
    `same(col_bytes)
    `same(frame_row)
    `same(row)
    `same(deadline)
    `same(desc)
  end

`undef same

endmodule
