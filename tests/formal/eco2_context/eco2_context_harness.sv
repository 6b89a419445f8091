module eco2_context_harness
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

  // Context 0 stands for the others. CTX_ID only selects the commands that a context takes and
  // fills the descriptor's context field, alike in both units. rds_deep gives the context no
  // parameter but CTX_ID, so its sizes are the package's.
  localparam int CONTEXT = 0;

  // release 3.1's context and the patched one, both with scan_en at 0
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

  rds_context #(.CTX_ID(CONTEXT)) gold (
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

  rds_context_eco2 #(.CTX_ID(CONTEXT)) copy (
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

  // reset in the first cycle
  // The registers hold their power-up values until that edge, so the checks start one cycle later.
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // every BUDGET write to the context has bit 32 at 0, and bits 47:33 are free
  always_comb begin
    if (ctl_valid && ctl_ctx == 4'(CONTEXT) && ctl_op == OP_WRITE && ctl_reg == REG_BUDGET) begin
      assume (!ctl_value[32]);
    end
  end

  // the ports agree
  always_comb begin
    if (!first) begin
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
  end

  // induction strengthening
  // Every register agrees and the new bit stays 0. A fault case leaves these out, so that its
  // counterexample ends at a port.
`ifndef PORTS_ONLY
  always_comb begin
    if (!first) begin
      assert (copy.abort_at_deadline == 1'b0);

      // walker state and answers
      assert (gold.state == copy.state);
      assert (gold.ack_valid == copy.ack_valid);
      assert (gold.ack_refused == copy.ack_refused);
      assert (gold.ack_reason == copy.ack_reason);
      assert (gold.desc_valid == copy.desc_valid);
      assert (gold.end_req == copy.end_req);
      assert (gold.miss_req == copy.miss_req);
      assert (gold.aborting == copy.aborting);
      assert (gold.flag_aborted == copy.flag_aborted);
      assert (gold.flag_rd_error == copy.flag_rd_error);
      assert (gold.flag_missed == copy.flag_missed);
      assert (gold.tiles_done == copy.tiles_done);
      assert (gold.rows_in_flight == copy.rows_in_flight);
      assert (gold.job_live == copy.job_live);
      assert (gold.deadline_due == copy.deadline_due);

      // job registers
      assert (gold.ring_base == copy.ring_base);
      assert (gold.ring_size == copy.ring_size);
      assert (gold.stride == copy.stride);
      assert (gold.frame_addr == copy.frame_addr);
      assert (gold.width == copy.width);
      assert (gold.height == copy.height);
      assert (gold.format == copy.format);
      assert (gold.budget == copy.budget);

      // job sums
      assert (gold.line_bytes == copy.line_bytes);
      assert (gold.ring_end == copy.ring_end);
      assert (gold.stride_short == copy.stride_short);
      assert (gold.frame_below_base == copy.frame_below_base);
      assert (gold.forward_limit == copy.forward_limit);
      assert (gold.forward_wrap == copy.forward_wrap);
      assert (gold.backward_limit == copy.backward_limit);

      // walker registers
      assert (gold.step_backward == copy.step_backward);
      assert (gold.last_x0 == copy.last_x0);
      assert (gold.last_y0 == copy.last_y0);
      assert (gold.bottom_row == copy.bottom_row);
      assert (gold.line_addr == copy.line_addr);
      assert (gold.band_addr == copy.band_addr);
      assert (gold.next_band_addr == copy.next_band_addr);
      assert (gold.start_steps == copy.start_steps);
      assert (gold.x0 == copy.x0);
      assert (gold.next_x0 == copy.next_x0);
      assert (gold.y0 == copy.y0);
      assert (gold.capture_row == copy.capture_row);
      assert (gold.at_first_column == copy.at_first_column);
      assert (gold.at_last_column == copy.at_last_column);
      assert (gold.first_pixel == copy.first_pixel);
      assert (gold.last_band == copy.last_band);
      assert (gold.first_col == copy.first_col);
      assert (gold.last_col == copy.last_col);
      assert (gold.col_offset == copy.col_offset);
      assert (gold.col_bytes == copy.col_bytes);
      assert (gold.frame_row == copy.frame_row);
      assert (gold.row == copy.row);
      assert (gold.deadline == copy.deadline);
      assert (gold.desc == copy.desc);
    end
  end
`endif

endmodule
