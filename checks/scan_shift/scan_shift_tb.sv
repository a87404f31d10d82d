`timescale 1ns/1ps

module scan_shift_tb;

  // PADS
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in0 = 4'h0;
  logic [3:0] scan_in1 = 4'h0;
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

  // HELD INPUTS
  // The tester holds every input other than the scan data still while scan_en is high, and the shift
  // SDC treats their paths as false. They are driven to X through every shift, so that any chain cell
  // that depended on one of them would unload X and fail the compare.
  wire held = scan_en === 1'b1 ? 1'bx : 1'b0;
  wire held_high = scan_en === 1'b1 ? 1'bx : 1'b1;

  // The PHY keeps driving idle on its side of the link pads.
  assign (weak0, weak1) phy_ctl = {2{held}};
  assign (weak0, weak1) phy_d = {8{held}};

  piombino dut (
    .phy_sysclk (1'b0),
    .phy_ctl    (phy_ctl),
    .phy_d      (phy_d),
    .phy_lreq   (phy_lreq),
    .phy_lps    (phy_lps),
    .phy_linkon (held),
    .sin0_data  ({{4{held}}, scan_in0}),
    .sin0_valid (held),
    .sin0_start (held),
    .sin0_ready (sin0_ready),
    .spi_sck    (1'b0),
    .spi_cs_n   (held_high),
    .spi_mosi   (held),
    .spi_miso   (spi_miso),
    .spi_irq_n  (spi_irq_n),
    .sin1_data  ({{4{held}}, scan_in1}),
    .sin1_valid (held),
    .sin1_start (held),
    .sin1_ready (sin1_ready),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .sout0_data (sout0_data),
    .sout0_valid(sout0_valid),
    .sout0_start(sout0_start),
    .sout1_data (sout1_data),
    .sout1_valid(sout1_valid),
    .sout1_start(sout1_start)
  );

  // CHAINS FROM THE CHAIN LIST
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 20.0;    // 50 MHz shift clock
  localparam real HIGH_NS = 9.35;      // the test program's nominal high phase
  localparam real SETTLE_NS = 1.0;     // pads and cells are read this long after the falling edge
  localparam int PAUSE_CYCLE = 200;
  localparam int CYCLES = 2 * CHAIN_MAX + 16;

  // SHIFT STATE
  bit [CYCLES-1:0] pattern [8];
  int errors = 0;
  int mismatches [8];
  int compared [8];
  int cell_errors [8];
  int enable_low = 0;
  int other_changes = 0;
  logic [CHAIN_TOTAL-1:0] state;
  logic [CHAIN_TOTAL-1:0] previous_state;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("SIM FAIL: at %0.0f ns: %0s", $realtime, message);
  endfunction

  // OUTPUT STROBE
  // In shift only the eight scan outputs carry scan data, and the tester strobes no other output
  // while scan_en is high. Every other output follows functional logic that the shift clock toggles.
  wire [36:0] outputs = {phy_lreq, phy_lps, sin0_ready, sin1_ready, spi_miso, spi_irq_n, phy_ctl, phy_d,
                         sout0_valid, sout0_start, sout1_valid, sout1_start, sout0_data[7:4], sout1_data[7:4],
                         sout0_data[3:0], sout1_data[3:0]};
  localparam logic [36:0] SCAN_OUTPUTS = 37'h00_0000_00FF;   // sout0_data[3:0], sout1_data[3:0]
  localparam logic [36:0] STROBE_MASK = 37'h00_0000_00FF;
  logic [36:0] last_unstrobed;

  function automatic logic scan_out(input int chain);
    logic [36:0] strobed;
    assert (scan_en !== 1'b1 || (STROBE_MASK & ~SCAN_OUTPUTS) == 37'h0)
      else fail("an output other than sout1_data[3:0] and sout0_data[3:0] is strobed in shift");
    strobed = outputs & STROBE_MASK;
    return chain % 2 ? strobed[4 + chain / 2] : strobed[chain / 2];
  endfunction

  always @(negedge core_clk)
    if (scan_en === 1'b1) begin
      if ((outputs & ~STROBE_MASK) !== last_unstrobed)
        other_changes++;
      last_unstrobed = outputs & ~STROBE_MASK;
    end

  // SCAN ENABLE
  // Every scan flop must see SCE high through the whole shift, or its chain takes functional data, and
  // every clock gate, or its flops follow the functional enable.
  // The pins are read before the first edge and after the last, and every change between them is
  // caught by the monitors that the chain include adds.
  bit shifting = 0;

  task automatic enable_changed(input int chain, input int position);
    if (shifting)
      fail($sformatf("chain %0d: SCE of cell %0d changes during the shift", chain, position));
  endtask

  task automatic gate_enable_changed(input int gate);
    if (shifting)
      fail($sformatf("clock gate %0d: SCE changes during the shift", gate));
  endtask

  task automatic check_enable(input string moment);
    int gates_low;
    count_enable_low(enable_low);
    if (enable_low != 0)
      fail($sformatf("%0d scan flops see SCE low %0s", enable_low, moment));
    count_gate_enable_low(gates_low);
    if (gates_low != 0)
      fail($sformatf("%0d of %0d clock gates see SCE low %0s", gates_low, GATE_TOTAL, moment));
  endtask

  always @(posedge core_clk)
    if (test_mode === 1'b1)
      assert (scan_en === 1'b1)
        else fail("scan_en is low at a shift clock edge");

  // FALLING-EDGE GATE
  // The shift SDC holds the gate's latch at 1 by case analysis.
  always @(negedge core_clk)
    if (shifting)
      assert (dut.\u_clk.u_fall_latch .Q === 1'b1)
        else fail("the falling-edge gate of groups 2 and 3 is closed at a falling shift edge");

  // MAIN
  int seed = 1;
  int random_state;
  int window = 100;
  reg [8*256-1:0] vcd_file;
  bit dump = 0;
  int cycle;
  int position;
  int toggles;
  longint toggle_sum = 0;
  realtime window_start;
  logic expected;
  logic seen;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    void'($value$plusargs("window=%d", window));
    dump = $value$plusargs("vcd=%s", vcd_file);
    for (int chain = 0; chain < 8; chain++) begin
      mismatches[chain] = 0;
      cell_errors[chain] = 0;
      compared[chain] = 0;
      for (int index = 0; index < CYCLES; index++)
        pattern[chain][index] = $random(random_state);
    end
    $display("scan shift: %0d chains, %0d cells, longest %0d, %0d shift cycles of %0.0f ns, seed %0d", 8, CHAIN_TOTAL,
             CHAIN_MAX, CYCLES, PERIOD_NS, seed);

    // ENTER SHIFT
    // core_clk stays low for two shift periods before and after each change of test_mode and scan_en.
    #(2 * PERIOD_NS);
    test_mode = 1'b1;
    #(2 * PERIOD_NS);
    scan_en = 1'b1;
    #(2 * PERIOD_NS);
    check_enable("before the first shift edge");
    shifting = 1;

    // SHIFT
    // The pad value set in the low phase of cycle k is taken at edge k + 1, and it reaches the scan
    // output register, the last cell of the chain, after as many edges as the chain has cells. The run
    // ends in shift at the end of the dump window, so scan_en changes once.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // One scan_en low without a pad pulse, as a capture with no clock gives, must not move any group.
      if (cycle == PAUSE_CYCLE) begin
        shifting = 0;
        #(2 * PERIOD_NS);
        scan_en = 1'b0;
        #(2 * PERIOD_NS);
        scan_en = 1'b1;
        #(2 * PERIOD_NS);
        check_enable("after a scan_en low without a pulse");
        shifting = 1;
      end
      for (int group = 0; group < 4; group++) begin
        scan_in1[group] = pattern[2 * group][cycle];
        scan_in0[group] = pattern[2 * group + 1][cycle];
      end
      if (dump && cycle == CYCLES - window) begin
        window_start = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        read_chain_state(previous_state);
      end
      #(cycle ? PERIOD_NS - HIGH_NS - SETTLE_NS : PERIOD_NS - HIGH_NS);
      core_clk = 1'b1;
      #(HIGH_NS);
      core_clk = 1'b0;
      // Groups 2 and 3 shift on the falling edge, so pads and cells are read once it has passed.
      #(SETTLE_NS);

      // pads after edge cycle + 1
      for (int chain = 0; chain < 8; chain++)
        if (cycle + 1 >= chain_cells(chain)) begin
          expected = pattern[chain][cycle + 1 - chain_cells(chain)];
          seen = scan_out(chain);
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              fail($sformatf("chain %0d: output %b after %0d shifts, expected %b", chain, seen, cycle + 1, expected));
          end
        end

      // Every cell is read in the 16 cycles after the longest chain is full, because one cycle alone
      // would miss a swap of two cells that hold equal bits.
      if (cycle + 1 >= CHAIN_MAX && cycle + 1 < CHAIN_MAX + 16) begin
        read_chain_state(state);
        for (int chain = 0; chain < 8; chain++)
          for (position = 0; position < chain_cells(chain); position++)
            if (state[chain_offset(chain) + position] !== pattern[chain][cycle - position]) begin
              cell_errors[chain]++;
              if (cell_errors[chain] <= 4)
                fail($sformatf("chain %0d: cell %0d holds %b, expected %b", chain, position,
                               state[chain_offset(chain) + position], pattern[chain][cycle - position]));
            end
      end

      // activity in the dump window
      if (dump && cycle >= CYCLES - window) begin
        read_chain_state(state);
        toggles = 0;
        for (position = 0; position < CHAIN_TOTAL; position++)
          if (state[position] !== previous_state[position])
            toggles++;
        toggle_sum += toggles;
        previous_state = state;
      end
    end

    shifting = 0;
    check_enable("after the last shift edge");

    // RESULTS
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d cells, %0d bits compared at the pads, %0d mismatches, %0d wrong cell values", chain,
               chain_cells(chain), compared[chain], mismatches[chain], cell_errors[chain]);
      if (compared[chain] < chain_cells(chain))
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
    end
    $display("other outputs changed in %0d of %0d shift cycles (not strobed)", other_changes, CYCLES);
    if (dump)
      $display("FIGURE shift_window %0.0f ns to %0.0f ns, %0d cycles of %0.0f ns, toggle %0.1f%%", window_start,
               $realtime, window, PERIOD_NS, 100.0 * toggle_sum / (1.0 * window * CHAIN_TOTAL));
    $display("FIGURE shift_cycles %0d", CYCLES);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
