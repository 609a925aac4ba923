// Receive pin capture on the rising rx_clk edge.
module scg_rx_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_slice_start,
  output logic [17:0] word          // {valid, start, data}
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        start_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      data_q  <= rx_data;
      valid_q <= rx_valid;
      start_q <= rx_slice_start;
    end
  end

  assign word = {valid_q, start_q, data_q};

endmodule
