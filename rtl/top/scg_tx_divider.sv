// Transmit phase, ticks and the forwarded transmit clock.
module scg_tx_divider (
  input  logic clock,
  input  logic reset_n,
  output logic tick,
  output logic tx_clock
);

  logic phase_q;
  logic tx_clock_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Divided on the falling core edge, so tx_clk rises 1.5 core cycles after
  // the tick that launches the data. A rising-edge divider leaves too little
  // setup margin at the receiver after two 10 pF pad paths.
  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_clock_q <= 1'b0;
    end else begin
      tx_clock_q <= phase_q;
    end
  end

  assign tick = phase_q;
  assign tx_clock = tx_clock_q;

endmodule
