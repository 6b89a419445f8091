module fast_sum_harness
  import rds_pkg::*;
(
  input logic [SUM_WIDTH-1:0] a,
  input logic [SUM_WIDTH-1:0] b,
  input logic                 carry_in
);

  // the prefix sum and compare against the plain operators
  logic [SUM_WIDTH:0] sum;
  logic [SUM_WIDTH:0] expected;

  assign sum = fast_sum(a, b, carry_in);
  assign expected = {1'b0, a} + {1'b0, b} + {{SUM_WIDTH{1'b0}}, carry_in};

  always_comb begin
    assert (sum == expected);
    assert (fast_at_least(a, b) == (a >= b));
  end

endmodule
