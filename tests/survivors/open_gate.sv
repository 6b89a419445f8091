module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  input  logic SE,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
