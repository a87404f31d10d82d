// Link power status output and LinkOn input in the core domain.
module lps_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_lps,                   // CONTROL.LPS
  output logic phy_lps_out,
  input  logic phy_linkon_in,
  output logic linkon_event               // pulse per LinkOn rising edge
);

  // LPS OUTPUT
  // LPS and LinkOn are kept off SYSCLK because the PHY stops SYSCLK while LPS is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_lps_out <= 1'b1;
    end else begin
      phy_lps_out <= cfg_lps;
    end
  end

  // LINKON EDGE
  logic linkon_sync;
  logic linkon_last;

  sync_2ff #(.WIDTH(1)) u_sync_linkon (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (phy_linkon_in),
    .q     (linkon_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linkon_last <= 1'b0;
      linkon_event <= 1'b0;
    end else begin
      linkon_last <= linkon_sync;
      linkon_event <= linkon_sync & ~linkon_last;
    end
  end

endmodule
