// Chain of delay cells for one stagger step.
module delay_chain #(
  parameter int STAGES = 8
) (
  input  logic in,
  output logic out
);

  (* keep *) logic [STAGES:0] tap;

  assign tap[0] = in;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    (* keep *) sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  assign out = tap[STAGES];

endmodule
