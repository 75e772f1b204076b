VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1400000 ) ;
ROW ROW_0 CoreSite 250000 250000 N DO 1875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 250000 1146220 FS DO 1875 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_core.u_spare sg13g2_buf_1 + PLACED ( 300000 300000 ) N ;
    - u_core.u_load sg13g2_buf_1 + PLACED ( 600000 600000 ) N ;
    - u_core.u_cap_ram0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 310000 450000 ) N ;
    - u_core.u_cap_ram1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 310000 568780 ) N ;
    - u_pad_fault.u_cell sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - fault + NET fault + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 250000 250000 ) ( 1150000 250000 ) ;
END SPECIALNETS
NETS 3 ;
    - fault ( PIN fault ) ( u_pad_fault.u_cell pad ) + USE SIGNAL ;
    - fault_core ( u_pad_fault.u_cell p2c ) ( u_core.u_spare A ) + USE SIGNAL ;
    - spare_out ( u_core.u_spare X ) ( u_core.u_load A ) + USE SIGNAL
      + ROUTED Metal2 ( 300000 300000 ) ( 300000 600000 )
      NEW TopMetal1 ( 300000 600000 ) ( 600000 600000 ) ;
END NETS
END DESIGN
