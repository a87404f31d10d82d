// Reset synchronizer with asynchronous assertion and test bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  sync_2ff u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (synced_n)
  );

  // The pad reset drives the domain directly in scan so that every flop reset stays controllable.
  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
