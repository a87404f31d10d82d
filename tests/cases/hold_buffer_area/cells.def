VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 9 ;
- u_regs.data_q\[0\]_reg sg13g2_sdfrbp_1 ;
- u_regs.data_q\[1\]_reg sg13g2_sdfrbp_1 ;
- u_regs.data_q\[2\]_reg sg13g2_sdfrbp_1 ;
- u_regs.hold_state_q_reg sg13g2_sdfrbp_1 ;
- hold1 sg13g2_dlygate4sd3_1 ;
- hold2 sg13g2_dlygate4sd3_1 ;
- hold3 sg13g2_buf_2 ;
- FILLER_0_0 sg13g2_fill_8 ;
- DECAP_0_0 sg13g2_decap_8 ;
END COMPONENTS
END DESIGN
