// Output pad, 16 mA.
module pad_out (
  output wire  pad,
  input  logic from_core
);

  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(from_core)
  );

endmodule
