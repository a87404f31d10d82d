// PHY model against scan data on LREQ, as the layout netlist drives it while the chains shift.
module phy_scan_tb;
  import piombino_bench::*;

  localparam int SHIFT_CYCLES = 4000;
  localparam int WRITE_ADDRESS = 6;
  localparam int WRITE_DATA = 8'hA5;

  wire  [1:0] ctl;
  wire  [7:0] d;
  logic       lreq = 1'b0;
  logic       lps = 1'b1;
  wire        sysclk;
  wire        linkon;
  int         errors = 0;
  int         ones = 0;
  int         scan_requests;
  logic [16:0] request;

  phy_model phy (
    .sysclk(sysclk),
    .ctl   (ctl),
    .d     (d),
    .lreq  (lreq),
    .lps   (lps),
    .linkon(linkon)
  );

  function automatic void fail(string message);
    errors++;
    $display("SIM FAIL: at %0.0f ns: %s", $realtime, message);
  endfunction

  initial begin
    #2000000.0;
    fail("watchdog");
    $finish;
  end

  initial begin
    phy.master_enable = 0;
    phy.armed = 1;
    repeat (8) @(posedge sysclk);

    // SCAN DATA ON LREQ
    // The pad changes on the rising edge, as the chain's LREQ register does, and is sampled on the falling one.
    phy.scan_mode = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(posedge sysclk);
      lreq = 1'($urandom_range(1));
      if (lreq)
        ones++;
    end
    @(posedge sysclk);
    lreq = 1'b0;
    repeat (64) @(posedge sysclk);
    scan_requests = phy.request_log.size();
    if (scan_requests != 0)
      fail($sformatf("%0d requests decoded from scan data in test mode", scan_requests));
    if (phy.from_link.size() != 0)
      fail($sformatf("%0d grants given in test mode", phy.from_link.size()));
    if (phy.register_writes != 0 || phy.register_reads != 0)
      fail($sformatf("%0d register writes and %0d reads taken from scan data", phy.register_writes,
                     phy.register_reads));

    // FUNCTIONAL REQUEST AFTER TEST MODE
    phy.scan_mode = 0;
    repeat (16) @(posedge sysclk);
    request = {1'b1, 3'b101, 4'(WRITE_ADDRESS), 8'(WRITE_DATA), 1'b0};
    for (int index = 16; index >= 0; index--) begin
      @(posedge sysclk);
      lreq = request[index];
    end
    @(posedge sysclk);
    lreq = 1'b0;
    repeat (16) @(posedge sysclk);
    if (phy.register_writes != 1 || phy.registers[WRITE_ADDRESS] !== 8'(WRITE_DATA))
      fail($sformatf("register write after test mode gave %0d writes, register %0d = %02h", phy.register_writes,
                     WRITE_ADDRESS, phy.registers[WRITE_ADDRESS]));

    $display("FIGURE phy_scan_requests %0d", scan_requests);
    $display("phy_scan: %0d shift cycles with LREQ high in %0d", SHIFT_CYCLES, ones);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL");
    $finish;
  end

endmodule
