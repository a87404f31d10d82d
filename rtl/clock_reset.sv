// Clock roots, scan stagger, resets and soft reset sequencers.
module clock_reset (
  // PAD CLOCKS AND CONTROLS
  input  logic core_clk_pad,
  input  logic sys_clk_pad,
  input  logic spi_clk_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic spi_cs_n,

  // CLOCKS
  output logic clk_core,
  output logic clk_sys,
  output logic clk_spi,

  // RESETS
  output logic rst_core_n,
  output logic rst_sys_n,
  output logic rst_spi_n,
  output logic rst_iso_n,
  output logic rst_link_n,

  // ISO RESET SEQUENCE
  input  logic iso_reset_req,
  input  logic iso_reset_hold,
  output logic iso_reset_busy,
  output logic iso_block,
  output logic iso_abort,
  output logic sin_hold,
  input  logic sin0_held,
  input  logic sin1_held,
  input  logic link_held,

  // LINK RESET SEQUENCE
  input  logic link_reset_req,
  output logic link_reset_busy,
  output logic link_block,
  output logic link_abort
);

  localparam int LEAD_STAGES = 1;        // about the falling edge's gate at slow
  localparam int STEP_STAGES = 9;        // about 2.3 ns fast, 5.1 ns slow

  logic delayed_0;
  logic delayed_1;
  logic falling_open;
  logic falling;
  logic delayed_3;
  logic stagger_0;
  logic stagger_1;
  logic stagger_2;
  logic stagger_3;
  // Roots 1 to 3 drive nothing here. The flow moves flop clock pins onto them after placement.
  (* keep *) logic root_core_1;
  (* keep *) logic root_core_2;
  (* keep *) logic root_core_3;
  (* keep *) logic root_sys_1;
  (* keep *) logic root_sys_2;
  (* keep *) logic root_sys_3;
  (* keep *) logic root_spi_1;
  (* keep *) logic root_spi_2;
  (* keep *) logic root_spi_3;
  logic iso_hold;
  logic iso_reset_n;
  logic link_reset_n;
  logic held_q;
  logic held_core;

  // STAGGER STEPS
  // Groups 0 and 1 shift on the rising edge of the core pad and groups 2 and 3 on its falling edge,
  // half a shift period later at every corner. Groups 1 and 3 follow groups 0 and 2 by one delay
  // chain each. The chain is about 2.4 times slower at slow than at fast, so steps of three chains
  // could not give 2.0 ns at fast and keep the span within 18.0 ns at slow; one chain inside each
  // half period can. Groups 0 and 1 wait behind one delay cell, which takes the falling edge's gate
  // back from the span at slow. A longer lead would leave the scan output registers, which are in
  // group 0, short of their 8 ns output budget.
  delay_chain #(
    .STAGES(LEAD_STAGES)
  ) u_step_0 (
    .in (core_clk_pad),
    .out(delayed_0)
  );

  delay_chain #(
    .STAGES(STEP_STAGES)
  ) u_step_1 (
    .in (delayed_0),
    .out(delayed_1)
  );

  // The inverted pad is high while the pad is held low for a scan_en change, so it is gated by a latch
  // that scan_en clears and that opens only while the pad is high. When scan_en rises the gate's output
  // stays low, and the group 2 and 3 muxes switch between two low inputs without an edge. The first
  // rising pad edge of the shift opens the gate, and groups 2 and 3 take their first edge from the
  // falling one. A kit clock gate would keep its enable through a scan_en low with no pad pulse and
  // give groups 2 and 3 an extra edge at the next rise. The gate inverts the pad itself, so the edge
  // passes one stage.
  (* keep *) sg13g2_dlhrq_1 u_fall_latch (
    .D      (scan_en),
    .GATE   (core_clk_pad),
    .RESET_B(scan_en),
    .Q      (falling_open)
  );

  (* keep *) sg13g2_nor2b_1 u_fall_gate (
    .A  (core_clk_pad),
    .B_N(falling_open),
    .Y  (falling)
  );

  delay_chain #(
    .STAGES(STEP_STAGES)
  ) u_step_3 (
    .in (falling),
    .out(delayed_3)
  );

  // TEST CLOCKS
  (* keep *) clock_mux u_stagger_0 (
    .clk0   (core_clk_pad),
    .clk1   (delayed_0),
    .select (scan_en),
    .clk_out(stagger_0)
  );

  (* keep *) clock_mux u_stagger_1 (
    .clk0   (core_clk_pad),
    .clk1   (delayed_1),
    .select (scan_en),
    .clk_out(stagger_1)
  );

  (* keep *) clock_mux u_stagger_2 (
    .clk0   (core_clk_pad),
    .clk1   (falling),
    .select (scan_en),
    .clk_out(stagger_2)
  );

  (* keep *) clock_mux u_stagger_3 (
    .clk0   (core_clk_pad),
    .clk1   (delayed_3),
    .select (scan_en),
    .clk_out(stagger_3)
  );

  // CLOCK ROOTS
  clock_mux u_root_core_0 (
    .clk0   (core_clk_pad),
    .clk1   (stagger_0),
    .select (test_mode),
    .clk_out(clk_core)
  );

  (* keep *) clock_mux u_root_core_1 (
    .clk0   (core_clk_pad),
    .clk1   (stagger_1),
    .select (test_mode),
    .clk_out(root_core_1)
  );

  (* keep *) clock_mux u_root_core_2 (
    .clk0   (core_clk_pad),
    .clk1   (stagger_2),
    .select (test_mode),
    .clk_out(root_core_2)
  );

  (* keep *) clock_mux u_root_core_3 (
    .clk0   (core_clk_pad),
    .clk1   (stagger_3),
    .select (test_mode),
    .clk_out(root_core_3)
  );

  clock_mux u_root_sys_0 (
    .clk0   (sys_clk_pad),
    .clk1   (stagger_0),
    .select (test_mode),
    .clk_out(clk_sys)
  );

  (* keep *) clock_mux u_root_sys_1 (
    .clk0   (sys_clk_pad),
    .clk1   (stagger_1),
    .select (test_mode),
    .clk_out(root_sys_1)
  );

  (* keep *) clock_mux u_root_sys_2 (
    .clk0   (sys_clk_pad),
    .clk1   (stagger_2),
    .select (test_mode),
    .clk_out(root_sys_2)
  );

  (* keep *) clock_mux u_root_sys_3 (
    .clk0   (sys_clk_pad),
    .clk1   (stagger_3),
    .select (test_mode),
    .clk_out(root_sys_3)
  );

  clock_mux u_root_spi_0 (
    .clk0   (spi_clk_pad),
    .clk1   (stagger_0),
    .select (test_mode),
    .clk_out(clk_spi)
  );

  (* keep *) clock_mux u_root_spi_1 (
    .clk0   (spi_clk_pad),
    .clk1   (stagger_1),
    .select (test_mode),
    .clk_out(root_spi_1)
  );

  (* keep *) clock_mux u_root_spi_2 (
    .clk0   (spi_clk_pad),
    .clk1   (stagger_2),
    .select (test_mode),
    .clk_out(root_spi_2)
  );

  (* keep *) clock_mux u_root_spi_3 (
    .clk0   (spi_clk_pad),
    .clk1   (stagger_3),
    .select (test_mode),
    .clk_out(root_spi_3)
  );

  // DOMAIN RESETS
  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_sys_reset (
    .clk      (clk_sys),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sys_n)
  );

  // The SPI domain has no synchronizer because the chip select rises before the first SCK edge.
  assign rst_spi_n = test_mode ? rst_n : ~spi_cs_n;

  // ISO RESET
  sync_2ff u_hold_sync (
    .clk  (clk_sys),
    .rst_n(rst_sys_n),
    .d    (iso_hold),
    .q    (sin_hold)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n)
      held_q <= 1'b0;
    else
      held_q <= sin0_held & sin1_held & link_held;
  end

  sync_2ff u_held_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (held_q),
    .q    (held_core)
  );

  iso_reset_seq u_iso_seq (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .start      (iso_reset_req),
    .hold_reset (iso_reset_hold),
    .held       (held_core),
    .busy       (iso_reset_busy),
    .iso_hold   (iso_hold),
    .iso_block  (iso_block),
    .iso_abort  (iso_abort),
    .iso_reset_n(iso_reset_n)
  );

  assign rst_iso_n = test_mode ? rst_n : iso_reset_n;

  // LINK RESET
  link_reset_seq u_link_seq (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .start       (link_reset_req),
    .busy        (link_reset_busy),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .link_block  (link_block),
    .link_abort  (link_abort),
    .link_reset_n(link_reset_n)
  );

  assign rst_link_n = test_mode ? rst_n : link_reset_n;

endmodule
