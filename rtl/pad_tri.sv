// Tri-state output pad, 16 mA.
module pad_tri (
  output wire  pad,
  input  logic from_core,
  input  logic enable
);

  sg13g2_IOPadTriOut16mA u_cell (
    .pad   (pad),
    .c2p   (from_core),
    .c2p_en(enable)
  );

endmodule
