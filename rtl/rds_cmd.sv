module rds_cmd
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_tvalid,
  output logic cmd_tready,
  input  logic [63:0] cmd_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic cmd_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cmd_rsp_tvalid,
  input  logic cmd_rsp_tready,
  output logic [63:0] cmd_rsp_tdata,
  output logic cmd_rsp_tlast,
  output logic cmd_irq,

  output logic ctl_valid,
  output logic [3:0] ctl_op,
  output logic [3:0] ctl_ctx,
  output logic [7:0] ctl_reg,
  output logic [47:0] ctl_value,
  input  logic ack_valid,
  input  logic ack_refused,
  input  logic [3:0] ack_reason,

  input  logic [NUM_CONTEXTS-1:0][1:0] st_state,
  input  logic [NUM_CONTEXTS-1:0][2:0] st_flags,
  input  logic [NUM_CONTEXTS-1:0][31:0] st_tiles,

  input  logic [NUM_CONTEXTS-1:0] end_req,
  input  logic [NUM_CONTEXTS-1:0][2:0] end_flags,
  input  logic [NUM_CONTEXTS-1:0][31:0] end_tiles,
  output logic [NUM_CONTEXTS-1:0] end_ack,
  input  logic [NUM_CONTEXTS-1:0] miss_req,
  output logic [NUM_CONTEXTS-1:0] miss_ack,

  input  logic [1:0] live_err
);

  localparam int SOURCES = NUM_CONTEXTS + 2;
  localparam int QUEUE_DEPTH = 8;

  // input register at the pins
  logic word_valid;
  logic [63:0] word;
  logic word_accept;

  assign word_accept = cmd_tvalid && cmd_tready;

  logic [3:0] word_op;
  logic [3:0] word_ctx;
  logic op_legal;
  logic word_to_context;

  assign word_op = word[63:60];
  assign word_ctx = word[59:56];
  assign op_legal = (word_op >= OP_WRITE) && (word_op <= OP_IRQ_CLEAR);
  assign word_to_context = op_legal && (word_op != OP_IRQ_CLEAR) && (word_ctx < 4'(NUM_CONTEXTS));

  // decoder
  typedef enum logic {
    D_IDLE,
    D_WAIT
  } decode_state_t;

  decode_state_t decode_state;
  logic decode_take;
  logic decode_answer;
  logic answer_pending;
  logic [63:0] answer;
  logic [3:0] pending_op;
  logic [3:0] pending_ctx;
  logic irq_clear;

  logic [1:0] status_state;
  logic [2:0] status_flags;
  logic [31:0] status_tiles;

  always_comb begin
    status_state = '0;
    status_flags = '0;
    status_tiles = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (pending_ctx == 4'(k)) begin
        status_state = st_state[k];
        status_flags = st_flags[k];
        status_tiles = st_tiles[k];
      end
    end
  end

  assign decode_take = (decode_state == D_IDLE) && word_valid;
  assign decode_answer = (decode_state == D_WAIT) && ack_valid;

  // response queue
  logic [QUEUE_DEPTH-1:0][63:0] queue;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic queue_room;
  logic queue_push;
  logic queue_pop;
  logic [63:0] push_word;
  logic push_irq;

  assign queue_room = (queue_count != 4'(QUEUE_DEPTH));
  assign queue_pop = (queue_count != 4'd0) && (!cmd_rsp_tvalid || cmd_rsp_tready);

  // event scan
  logic [$clog2(SOURCES)-1:0] scan;
  logic [1:0][3:0] live_count;
  logic scan_event;
  logic scan_is_context;
  logic [63:0] event_word;

  always_comb begin
    scan_event = 1'b0;
    scan_is_context = 1'b0;
    event_word = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (scan == $clog2(SOURCES)'(k)) begin
        scan_is_context = 1'b1;
        scan_event = miss_req[k] || end_req[k];
        // a miss of a job always goes out before its end
        if (miss_req[k]) begin
          event_word = {RSP_DEADLINE_MISS, 4'(k), 56'd0};
        end else begin
          event_word = {RSP_JOB_END, 4'(k), 5'd0, end_flags[k], 16'd0, end_tiles[k]};
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (scan == $clog2(SOURCES)'(NUM_CONTEXTS + p)) begin
        scan_event = (live_count[p] != 4'd0);
        event_word = {RSP_LIVE_ERROR, 4'(p), LIVE_ODD_LINE, 48'd0};
      end
    end
  end

  // command answers go first, events when no answer waits
  always_comb begin
    queue_push = 1'b0;
    push_word = answer;
    push_irq = 1'b0;
    if (queue_room) begin
      if (answer_pending) begin
        queue_push = 1'b1;
        push_irq = (answer[63:60] != RSP_STATUS);
      end else if (scan_event) begin
        queue_push = 1'b1;
        push_word = event_word;
        push_irq = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      cmd_tready <= 1'b0;
      decode_state <= D_IDLE;
      answer_pending <= 1'b0;
      irq_clear <= 1'b0;
      ctl_valid <= 1'b0;
    end else begin
      ctl_valid <= 1'b0;
      irq_clear <= 1'b0;

      if (word_accept) begin
        word_valid <= 1'b1;
      end

      // one word at a time, taken only when its answer can be queued
      cmd_tready <= !word_accept && !word_valid && (decode_state == D_IDLE)
                    && !answer_pending && queue_room;

      if (answer_pending && queue_room) begin
        answer_pending <= 1'b0;
      end

      case (decode_state)
        D_IDLE: begin
          if (word_valid) begin
            word_valid <= 1'b0;
            if (!op_legal) begin
              answer_pending <= 1'b1;
            end else if (word_op == OP_IRQ_CLEAR) begin
              irq_clear <= 1'b1;
            end else if (word_ctx >= 4'(NUM_CONTEXTS)) begin
              answer_pending <= 1'b1;
            end else begin
              ctl_valid <= 1'b1;
              decode_state <= D_WAIT;
            end
          end
        end

        D_WAIT: begin
          if (ack_valid) begin
            decode_state <= D_IDLE;
            if (ack_refused || pending_op == OP_STATUS) begin
              answer_pending <= 1'b1;
            end
          end
        end

        default: begin
          decode_state <= D_IDLE;
        end
      endcase
    end
  end

  // command word and decoded fields on gated clocks
  logic word_clock;
  logic decode_clock;

  rds_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_accept || !rst_n),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= cmd_tdata;
    end
  end

  rds_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_take || decode_answer || !rst_n),
    .scan_en(scan_en),
    .gclk(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (!rst_n) begin
      answer <= '0;
      pending_op <= '0;
      pending_ctx <= '0;
      ctl_op <= '0;
      ctl_ctx <= '0;
      ctl_reg <= '0;
      ctl_value <= '0;
    end else if (decode_take) begin
      pending_op <= word_op;
      pending_ctx <= word_ctx;
      if (!op_legal) begin
        answer <= {RSP_REFUSED, word_ctx, 4'd0, WHY_BAD_OPCODE, word_op, 44'd0};
      end else if (word_op != OP_IRQ_CLEAR && word_ctx >= 4'(NUM_CONTEXTS)) begin
        answer <= {RSP_REFUSED, word_ctx, 4'd0, WHY_BAD_CONTEXT, word_op, 44'd0};
      end
      if (word_to_context) begin
        ctl_op <= word_op;
        ctl_ctx <= word_ctx;
        ctl_reg <= word[55:48];
        ctl_value <= word[47:0];
      end
    end else if (decode_answer) begin
      if (ack_refused) begin
        answer <= {RSP_REFUSED, pending_ctx, 4'd0, ack_reason, pending_op, 44'd0};
      end else if (pending_op == OP_STATUS) begin
        answer <= {RSP_STATUS, pending_ctx, 5'd0, status_flags, 2'd0, status_state, 12'd0,
                   status_tiles};
      end
    end
  end

  // pending events
  logic [1:0] live_taken;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      live_taken[p] = queue_push && !answer_pending
                      && (scan == $clog2(SOURCES)'(NUM_CONTEXTS + p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
      live_count <= '0;
      end_ack <= '0;
      miss_ack <= '0;
    end else begin
      end_ack <= '0;
      miss_ack <= '0;

      if (scan == $clog2(SOURCES)'(SOURCES - 1)) begin
        scan <= '0;
      end else begin
        scan <= scan + 1'b1;
      end

      // up to 15 live errors wait for room; further ones are dropped while the queue stays full
      for (int p = 0; p < 2; p++) begin
        if (live_err[p] && !live_taken[p] && live_count[p] != 4'hf) begin
          live_count[p] <= live_count[p] + 4'd1;
        end else if (!live_err[p] && live_taken[p]) begin
          live_count[p] <= live_count[p] - 4'd1;
        end
      end

      if (queue_push && !answer_pending && scan_is_context) begin
        for (int k = 0; k < NUM_CONTEXTS; k++) begin
          if (scan == $clog2(SOURCES)'(k)) begin
            if (miss_req[k]) begin
              miss_ack[k] <= 1'b1;
            end else begin
              end_ack[k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // response queue and output register
  // a clock gate a queue entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = queue_push && (queue_write == 3'(i));

    rds_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write || !rst_n),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else begin
        queue[i] <= push_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      cmd_rsp_tvalid <= 1'b0;
      cmd_rsp_tdata <= '0;
      cmd_rsp_tlast <= 1'b0;
      cmd_irq <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      case ({queue_push, queue_pop})
        2'b10:   queue_count <= queue_count + 4'd1;
        2'b01:   queue_count <= queue_count - 4'd1;
        default: queue_count <= queue_count;
      endcase

      if (!cmd_rsp_tvalid || cmd_rsp_tready) begin
        cmd_rsp_tvalid <= (queue_count != 4'd0);
        cmd_rsp_tdata <= queue[queue_read];
        cmd_rsp_tlast <= (queue_count != 4'd0);
      end

      // set wins over a clear in the same cycle
      if (queue_push && push_irq) begin
        cmd_irq <= 1'b1;
      end else if (irq_clear) begin
        cmd_irq <= 1'b0;
      end
    end
  end

endmodule
