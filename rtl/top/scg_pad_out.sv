// Output pad cell of the kit, 30 mA drive.
module scg_pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
