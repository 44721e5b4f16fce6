VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 9 ;
    - _1_ sg13g2_nand2_2 + PLACED ( 0 0 ) N ;
    - _3_ sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - u_reg.q_reg sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - rebuffer4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 7680 0 ) N ;
    - input1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 10560 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 0 7560 ) N ;
    - clkbuf_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 0 11340 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE DIST + PLACED ( 13440 0 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 14880 0 ) N ;
END COMPONENTS
END DESIGN
