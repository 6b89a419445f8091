module column_flag_harness
  import rds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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
  input  logic                  check_done,
  input  logic                  check_pass,
  input  logic                  end_ack,
  input  logic                  miss_ack
);

  // context 3 and its edited copy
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

  rds_context #(.CTX_ID(3)) gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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

  rds_context_copy #(.CTX_ID(3)) copy (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
      assert (check_request[0] == check_request[1]);
      assert (check_ring_base[0] == check_ring_base[1]);
      assert (check_ring_size[0] == check_ring_size[1]);
      assert (check_stride[0] == check_stride[1]);
      assert (check_frame_addr[0] == check_frame_addr[1]);
      assert (check_height[0] == check_height[1]);
      assert (check_line_bytes[0] == check_line_bytes[1]);
    end
  end

`ifdef PORTS_ONLY
  // one job of a band of two 128 x 64 tiles to context 3, so that the second
  // column's first descriptor comes within the depth of the search
  logic [4:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 5'd31) cycle <= cycle + 5'd1;
  end

  always_comb begin
    assume (rst_n == (cycle != 5'd0));
    assume (scan_en == 1'b0);
    assume (ctl_valid == (cycle >= 5'd1 && cycle <= 5'd4));
    assume (ctl_ctx == 4'd3);
    assume (ctl_op == ((cycle == 5'd4) ? OP_START : OP_WRITE));
    case (cycle)
      5'd1: assume (ctl_reg == REG_FRAME_SIZE && ctl_value == 48'h0000_0040_0100);
      5'd2: assume (ctl_reg == REG_STRIDE && ctl_value == 48'd512);
      5'd3: assume (ctl_reg == REG_RING_SIZE && ctl_value == 48'd32768);
      default: assume (ctl_reg == 8'd0 && ctl_value == '0);
    endcase
    assume (time_now == '0);
    assume (desc_ready && check_done && check_pass);
    assume (!row_sent && !row_sent_tile_end && !rd_error && !end_ack && !miss_ack);
  end
`else
  // induction strengthening
  // state codes in the order of the walker's declaration
  localparam logic [3:0] START_STEP = 4'd4;
  localparam logic [3:0] COLUMN = 4'd6;
  localparam logic [3:0] ROW = 4'd7;
  localparam logic [3:0] ROW_WAIT = 4'd8;
  localparam logic [3:0] CHECK_RING = 4'd11;

  // Both copies share their gate enables, so every register but at_first_column
  // is equal. The flag is read only on the edge that leaves S_COLUMN. The copy
  // writes the next column's value on each granted row but the last, the
  // original on the last, and both write it from the same last_col and next_x0,
  // which hold for the whole tile. Once aborting is set it stays set to S_END,
  // and the tile then ends in S_DRAIN, where the flag is no longer read.
  logic next_first;

  assign next_first = gold.last_col || gold.next_x0 == 16'd0;

  always_comb begin
    if (reset_done) begin
      assert (gold.state <= CHECK_RING);
      assert (gold.state == copy.state);
      assert (gold.ring_base == copy.ring_base);
      assert (gold.ring_size == copy.ring_size);
      assert (gold.stride == copy.stride);
      assert (gold.frame_addr == copy.frame_addr);
      assert (gold.width == copy.width);
      assert (gold.height == copy.height);
      assert (gold.format == copy.format);
      assert (gold.budget == copy.budget);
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
      assert (gold.at_last_column == copy.at_last_column);
      assert (gold.first_pixel == copy.first_pixel);
      assert (gold.last_band == copy.last_band);
      assert (gold.first_col == copy.first_col);
      assert (gold.last_col == copy.last_col);
      assert (gold.col_offset == copy.col_offset);
      assert (gold.col_bytes == copy.col_bytes);
      assert (gold.frame_row == copy.frame_row);
      assert (gold.row == copy.row);
      assert (gold.aborting == copy.aborting);
      assert (gold.flag_aborted == copy.flag_aborted);
      assert (gold.flag_rd_error == copy.flag_rd_error);
      assert (gold.flag_missed == copy.flag_missed);
      assert (gold.tiles_done == copy.tiles_done);
      assert (gold.rows_in_flight == copy.rows_in_flight);
      assert (gold.job_live == copy.job_live);
      assert (gold.deadline_due == copy.deadline_due);
      assert (gold.line_bytes == copy.line_bytes);
      assert (gold.ring_end == copy.ring_end);
      assert (gold.stride_short == copy.stride_short);
      assert (gold.frame_below_base == copy.frame_below_base);
      assert (gold.forward_limit == copy.forward_limit);
      assert (gold.forward_wrap == copy.forward_wrap);
      assert (gold.backward_limit == copy.backward_limit);

      if (gold.state >= START_STEP && gold.state <= COLUMN) begin
        assert (gold.at_first_column == copy.at_first_column);
      end
      if (gold.state == ROW || gold.state == ROW_WAIT) begin
        assert (gold.row <= 7'(TILE_ROWS - 1));
        if (gold.row == 7'd0) begin
          assert (gold.at_first_column == copy.at_first_column);
        end else if (!gold.aborting && !(gold.last_col && gold.last_band)) begin
          assert (copy.at_first_column == next_first);
        end
      end
    end
  end
`endif

endmodule
