module context_gate_harness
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
  // answer of the ring checker that release 1.1 adds, free here
`ifdef RING_CHECK
  input  logic                  check_done,
  input  logic                  check_pass,
`endif
  input  logic                  end_ack,
  input  logic                  miss_ack
);

  // context 0 behind its own clock gate and behind the gate with SE inverted
  // scan_en is held at 0 in functional mode, so the second gate always passes the clock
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
`ifdef RING_CHECK
  logic                  check_request [2];
  logic [ADDR_WIDTH-1:0] check_ring_base [2];
  logic [ADDR_WIDTH-1:0] check_ring_size [2];
  logic [23:0]           check_stride [2];
  logic [ADDR_WIDTH-1:0] check_frame_addr [2];
  logic [15:0]           check_height [2];
  logic [16:0]           check_line_bytes [2];
`endif

  rds_context #(.CTX_ID(0)) gold (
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
`ifdef RING_CHECK
    .check_request     (check_request[0]),
    .check_ring_base   (check_ring_base[0]),
    .check_ring_size   (check_ring_size[0]),
    .check_stride      (check_stride[0]),
    .check_frame_addr  (check_frame_addr[0]),
    .check_height      (check_height[0]),
    .check_line_bytes  (check_line_bytes[0]),
    .check_done        (check_done),
    .check_pass        (check_pass),
`endif
    .end_req           (end_req[0]),
    .end_flags         (end_flags[0]),
    .end_tiles         (end_tiles[0]),
    .end_ack           (end_ack),
    .miss_req          (miss_req[0]),
    .miss_ack          (miss_ack)
  );

  rds_context_se_inverted #(.CTX_ID(0)) inverted (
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
`ifdef RING_CHECK
    .check_request     (check_request[1]),
    .check_ring_base   (check_ring_base[1]),
    .check_ring_size   (check_ring_size[1]),
    .check_stride      (check_stride[1]),
    .check_frame_addr  (check_frame_addr[1]),
    .check_height      (check_height[1]),
    .check_line_bytes  (check_line_bytes[1]),
    .check_done        (check_done),
    .check_pass        (check_pass),
`endif
    .end_req           (end_req[1]),
    .end_flags         (end_flags[1]),
    .end_tiles         (end_tiles[1]),
    .end_ack           (end_ack),
    .miss_req          (miss_req[1]),
    .miss_ack          (miss_ack)
  );

  // checked from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // the ports agree
  always_comb begin
    if (reset_done) begin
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
`ifdef RING_CHECK
      assert (check_request[0] == check_request[1]);
      assert (check_ring_base[0] == check_ring_base[1]);
      assert (check_ring_size[0] == check_ring_size[1]);
      assert (check_stride[0] == check_stride[1]);
      assert (check_frame_addr[0] == check_frame_addr[1]);
      assert (check_height[0] == check_height[1]);
      assert (check_line_bytes[0] == check_line_bytes[1]);
`endif
    end
  end

  // induction strengthening
  // state codes in the order of the walker's declaration
  localparam logic [3:0] SETUP = 4'd3;
  localparam logic [3:0] ROW_WAIT = 4'd8;
  localparam logic [3:0] DRAIN = 4'd9;

  // Both copies hold the same registers. An idle context with no pending
  // answer, row or error has nothing that a clock edge would change: the
  // answer fields are clear, no descriptor is offered and no job is live.
  always_comb begin
    if (reset_done) begin
      assert (gold.state == inverted.state);
      assert (gold.ring_base == inverted.ring_base);
      assert (gold.ring_size == inverted.ring_size);
      assert (gold.stride == inverted.stride);
      assert (gold.frame_addr == inverted.frame_addr);
      assert (gold.width == inverted.width);
      assert (gold.height == inverted.height);
      assert (gold.format == inverted.format);
      assert (gold.budget == inverted.budget);
      assert (gold.ring_end == inverted.ring_end);
      assert (gold.line_bytes == inverted.line_bytes);
      assert (gold.forward_limit == inverted.forward_limit);
      assert (gold.forward_wrap == inverted.forward_wrap);
      assert (gold.backward_limit == inverted.backward_limit);
      assert (gold.backward_wrap == inverted.backward_wrap);
      assert (gold.last_x0 == inverted.last_x0);
      assert (gold.last_y0 == inverted.last_y0);
      assert (gold.bottom_row == inverted.bottom_row);
      assert (gold.line_addr == inverted.line_addr);
      assert (gold.band_addr == inverted.band_addr);
      assert (gold.next_band_addr == inverted.next_band_addr);
      assert (gold.start_steps == inverted.start_steps);
      assert (gold.x0 == inverted.x0);
      assert (gold.next_x0 == inverted.next_x0);
      assert (gold.y0 == inverted.y0);
      assert (gold.capture_row == inverted.capture_row);
      assert (gold.last_band == inverted.last_band);
      assert (gold.first_col == inverted.first_col);
      assert (gold.last_col == inverted.last_col);
      assert (gold.col_offset == inverted.col_offset);
      assert (gold.col_bytes == inverted.col_bytes);
      assert (gold.frame_row == inverted.frame_row);
      assert (gold.row == inverted.row);
      assert (gold.aborting == inverted.aborting);
      assert (gold.flag_aborted == inverted.flag_aborted);
      assert (gold.flag_rd_error == inverted.flag_rd_error);
      assert (gold.flag_missed == inverted.flag_missed);
      assert (gold.tiles_done == inverted.tiles_done);
      assert (gold.rows_in_flight == inverted.rows_in_flight);
      assert (gold.job_live == inverted.job_live);

      if (!gold.ack_valid) assert (!gold.ack_refused && gold.ack_reason == 4'd0);
      if (gold.desc_valid) assert (gold.state == ROW_WAIT);
      if (gold.job_live) assert (gold.state inside {[SETUP:DRAIN]});
    end
  end

endmodule
