module rds_context
  import rds_pkg::*;
#(
  parameter int CTX_ID = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ctl_valid,
  input  logic [3:0] ctl_op,
  input  logic [3:0] ctl_ctx,
  input  logic [7:0] ctl_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ctl_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ack_valid,
  output logic ack_refused,
  output logic [3:0] ack_reason,

  output logic [1:0] st_state,
  output logic [2:0] st_flags,
  output logic [31:0] st_tiles,

  input  logic [TIME_WIDTH-1:0] time_now,
  output logic [TIME_WIDTH-1:0] deadline,

  output logic desc_valid,
  output row_desc_t desc,
  input  logic desc_ready,

  input  logic row_sent,
  input  logic row_sent_tile_end,
  input  logic rd_error,

  output logic end_req,
  output logic [2:0] end_flags,
  output logic [31:0] end_tiles,
  input  logic end_ack,
  output logic miss_req,
  input  logic miss_ack,

  output logic check_request,
  output logic [ADDR_WIDTH-1:0] check_ring_base,
  output logic [ADDR_WIDTH-1:0] check_ring_size,
  output logic [23:0] check_stride,
  output logic [ADDR_WIDTH-1:0] check_frame_addr,
  output logic [15:0] check_height,
  output logic [16:0] check_line_bytes,
  input  logic check_done,
  input  logic check_pass
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK_SUMS,
    S_CHECK_RULES,
    S_SETUP,
    S_START_STEP,
    S_BAND,
    S_COLUMN,
    S_ROW,
    S_ROW_WAIT,
    S_DRAIN,
    S_END,
    S_CHECK_RING
  } state_t;

  state_t state;

  logic [ADDR_WIDTH-1:0] ring_base;
  logic [ADDR_WIDTH-1:0] ring_size;
  logic [23:0] stride;
  logic [ADDR_WIDTH-1:0] frame_addr;
  logic [15:0] width;
  logic [15:0] height;
  logic [1:0] format;
  logic [31:0] budget;

  logic [15:0] last_x0;
  logic [15:0] last_y0;
  logic [16:0] bottom_row;

  logic [ADDR_WIDTH-1:0] line_addr;
  logic [ADDR_WIDTH-1:0] band_addr;
  logic [ADDR_WIDTH-1:0] next_band_addr;
  logic [1:0] start_steps;
  logic [15:0] x0;
  logic [15:0] next_x0;
  logic [15:0] y0;
  logic [6:0] capture_row;
  logic at_first_column;
  logic at_last_column;
  logic last_band;
  logic first_col;
  logic last_col;
  logic [17:0] col_offset;
  logic [8:0] col_bytes;
  logic signed [17:0] frame_row;
  logic [6:0] row;

  logic aborting;
  logic flag_aborted;
  logic flag_rd_error;
  logic flag_missed;
  logic [31:0] tiles_done;
  logic [7:0] rows_in_flight;

  logic job_live;
  logic deadline_due;
  logic miss_now;

  // clock gate
  logic ctl_hit;
  logic gate_enable;
  logic gclk;

  assign ctl_hit = ctl_valid && (ctl_ctx == 4'(CTX_ID));

  // rst_n is in the enable so the synchronous reset reaches every register
  assign gate_enable = !rst_n || ctl_hit || (state != S_IDLE) || ack_valid
                       || end_req || miss_req || row_sent || rd_error;

  rds_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // job and walker registers on gates of their own
  // Both gates take the root clock, so their registers stop also while the context runs.
  logic register_write;
  logic sums_load;
  logic walker_load;
  logic job_clock;
  logic walker_clock;

  assign register_write = ctl_hit && (ctl_op == OP_WRITE) && (ctl_reg <= REG_BUDGET) && (state == S_IDLE);
  assign sums_load = ctl_hit || (state == S_CHECK_SUMS);
  assign walker_load = (state == S_CHECK_RING && check_done) || (state == S_SETUP) || (state == S_START_STEP)
                       || (state == S_BAND) || (state == S_COLUMN) || (state == S_ROW)
                       || (state == S_ROW_WAIT && desc_ready);

  rds_clock_gate u_job_gate (
    .clk(clk),
    .enable(sums_load || !rst_n),
    .scan_en(scan_en),
    .gclk(job_clock)
  );

  rds_clock_gate u_walker_gate (
    .clk(clk),
    .enable(walker_load || !rst_n),
    .scan_en(scan_en),
    .gclk(walker_clock)
  );

  // job sums
  // The job registers change only while the context is idle, and never in the cycle of a START.
  // The sums below are registered at every command to the context and in S_CHECK_SUMS, so they
  // hold the job's values from one clock cycle after the START, or two for those that read
  // line_bytes or ring_end, before S_CHECK_RULES and S_SETUP read them.
  logic [16:0] line_bytes_next;
  logic [16:0] line_bytes;
  logic [ADDR_WIDTH:0] ring_end;
  logic stride_short;
  logic frame_below_base;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH:0] ring_end_sum;
  logic [SUM_WIDTH:0] forward_limit_sum;
  logic [SUM_WIDTH:0] forward_wrap_sum;
  logic [SUM_WIDTH:0] backward_limit_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [ADDR_WIDTH:0] forward_limit;
  logic [ADDR_WIDTH-1:0] forward_wrap;
  logic [ADDR_WIDTH:0] backward_limit;

  always_comb begin
    case (format)
      PACK_RAW10: line_bytes_next = {1'b0, width} + {3'b0, width[15:2]};
      PACK_RAW12: line_bytes_next = {1'b0, width} + {2'b0, width[15:1]};
      default:    line_bytes_next = {width, 1'b0};
    endcase
  end

  assign ring_end_sum = fast_sum({1'b0, ring_base}, {1'b0, ring_size}, 1'b0);
  assign forward_limit_sum = fast_sum(ring_end, ~{17'd0, stride}, 1'b1);
  assign forward_wrap_sum = fast_sum({17'd0, stride}, ~{1'b0, ring_size}, 1'b1);
  assign backward_limit_sum = fast_sum({1'b0, ring_base}, {17'd0, stride}, 1'b0);

  always_ff @(posedge job_clock) begin
    if (!rst_n) begin
      line_bytes <= '0;
      ring_end <= '0;
      stride_short <= 1'b0;
      frame_below_base <= 1'b0;
      forward_limit <= '0;
      forward_wrap <= '0;
      backward_limit <= '0;
    end else begin
      line_bytes <= line_bytes_next;
      ring_end <= ring_end_sum[ADDR_WIDTH:0];
      stride_short <= !fast_at_least({17'd0, stride}, {24'd0, line_bytes});
      frame_below_base <= !fast_at_least({1'b0, frame_addr}, {1'b0, ring_base});
      forward_limit <= forward_limit_sum[ADDR_WIDTH:0];
      forward_wrap <= forward_wrap_sum[ADDR_WIDTH-1:0];
      backward_limit <= backward_limit_sum[ADDR_WIDTH:0];
    end
  end

  // start checks
  logic frame_beyond_end;
  logic ring_over;
  logic [3:0] refusal;

  assign frame_beyond_end = fast_at_least({1'b0, frame_addr}, ring_end);
  assign ring_over = ring_end[ADDR_WIDTH] && ring_end[ADDR_WIDTH-1:0] != '0;

  always_comb begin
    refusal = 4'd0;
    if (format == 2'd3) begin
      refusal = WHY_FORMAT;
    end else if (width[2:0] != 3'd0 || width < 16'(TILE_WIDTH)
                 || height[0] || height < 16'(TILE_HEIGHT)) begin
      refusal = WHY_SIZE;
    end else if (ring_base[4:0] != 5'd0 || ring_size[4:0] != 5'd0 || stride[4:0] != 5'd0
                 || frame_addr[4:0] != 5'd0) begin
      refusal = WHY_ALIGN;
    end else if (stride_short) begin
      refusal = WHY_STRIDE;
    end else if (ring_size == '0 || frame_below_base || frame_beyond_end || ring_over) begin
      refusal = WHY_RING;
    end
  end

  // ring rules that need a division, in the shared checker
  assign check_request = (state == S_CHECK_RING);
  assign check_ring_base = ring_base;
  assign check_ring_size = ring_size;
  assign check_stride = stride;
  assign check_frame_addr = frame_addr;
  assign check_height = height;
  assign check_line_bytes = line_bytes;

  // line address step with ring wrap
  // A backward step adds the complements of the stride and the forward wrap with a carry in,
  // and is wrapped when it falls below backward_limit, so both directions share the adders.
  logic step_backward;
  logic [SUM_WIDTH-1:0] step_stride;
  logic [SUM_WIDTH-1:0] step_wrap;
  logic [SUM_WIDTH-1:0] step_limit;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH:0] step_plain;
  logic [SUM_WIDTH:0] step_wrapped;
  // verilator lint_on UNUSEDSIGNAL
  logic step_over;
  logic [ADDR_WIDTH-1:0] step_addr;

  assign step_stride = step_backward ? ~{17'd0, stride} : {17'd0, stride};
  assign step_wrap = step_backward ? ~{1'b0, forward_wrap} : {1'b0, forward_wrap};
  assign step_limit = step_backward ? backward_limit : forward_limit;
  assign step_plain = fast_sum({1'b0, line_addr}, step_stride, step_backward);
  assign step_wrapped = fast_sum({1'b0, line_addr}, step_wrap, step_backward);
  assign step_over = fast_at_least({1'b0, line_addr}, step_limit) != step_backward;
  assign step_addr = step_over ? step_wrapped[ADDR_WIDTH-1:0] : step_plain[ADDR_WIDTH-1:0];

  // mirrored rows above row 0 and below the last row step backwards
  logic mirrored_row;

  assign mirrored_row = (frame_row < 0 || frame_row >= $signed({1'b0, bottom_row}));

  // first fetched pixel of a column
  // The pixel and the column flags are registered when the walker moves to the column, so
  // that S_COLUMN has a single sum to form.
  logic column_first;
  logic column_last;
  logic [16:0] halo_offset;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH:0] next_first_pixel_sum;
  logic [SUM_WIDTH:0] first_byte_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0] next_first_pixel;
  logic [16:0] first_pixel;
  logic [17:0] fraction;
  logic [17:0] first_byte;

  assign column_first = at_first_column;
  assign column_last = at_last_column;

  always_comb begin
    if (next_x0 == last_x0) begin
      halo_offset = -17'(HALO);
    end else begin
      halo_offset = 17'(HALO);
    end
    if (next_x0 == 16'd0) begin
      next_first_pixel = '0;
    end else begin
      next_first_pixel = next_first_pixel_sum[16:0];
    end
    case (format)
      PACK_RAW10: fraction = {3'b0, first_pixel[16:2]};
      PACK_RAW12: fraction = {2'b0, first_pixel[16:1]};
      default:    fraction = {1'b0, first_pixel};
    endcase
  end

  assign next_first_pixel_sum = fast_sum({25'd0, next_x0}, {24'd0, halo_offset}, 1'b0);
  assign first_byte_sum = fast_sum({24'd0, first_pixel}, {23'd0, fraction}, 1'b0);
  assign first_byte = first_byte_sum[17:0];

  // 132 pixels except middle columns and a single column, which fetch 128
  logic narrow_column;
  logic [8:0] column_bytes;

  assign narrow_column = (column_first == column_last);

  always_comb begin
    case (format)
      PACK_RAW10: column_bytes = narrow_column ? 9'd160 : 9'd165;
      PACK_RAW12: column_bytes = narrow_column ? 9'd192 : 9'd198;
      default:    column_bytes = narrow_column ? 9'd256 : 9'd264;
    endcase
  end

  // next column and band
  logic [16:0] y0_plus;
  logic [16:0] x0_plus;

  assign y0_plus = {1'b0, y0} + 17'(TILE_HEIGHT);
  assign x0_plus = {1'b0, x0} + 17'(TILE_WIDTH);

  // deadline miss
  // The time count steps by one every cycle, so a job is first late in the cycle after the count
  // equals its deadline. A registered equality finds that cycle without a 40-bit subtraction.
  assign miss_now = job_live && deadline_due;

  // deadline, row address and tile count sums
  logic [TIME_WIDTH-1:0] deadline_next;
  logic [ADDR_WIDTH-1:0] row_addr;

  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH:0] deadline_sum;
  logic [SUM_WIDTH:0] row_addr_sum;
  logic [SUM_WIDTH:0] tiles_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign deadline_sum = fast_sum({1'b0, time_now}, {9'd0, budget}, 1'b0);
  assign deadline_next = deadline_sum[TIME_WIDTH-1:0];
  assign row_addr_sum = fast_sum({1'b0, line_addr}, {23'd0, col_offset}, 1'b0);
  assign row_addr = row_addr_sum[ADDR_WIDTH-1:0];
  assign tiles_sum = fast_sum({9'd0, tiles_done}, '0, 1'b1);

  // walker
  logic desc_taken;

  assign desc_taken = desc_valid && desc_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      aborting <= 1'b0;
      flag_aborted <= 1'b0;
      flag_rd_error <= 1'b0;
      flag_missed <= 1'b0;
      tiles_done <= '0;
      rows_in_flight <= '0;
      job_live <= 1'b0;
      deadline_due <= 1'b0;
      desc_valid <= 1'b0;
      ack_valid <= 1'b0;
      ack_refused <= 1'b0;
      ack_reason <= '0;
      end_req <= 1'b0;
      miss_req <= 1'b0;
    end else begin
      ack_valid <= 1'b0;
      ack_refused <= 1'b0;
      ack_reason <= '0;

      // commands other than START answer in the next cycle
      if (ctl_hit) begin
        case (ctl_op)
          OP_WRITE: begin
            ack_valid <= 1'b1;
            if (ctl_reg > REG_BUDGET) begin
              ack_refused <= 1'b1;
              ack_reason <= WHY_BAD_REGISTER;
            end else if (state != S_IDLE) begin
              ack_refused <= 1'b1;
              ack_reason <= WHY_BUSY;
            end
          end
          OP_START: begin
            if (state != S_IDLE) begin
              ack_valid <= 1'b1;
              ack_refused <= 1'b1;
              ack_reason <= WHY_BUSY;
            end
          end
          OP_ABORT: begin
            ack_valid <= 1'b1;
            if (state == S_IDLE) begin
              ack_refused <= 1'b1;
              ack_reason <= WHY_IDLE;
            end else if (state != S_END && !aborting) begin
              aborting <= 1'b1;
              flag_aborted <= 1'b1;
            end
          end
          default: begin
            ack_valid <= 1'b1;
          end
        endcase
      end

      // job bookkeeping
      if (job_live && rd_error) begin
        flag_rd_error <= 1'b1;
      end
      if (row_sent && row_sent_tile_end) begin
        tiles_done <= tiles_sum[31:0];
      end
      case ({desc_taken, row_sent})
        2'b10:   rows_in_flight <= rows_in_flight + 8'd1;
        2'b01:   rows_in_flight <= rows_in_flight - 8'd1;
        default: rows_in_flight <= rows_in_flight;
      endcase

      deadline_due <= (time_now == deadline);
      if (miss_now && !flag_missed) begin
        flag_missed <= 1'b1;
        miss_req <= 1'b1;
      end
      if (miss_ack) begin
        miss_req <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (ctl_hit && ctl_op == OP_START) begin
            state <= S_CHECK_SUMS;
          end
        end

        S_CHECK_SUMS: begin
          state <= S_CHECK_RULES;
        end

        S_CHECK_RULES: begin
          if (refusal != 4'd0) begin
            ack_valid <= 1'b1;
            ack_refused <= 1'b1;
            ack_reason <= refusal;
            state <= S_IDLE;
          end else begin
            state <= S_CHECK_RING;
          end
        end

        S_CHECK_RING: begin
          if (check_done) begin
            ack_valid <= 1'b1;
            if (!check_pass) begin
              ack_refused <= 1'b1;
              ack_reason <= WHY_RING;
              state <= S_IDLE;
            end else begin
              deadline_due <= (budget == '0);
              aborting <= 1'b0;
              flag_aborted <= 1'b0;
              flag_rd_error <= 1'b0;
              flag_missed <= 1'b0;
              tiles_done <= '0;
              job_live <= 1'b1;
              state <= S_SETUP;
            end
          end
        end

        S_SETUP: begin
          state <= S_START_STEP;
        end

        S_START_STEP: begin
          if (start_steps == 2'd3) begin
            state <= S_BAND;
          end
        end

        S_BAND: begin
          state <= S_COLUMN;
        end

        S_COLUMN: begin
          state <= S_ROW;
        end

        S_ROW: begin
          if (aborting && row == 7'd0) begin
            state <= S_DRAIN;
          end else begin
            desc_valid <= 1'b1;
            state <= S_ROW_WAIT;
          end
        end

        S_ROW_WAIT: begin
          if (desc_ready) begin
            desc_valid <= 1'b0;
            state <= S_ROW;
            if (row == 7'(TILE_ROWS - 1)) begin
              if (aborting || (last_col && last_band)) begin
                state <= S_DRAIN;
              end else if (last_col) begin
                state <= S_BAND;
              end else begin
                state <= S_COLUMN;
              end
            end
          end else if (aborting && row == 7'd0) begin
            // the first row of a tile is withdrawn until it is granted
            desc_valid <= 1'b0;
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (rows_in_flight == 8'd0) begin
            end_req <= 1'b1;
            job_live <= 1'b0;
            state <= S_END;
          end
        end

        S_END: begin
          if (end_ack) begin
            end_req <= 1'b0;
            aborting <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // job registers, written only while the context is idle
  always_ff @(posedge job_clock) begin
    if (!rst_n) begin
      ring_base <= '0;
      ring_size <= '0;
      stride <= '0;
      frame_addr <= '0;
      width <= '0;
      height <= '0;
      format <= '0;
      budget <= '0;
    end else if (register_write) begin
      case (ctl_reg)
        REG_RING_BASE:  ring_base <= ctl_value[ADDR_WIDTH-1:0];
        REG_RING_SIZE:  ring_size <= ctl_value[ADDR_WIDTH-1:0];
        REG_STRIDE:     stride <= ctl_value[23:0];
        REG_FRAME_ADDR: frame_addr <= ctl_value[ADDR_WIDTH-1:0];
        REG_FRAME_SIZE: begin
          width <= ctl_value[15:0];
          height <= ctl_value[31:16];
        end
        REG_FORMAT:     format <= ctl_value[1:0];
        default:        budget <= ctl_value[31:0];
      endcase
    end
  end

  // walker registers, which load only in the cycles that move the walker
  always_ff @(posedge walker_clock) begin
    if (!rst_n) begin
      step_backward <= 1'b0;
      last_x0 <= '0;
      last_y0 <= '0;
      bottom_row <= '0;
      line_addr <= '0;
      band_addr <= '0;
      next_band_addr <= '0;
      start_steps <= '0;
      x0 <= '0;
      next_x0 <= '0;
      y0 <= '0;
      capture_row <= '0;
      at_first_column <= 1'b0;
      at_last_column <= 1'b0;
      first_pixel <= '0;
      last_band <= 1'b0;
      first_col <= 1'b0;
      last_col <= 1'b0;
      col_offset <= '0;
      col_bytes <= '0;
      frame_row <= '0;
      row <= '0;
      deadline <= '0;
      desc <= '0;
    end else begin
      case (state)
        S_CHECK_RING: begin
          if (check_done && check_pass) begin
            deadline <= deadline_next;
          end
        end

        S_SETUP: begin
          step_backward <= 1'b0;
          last_x0 <= width - 16'(TILE_WIDTH);
          last_y0 <= height - 16'(TILE_HEIGHT);
          bottom_row <= {1'b0, height} - 17'd1;
          line_addr <= frame_addr;
          start_steps <= '0;
          x0 <= '0;
          at_first_column <= 1'b1;
          at_last_column <= (width == 16'(TILE_WIDTH));
          first_pixel <= '0;
          y0 <= '0;
        end

        // four forward steps give the line address of row 4, which mirrors row -4
        S_START_STEP: begin
          line_addr <= step_addr;
          start_steps <= start_steps + 2'd1;
          if (start_steps == 2'd3) begin
            band_addr <= step_addr;
          end
        end

        S_BAND: begin
          last_band <= (y0 == last_y0);
          if (y0_plus > {1'b0, last_y0}) begin
            capture_row <= 7'(last_y0 - y0);
          end else begin
            capture_row <= 7'(TILE_HEIGHT);
          end
        end

        S_COLUMN: begin
          first_col <= column_first;
          last_col <= column_last;
          col_offset <= first_byte;
          col_bytes <= column_bytes;
          next_x0 <= (x0_plus > {1'b0, last_x0}) ? last_x0 : x0_plus[15:0];
          line_addr <= band_addr;
          frame_row <= $signed({2'b00, y0}) - 18'(HALO);
          row <= '0;
        end

        S_ROW: begin
          if (!(aborting && row == 7'd0)) begin
            desc.ctx <= 3'(CTX_ID);
            desc.addr <= row_addr;
            desc.bytes <= col_bytes;
            desc.packing <= format;
            desc.first_col <= first_col;
            desc.last_col <= last_col;
            desc.row <= row;
            desc.tile_start <= (row == 7'd0);
            desc.tile_end <= (row == 7'(TILE_ROWS - 1));
            step_backward <= mirrored_row;
            if (first_col && row == capture_row) begin
              next_band_addr <= line_addr;
            end
          end
        end

        S_ROW_WAIT: begin
          if (desc_ready) begin
            line_addr <= step_addr;
            frame_row <= frame_row + 18'sd1;
            row <= row + 7'd1;
            if (row == 7'(TILE_ROWS - 1) && !aborting && !(last_col && last_band)) begin
              if (last_col) begin
                x0 <= '0;
                at_first_column <= 1'b1;
                at_last_column <= (last_x0 == 16'd0);
                first_pixel <= '0;
                y0 <= (y0_plus > {1'b0, last_y0}) ? last_y0 : y0_plus[15:0];
                band_addr <= next_band_addr;
              end else begin
                x0 <= next_x0;
                at_first_column <= (next_x0 == 16'd0);
                at_last_column <= (next_x0 == last_x0);
                first_pixel <= next_first_pixel;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // status
  always_comb begin
    // the decoder holds every command until a START is answered, so S_CHECK_RING is never reported
    if (state == S_IDLE || state == S_CHECK_SUMS || state == S_CHECK_RULES) begin
      st_state = STATE_IDLE;
    end else if (aborting) begin
      st_state = STATE_ABORTING;
    end else begin
      st_state = STATE_RUNNING;
    end
  end

  assign st_flags[FLAG_ABORTED] = flag_aborted;
  assign st_flags[FLAG_READ_ERROR] = flag_rd_error;
  assign st_flags[FLAG_MISSED] = flag_missed;
  assign st_tiles = tiles_done;

  // the job's flags and count no longer change once its end is requested
  assign end_flags = st_flags;
  assign end_tiles = tiles_done;

endmodule
