module rds_ring_check
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_CONTEXTS-1:0] request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_base,
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] ring_size,
  input  logic [NUM_CONTEXTS-1:0][23:0] stride,
  input  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] frame_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_CONTEXTS-1:0][15:0] height,
  input  logic [NUM_CONTEXTS-1:0][16:0] line_bytes,

  output logic done,
  output logic pass
);

  // operands are in units of 32 bytes, the alignment that START has already checked
  localparam int DIVIDEND_WIDTH = ADDR_WIDTH - 5;
  localparam int DIVISOR_WIDTH = 19;
  localparam int STEPS = DIVIDEND_WIDTH;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOAD,
    P_SIZE,
    P_BASE,
    P_OFFSET,
    P_RESULT
  } phase_t;

  phase_t phase;

  // operands of the context that asked, selected by registers of their own
  // The request comes from the context's state decode, which already fans out widely. The frame
  // address and ring base have their own copies of the choice, which synthesis keeps, so that
  // each copy drives a third of the selection.
  logic [NUM_CONTEXTS-1:0] chosen;
  logic [NUM_CONTEXTS-1:0] chosen_frame;
  logic [NUM_CONTEXTS-1:0] chosen_base;
  logic [ADDR_WIDTH-1:0] pick_base;
  logic [ADDR_WIDTH-1:0] pick_size;
  logic [23:0] pick_stride;
  logic [ADDR_WIDTH-1:0] pick_frame;
  logic [15:0] pick_height;
  logic [16:0] pick_line_bytes;

  always_comb begin
    pick_base = '0;
    pick_size = '0;
    pick_stride = '0;
    pick_frame = '0;
    pick_height = '0;
    pick_line_bytes = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (chosen[k]) begin
        pick_size = pick_size | ring_size[k];
        pick_stride = pick_stride | stride[k];
        pick_height = pick_height | height[k];
        pick_line_bytes = pick_line_bytes | line_bytes[k];
      end
      if (chosen_frame[k]) begin
        pick_frame = pick_frame | frame_addr[k];
      end
      if (chosen_base[k]) begin
        pick_base = pick_base | ring_base[k];
      end
    end
  end

  // restoring division, one quotient bit a cycle
  logic [5:0] step;
  logic [DIVISOR_WIDTH-1:0] divisor;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVIDEND_WIDTH-1:0] quotient;
  logic size_fail;
  logic borrow;

  // trial subtraction in two carry-select halves
  logic [DIVISOR_WIDTH:0] trial;
  logic [10:0] low_difference;
  logic [10:0] high_plain;
  logic [10:0] high_borrow;
  logic [10:0] high_difference;
  logic fits;

  assign trial = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign low_difference = {1'b0, trial[9:0]} - {1'b0, divisor[9:0]};
  assign high_plain = {1'b0, trial[19:10]} - {2'b00, divisor[18:10]};
  assign high_borrow = {1'b0, trial[19:10]} - {2'b00, divisor[18:10]} - 11'd1;
  assign high_difference = low_difference[10] ? high_borrow : high_plain;
  assign fits = !high_difference[10];

  // results
  logic short_quotient;
  logic line_over;

  assign short_quotient = (quotient[DIVIDEND_WIDTH-1:16] == '0) && (quotient[15:0] < pick_height);

  // in P_RESULT the remainder register holds STRIDE less the remainder, both in units of 32 bytes
  assign line_over = {7'd0, pick_line_bytes} > {remainder, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      chosen <= '0;
      chosen_frame <= '0;
      chosen_base <= '0;
      step <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      size_fail <= 1'b0;
      borrow <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= 1'b0;

      case (phase)
        P_IDLE: begin
          // the decoder holds one START at a time, so at most one request is high
          if (request != '0 && !done) begin
            chosen <= request;
            chosen_frame <= request;
            chosen_base <= request;
            phase <= P_LOAD;
          end
        end

        P_LOAD: begin
          step <= '0;
          divisor <= pick_stride[23:5];
          remainder <= '0;
          quotient <= pick_size[ADDR_WIDTH-1:5];
          phase <= P_SIZE;
        end

        P_SIZE, P_OFFSET: begin
          if (step != 6'(STEPS)) begin
            remainder <= fits ? {high_difference[8:0], low_difference[9:0]} : trial[DIVISOR_WIDTH-1:0];
            quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
            step <= step + 6'd1;
          end else if (phase == P_SIZE) begin
            // RING_SIZE by STRIDE done; the frame offset follows, less the ring base in P_BASE
            size_fail <= (remainder != '0) || short_quotient;
            step <= '0;
            borrow <= 1'b0;
            quotient <= pick_frame[ADDR_WIDTH-1:5];
            phase <= P_BASE;
          end else begin
            remainder <= divisor - remainder;
            phase <= P_RESULT;
          end
        end

        // the ring base is taken off in three parts of at most 12 bits, one a cycle
        P_BASE: begin
          case (step)
            6'd0: {borrow, quotient[11:0]} <= {1'b0, quotient[11:0]} - {1'b0, pick_base[16:5]};
            6'd1: {borrow, quotient[23:12]} <= {1'b0, quotient[23:12]} - {1'b0, pick_base[28:17]} - {12'd0, borrow};
            default: quotient[34:24] <= quotient[34:24] - pick_base[39:29] - {10'd0, borrow};
          endcase
          if (step == 6'd2) begin
            step <= '0;
            remainder <= '0;
            phase <= P_OFFSET;
          end else begin
            step <= step + 6'd1;
          end
        end

        default: begin
          done <= 1'b1;
          pass <= !size_fail && !line_over;
          chosen <= '0;
          chosen_frame <= '0;
          chosen_base <= '0;
          phase <= P_IDLE;
        end
      endcase
    end
  end

endmodule
