// Single-port 512x16 threshold memory.
module scg_threshold_ram (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  // MACRO
  // MEN is held low during scan shift so that shifting never touches the array.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_ram (
    .A_CLK       (clock),
    .A_MEN       (enable && !scan_en),
    .A_WEN       (write),
    .A_REN       (enable && !write),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
