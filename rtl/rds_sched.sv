module rds_sched
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,

  output logic [TIME_WIDTH-1:0] time_now,

  input  logic [NUM_CONTEXTS-1:0] desc_valid,
  input  row_desc_t [NUM_CONTEXTS-1:0] desc,
  input  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] deadline,
  output logic [NUM_CONTEXTS-1:0] desc_ready,

  output logic out_valid,
  input  logic out_ready,
  output row_desc_t out_desc
);

  // time count
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH:0] time_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign time_sum = fast_sum({1'b0, time_now}, '0, 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_sum[TIME_WIDTH-1:0];
    end
  end

  // order matrix: later[i][j] is set when j has the strictly earlier deadline
  logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0] later;

  rds_deadline_order #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .deadline(deadline),
    .later(later)
  );

  // grant, ties to the lower context number
  logic [1:0] queue_count;
  logic queue_room;
  logic [NUM_CONTEXTS-1:0] grant;

  assign queue_room = (queue_count != 2'd2);

  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      grant[i] = desc_valid[i] && queue_room;
      for (int j = 0; j < NUM_CONTEXTS; j++) begin
        if (j > i && desc_valid[j] && later[i][j]) begin
          grant[i] = 1'b0;
        end
        if (j < i && desc_valid[j] && !later[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  assign desc_ready = grant;

  row_desc_t granted;

  always_comb begin
    granted = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (grant[i]) begin
        granted = granted | desc[i];
      end
    end
  end

  // two-entry queue, head register drives the fetch engine
  logic push;
  logic pop;
  row_desc_t tail;

  assign push = |grant;
  assign pop = out_valid && out_ready;
  assign out_valid = (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      out_desc <= '0;
      tail <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_count <= queue_count + 2'd1;
          if (queue_count == 2'd0) begin
            out_desc <= granted;
          end else begin
            tail <= granted;
          end
        end
        2'b01: begin
          queue_count <= queue_count - 2'd1;
          out_desc <= tail;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            out_desc <= granted;
          end else begin
            out_desc <= tail;
            tail <= granted;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
