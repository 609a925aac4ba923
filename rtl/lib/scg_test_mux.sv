// Test-mode selector on a kit multiplexer cell, for resets and scan outputs.
module scg_test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic test,
  output logic selected
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
