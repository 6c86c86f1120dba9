VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2450000 1530000 ) ;
COMPONENTS 11 ;
    - g_frame\[0\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 291360 230580 ) FS ;
    - g_frame\[1\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155840 230580 ) S ;
    - g_frame\[2\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 291360 621920 ) FS ;
    - g_frame\[3\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155840 621920 ) FN ;
    - g_owner\[0\].u_way.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 291360 833260 ) FS ;
    - g_owner\[1\].u_way.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155840 833260 ) S ;
    - g_owner\[2\].u_way.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 291360 1204600 ) N ;
    - g_owner\[3\].u_way.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155840 1204600 ) FN ;
    - u_desc.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1980320 230580 ) W ;
    - u_rob.head\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2300160 1400760 ) N ;
    - u_regs.ack$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - mac0_valid + NET mac0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2449640 600000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1400160 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1410240 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2400000 11340 ) ( 2400000 1518660 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 10080 700000 ) ( 2439920 700000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.ack$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_regs.ack ( u_regs.ack$_DFF_PP0_ Q ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
