VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 60000 60480 N DO 158 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 60000 132300 FS DO 158 BY 1 STEP 480 0 ;
COMPONENTS 60 ;
    - u_core.u_delay_reg_0 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_1 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_2 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_3 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_4 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_5 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_6 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_7 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_8 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_9 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_10 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_11 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_12 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_13 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_14 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_15 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_16 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_17 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_18 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_19 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_20 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_21 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_22 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_23 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_24 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_25 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_26 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_27 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_28 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_29 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_30 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_31 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_32 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_33 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_34 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_35 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_36 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_37 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_38 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_39 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_40 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_41 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_42 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_43 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_44 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_45 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_46 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_47 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_48 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_49 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_50 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_51 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_52 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_53 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_54 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_55 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_56 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_57 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_58 sg13g2_dfrbpq_1 ;
    - u_core.u_delay_reg_59 sg13g2_dfrbpq_1 ;
END COMPONENTS
END DESIGN
