module walker_start_harness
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

  // every command sequence, legal or not
  logic                  desc_valid;
  row_desc_t             desc;

  rds_context #(.CTX_ID(0)) walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_ctx           (ctl_ctx),
    .ctl_reg           (ctl_reg),
    .ctl_value         (ctl_value),
    .ack_valid         (),
    .ack_refused       (),
    .ack_reason        (),
    .st_state          (),
    .st_flags          (),
    .st_tiles          (),
    .time_now          (time_now),
    .deadline          (),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_ready        (desc_ready),
    .row_sent          (row_sent),
    .row_sent_tile_end (row_sent_tile_end),
    .rd_error          (rd_error),
`ifdef RING_CHECK
    .check_request     (),
    .check_ring_base   (),
    .check_ring_size   (),
    .check_stride      (),
    .check_frame_addr  (),
    .check_height      (),
    .check_line_bytes  (),
    .check_done        (check_done),
    .check_pass        (check_pass),
`endif
    .end_req           (),
    .end_flags         (),
    .end_tiles         (),
    .end_ack           (end_ack),
    .miss_req          (),
    .miss_ack          (miss_ack)
  );

  // checked from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // offered rows carry a known packing, and RAW16 rows start on 8 bytes
  always_comb begin
    if (reset_done && desc_valid) begin
      assert (desc.packing != 2'd3);
      if (desc.packing == PACK_RAW16) assert (desc.addr[2:0] == 3'd0);
    end
  end

  // induction strengthening
  // From the first step after the START checks to the end of the job the
  // registers hold what the checks passed. Line addresses are multiples of
  // 32 and tile columns multiples of 8 at all times. State codes follow the
  // order of the walker's declaration.
  localparam logic [3:0] SETUP = 4'd3;
  localparam logic [3:0] ROW = 4'd7;
  localparam logic [3:0] ROW_WAIT = 4'd8;
  localparam logic [3:0] END = 4'd10;

  // the ring check state follows END and holds registers that the START checks passed
`ifdef RING_CHECK
  localparam logic [3:0] LAST = 4'd11;
`else
  localparam logic [3:0] LAST = END;
`endif

  logic in_job;

  assign in_job = walker.state inside {[SETUP:LAST]};

  always_comb begin
    if (reset_done) begin
      assert (walker.state <= LAST);
      assert (walker.line_addr[4:0] == 5'd0);
      assert (walker.band_addr[4:0] == 5'd0);
      assert (walker.next_band_addr[4:0] == 5'd0);
      assert (walker.forward_wrap[4:0] == 5'd0);
      assert (walker.backward_wrap[4:0] == 5'd0);
      assert (walker.last_x0[2:0] == 3'd0);
      assert (walker.x0[2:0] == 3'd0);
      assert (walker.next_x0[2:0] == 3'd0);

      if (in_job) begin
        assert (walker.format != 2'd3);
        assert (walker.stride[4:0] == 5'd0);
        assert (walker.ring_size[4:0] == 5'd0);
        assert (walker.frame_addr[4:0] == 5'd0);
        assert (walker.width[2:0] == 3'd0);
      end

      if (walker.state inside {ROW, ROW_WAIT} && walker.format == PACK_RAW16) begin
        assert (walker.col_offset[2:0] == 3'd0);
      end

      if (desc_valid) assert (walker.state == ROW_WAIT && walker.desc.packing == walker.format);
    end
  end

endmodule
