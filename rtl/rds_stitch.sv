module rds_stitch
  import rds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_first,
  input  logic         pix_last,
  // verilator lint_off UNUSEDSIGNAL
  input  row_desc_t    pix_desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic         t_valid,
  input  logic         t_ready,
  output logic [127:0] t_data,
  output logic [3:0]   t_tid,
  output logic [3:0]   t_user,
  output logic         t_last
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [2:0]   ctx;
    logic         first_col;
    logic         last_col;
    logic         tile_start;
    logic         tile_end;
  } entry_t;

  // input queue
  // four entries let a row's first beat arrive about three beats before the
  // row goes out, which hides the overlap read of a middle column
  entry_t [DEPTH-1:0] queue;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] level;
  logic       full;
  logic       push;
  logic       pop;

  assign pix_ready = !full;
  assign push = pix_valid && !full;

  entry_t      head;
  logic [15:0] next_lane;
  logic        head_valid;
  logic        next_valid;

  assign head = queue[read_ptr];
  assign next_lane = queue[read_ptr + 2'd1].data[15:0];
  assign head_valid = level != 3'd0;
  assign next_valid = level > 3'd1;

  entry_t pix_entry;

  assign pix_entry = '{
    data:       pix_data,
    first:      pix_first,
    last:       pix_last,
    ctx:        pix_desc.ctx,
    first_col:  pix_desc.first_col,
    last_col:   pix_desc.last_col,
    tile_start: pix_desc.tile_start,
    tile_end:   pix_desc.tile_end
  };

  // a clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = push && (write_ptr == 2'(i));

    rds_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else begin
        queue[i] <= pix_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push && !pop) begin
        level <= level + 3'd1;
        full <= level == 3'(DEPTH - 1);
      end else if (pop && !push) begin
        level <= level - 3'd1;
        full <= 1'b0;
      end
    end
  end

  // overlap buffer requests
  // requests are taken at the queue input, at most one a cycle, so a read never
  // has to wait for a write. beat 16 is written as it arrives, before mirroring.
  logic         request_valid;
  logic         request_write;
  logic         request_upper;
  logic [7:0]   request_addr;
  logic [127:0] request_data;
  logic [7:0]   context_base;
  logic         write_back;
  logic         read_ahead;
  logic         request_take;
  logic         request_clock;

  always_comb begin
    case (pix_desc.ctx)
      3'd1, 3'd4: context_base = 8'd72;
      3'd2, 3'd5: context_base = 8'd144;
      default: context_base = 8'd0;
    endcase
  end

  assign write_back = push && pix_last && !pix_desc.last_col;
  assign read_ahead = push && pix_first && !pix_desc.first_col && !pix_desc.last_col;
  assign request_take = write_back || read_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_take;
    end
  end

  rds_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_take || !rst_n),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_upper <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_write <= write_back;
      request_upper <= pix_desc.ctx > 3'd2;
      request_addr <= context_base + {1'b0, pix_desc.row};
      if (write_back) begin
        request_data <= pix_data;
      end
    end
  end

  logic [1:0]   buffer_enable;
  logic [255:0] buffer_read;

  assign buffer_enable[0] = request_valid && !request_upper;
  assign buffer_enable[1] = request_valid && request_upper;

  // macro clock gates
  logic [1:0] buffer_clock;

  rds_clock_gate u_buffer_gate [1:0] (
    .clk     (clk),
    .enable  (buffer_enable),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  rds_sram_256x128 u_buffer [1:0] (
    .clk        (buffer_clock),
    .enable     (buffer_enable),
    .write      (request_write),
    .addr       (request_addr),
    .write_data (request_data),
    .read_data  (buffer_read)
  );

  // overlap word
  // the macro output is registered before use because of its slow clock-to-output
  logic         read_returning;
  logic         read_upper;
  logic         overlap_valid;
  logic [127:0] overlap;
  logic         overlap_sent;
  logic         emit_overlap;
  logic         overlap_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      read_upper <= 1'b0;
      overlap_valid <= 1'b0;
    end else begin
      read_returning <= request_valid && !request_write;
      read_upper <= request_upper;
      if (read_returning) begin
        overlap_valid <= 1'b1;
      end else if (emit_overlap) begin
        overlap_valid <= 1'b0;
      end
    end
  end

  rds_clock_gate u_overlap_gate (
    .clk     (clk),
    .enable  (read_returning || !rst_n),
    .scan_en (scan_en),
    .gclk    (overlap_clock)
  );

  always_ff @(posedge overlap_clock) begin
    if (!rst_n) begin
      overlap <= '0;
    end else begin
      overlap <= read_upper ? buffer_read[255:128] : buffer_read[127:0];
    end
  end

  // row framing
  logic         out_free;
  logic         middle;
  logic         mirror_start;
  logic         mirror_end;
  logic         line_start;
  logic         emit;
  logic [15:0]  last_lane;
  logic [127:0] beat;

  assign out_free = !t_valid || t_ready;
  assign middle = !head.first_col && !head.last_col;
  assign mirror_start = head.first && head.first_col;
  assign mirror_end = head.last && head.last_col;
  assign line_start = head.first && (!middle || !overlap_sent);

  always_comb begin
    emit_overlap = 1'b0;
    pop = 1'b0;
    if (out_free && head_valid) begin
      if (head.first && middle && !overlap_sent) begin
        emit_overlap = overlap_valid;
      end else if (mirror_start) begin
        pop = next_valid;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign emit = emit_overlap || pop;

  // column -k is column k and column W-1+k is column W-1-k
  always_comb begin
    beat = head.data;
    if (emit_overlap) begin
      beat = overlap;
    end else if (mirror_start) begin
      beat[15:0] = next_lane;
      beat[31:16] = head.data[127:112];
      beat[47:32] = head.data[111:96];
      beat[63:48] = head.data[95:80];
    end
    if (!emit_overlap && mirror_end) begin
      beat[79:64] = head.data[47:32];
      beat[95:80] = head.data[31:16];
      beat[111:96] = head.data[15:0];
      beat[127:112] = last_lane;
    end
  end

  logic t_load;
  logic t_clock;

  assign t_load = out_free && emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap_sent <= 1'b0;
      last_lane <= '0;
      t_valid <= 1'b0;
    end else begin
      if (emit_overlap) begin
        overlap_sent <= 1'b1;
      end else if (pop && head.first) begin
        overlap_sent <= 1'b0;
      end

      if (pop) begin
        last_lane <= head.data[127:112];
      end

      if (out_free) begin
        t_valid <= emit;
      end
    end
  end

  rds_clock_gate u_t_gate (
    .clk     (clk),
    .enable  (t_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (t_clock)
  );

  always_ff @(posedge t_clock) begin
    if (!rst_n) begin
      t_data <= '0;
      t_tid <= '0;
      t_user <= '0;
      t_last <= 1'b0;
    end else begin
      t_data <= beat;
      t_tid <= {1'b0, head.ctx};
      t_user[USER_LINE_START] <= line_start;
      t_user[USER_LINE_END] <= pop && head.last;
      t_user[USER_TILE_START] <= line_start && head.tile_start;
      t_user[USER_TILE_END] <= pop && head.last && head.tile_end;
      t_last <= pop && head.last;
    end
  end

endmodule
