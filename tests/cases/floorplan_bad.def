VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sap_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1170240 1549800 ) ;
COMPONENTS 11 ;
    - u_snapshot_ram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 385760 0 ) N ;
    - u_beam_table_ram/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 753600 700000 ) N ;
    - u_series_store/u_series_bank0_ram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 385760 860000 ) N ;
    - u_series_store/u_series_bank1_ram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 380000 1213340 ) N ;
    - delay_q_0 sg13g2_sdfrbpq_1 + PLACED ( 100320 200340 ) N ;
    - near_bank sg13g2_buf_1 + PLACED ( 383040 1000440 ) N ;
    - queue_body sg13g2_dfrbpq_1 + PLACED ( 120480 200340 ) N ;
    - cut_tail sg13g2_sdfrbpq_1 + PLACED ( 100320 204120 ) N ;
    - cut_body_0 sg13g2_dfrbpq_1 + PLACED ( 120480 204120 ) N ;
    - cut_gate sg13g2_xor2_1 + PLACED ( 136320 204120 ) N ;
    - cut_body_1 sg13g2_dfrbpq_1 + PLACED ( 140640 204120 ) N ;
END COMPONENTS
PINS 6 ;
    - sec_valid + NET sec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 600 )
        + PLACED ( 100080 1549200 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -120 ) ( 600 120 )
        + PLACED ( 1169640 800100 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -120 0 ) ( 120 600 )
        + PLACED ( 200160 1549200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 600 )
        + PLACED ( 210240 1549200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 600 )
        + PLACED ( 220320 1549200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 600 )
        + PLACED ( 230400 1549200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 55800 0 ) ( 55800 1549800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 18000 0 ) ( 18000 1549800 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 93600 0 ) ( 93600 1549800 ) ;
END SPECIALNETS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( delay_q_0 SCD ) + USE SIGNAL ;
    - delay_q_0_q ( delay_q_0 Q ) ( queue_body D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( queue_body Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( cut_tail SCD ) + USE SIGNAL ;
    - cut_tail_q ( cut_tail Q ) ( cut_body_0 D ) + USE SIGNAL ;
    - cut_body_0_q ( cut_body_0 Q ) ( cut_gate A ) ( cut_gate B ) + USE SIGNAL ;
    - cut_gate_x ( cut_gate X ) ( cut_body_1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( cut_body_1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
