// Input pad cell of the kit.
module scg_pad_in (
  input  wire  pad,
  output logic core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
