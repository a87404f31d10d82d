// 512x32 single-port SRAM with registered read data and BIST port.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic [31:0] macro_dout;
  logic        read_access;
  logic        read_q;
  logic [31:0] rdata_q;

  // MACRO
  // Both enables are held low in shift so that scan never disturbs the array.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (req & ~scan_en),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_req & ~scan_en),
    .A_BIST_WEN (bist_we),
    .A_BIST_REN (~bist_we),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({32{1'b1}})
  );

  // READ REGISTER
  assign read_access = bist_en ? (bist_req & ~bist_we) : (req & ~we);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read_access & ~scan_en;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata_q <= '0;
    else if (read_q)
      rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
