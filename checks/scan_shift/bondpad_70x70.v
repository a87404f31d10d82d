// Bond pad with no function, for netlist simulation.
module bondpad_70x70 (pad);
  inout pad;
endmodule
