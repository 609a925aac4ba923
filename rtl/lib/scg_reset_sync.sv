// Reset synchronizer with asynchronous assertion, synchronous release and a test-mode bypass.
module scg_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // The pin reset also clears the two stages in test mode, so that a scanned
  // source of reset_in_n can never clear them during shift.
  scg_test_mux u_clear_select (
    .test_mode  (test_mode),
    .functional (reset_in_n),
    .test       (test_reset_n),
    .selected   (clear_n)
  );

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  scg_test_mux u_output_select (
    .test_mode  (test_mode),
    .functional (stage2_q),
    .test       (test_reset_n),
    .selected   (reset_out_n)
  );

endmodule
