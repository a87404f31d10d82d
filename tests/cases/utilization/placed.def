VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68000 57800 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
- u_ctx.count_q\[0\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 10000 ) N ;
- u_ctx.count_q\[1\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 10000 ) N ;
- u_ctx.count_q\[2\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 13780 ) FS ;
- u_ctx.count_q\[3\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 13780 ) FS ;
- u_ctx.count_q\[4\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 17560 ) N ;
- u_ctx.count_q\[5\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 17560 ) N ;
- u_ctx.count_q\[6\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 21340 ) FS ;
- u_ctx.count_q\[7\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 21340 ) FS ;
- u_ctx.count_q\[8\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 25120 ) N ;
- u_ctx.count_q\[9\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 25120 ) N ;
- u_ctx.count_q\[10\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 28900 ) FS ;
- u_ctx.count_q\[11\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 28900 ) FS ;
- u_ctx.count_q\[12\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 32680 ) N ;
- u_ctx.count_q\[13\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 32680 ) N ;
- u_ctx.count_q\[14\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 36460 ) FS ;
- u_ctx.count_q\[15\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 36460 ) FS ;
- u_ctx.count_q\[16\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 40240 ) N ;
- u_ctx.count_q\[17\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 40240 ) N ;
- u_ctx.count_q\[18\]_reg sg13g2_sdfrbp_1 + PLACED ( 10000 44020 ) FS ;
- u_ctx.count_q\[19\]_reg sg13g2_sdfrbp_1 + PLACED ( 28240 44020 ) FS ;
END COMPONENTS
END DESIGN
