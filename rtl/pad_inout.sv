// Bidirectional pad, 16 mA.
module pad_inout (
  inout  wire  pad,
  input  logic from_core,
  input  logic enable,
  output logic to_core
);

  sg13g2_IOPadInOut16mA u_cell (
    .pad   (pad),
    .c2p   (from_core),
    .c2p_en(enable),
    .p2c   (to_core)
  );

endmodule
