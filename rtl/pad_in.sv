// Input pad.
module pad_in (
  input  wire  pad,
  output logic to_core
);

  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(to_core)
  );

endmodule
