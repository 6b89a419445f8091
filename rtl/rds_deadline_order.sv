module rds_deadline_order
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] deadline,
  output logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0] later
);

  // later[i][j] is set when j has the strictly earlier deadline, which is the sign of the
  // wrap-safe difference deadline[j] - deadline[i] over all 40 bits. Its sign bit is the XOR of
  // the two top bits and the borrow out of the 39 bits below them. The borrow is registered as
  // compares of four parts and joined in the next cycle, so later shows the order of the
  // deadlines of two cycles before. A deadline changes only when its context accepts a START,
  // and that context offers no row for several cycles after.
  localparam int PARTS = 4;
  localparam int PART_WIDTH = 10;

  // compares of the parts below the top bit
  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] lower;
  logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0] sign_differs;
  logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0][PARTS-1:0] part_below;
  logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0][PARTS-1:0] part_equal;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      lower[k] = {1'b0, deadline[k][TIME_WIDTH-2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_differs <= '0;
      part_below <= '0;
      part_equal <= '0;
    end else begin
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        for (int j = i + 1; j < NUM_CONTEXTS; j++) begin
          sign_differs[i][j] <= deadline[j][TIME_WIDTH-1] != deadline[i][TIME_WIDTH-1];
          for (int part = 0; part < PARTS; part++) begin
            part_below[i][j][part] <= lower[j][part*PART_WIDTH +: PART_WIDTH] < lower[i][part*PART_WIDTH +: PART_WIDTH];
            part_equal[i][j][part] <= lower[j][part*PART_WIDTH +: PART_WIDTH] == lower[i][part*PART_WIDTH +: PART_WIDTH];
          end
        end
      end
    end
  end

  // borrow of the lower 39 bits, joined from the lowest part up
  logic [NUM_CONTEXTS-1:0][NUM_CONTEXTS-1:0] borrow;

  always_comb begin
    borrow = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      for (int j = i + 1; j < NUM_CONTEXTS; j++) begin
        for (int part = 0; part < PARTS; part++) begin
          borrow[i][j] = part_below[i][j][part] || (part_equal[i][j][part] && borrow[i][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later <= '0;
    end else begin
      later <= sign_differs ^ borrow;
    end
  end

endmodule
