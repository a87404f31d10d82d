`timescale 1ns/1ps

module bist_tb;

  // PADS
  logic core_clk = 1'b0;
  logic phy_sysclk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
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
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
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

  // CLOCKS
  localparam real CORE_NS = 8.680;
  localparam real SYS_NS = 20.345;
  localparam real SPI_HALF_NS = 25.0;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(SYS_NS / 2.0) phy_sysclk = ~phy_sysclk;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_BIST_RESULT = 12'h007;
  localparam logic [31:0] ID_VALUE = 32'h1394_0A01;
  localparam logic [31:0] CONTROL_RESET_VALUE = 32'h0000_0030;
  localparam logic [31:0] CONTROL_BIST_START = 32'h0000_0100;
  localparam logic [31:0] BIST_PASSED = 32'h8000_0000;
  localparam int STATUS_BIST_DONE = 7;
  localparam int STATUS_BIST_FAIL = 8;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("SIM FAIL: at %0.0f ns: %0s", $realtime, message);
  endtask

  // SPI HOST
  // Mode 0 frames as the RTL bench sends them: MOSI set in the low phase, MISO sampled 1 ns before
  // the rising edge, one turnaround byte between the address and read data.
  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SPI_HALF_NS - 1.0);
    in_bit = spi_miso;
    #1.0;
    spi_sck = 1'b1;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  endtask

  task automatic spi_frame(input bit read, input logic [11:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data);
    logic in_bit;
    logic [15:0] command;
    command = {read, 3'b000, address};
    spi_cs_n = 1'b0;
    for (int index = 15; index >= 0; index--)
      spi_bit(command[index], in_bit);
    if (read)
      for (int index = 0; index < 8; index++)
        spi_bit(1'b0, in_bit);
    for (int index = 31; index >= 0; index--) begin
      spi_bit(read ? 1'b0 : write_data[index], in_bit);
      read_data[index] = in_bit;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame(1'b0, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    spi_frame(1'b1, address, 32'h0, value);
  endtask

  // MAIN
  logic [31:0] value;
  logic [31:0] result;
  realtime start_time;
  realtime done_time;

  initial begin
    #(200.0);
    rst_n = 1'b1;
    #(20 * CORE_NS);

    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    reg_write(REG_STATUS, 32'h0000_0FFF);

    // BIST RUN
    // BIST_RESULT is polled every 20 us, as in the RTL bench, so the two run times compare.
    reg_write(REG_CONTROL, CONTROL_RESET_VALUE | CONTROL_BIST_START);
    start_time = $realtime;
    result = 32'h0;
    while (result[31] !== 1'b1 && $realtime - start_time < 2000000.0) begin
      #(20000.0);
      reg_read(REG_BIST_RESULT, result);
    end
    done_time = $realtime;
    if (result[31] !== 1'b1)
      fail($sformatf("BIST not done after %0.0f us, BIST_RESULT %08h", (done_time - start_time) / 1000.0, result));
    else if (result !== BIST_PASSED)
      fail($sformatf("BIST_RESULT %08h, expected %08h (bit i set: memory i failed)", result, BIST_PASSED));

    // STATUS AND CONTROL
    reg_read(REG_STATUS, value);
    if (value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b0)
      fail($sformatf("STATUS %08h after the BIST, expected BIST_DONE and no BIST_FAIL", value));
    reg_read(REG_CONTROL, value);
    if ((value & 32'h0000_0133) !== CONTROL_RESET_VALUE)
      fail($sformatf("CONTROL %08h after the BIST, expected BIST_START clear", value));

    $display("BIST_RESULT %08h after %0.0f us", result, (done_time - start_time) / 1000.0);
    $display("FIGURE bist_us %0.0f", (done_time - start_time) / 1000.0);
    $display("FIGURE bist_core_cycles %0d", int'((done_time - start_time) / CORE_NS));
    $display("FIGURE simulated_ns %0.0f", $realtime);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
