VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 17 ;
- u_clk.u_root_core_0.u_cell sg13g2_mux2_1 + PLACED ( 100000 500000 ) N ;
- u_clk.u_root_core_1.u_cell sg13g2_mux2_1 + PLACED ( 100000 520000 ) N ;
- u_pads.u_pad_sin1_data_0.u_cell sg13g2_IOPadIn + PLACED ( 0 400000 ) N ;
- u_pads.u_pad_sin0_data_0.u_cell sg13g2_IOPadIn + PLACED ( 920000 400000 ) N ;
- u_pads.u_pad_sout1_data_0.u_cell sg13g2_IOPadOut16mA + PLACED ( 300000 0 ) N ;
- u_pads.u_pad_sout0_data_0.u_cell sg13g2_IOPadOut16mA + PLACED ( 600000 0 ) N ;
- u_pads.scan_in_q\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 150000 450000 ) N ;
- u_pads.scan_out_q\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 320000 250000 ) N ;
- u_pads.scan_in_q\[1\]_reg sg13g2_sdfrbp_1 + PLACED ( 780000 450000 ) N ;
- u_pads.scan_out_q\[1\]_reg sg13g2_sdfrbp_1 + PLACED ( 650000 700000 ) N ;
- u_ctx.count_q\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 300000 500000 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 330000 500000 ) N ;
- u_lps.u_sync.stage1_q_reg sg13g2_sdfrbp_1 + PLACED ( 350000 500000 ) N ;
- u_regs.data_q\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 500000 600000 ) N ;
- u_regs.data_q\[1\]_reg sg13g2_sdfrbp_1 + PLACED ( 530000 600000 ) N ;
- u_regs.data_q\[2\]_reg sg13g2_sdfrbp_1 + PLACED ( 560000 600000 ) N ;
- u_regs.spare_q_reg sg13g2_sdfrbp_1 + PLACED ( 590000 600000 ) N ;
END COMPONENTS
PINS 4 ;
- sin1_data[0] + NET sin1_data[0] + DIRECTION INPUT + USE SIGNAL ;
- sin0_data[0] + NET sin0_data[0] + DIRECTION INPUT + USE SIGNAL ;
- sout1_data[0] + NET sout1_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- sout0_data[0] + NET sout0_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
- sin1_data[0] ( PIN sin1_data[0] ) ( u_pads.u_pad_sin1_data_0.u_cell pad ) ;
- sin0_data[0] ( PIN sin0_data[0] ) ( u_pads.u_pad_sin0_data_0.u_cell pad ) ;
- sout1_data[0] ( PIN sout1_data[0] ) ( u_pads.u_pad_sout1_data_0.u_cell pad ) ;
- sout0_data[0] ( PIN sout0_data[0] ) ( u_pads.u_pad_sout0_data_0.u_cell pad ) ;
- u_clk.root_core_0 ( u_clk.u_root_core_0.u_cell X ) ( u_pads.scan_in_q\[0\]_reg CLK ) ( u_pads.scan_out_q\[0\]_reg CLK )
  ( u_pads.scan_in_q\[1\]_reg CLK ) ( u_pads.scan_out_q\[1\]_reg CLK ) ( u_ctx.count_q\[0\]_reg CLK )
  ( u_lps.u_sync.stage1_q_reg CLK ) ;
- u_clk.root_core_1 ( u_clk.u_root_core_1.u_cell X ) ( u_regs.data_q\[0\]_reg CLK ) ( u_regs.data_q\[1\]_reg CLK )
  ( u_regs.data_q\[2\]_reg CLK ) ( u_regs.spare_q_reg CLK ) ;
- scan_in_0 ( u_pads.u_pad_sin1_data_0.u_cell p2c ) ( u_pads.scan_in_q\[0\]_reg SCD ) ;
- scan_in_1 ( u_pads.u_pad_sin0_data_0.u_cell p2c ) ( u_pads.scan_in_q\[1\]_reg SCD ) ;
- chain0_1 ( u_pads.scan_in_q\[0\]_reg Q ) ( u_ctx.count_q\[0\]_reg SCD ) ;
- chain0_2 ( u_ctx.count_q\[0\]_reg Q ) ( hold1 A ) ;
- chain0_3 ( hold1 X ) ( u_lps.u_sync.stage1_q_reg SCD ) ;
- chain0_4 ( u_lps.u_sync.stage1_q_reg Q ) ( u_pads.scan_out_q\[0\]_reg SCD ) ;
- chain1_1 ( u_pads.scan_in_q\[1\]_reg Q ) ( u_regs.data_q\[0\]_reg SCD ) ;
- chain1_2 ( u_regs.data_q\[0\]_reg Q ) ( u_regs.data_q\[2\]_reg SCD ) ;
- chain1_3 ( u_regs.data_q\[2\]_reg Q ) ( u_regs.data_q\[1\]_reg SCD ) ;
- chain1_4 ( u_regs.data_q\[1\]_reg Q ) ( u_pads.scan_out_q\[1\]_reg SCD ) ;
- scan_out_0 ( u_pads.scan_out_q\[0\]_reg Q ) ( u_pads.u_pad_sout1_data_0.u_cell c2p ) ;
END NETS
END DESIGN
