module rds_live #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT_ID = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         cam_clk,
  input  logic         cam_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         tvalid,
  output logic         tready,
  input  logic [63:0]  tdata,
  input  logic         tlast,
  input  logic         tuser,

  output logic         l_valid,
  input  logic         l_ready,
  output logic [127:0] l_data,
  output logic [3:0]   l_user,
  output logic         l_last,

  output logic         live_err
);

  localparam int SEGMENT_BEATS = 16;
  localparam int WORD_LIMIT = 251;
  localparam int MARK_LIMIT = 5;

  localparam logic [1:0] READ_RUN = 2'd0;
  localparam logic [1:0] READ_DRAIN = 2'd1;
  localparam logic [1:0] READ_CLEARED = 2'd2;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // A frame start gets an entry of its own when the line's first word is written, because
  // the first segment of a long line leaves before the line's end is known.
  typedef struct packed {
    logic       start;
    logic       stop;
    logic [6:0] beat;
  } mark_t;

  // crossing signals
  logic [7:0] write_pointer_gray;
  logic [3:0] mark_write_pointer_gray;
  logic       cam_up;
  logic       error_toggle;
  logic [7:0] read_pointer_gray;
  logic [3:0] mark_read_pointer_gray;
  logic       core_clear;
  mark_t      marks [8];

  logic [1:0]   buffer_write;
  logic [6:0]   buffer_write_address;
  logic [127:0] buffer_write_data;
  logic [1:0]   buffer_read;
  logic [6:0]   buffer_read_address;
  logic [127:0] buffer_read_data;

  // camera side

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_user;

  logic       input_ready;
  logic       cam_run;
  logic       discard;
  logic       line_open;
  logic       pad_pending;
  logic [8:0] write_pointer;
  logic [3:0] mark_write_pointer;
  logic       core_clear_sync;
  logic [7:0] read_pointer_sync;
  logic [3:0] mark_read_pointer_sync;
  logic [7:0] read_pointer_binary;
  logic [8:0] read_pointer_seen;
  logic [3:0] mark_read_pointer_seen;

  logic       word_taken;
  logic       word_kept;
  logic       buffer_write_any;
  logic       mark_push;
  logic       pad_next;
  logic [8:0] words_used;
  logic [3:0] marks_used;
  logic       room;

  rds_sync #(.WIDTH(1)) u_sync_core_clear (
    .clk(cam_clk),
    .rst_n(cam_rst_n),
    .d(core_clear),
    .q(core_clear_sync)
  );

  rds_sync #(.WIDTH(8)) u_sync_read_pointer (
    .clk(cam_clk),
    .rst_n(cam_rst_n),
    .d(read_pointer_gray),
    .q(read_pointer_sync)
  );

  rds_sync #(.WIDTH(4)) u_sync_mark_read_pointer (
    .clk(cam_clk),
    .rst_n(cam_rst_n),
    .d(mark_read_pointer_gray),
    .q(mark_read_pointer_sync)
  );

  assign word_taken = in_valid && !pad_pending;
  assign word_kept = word_taken && !(discard && !in_user);
  assign buffer_write_any = pad_pending || word_kept;
  assign mark_push = word_kept && (in_last || (!line_open && in_user));
  assign pad_next = word_kept && in_last && !write_pointer[0];

  // room is judged before this edge's write, so it must cover five more words (this write,
  // the input register, the next word and two pads) and three more marks
  assign words_used = write_pointer - read_pointer_seen;
  assign marks_used = mark_write_pointer - mark_read_pointer_seen;
  assign room = (words_used <= 9'(WORD_LIMIT)) && (marks_used <= 4'(MARK_LIMIT));

  // input register
  logic in_load;
  logic in_clock;

  assign in_load = tvalid && input_ready;

  rds_clock_gate u_in_gate (
    .clk(cam_clk),
    .enable(in_load),
    .scan_en(scan_en),
    .gclk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= tdata;
    in_last <= tlast;
    in_user <= tuser;
  end

  always_ff @(posedge cam_clk) begin
    if (!cam_rst_n) begin
      in_valid <= 1'b0;
      input_ready <= 1'b0;
      cam_run <= 1'b0;
      discard <= 1'b1;
      line_open <= 1'b0;
      pad_pending <= 1'b0;
      read_pointer_seen <= '0;
      mark_read_pointer_seen <= '0;
    end else begin
      in_valid <= in_load || (in_valid && pad_pending);

      // leave idle once the core side has cleared
      cam_run <= cam_run || core_clear_sync;
      input_ready <= cam_run && !pad_next && room;

      if (word_taken && in_user) begin
        discard <= 1'b0;
      end
      if (word_kept) begin
        line_open <= !in_last;
      end
      pad_pending <= pad_next;

      read_pointer_seen <= {read_pointer_binary, 1'b0};
      mark_read_pointer_seen <= 4'(from_gray(9'(mark_read_pointer_sync)));
    end
  end

  // values that the core side reads
  // These clear on the edge after cam_run falls and never on the reset itself. A cam reset
  // reaches each register on an edge of its own, and the core side must see cam_up fall before
  // any change that the reset makes here.
  always_ff @(posedge cam_clk) begin
    if (!cam_run) begin
      write_pointer <= '0;
      mark_write_pointer <= '0;
      write_pointer_gray <= '0;
      mark_write_pointer_gray <= '0;
      error_toggle <= 1'b0;
    end else begin
      if (pad_next) begin
        error_toggle <= !error_toggle;
      end

      if (buffer_write_any) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (mark_push) begin
        mark_write_pointer <= mark_write_pointer + 4'd1;
      end

      // published a cycle after the write, marks and complete beats on the same edge
      write_pointer_gray <= 8'(to_gray(9'(write_pointer[8:1])));
      mark_write_pointer_gray <= 4'(to_gray(9'(mark_write_pointer)));
    end
  end

  // line-mark queue
  logic mark_clock;

  rds_clock_gate u_mark_gate (
    .clk(cam_clk),
    .enable(mark_push),
    .scan_en(scan_en),
    .gclk(mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    if (mark_push) begin
      marks[mark_write_pointer[2:0]] <= '{
        start: !line_open && in_user,
        stop: in_last,
        beat: write_pointer[7:1]
      };
    end
  end

  assign cam_up = cam_run;

  // tready falls with the reset itself rather than at the next edge, so no word is taken
  // on an edge that resets this side
  assign tready = input_ready && cam_rst_n;
  assign read_pointer_binary = 8'(from_gray(9'(read_pointer_sync)));

  // pads are always odd words
  assign buffer_write[0] = buffer_write_any && !write_pointer[0];
  assign buffer_write[1] = buffer_write_any && write_pointer[0];
  assign buffer_write_address = write_pointer[7:1];
  assign buffer_write_data = {pad_pending ? 64'd0 : in_data, in_data};

  // live buffer, even words in [0] and odd words in [1]

  // macro clock gates
  logic [1:0] buffer_write_clock;
  logic [1:0] buffer_read_clock;

  rds_clock_gate u_buffer_write_gate [1:0] (
    .clk(cam_clk),
    .enable(buffer_write),
    .scan_en(scan_en),
    .gclk(buffer_write_clock)
  );

  rds_clock_gate u_buffer_read_gate [1:0] (
    .clk(core_clk),
    .enable(buffer_read),
    .scan_en(scan_en),
    .gclk(buffer_read_clock)
  );

  rds_regfile_128x64 u_buffer [1:0] (
    .wclk(buffer_write_clock),
    .rclk(buffer_read_clock),
    .write(buffer_write),
    .write_addr(buffer_write_address),
    .write_data(buffer_write_data),
    .read(buffer_read),
    .read_addr(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // core side

  logic [7:0] write_pointer_sync;
  logic [3:0] mark_write_pointer_sync;
  logic       cam_up_sync;
  logic       error_sync;

  rds_sync #(.WIDTH(8)) u_sync_write_pointer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_pointer_gray),
    .q(write_pointer_sync)
  );

  rds_sync #(.WIDTH(4)) u_sync_mark_write_pointer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(mark_write_pointer_gray),
    .q(mark_write_pointer_sync)
  );

  rds_sync #(.WIDTH(1)) u_sync_cam_up (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(cam_up),
    .q(cam_up_sync)
  );

  rds_sync #(.WIDTH(1)) u_sync_error (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(error_toggle),
    .q(error_sync)
  );

  // the mark pointer and error toggle are held two cycles behind cam_up, so a change that a
  // cam reset makes one cam_clk cycle after cam_up falls is seen after it, and the beat pointer
  // two more, so a line mark is never seen after its words
  logic [3:0] mark_delay;
  logic [3:0] mark_seen;
  logic       error_delay;
  logic       error_seen;
  logic       error_last;
  logic [7:0] write_binary;
  logic [7:0] write_delay [3];
  logic [7:0] write_seen;

  assign write_binary = 8'(from_gray(9'(write_pointer_sync)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_delay <= '0;
      mark_seen <= '0;
      error_delay <= 1'b0;
      error_seen <= 1'b0;
      error_last <= 1'b0;
      write_delay <= '{default: '0};
      write_seen <= '0;
    end else begin
      mark_delay <= 4'(from_gray(9'(mark_write_pointer_sync)));
      mark_seen <= mark_delay;
      error_delay <= error_sync;
      error_seen <= error_delay;
      error_last <= error_seen;
      write_delay[0] <= write_binary;
      write_delay[1] <= write_delay[0];
      write_delay[2] <= write_delay[1];
      write_seen <= write_delay[2];
    end
  end

  logic [1:0] read_state;
  logic [2:0] settle_count;

  logic [7:0] commit_pointer;
  logic [7:0] issue_pointer;
  logic [4:0] reads_left;
  logic       segment_first;
  logic       segment_line_start;
  logic       segment_line_end;
  logic       segment_frame_start;
  logic       line_started;
  logic       frame_pending;
  logic       head_valid;
  mark_t      head;
  logic [3:0] mark_read_pointer;

  logic       m_valid;
  logic [2:0] m_user;
  logic       m_last;
  logic       d_valid;
  logic [2:0] d_user;
  logic       d_last;
  logic [127:0] d_data;
  logic [2:0] h_user;
  logic       in_packet;
  logic [1:0] lasts_in_pipe;

  logic       reading;
  logic [7:0] beats_ready;
  logic [3:0] marks_ready;
  logic [6:0] line_distance;
  logic       end_in_reach;
  logic       head_known;
  logic       take_start;
  logic       commit;
  logic [4:0] segment_length;
  logic       h_free;
  logic       d_free;
  logic       m_free;
  logic       m_advance;
  logic       d_advance;
  logic       issue_allowed;
  logic       read_issue;
  logic       beat_out;
  logic       last_out;
  logic       leave_run;
  logic       drain_done;
  logic       flush;
  logic       read_clear;

  assign reading = (read_state == READ_RUN) && cam_up_sync;
  assign beats_ready = write_seen - commit_pointer;
  assign marks_ready = mark_seen - mark_read_pointer;
  assign line_distance = head.beat - commit_pointer[6:0];
  assign end_in_reach = head_valid && head.stop && (line_distance[6:4] == 3'd0);
  assign head_known = head_valid || (marks_ready == 4'd0);
  assign take_start = reading && !line_started && head_valid && head.start;

  // segment commit
  assign commit = reading && (reads_left == 5'd0) && head_known && !take_start &&
                  (end_in_reach ? (beats_ready > {1'b0, line_distance})
                                : (beats_ready >= 8'(SEGMENT_BEATS)));
  assign segment_length = end_in_reach ? {1'b0, line_distance[3:0]} + 5'd1 : 5'(SEGMENT_BEATS);

  // read pipeline: macro output, data register, head register
  assign h_free = !l_valid || l_ready;
  assign d_free = !d_valid || h_free;
  assign m_free = !m_valid || d_free;
  assign m_advance = m_valid && d_free;
  assign d_advance = d_valid && h_free;
  assign beat_out = l_valid && l_ready;
  assign last_out = beat_out && l_last;

  // a drain only completes a packet already handed to the output stage
  assign issue_allowed = (read_state == READ_RUN) ||
                         ((read_state == READ_DRAIN) && in_packet && (lasts_in_pipe == 2'd0));
  assign read_issue = issue_allowed && (reads_left != 5'd0) && m_free;

  assign leave_run = (read_state == READ_RUN) && !cam_up_sync;
  assign drain_done = (read_state == READ_DRAIN) && last_out;
  assign flush = (leave_run && !(beat_out ? !l_last : in_packet)) || drain_done;
  assign read_clear = !core_rst_n || (read_state == READ_CLEARED);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_state <= READ_CLEARED;
      settle_count <= '0;
      core_clear <= 1'b0;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (!cam_up_sync) begin
            read_state <= flush ? READ_CLEARED : READ_DRAIN;
          end
        end
        READ_DRAIN: begin
          if (drain_done) begin
            read_state <= READ_CLEARED;
          end
        end
        default: begin
          // core_clear rises four cycles after the pointers were cleared, so the camera
          // side never sees an old read pointer once it runs
          if (core_clear && cam_up_sync) begin
            read_state <= READ_RUN;
            core_clear <= 1'b0;
            settle_count <= '0;
          end else if (settle_count != 3'd4) begin
            settle_count <= settle_count + 3'd1;
          end else begin
            core_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      commit_pointer <= '0;
      issue_pointer <= '0;
      reads_left <= '0;
      segment_first <= 1'b0;
      segment_line_start <= 1'b0;
      segment_line_end <= 1'b0;
      segment_frame_start <= 1'b0;
      line_started <= 1'b0;
      frame_pending <= 1'b0;
      head_valid <= 1'b0;
      head <= '0;
      mark_read_pointer <= '0;
      read_pointer_gray <= '0;
      mark_read_pointer_gray <= '0;
    end else begin
      // line-mark head
      if (reading && !head_valid && (marks_ready != 4'd0)) begin
        head <= marks[mark_read_pointer[2:0]];
        head_valid <= 1'b1;
        mark_read_pointer <= mark_read_pointer + 4'd1;
      end

      if (take_start) begin
        frame_pending <= 1'b1;
        head.start <= 1'b0;
        if (!head.stop) begin
          head_valid <= 1'b0;
        end
      end

      if (commit) begin
        commit_pointer <= commit_pointer + 8'(segment_length);
        reads_left <= segment_length;
        segment_first <= 1'b1;
        segment_line_start <= !line_started;
        segment_line_end <= end_in_reach;
        segment_frame_start <= frame_pending;
        line_started <= !end_in_reach;
        frame_pending <= 1'b0;
        if (end_in_reach) begin
          head_valid <= 1'b0;
        end
      end

      if (read_issue) begin
        issue_pointer <= issue_pointer + 8'd1;
        reads_left <= reads_left - 5'd1;
        segment_first <= 1'b0;
      end

      read_pointer_gray <= 8'(to_gray(9'(issue_pointer)));
      mark_read_pointer_gray <= 4'(to_gray(9'(mark_read_pointer)));
    end
  end

  // pipeline control
  always_ff @(posedge core_clk) begin
    if (read_clear || flush) begin
      m_valid <= 1'b0;
      m_user <= '0;
      m_last <= 1'b0;
      d_valid <= 1'b0;
      d_user <= '0;
      d_last <= 1'b0;
      l_valid <= 1'b0;
      h_user <= '0;
      l_last <= 1'b0;
      in_packet <= 1'b0;
      lasts_in_pipe <= '0;
    end else begin
      m_valid <= read_issue || (m_valid && !d_free);
      if (read_issue) begin
        m_user <= {segment_frame_start && segment_first,
                   segment_line_end && (reads_left == 5'd1),
                   segment_line_start && segment_first};
        m_last <= reads_left == 5'd1;
      end

      d_valid <= m_advance || (d_valid && !h_free);
      if (m_advance) begin
        d_user <= m_user;
        d_last <= m_last;
      end

      l_valid <= d_advance || (l_valid && !l_ready);
      if (d_advance) begin
        h_user <= d_user;
        l_last <= d_last;
      end

      if (beat_out) begin
        in_packet <= !l_last;
      end
      lasts_in_pipe <= lasts_in_pipe + 2'(read_issue && (reads_left == 5'd1)) - 2'(last_out);
    end
  end

  assign l_user = {1'b0, h_user};

  assign buffer_read = {2{read_issue}};
  assign buffer_read_address = issue_pointer[6:0];

  // read data registers on a gated clock
  logic read_clock;

  rds_clock_gate u_read_clock_gate (
    .clk(core_clk),
    .enable(m_advance || d_advance || !core_rst_n),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!core_rst_n) begin
      d_data <= '0;
      l_data <= '0;
    end else begin
      if (m_advance) begin
        d_data <= buffer_read_data;
      end
      if (d_advance) begin
        l_data <= d_data;
      end
    end
  end

  // error pulse, only while reading
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live_err <= 1'b0;
    end else begin
      live_err <= (read_state == READ_RUN) && (error_seen != error_last);
    end
  end

endmodule
