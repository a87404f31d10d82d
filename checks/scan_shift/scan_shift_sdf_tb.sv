`timescale 1ns/1ps

module scan_shift_sdf_tb;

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
  // As in the zero-delay shift, every input other than the scan data is X while scan_en is high.
  wire held = scan_en === 1'b1 ? 1'bx : 1'b0;
  wire held_high = scan_en === 1'b1 ? 1'bx : 1'b1;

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

  // END OF ANNOTATION
  // The last entry of the SDF sets this cell's delays. An annotation that stops early leaves them
  // at zero, which the run reports.
  logic marker_in = 1'b0;
  wire marker_out;
  sg13g2_buf_1 sdf_end_marker (
    .A(marker_in),
    .X(marker_out)
  );

  // CHAINS, PASSES AND THE SDF FROM THE CHECK
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 8.0;      // inputs are X from the rising edge until here
  localparam real STROBE_NS = 12.0;    // outputs valid from here until the next rising edge
  localparam int SETTLE_CYCLES = 16;   // cells compared in the last cycles of each pass

  localparam int PASS_CYCLES = CHAIN_MAX + SETTLE_CYCLES;
  localparam int TOTAL_CYCLES = PASSES * PASS_CYCLES;

  // SHIFT STATE
  bit [TOTAL_CYCLES:0] stream [8];
  int errors = 0;
  int mismatches [8];
  int unstable [8];
  int compared [8];
  int cell_errors [8];
  int cells_compared = 0;
  int enable_low = 0;
  int edges [4];
  logic expected;
  realtime last_change [8];
  realtime strobe_time;
  realtime first_edge = -1.0;
  realtime arrival_low [4];
  realtime arrival_high [4];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("SIM FAIL: at %0.3f ns: %0s", $realtime, message);
  endfunction

  // SCAN OUTPUTS
  // Chain c leaves on sout1_data[c/2] when c is even and on sout0_data[c/2] when it is odd.
  wire [7:0] scan_outputs = {sout0_data[3], sout1_data[3], sout0_data[2], sout1_data[2], sout0_data[1],
                             sout1_data[1], sout0_data[0], sout1_data[0]};

  for (genvar chain = 0; chain < 8; chain++) begin : output_watch
    always @(scan_outputs[chain])
      last_change[chain] = $realtime;
  end

  // SCAN ENABLE
  bit shifting = 0;

  task automatic enable_changed(input int chain, input int position);
    if (shifting)
      fail($sformatf("chain %0d: SCE of cell %0d changes during the shift", chain, position));
  endtask

  task automatic check_enable(input string moment);
    count_enable_low(enable_low);
    if (enable_low != 0)
      fail($sformatf("%0d scan flops see SCE low %0s", enable_low, moment));
  endtask

  always @(negedge core_clk)
    if (shifting)
      assert (fall_latch_q === 1'b1)
        else fail("the falling-edge gate of groups 2 and 3 is closed at a falling shift edge");

  // CELL COMPARE
  // The cells of a group are read at the next edge of the group's test clock, ahead of its roots,
  // so that every cell of the group has settled after the pad edge before and none has taken the
  // next one. After pad edge k, cell p holds the bit driven for edge k - p.
  function automatic bit compare_after(input int edge_index);
    for (int pass = 0; pass < PASSES; pass++)
      if (edge_index >= (pass + 1) * PASS_CYCLES - SETTLE_CYCLES && edge_index < (pass + 1) * PASS_CYCLES)
        return 1;
    return 0;
  endfunction

  task automatic compare_group(input int group, input int edge_index);
    logic [CHAIN_TOTAL-1:0] state;
    read_group_state(group, state);
    for (int chain = 0; chain < 8; chain++)
      for (int position = 0; position < chain_cells(chain); position++)
        if (cell_group(chain, position) == group) begin
          expected = stream[chain][edge_index - position];
          cells_compared++;
          if (state[chain_offset(chain) + position] !== expected) begin
            cell_errors[chain]++;
            if (cell_errors[chain] <= 4)
              fail($sformatf("chain %0d: cell %0d holds %b after edge %0d, expected %b", chain, position,
                             state[chain_offset(chain) + position], edge_index, expected));
          end
        end
  endtask

  for (genvar group = 0; group < 4; group++) begin : group_watch
    always @(posedge group_clock[group])
      if (shifting) begin
        if (edges[group] > 0 && compare_after(edges[group] - 1))
          compare_group(group, edges[group] - 1);
        edges[group]++;
      end
  end

  // CLOCK ARRIVALS
  // Clock pin of the first cell of each group in each chain, from the first pad edge of the shift.
  task automatic arrival(input int group);
    realtime delay;
    delay = $realtime - first_edge;
    if (group >= 2)
      delay -= high_phase(0) - PERIOD_NS / 2;
    if (delay < arrival_low[group])
      arrival_low[group] = delay;
    if (delay > arrival_high[group])
      arrival_high[group] = delay;
  endtask

  // CELL MONITORS FROM THE CHECK
  `include "scan_cells.svh"

  // MAIN
  int seed = 1;
  int random_state;
  int pass;
  realtime edge_time;
  realtime marker_rise;
  realtime marker_fall;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    for (int group = 0; group < 4; group++) begin
      arrival_low[group] = 1.0e9;
      arrival_high[group] = -1.0e9;
    end

    // ANNOTATION
    $display("SDF annotation of %0s", `SDF_FILE);
    $fflush;
    $sdf_annotate(`SDF_FILE, scan_shift_sdf_tb);
    $display("SDF annotation returned");
    $fflush;
    #5 marker_in = 1'b1;
    @(marker_out);
    marker_rise = $realtime - 5.0;
    #5 marker_in = 1'b0;
    @(marker_out);
    marker_fall = $realtime - 10.0 - marker_rise;
    $display("FIGURE sdf_end_marker rise %0.3f fall %0.3f", marker_rise, marker_fall);

    // PATTERN
    // Random bits toggle about half the cells at every edge. The first bits of each pass are fixed
    // at 0, 1, 1, 0, so that every cell takes a rise and a fall within the pass.
    for (int chain = 0; chain < 8; chain++) begin
      mismatches[chain] = 0;
      unstable[chain] = 0;
      cell_errors[chain] = 0;
      compared[chain] = 0;
      for (int index = 0; index <= TOTAL_CYCLES; index++)
        stream[chain][index] = (index % PASS_CYCLES) < 4 ? ((index % PASS_CYCLES) % 3 != 0) : $random(random_state);
    end
    $display("scan shift: %0d chains, %0d cells, longest %0d, %0d passes of %0d cycles of %0.0f ns, seed %0d", 8,
             CHAIN_TOTAL, CHAIN_MAX, PASSES, PASS_CYCLES, PERIOD_NS, seed);
    for (int pass = 0; pass < PASSES; pass++)
      $display("pass %0d: high phase %0.3f ns", pass, high_phase(pass));

    // ENTER SHIFT
    #(2 * PERIOD_NS);
    test_mode = 1'b1;
    #(2 * PERIOD_NS);
    scan_en = 1'b1;
    #(2 * PERIOD_NS - (PERIOD_NS - DRIVE_NS));
    check_enable("before the first shift edge");
    for (int group = 0; group < 4; group++) begin
      scan_in1[group] = stream[2 * group][0];
      scan_in0[group] = stream[2 * group + 1][0];
    end
    #(PERIOD_NS - DRIVE_NS);
    shifting = 1;

    // SHIFT
    // Bit k of a chain's stream is driven DRIVE_NS after edge k - 1 and taken at edge k. It leaves the
    // scan output register after edge k + cells - 1 and is strobed from STROBE_NS after that edge
    // until the next. The last edge only clocks the groups once more for the cell compare.
    for (int cycle = 0; cycle <= TOTAL_CYCLES; cycle++) begin
      pass = cycle / PASS_CYCLES < PASSES ? cycle / PASS_CYCLES : PASSES - 1;
      edge_time = $realtime;
      if (cycle % 250 == 0) begin
        $display("shift cycle %0d at %0.0f ns", cycle, edge_time);
        $fflush;
      end
      if (first_edge < 0.0)
        first_edge = edge_time;

      // outputs held from the strobe until this edge
      if (cycle > 0)
        for (int chain = 0; chain < 8; chain++)
          if (cycle - 1 >= chain_cells(chain) - 1 && last_change[chain] >= strobe_time) begin
            unstable[chain]++;
            if (unstable[chain] <= 4)
              fail($sformatf("chain %0d: output changes at %0.3f ns, after the strobe of edge %0d", chain,
                             last_change[chain], cycle - 1));
          end

      // rising edge, and the inputs may change until DRIVE_NS
      core_clk = 1'b1;
      if (cycle < TOTAL_CYCLES) begin
        scan_in0 = 4'bxxxx;
        scan_in1 = 4'bxxxx;
      end
      #(edge_time + DRIVE_NS - $realtime);
      if (cycle < TOTAL_CYCLES)
        for (int group = 0; group < 4; group++) begin
          scan_in1[group] = stream[2 * group][cycle + 1];
          scan_in0[group] = stream[2 * group + 1][cycle + 1];
        end

      // falling edge
      #(edge_time + high_phase(pass) - $realtime);
      core_clk = 1'b0;

      // strobe
      #(edge_time + STROBE_NS - $realtime);
      strobe_time = $realtime;
      if (cycle < TOTAL_CYCLES)
        for (int chain = 0; chain < 8; chain++)
          if (cycle >= chain_cells(chain) - 1) begin
            expected = stream[chain][cycle + 1 - chain_cells(chain)];
            compared[chain]++;
            if (scan_outputs[chain] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 4)
                fail($sformatf("chain %0d: output %b after edge %0d, expected %b", chain, scan_outputs[chain],
                               cycle, expected));
            end
          end
      #(edge_time + PERIOD_NS - $realtime);
    end
    #(2 * PERIOD_NS);
    shifting = 0;
    check_enable("after the last shift edge");

    // RESULTS
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d cells, %0d bits compared at the pads, %0d mismatches, %0d changes in the strobe window, %0d wrong cell values",
               chain, chain_cells(chain), compared[chain], mismatches[chain], unstable[chain], cell_errors[chain]);
      if (compared[chain] != TOTAL_CYCLES - chain_cells(chain) + 1)
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
    end
    for (int group = 0; group < 4; group++)
      $display("FIGURE group_clock %0d %0.3f %0.3f", group, arrival_low[group], arrival_high[group]);
    $display("FIGURE cells_compared %0d", cells_compared);
    $display("FIGURE shift_cycles %0d", TOTAL_CYCLES);
    if (cells_compared != PASSES * SETTLE_CYCLES * CHAIN_TOTAL)
      fail($sformatf("%0d cell values compared, expected %0d", cells_compared, PASSES * SETTLE_CYCLES * CHAIN_TOTAL));
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
