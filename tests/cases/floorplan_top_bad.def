VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5443200 2760000 ) ;
COMPONENTS 8 ;
    - u_sector0 sap_sector + FIXED ( 100320 37800 ) N ;
    - u_sector1 sap_sector + FIXED ( 1418400 37800 ) N ;
    - u_sector2 sap_sector + FIXED ( 2766720 37800 ) N ;
    - u_sector3 sap_sector + FIXED ( 4084800 37800 ) N ;
    - u_sounding_store0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 200160 2641220 ) N ;
    - u_sounding_store1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1014720 2600000 ) FS ;
    - input1 sg13g2_buf_1 + PLACED ( 400320 18900 ) N ;
    - monitor_cell sg13g2_buf_1 + PLACED ( 5000160 2502360 ) N ;
END COMPONENTS
PINS 10 ;
    - sec0_valid + NET sec0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 400320 0 ) N ;
    - sec1_valid + NET sec1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 1800000 0 ) N ;
    - sec2_valid + NET sec2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 4384800 0 ) N ;
    - snd_tvalid + NET snd_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 300000 2760000 ) S ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 2400000 ) E ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 2300000 ) E ;
    - txs_strobe[0] + NET txs_strobe[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 2000000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 2100000 2760000 ) S ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 5100000 2760000 ) S ;
    - monitor_ok + NET monitor_ok + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 5443200 1000000 ) W ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
    - LAYER Metal2 RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
    - LAYER Metal3 RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
    - LAYER Metal4 RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
    - LAYER Metal5 RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
    - PLACEMENT RECT ( 4536000 1840000 ) ( 5443200 2760000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 156120 32800 ) ( 156120 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 1474200 32800 ) ( 1474200 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 1549800 32800 ) ( 1549800 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 2822520 32800 ) ( 2822520 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 2898120 32800 ) ( 2898120 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 4140600 32800 ) ( 4140600 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 4216200 32800 ) ( 4216200 1751360 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 118320 32800 ) ( 118320 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 193920 32800 ) ( 193920 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 1436400 32800 ) ( 1436400 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 1512000 32800 ) ( 1512000 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 2784720 32800 ) ( 2784720 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 2860320 32800 ) ( 2860320 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 4102800 32800 ) ( 4102800 1751360 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 4178400 32800 ) ( 4178400 1751360 ) ;
END SPECIALNETS
NETS 4 ;
    - sec0_valid ( PIN sec0_valid ) ( input1 A ) + USE SIGNAL ;
    - sec0_valid_buffered ( input1 X ) ( u_sector0 sec_valid ) + USE SIGNAL ;
    - sec1_valid ( PIN sec1_valid ) ( u_sector1 sec_valid ) + USE SIGNAL ;
    - sec2_valid ( PIN sec2_valid ) ( u_sector3 sec_valid ) + USE SIGNAL ;
END NETS
END DESIGN
