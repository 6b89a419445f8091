module walker_columns_tb;

  import rds_pkg::*;

  localparam logic [39:0] RING_BASE = 40'h00_0010_0000;
  localparam int RING_LINES = 80;
  localparam int CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                  ctl_valid = 1'b0;
  logic [3:0]            ctl_op = '0;
  logic [7:0]            ctl_reg = '0;
  logic [47:0]           ctl_value = '0;
  logic                  ack_valid;
  logic                  ack_refused;
  logic [3:0]            ack_reason;
  logic [1:0]            st_state;
  logic [2:0]            st_flags;
  logic [31:0]           st_tiles;
  logic [TIME_WIDTH-1:0] deadline;
  logic                  desc_valid;
  row_desc_t             desc;
  logic                  desc_ready;
  logic                  row_sent = 1'b0;
  logic                  row_sent_tile_end = 1'b0;
  logic                  end_req;
  logic [2:0]            end_flags;
  logic [31:0]           end_tiles;
  logic                  end_ack = 1'b0;
  logic                  miss_req;
  logic                  check_request;
  logic                  check_done = 1'b0;
  logic [ADDR_WIDTH-1:0] check_ring_base;
  logic [ADDR_WIDTH-1:0] check_ring_size;
  logic [23:0]           check_stride;
  logic [ADDR_WIDTH-1:0] check_frame_addr;
  logic [15:0]           check_height;
  logic [16:0]           check_line_bytes;

  rds_context #(.CTX_ID(2)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_ctx           (4'd2),
    .ctl_reg           (ctl_reg),
    .ctl_value         (ctl_value),
    .ack_valid         (ack_valid),
    .ack_refused       (ack_refused),
    .ack_reason        (ack_reason),
    .st_state          (st_state),
    .st_flags          (st_flags),
    .st_tiles          (st_tiles),
    .time_now          (TIME_WIDTH'(cycle)),
    .deadline          (deadline),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_ready        (desc_ready),
    .row_sent          (row_sent),
    .row_sent_tile_end (row_sent_tile_end),
    .rd_error          (1'b0),
    .check_request     (check_request),
    .check_ring_base   (check_ring_base),
    .check_ring_size   (check_ring_size),
    .check_stride      (check_stride),
    .check_frame_addr  (check_frame_addr),
    .check_height      (check_height),
    .check_line_bytes  (check_line_bytes),
    .check_done        (check_done),
    .check_pass        (1'b1),
    .end_req           (end_req),
    .end_flags         (end_flags),
    .end_tiles         (end_tiles),
    .end_ack           (end_ack),
    .miss_req          (miss_req),
    .miss_ack          (miss_req)
  );

  // every row is taken at once and sent a cycle later; the ring checker passes
  // every job and each job end is acknowledged
  assign desc_ready = desc_valid;

  always @(posedge clk) begin
    row_sent <= desc_valid && desc_ready;
    row_sent_tile_end <= desc_valid && desc_ready && desc.tile_end;
    check_done <= check_request && !check_done;
    end_ack <= end_req && !end_ack;
  end

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    errors++;
  endfunction

  function automatic int line_bytes(int pixels, logic [1:0] format);
    case (format)
      PACK_RAW10: return pixels + pixels / 4;
      PACK_RAW12: return pixels + pixels / 2;
      default:    return 2 * pixels;
    endcase
  endfunction

  // The plan's column table: the first column and the last fetch 132 pixels,
  // a middle column and a single column 128.
  int width;
  int height;
  logic [1:0] format;
  int column;
  int rows_seen;
  int rows_wrong;

  always @(posedge clk) begin
    if (rst_n && desc_valid && desc_ready) begin
      int x0;
      int expected;
      bit first;
      bit last;
      if (desc.tile_start && rows_seen != 0) column = column + 1;
      x0 = (column * 128 > width - 128) ? width - 128 : column * 128;
      first = (column == 0);
      last = (x0 == width - 128);
      expected = line_bytes((first != last) ? 132 : 128, format);
      if (desc.bytes != 9'(expected) || desc.first_col != first || desc.last_col != last) begin
        if (rows_wrong < 5) begin
          fail($sformatf("width %0d format %0d column %0d row %0d: bytes %0d first %0d last %0d, expected %0d %0d %0d",
                         width, format, column, desc.row, desc.bytes, desc.first_col, desc.last_col,
                         expected, first, last));
        end
        rows_wrong++;
      end
      rows_seen++;
    end
  end

  task automatic write_register(logic [7:0] number, logic [47:0] value);
    @(negedge clk);
    ctl_valid = 1'b1;
    ctl_op = OP_WRITE;
    ctl_reg = number;
    ctl_value = value;
    @(negedge clk);
    ctl_valid = 1'b0;
  endtask

  // one job of a single band
  task automatic run_job(int job_width, logic [1:0] job_format);
    int stride;
    int columns;
    width = job_width;
    height = 64;
    format = job_format;
    column = 0;
    rows_seen = 0;
    rows_wrong = 0;
    stride = (line_bytes(width, format) + 31) / 32 * 32;
    columns = (width + 127) / 128;

    write_register(REG_RING_BASE, {8'd0, RING_BASE});
    write_register(REG_RING_SIZE, 48'(RING_LINES * stride));
    write_register(REG_STRIDE, 48'(stride));
    write_register(REG_FRAME_ADDR, {8'd0, RING_BASE + 40'(3 * stride)});
    write_register(REG_FRAME_SIZE, {16'd0, 16'(height), 16'(width)});
    write_register(REG_FORMAT, {46'd0, format});
    write_register(REG_BUDGET, 48'hffff_ffff);

    @(negedge clk);
    ctl_valid = 1'b1;
    ctl_op = OP_START;
    @(negedge clk);
    ctl_valid = 1'b0;
    wait (ack_valid);
    if (ack_refused) fail($sformatf("width %0d format %0d: START refused, reason %0d", width, format, ack_reason));
    wait (end_req);
    @(negedge clk);

    if (rows_seen != columns * TILE_ROWS) begin
      fail($sformatf("width %0d format %0d: %0d rows, expected %0d", width, format, rows_seen, columns * TILE_ROWS));
    end
    $display("width %0d format %0d: %0d columns, %0d rows, %0d wrong", width, format, columns, rows_seen, rows_wrong);
  endtask

  initial begin
    fork
      begin
        wait (cycle == CYCLE_LIMIT);
        fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // A middle column followed by the last one, at byte offsets where a row of
    // the wrong length would end in another beat, in RAW10 and RAW12.
    run_job(336, PACK_RAW10);
    run_job(344, PACK_RAW12);
    run_job(392, PACK_RAW16);
    run_job(128, PACK_RAW16);
    run_job(256, PACK_RAW12);

    // column starts from 32,768 on, which need bit 15 of x0
    run_job(33024, PACK_RAW16);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
