// Test-mode clock selector on a kit multiplexer cell, clk_b when test_mode is high.
module scg_test_clock_mux (
  input  logic test_mode,
  input  logic functional_clock,
  input  logic test_clock,
  output logic clock
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock)
  );

endmodule
