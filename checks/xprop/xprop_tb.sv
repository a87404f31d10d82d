`timescale 1ns/1ps

module xprop_tb;

  // PADS
  logic core_clk = 1'b0;
  logic phy_sysclk = 1'b0;
  logic rst_n = 1'b0;
  wire [1:0] phy_ctl;
  wire [7:0] phy_d;
  wire phy_lreq;
  wire phy_lps;
  wire sin0_ready;
  wire sin1_ready;
  wire spi_miso;
  wire spi_irq_n;
  wire [7:0] sout0_data;
  wire sout0_valid;
  wire sout0_start;
  wire [7:0] sout1_data;
  wire sout1_valid;
  wire sout1_start;

  // The PHY keeps driving idle on its side of the link pads.
  assign (weak0, weak1) phy_ctl = 2'b00;
  assign (weak0, weak1) phy_d = 8'h00;

  piombino dut (
    .phy_sysclk (phy_sysclk),
    .phy_ctl    (phy_ctl),
    .phy_d      (phy_d),
    .phy_lreq   (phy_lreq),
    .phy_lps    (phy_lps),
    .phy_linkon (1'b0),
    .sin0_data  (8'h00),
    .sin0_valid (1'b0),
    .sin0_start (1'b0),
    .sin0_ready (sin0_ready),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .spi_irq_n  (spi_irq_n),
    .sin1_data  (8'h00),
    .sin1_valid (1'b0),
    .sin1_start (1'b0),
    .sin1_ready (sin1_ready),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .sout0_data (sout0_data),
    .sout0_valid(sout0_valid),
    .sout0_start(sout0_start),
    .sout1_data (sout1_data),
    .sout1_valid(sout1_valid),
    .sout1_start(sout1_start)
  );

  // OUTPUT PADS FROM THE NETLIST
  int unknown = 0;
  int samples = 0;

  task automatic pad_unknown(input string pad, input string pin, input logic value);
    unknown++;
    if (unknown <= 20)
      $display("SIM FAIL: at %0.0f ns: %0s %0s is %b", $realtime, pad, pin, value);
  endtask

  `include "output_pads.svh"

  // CLOCKS AND RESET
  localparam real CORE_NS = 8.680;
  localparam real SYS_NS = 20.345;
  localparam real RESET_NS = 100.0;    // minimum rst_n low time
  localparam int SETTLE_CYCLES = 16;   // core cycles from rst_n high to the first check
  localparam int CHECK_CYCLES = 4000;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(SYS_NS / 2.0) phy_sysclk = ~phy_sysclk;

  // SAMPLES
  bit checking = 0;

  always #1.0
    if (checking) begin
      samples++;
      check_pads();
    end

  // MAIN
  initial begin
    $display("xprop: rst_n low for %0.0f ns with every flop and memory unknown, core %0.3f ns, SYSCLK %0.3f ns",
             RESET_NS, CORE_NS, SYS_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;
    $display("checks every 1 ns from %0.0f ns, %0d core cycles after rst_n rose, for %0d core cycles", $realtime,
             SETTLE_CYCLES, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 0;
    #2.0;
    $display("%0d pads sampled %0d times, %0d unknown values", OUTPUT_PADS, samples, unknown);
    $display("FIGURE xprop_unknown %0d", unknown);
    if (unknown == 0 && samples > 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL: %0d unknown values on output pads", unknown);
    $finish;
  end

endmodule
