// Glitch-free multiplexer that selects the core clock from clk_a or clk_b.
module scg_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic reset_a_n,
  input  logic reset_b_n,
  input  logic select_b,    // CONTROL.clock_select, SPI domain
  output logic enabled_a,
  output logic enabled_b,
  output logic clock_out
);

  logic select_in_a;
  logic enabled_b_in_a;
  logic enable_a_q;
  logic gated_a;

  logic select_in_b;
  logic enabled_a_in_b;
  logic enable_b_q;
  logic gated_b;

  // CLK_A SIDE
  scg_sync u_sync_select_a (
    .clock    (clock_a),
    .reset_n  (reset_a_n),
    .data_in  (select_b),
    .data_out (select_in_a)
  );

  scg_sync u_sync_enabled_b (
    .clock    (clock_a),
    .reset_n  (reset_a_n),
    .data_in  (enable_b_q),
    .data_out (enabled_b_in_a)
  );

  always_ff @(posedge clock_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      enable_a_q <= 1'b0;
    end else begin
      enable_a_q <= !select_in_a && !enabled_b_in_a;
    end
  end

  scg_clock_gate u_gate_a (
    .clock       (clock_a),
    .enable      (enable_a_q),
    .test_enable (1'b0),
    .gated_clock (gated_a)
  );

  // CLK_B SIDE
  scg_sync u_sync_select_b (
    .clock    (clock_b),
    .reset_n  (reset_b_n),
    .data_in  (select_b),
    .data_out (select_in_b)
  );

  scg_sync u_sync_enabled_a (
    .clock    (clock_b),
    .reset_n  (reset_b_n),
    .data_in  (enable_a_q),
    .data_out (enabled_a_in_b)
  );

  always_ff @(posedge clock_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      enable_b_q <= 1'b0;
    end else begin
      enable_b_q <= select_in_b && !enabled_a_in_b;
    end
  end

  scg_clock_gate u_gate_b (
    .clock       (clock_b),
    .enable      (enable_b_q),
    .test_enable (1'b0),
    .gated_clock (gated_b)
  );

  // ROOT
  // The gates close while their clock is low, and a side opens only two
  // synchronizer stages after the other side's enable has fallen, so the two
  // gated clocks never overlap and no pulse is shorter than a source half period.
  sg13g2_or2_2 u_root (
    .A (gated_a),
    .B (gated_b),
    .X (clock_out)
  );

  assign enabled_a = enable_a_q;
  assign enabled_b = enable_b_q;

endmodule
