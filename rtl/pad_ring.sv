// Pad ring with the scan port registers.
module pad_ring (
  // NORTH
  input  wire        phy_sysclk,
  inout  wire  [1:0] phy_ctl,
  inout  wire  [7:0] phy_d,
  output wire        phy_lreq,
  output wire        phy_lps,
  input  wire        phy_linkon,

  // EAST
  input  wire  [7:0] sin0_data,
  input  wire        sin0_valid,
  input  wire        sin0_start,
  output wire        sin0_ready,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        spi_irq_n,

  // WEST
  input  wire  [7:0] sin1_data,
  input  wire        sin1_valid,
  input  wire        sin1_start,
  output wire        sin1_ready,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // SOUTH
  output wire  [7:0] sout0_data,
  output wire        sout0_valid,
  output wire        sout0_start,
  output wire  [7:0] sout1_data,
  output wire        sout1_valid,
  output wire        sout1_start,

  // SCAN PORT REGISTERS
  input  logic       clk,                // group 0 core root
  input  logic       rst_core_n,

  // CORE SIDE
  output logic       core_clk_in,
  output logic       phy_sysclk_in,
  output logic       spi_sck_in,
  output logic       rst_n_in,
  output logic       test_mode_in,
  output logic       scan_en_in,
  output logic [1:0] phy_ctl_in,
  input  logic [1:0] phy_ctl_out,
  input  logic       phy_ctl_oe,
  output logic [7:0] phy_d_in,
  input  logic [7:0] phy_d_out,
  input  logic       phy_d_oe,
  input  logic       phy_lreq_out,
  input  logic       phy_lps_out,
  output logic       phy_linkon_in,
  output logic       spi_cs_n_in,
  output logic       spi_mosi_in,
  input  logic       spi_miso_out,
  input  logic       spi_miso_oe,
  input  logic       spi_irq_n_out,
  output logic [7:0] sin0_data_in,
  output logic       sin0_valid_in,
  output logic       sin0_start_in,
  input  logic       sin0_ready_out,
  output logic [7:0] sin1_data_in,
  output logic       sin1_valid_in,
  output logic       sin1_start_in,
  input  logic       sin1_ready_out,
  input  logic [7:0] sout0_data_out,
  input  logic       sout0_valid_out,
  input  logic       sout0_start_out,
  input  logic [7:0] sout1_data_out,
  input  logic       sout1_valid_out,
  input  logic       sout1_start_out
);

  logic [7:0] scan_data_in;
  logic [7:0] scan_in_q;
  logic [7:0] scan_out_q;
  logic [7:0] sout0_pad_data;
  logic [7:0] sout1_pad_data;

  // NORTH PADS
  pad_in u_pad_phy_sysclk (
    .pad    (phy_sysclk),
    .to_core(phy_sysclk_in)
  );

  pad_inout u_pad_phy_ctl_0 (
    .pad      (phy_ctl[0]),
    .from_core(phy_ctl_out[0]),
    .enable   (phy_ctl_oe),
    .to_core  (phy_ctl_in[0])
  );

  pad_inout u_pad_phy_ctl_1 (
    .pad      (phy_ctl[1]),
    .from_core(phy_ctl_out[1]),
    .enable   (phy_ctl_oe),
    .to_core  (phy_ctl_in[1])
  );

  pad_inout u_pad_phy_d_0 (
    .pad      (phy_d[0]),
    .from_core(phy_d_out[0]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[0])
  );

  pad_inout u_pad_phy_d_1 (
    .pad      (phy_d[1]),
    .from_core(phy_d_out[1]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[1])
  );

  pad_inout u_pad_phy_d_2 (
    .pad      (phy_d[2]),
    .from_core(phy_d_out[2]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[2])
  );

  pad_inout u_pad_phy_d_3 (
    .pad      (phy_d[3]),
    .from_core(phy_d_out[3]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[3])
  );

  pad_inout u_pad_phy_d_4 (
    .pad      (phy_d[4]),
    .from_core(phy_d_out[4]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[4])
  );

  pad_inout u_pad_phy_d_5 (
    .pad      (phy_d[5]),
    .from_core(phy_d_out[5]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[5])
  );

  pad_inout u_pad_phy_d_6 (
    .pad      (phy_d[6]),
    .from_core(phy_d_out[6]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[6])
  );

  pad_inout u_pad_phy_d_7 (
    .pad      (phy_d[7]),
    .from_core(phy_d_out[7]),
    .enable   (phy_d_oe),
    .to_core  (phy_d_in[7])
  );

  pad_out u_pad_phy_lreq (
    .pad      (phy_lreq),
    .from_core(phy_lreq_out)
  );

  pad_out u_pad_phy_lps (
    .pad      (phy_lps),
    .from_core(phy_lps_out)
  );

  pad_in u_pad_phy_linkon (
    .pad    (phy_linkon),
    .to_core(phy_linkon_in)
  );

  (* keep *) pad_vdd u_pad_vdd_north ();

  (* keep *) pad_vss u_pad_vss_north ();

  (* keep *) pad_iovdd u_pad_iovdd_north ();

  (* keep *) pad_iovss u_pad_iovss_north ();

  // EAST PADS
  pad_in u_pad_sin0_data_0 (
    .pad    (sin0_data[0]),
    .to_core(sin0_data_in[0])
  );

  pad_in u_pad_sin0_data_1 (
    .pad    (sin0_data[1]),
    .to_core(sin0_data_in[1])
  );

  pad_in u_pad_sin0_data_2 (
    .pad    (sin0_data[2]),
    .to_core(sin0_data_in[2])
  );

  pad_in u_pad_sin0_data_3 (
    .pad    (sin0_data[3]),
    .to_core(sin0_data_in[3])
  );

  pad_in u_pad_sin0_data_4 (
    .pad    (sin0_data[4]),
    .to_core(sin0_data_in[4])
  );

  pad_in u_pad_sin0_data_5 (
    .pad    (sin0_data[5]),
    .to_core(sin0_data_in[5])
  );

  pad_in u_pad_sin0_data_6 (
    .pad    (sin0_data[6]),
    .to_core(sin0_data_in[6])
  );

  pad_in u_pad_sin0_data_7 (
    .pad    (sin0_data[7]),
    .to_core(sin0_data_in[7])
  );

  pad_in u_pad_sin0_valid (
    .pad    (sin0_valid),
    .to_core(sin0_valid_in)
  );

  pad_in u_pad_sin0_start (
    .pad    (sin0_start),
    .to_core(sin0_start_in)
  );

  pad_out u_pad_sin0_ready (
    .pad      (sin0_ready),
    .from_core(sin0_ready_out)
  );

  pad_in u_pad_spi_sck (
    .pad    (spi_sck),
    .to_core(spi_sck_in)
  );

  pad_in u_pad_spi_cs_n (
    .pad    (spi_cs_n),
    .to_core(spi_cs_n_in)
  );

  pad_in u_pad_spi_mosi (
    .pad    (spi_mosi),
    .to_core(spi_mosi_in)
  );

  pad_tri u_pad_spi_miso (
    .pad      (spi_miso),
    .from_core(spi_miso_out),
    .enable   (spi_miso_oe)
  );

  pad_out u_pad_spi_irq_n (
    .pad      (spi_irq_n),
    .from_core(spi_irq_n_out)
  );

  (* keep *) pad_vdd u_pad_vdd_east ();

  (* keep *) pad_vss u_pad_vss_east ();

  (* keep *) pad_iovdd u_pad_iovdd_east ();

  (* keep *) pad_iovss u_pad_iovss_east ();

  // WEST PADS
  pad_in u_pad_sin1_data_0 (
    .pad    (sin1_data[0]),
    .to_core(sin1_data_in[0])
  );

  pad_in u_pad_sin1_data_1 (
    .pad    (sin1_data[1]),
    .to_core(sin1_data_in[1])
  );

  pad_in u_pad_sin1_data_2 (
    .pad    (sin1_data[2]),
    .to_core(sin1_data_in[2])
  );

  pad_in u_pad_sin1_data_3 (
    .pad    (sin1_data[3]),
    .to_core(sin1_data_in[3])
  );

  pad_in u_pad_sin1_data_4 (
    .pad    (sin1_data[4]),
    .to_core(sin1_data_in[4])
  );

  pad_in u_pad_sin1_data_5 (
    .pad    (sin1_data[5]),
    .to_core(sin1_data_in[5])
  );

  pad_in u_pad_sin1_data_6 (
    .pad    (sin1_data[6]),
    .to_core(sin1_data_in[6])
  );

  pad_in u_pad_sin1_data_7 (
    .pad    (sin1_data[7]),
    .to_core(sin1_data_in[7])
  );

  pad_in u_pad_sin1_valid (
    .pad    (sin1_valid),
    .to_core(sin1_valid_in)
  );

  pad_in u_pad_sin1_start (
    .pad    (sin1_start),
    .to_core(sin1_start_in)
  );

  pad_out u_pad_sin1_ready (
    .pad      (sin1_ready),
    .from_core(sin1_ready_out)
  );

  pad_in u_pad_core_clk (
    .pad    (core_clk),
    .to_core(core_clk_in)
  );

  pad_in u_pad_rst_n (
    .pad    (rst_n),
    .to_core(rst_n_in)
  );

  pad_in u_pad_test_mode (
    .pad    (test_mode),
    .to_core(test_mode_in)
  );

  pad_in u_pad_scan_en (
    .pad    (scan_en),
    .to_core(scan_en_in)
  );

  (* keep *) pad_vdd u_pad_vdd_west ();

  (* keep *) pad_vss u_pad_vss_west ();

  // SOUTH PADS
  pad_out u_pad_sout0_data_0 (
    .pad      (sout0_data[0]),
    .from_core(sout0_pad_data[0])
  );

  pad_out u_pad_sout0_data_1 (
    .pad      (sout0_data[1]),
    .from_core(sout0_pad_data[1])
  );

  pad_out u_pad_sout0_data_2 (
    .pad      (sout0_data[2]),
    .from_core(sout0_pad_data[2])
  );

  pad_out u_pad_sout0_data_3 (
    .pad      (sout0_data[3]),
    .from_core(sout0_pad_data[3])
  );

  pad_out u_pad_sout0_data_4 (
    .pad      (sout0_data[4]),
    .from_core(sout0_pad_data[4])
  );

  pad_out u_pad_sout0_data_5 (
    .pad      (sout0_data[5]),
    .from_core(sout0_pad_data[5])
  );

  pad_out u_pad_sout0_data_6 (
    .pad      (sout0_data[6]),
    .from_core(sout0_pad_data[6])
  );

  pad_out u_pad_sout0_data_7 (
    .pad      (sout0_data[7]),
    .from_core(sout0_pad_data[7])
  );

  pad_out u_pad_sout0_valid (
    .pad      (sout0_valid),
    .from_core(sout0_valid_out)
  );

  pad_out u_pad_sout0_start (
    .pad      (sout0_start),
    .from_core(sout0_start_out)
  );

  pad_out u_pad_sout1_data_0 (
    .pad      (sout1_data[0]),
    .from_core(sout1_pad_data[0])
  );

  pad_out u_pad_sout1_data_1 (
    .pad      (sout1_data[1]),
    .from_core(sout1_pad_data[1])
  );

  pad_out u_pad_sout1_data_2 (
    .pad      (sout1_data[2]),
    .from_core(sout1_pad_data[2])
  );

  pad_out u_pad_sout1_data_3 (
    .pad      (sout1_data[3]),
    .from_core(sout1_pad_data[3])
  );

  pad_out u_pad_sout1_data_4 (
    .pad      (sout1_data[4]),
    .from_core(sout1_pad_data[4])
  );

  pad_out u_pad_sout1_data_5 (
    .pad      (sout1_data[5]),
    .from_core(sout1_pad_data[5])
  );

  pad_out u_pad_sout1_data_6 (
    .pad      (sout1_data[6]),
    .from_core(sout1_pad_data[6])
  );

  pad_out u_pad_sout1_data_7 (
    .pad      (sout1_data[7]),
    .from_core(sout1_pad_data[7])
  );

  pad_out u_pad_sout1_valid (
    .pad      (sout1_valid),
    .from_core(sout1_valid_out)
  );

  pad_out u_pad_sout1_start (
    .pad      (sout1_start),
    .from_core(sout1_start_out)
  );

  (* keep *) pad_vdd u_pad_vdd_south ();

  (* keep *) pad_vss u_pad_vss_south ();

  (* keep *) pad_iovdd u_pad_iovdd_south ();

  (* keep *) pad_iovss u_pad_iovss_south ();

  // SCAN LOOP-BACK
  // Each chain has length zero in RTL. The flow cuts the loop-back and stitches the real chains
  // between scan_in_q and scan_out_q.
  // The scan inputs are gated by test_mode, so that in functional mode the core clock never
  // samples the SYSCLK-timed stream data pads.
  assign scan_data_in = {8{test_mode_in}} & {sin0_data_in[3], sin1_data_in[3], sin0_data_in[2], sin1_data_in[2],
                                             sin0_data_in[1], sin1_data_in[1], sin0_data_in[0], sin1_data_in[0]};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_in_q <= '0;
      scan_out_q <= '0;
    end else begin
      scan_in_q <= scan_data_in;
      scan_out_q <= scan_in_q;
    end
  end


  // SCAN OUTPUT MUX
  assign sout1_pad_data[0] = test_mode_in ? scan_out_q[0] : sout1_data_out[0];
  assign sout0_pad_data[0] = test_mode_in ? scan_out_q[1] : sout0_data_out[0];
  assign sout1_pad_data[1] = test_mode_in ? scan_out_q[2] : sout1_data_out[1];
  assign sout0_pad_data[1] = test_mode_in ? scan_out_q[3] : sout0_data_out[1];
  assign sout1_pad_data[2] = test_mode_in ? scan_out_q[4] : sout1_data_out[2];
  assign sout0_pad_data[2] = test_mode_in ? scan_out_q[5] : sout0_data_out[2];
  assign sout1_pad_data[3] = test_mode_in ? scan_out_q[6] : sout1_data_out[3];
  assign sout0_pad_data[3] = test_mode_in ? scan_out_q[7] : sout0_data_out[3];
  assign sout0_pad_data[7:4] = sout0_data_out[7:4];
  assign sout1_pad_data[7:4] = sout1_data_out[7:4];

endmodule
