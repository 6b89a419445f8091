module deadline_order_harness
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS,
  // cycles that a context's deadline stays unchanged before it offers a row
  parameter int SETTLE_CYCLES = 4,
  parameter bit OVERDUE_ONLY = 1'b0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [NUM_CONTEXTS-1:0]                 desc_valid,
  input  row_desc_t [NUM_CONTEXTS-1:0]            desc,
  input  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] deadline,
  input  logic                                    out_ready
);

  logic [TIME_WIDTH-1:0]   time_now;
  logic [NUM_CONTEXTS-1:0] desc_ready;
  logic                    out_valid;
  row_desc_t               out_desc;

  rds_sched #(.NUM_CONTEXTS(NUM_CONTEXTS)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .time_now   (time_now),
    .desc_valid (desc_valid),
    .desc       (desc),
    .deadline   (deadline),
    .desc_ready (desc_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_desc   (out_desc)
  );

  // checked from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // deadlines as the contexts load them
  // A context loads its deadline when its START is accepted and offers its
  // first row several cycles later, and the deadline holds until the job ends.
  // The hold task proves this on rds_context.
  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] last_deadline;
  logic [NUM_CONTEXTS-1:0][3:0]            settled;

  always_ff @(posedge clk) begin
    last_deadline <= deadline;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (!rst_n || deadline[k] != last_deadline[k]) begin
        settled[k] <= '0;
      end else if (settled[k] != 4'(SETTLE_CYCLES)) begin
        settled[k] <= settled[k] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (reset_done && rst_n && desc_valid[k]) begin
        assume (deadline[k] == last_deadline[k]);
        assume (settled[k] == 4'(SETTLE_CYCLES));
      end
    end
  end

  // rows held toward the fetch engine
  logic [1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 2'(|desc_ready) - 2'(out_valid && out_ready);
    end
  end

  // the order: a is earlier than b when a - b is negative over 40 bits, and
  // equal deadlines go to the lower context number
  function automatic logic earlier(logic [TIME_WIDTH-1:0] a, logic [TIME_WIDTH-1:0] b);
    logic [TIME_WIDTH-1:0] difference;
    difference = a - b;
    return difference[TIME_WIDTH-1];
  endfunction

  logic [NUM_CONTEXTS-1:0] first;

  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      first[i] = desc_valid[i];
      for (int j = 0; j < NUM_CONTEXTS; j++) begin
        if (j < i && desc_valid[j] && !earlier(deadline[i], deadline[j])) first[i] = 1'b0;
        if (j > i && desc_valid[j] && earlier(deadline[j], deadline[i])) first[i] = 1'b0;
      end
    end
  end

  // exactly the first offer in that order is granted, whenever fewer than
  // two rows are held
  always_comb begin
    if (reset_done && rst_n && !OVERDUE_ONLY) begin
      assert (desc_ready == (held != 2'd2 ? first : '0));
      assert (out_valid == (held != 2'd0));
    end
  end

  // context 0 overdue by 2^32 cycles or more, and context 1 loaded now with
  // any budget, so context 1 never goes first
  logic [TIME_WIDTH-1:0] overdue;
  logic [TIME_WIDTH-1:0] ahead;
  logic                  long_overdue;

  assign overdue = time_now - deadline[0];
  assign ahead = deadline[1] - time_now;
  assign long_overdue = overdue >= 40'h01_0000_0000 && overdue < 40'h80_0000_0000 - 40'h01_0000_0000
                        && ahead < 40'h01_0000_0000;

  always_comb begin
    if (reset_done && rst_n && desc_valid[0] && desc_valid[1] && long_overdue) begin
      assert (!desc_ready[1]);
      if (held != 2'd2 && desc_valid[NUM_CONTEXTS-1:2] == '0) assert (desc_ready[0]);
    end
  end

  // induction strengthening
  always_comb begin
    if (reset_done && rst_n) begin
      assert (held == dut.queue_count);
      assert (held != 2'd3);
    end
  end

endmodule
