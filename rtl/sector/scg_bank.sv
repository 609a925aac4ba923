// Two-port 256x16 slice bank with registered read data on both ports.
module scg_bank (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        port_a_enable,
  input  logic        port_a_write,
  input  logic [7:0]  port_a_address,
  input  logic [15:0] port_a_wdata,
  input  logic [15:0] port_a_mask,
  input  logic        port_b_enable,
  input  logic [7:0]  port_b_address,
  output logic [15:0] port_a_rdata,
  output logic [15:0] port_b_rdata
);

  logic [15:0] port_a_dout;
  logic [15:0] port_b_dout;

  // MACRO
  // MEN is held low during scan shift so that shifting never touches the array.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK       (clock),
    .A_MEN       (port_a_enable && !scan_en),
    .A_WEN       (port_a_write),
    .A_REN       (port_a_enable && !port_a_write),
    .A_ADDR      (port_a_address),
    .A_DIN       (port_a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        (port_a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clock),
    .B_MEN       (port_b_enable && !scan_en),
    .B_WEN       (1'b0),
    .B_REN       (port_b_enable),
    .B_ADDR      (port_b_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // READ REGISTERS
  always_ff @(posedge clock) begin
    port_a_rdata <= port_a_dout;
    port_b_rdata <= port_b_dout;
  end

endmodule
