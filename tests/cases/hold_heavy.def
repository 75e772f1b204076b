VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 50000 50000 N DO 1875 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_core.r0 sg13g2_dfrbpq_1 + PLACED ( 60000 50000 ) N ;
    - u_core.r1 sg13g2_dfrbpq_1 + PLACED ( 80000 50000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 100000 50000 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 110000 50000 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 120000 50000 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 130000 50000 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 140000 50000 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 150000 50000 ) N ;
    - u_core.u_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
END COMPONENTS
NETS 8 ;
    - r0_q ( u_core.r0 Q ) ( hold1 A ) + USE SIGNAL ;
    - hold_n1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - hold_n2 ( hold2 X ) ( hold3 A ) + USE SIGNAL ;
    - ram_din ( hold3 X ) ( u_core.u_ram.u_macro A_DIN[0] ) + USE SIGNAL ;
    - r1_q ( u_core.r1 Q ) ( hold4 A ) + USE SIGNAL ;
    - hold_n4 ( hold4 X ) ( hold5 A ) + USE SIGNAL ;
    - hold_n5 ( hold5 X ) ( hold6 A ) + USE SIGNAL ;
    - r0_d ( hold6 X ) ( u_core.r0 D ) + USE SIGNAL ;
END NETS
END DESIGN
