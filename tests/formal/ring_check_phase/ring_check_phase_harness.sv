module ring_check_phase_harness
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS,
  parameter bit FREE_INPUTS = 1'b0,
  parameter bit LATER_CHECKS = 1'b0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [NUM_CONTEXTS-1:0]                 request,
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_base,
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_size,
  input  logic [NUM_CONTEXTS-1:0][23:0]           stride,
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] frame_addr,
  input  logic [NUM_CONTEXTS-1:0][15:0]           height,
  input  logic [NUM_CONTEXTS-1:0][16:0]           line_bytes
);

  // patched checker and the copy whose chosen_base decode reads phase[2] as 0
  logic done [2];
  logic pass [2];

  rds_ring_check #(.NUM_CONTEXTS(NUM_CONTEXTS)) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .ring_base  (ring_base),
    .ring_size  (ring_size),
    .stride     (stride),
    .frame_addr (frame_addr),
    .height     (height),
    .line_bytes (line_bytes),
    .done       (done[0]),
    .pass       (pass[0])
  );

  rds_ring_check_phase #(.NUM_CONTEXTS(NUM_CONTEXTS)) stuck (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .ring_base  (ring_base),
    .ring_size  (ring_size),
    .stride     (stride),
    .frame_addr (frame_addr),
    .height     (height),
    .line_bytes (line_bytes),
    .done       (done[1]),
    .pass       (pass[1])
  );

  // checked from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // requests as the contexts raise them
  // A context requests in S_CHECK_RING and leaves that state in the cycle
  // after done, or on the core reset that also resets the checker. The
  // command decoder waits for the answer to a START before it passes on the
  // next command, so at most one context requests, and no context register
  // can be written while it does (Interface, Contention and ordering). The
  // proof sets FREE_INPUTS and holds without these.
  logic                                    last_rst_n;
  logic                                    last_done;
  logic [NUM_CONTEXTS-1:0]                 last_request;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] last_ring_base;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] last_ring_size;
  logic [NUM_CONTEXTS-1:0][23:0]           last_stride;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] last_frame_addr;
  logic [NUM_CONTEXTS-1:0][15:0]           last_height;
  logic [NUM_CONTEXTS-1:0][16:0]           last_line_bytes;

  always_ff @(posedge clk) begin
    last_rst_n <= rst_n;
    last_done <= done[0];
    last_request <= request;
    last_ring_base <= ring_base;
    last_ring_size <= ring_size;
    last_stride <= stride;
    last_frame_addr <= frame_addr;
    last_height <= height;
    last_line_bytes <= line_bytes;
  end

  always_comb begin
    if (reset_done && !FREE_INPUTS) begin
      assume ((request & (request - 1'b1)) == '0);
      if (!last_rst_n) assume (request == '0);

      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (last_rst_n && last_request[k]) begin
          assume (request[k] == !last_done);
        end
      end

      if (last_rst_n && last_request != '0 && request != '0) begin
        assume (ring_base == last_ring_base);
        assume (ring_size == last_ring_size);
        assume (stride == last_stride);
        assume (frame_addr == last_frame_addr);
        assume (height == last_height);
        assume (line_bytes == last_line_bytes);
      end
    end
  end

  // the ports agree
  // The fault case compares pass only where its fault acts, at the end of a
  // check after the first, so the BMC need not show that the two dividers
  // agree on the first check.
  logic first_check_ended = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) first_check_ended <= 1'b0;
    else if (done[0]) first_check_ended <= 1'b1;
  end

  always_comb begin
    if (reset_done && !LATER_CHECKS) begin
      assert (done[0] == done[1]);
      assert (pass[0] == pass[1]);
    end
    if (reset_done && LATER_CHECKS && first_check_ended && done[0]) begin
      assert (pass[0] == pass[1]);
    end
  end

  // induction strengthening
  // phase codes in the order of the checker's declaration
  localparam logic [2:0] RESULT = 3'd5;

  // Both copies hold the same registers, and the phase register holds one of
  // the six codes of its type. The copies decode differently only in code 6.
  always_comb begin
    if (reset_done && !LATER_CHECKS) begin
      assert (gold.phase == stuck.phase);
      assert (gold.chosen == stuck.chosen);
      assert (gold.chosen_frame == stuck.chosen_frame);
      assert (gold.chosen_base == stuck.chosen_base);
      assert (gold.step == stuck.step);
      assert (gold.divisor == stuck.divisor);
      assert (gold.remainder == stuck.remainder);
      assert (gold.quotient == stuck.quotient);
      assert (gold.size_fail == stuck.size_fail);
      assert (gold.borrow == stuck.borrow);
      assert (gold.phase <= RESULT);
    end
  end

endmodule
