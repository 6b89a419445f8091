module deadline_hold_harness
  import rds_pkg::*;
#(
  parameter int SETTLE_CYCLES = 4,
  parameter bit STRENGTHEN = 1'b1
) (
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
  input  logic                  check_done,
  input  logic                  check_pass,
  input  logic                  end_ack,
  input  logic                  miss_ack
);

  // every command sequence and checker answer, legal or not
  logic                  desc_valid;
  logic [TIME_WIDTH-1:0] deadline;

  rds_context #(.CTX_ID(0)) dut (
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
    .deadline          (deadline),
    .desc_valid        (desc_valid),
    .desc              (),
    .desc_ready        (desc_ready),
    .row_sent          (row_sent),
    .row_sent_tile_end (row_sent_tile_end),
    .rd_error          (rd_error),
    .check_request     (),
    .check_ring_base   (),
    .check_ring_size   (),
    .check_stride      (),
    .check_frame_addr  (),
    .check_height      (),
    .check_line_bytes  (),
    .check_done        (check_done),
    .check_pass        (check_pass),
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

  // cycles since the deadline last changed, counted as the order proof counts them
  logic [TIME_WIDTH-1:0] last_deadline;
  logic [3:0]            settled;

  always_ff @(posedge clk) begin
    last_deadline <= deadline;
    if (!rst_n || deadline != last_deadline) begin
      settled <= '0;
    end else if (settled != 4'(SETTLE_CYCLES)) begin
      settled <= settled + 4'd1;
    end
  end

  // an offered row has a deadline that has held for SETTLE_CYCLES
  always_comb begin
    if (reset_done && desc_valid) begin
      assert (deadline == last_deadline);
      assert (settled == 4'(SETTLE_CYCLES));
    end
  end

  // induction strengthening
  // state codes in the order of the walker's declaration
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SETUP = 4'd3;
  localparam logic [3:0] START_STEP = 4'd4;
  localparam logic [3:0] ROW_WAIT = 4'd8;
  localparam logic [3:0] END = 4'd10;

  // The deadline is loaded on the way into SETUP and the walker then takes
  // four address steps, so the count has settled by the first band. The
  // fault case leaves these out, so that its counterexample ends at a row.
  always_comb begin
    if (reset_done && STRENGTHEN) begin
      assert (settled <= 4'(SETTLE_CYCLES));
      if (desc_valid) assert (dut.state == ROW_WAIT);
      if (dut.state != IDLE && dut.state != SETUP) assert (deadline == last_deadline);
      if (dut.state == START_STEP) assert (settled >= 4'(dut.start_steps));
      if (dut.state > START_STEP && dut.state <= END) assert (settled == 4'(SETTLE_CYCLES));
    end
  end

endmodule
