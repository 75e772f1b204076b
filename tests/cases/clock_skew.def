VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 100000 100000 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100000 296220 FS DO 416 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_gate0 sg13g2_slgcp_1 + PLACED ( 150000 150000 ) N ;
    - u_gate1 sg13g2_slgcp_1 + PLACED ( 160000 150000 ) N ;
    - u_gate2 sg13g2_slgcp_1 + PLACED ( 170000 150000 ) N ;
    - u_gate3 sg13g2_slgcp_1 + PLACED ( 180000 150000 ) N ;
    - r0_0 sg13g2_dfrbpq_1 + PLACED ( 150000 200000 ) N ;
    - r0_1 sg13g2_dfrbpq_1 + PLACED ( 150000 210000 ) N ;
    - r1_0 sg13g2_dfrbpq_1 + PLACED ( 160000 200000 ) N ;
    - r1_1 sg13g2_dfrbpq_1 + PLACED ( 160000 210000 ) N ;
    - r2_0 sg13g2_dfrbpq_1 + PLACED ( 170000 200000 ) N ;
    - r2_1 sg13g2_dfrbpq_1 + PLACED ( 170000 290000 ) N ;
    - r3_0 sg13g2_dfrbpq_1 + PLACED ( 180000 200000 ) N ;
    - r3_1 sg13g2_dfrbpq_1 + PLACED ( 180000 210000 ) N ;
    - cnv_0 sg13g2_dfrbpq_1 + PLACED ( 250000 200000 ) N ;
    - cnv_1 sg13g2_dfrbpq_1 + PLACED ( 250000 210000 ) N ;
    - spi_0 sg13g2_dfrbpq_1 + PLACED ( 280000 200000 ) N ;
    - spi_1 sg13g2_dfrbpq_1 + PLACED ( 280000 210000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_cnv + NET clk_cnv + DIRECTION INPUT + USE SIGNAL ;
    - spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_gate0 CLK ) ( u_gate1 CLK ) ( u_gate2 CLK ) ( u_gate3 CLK ) + USE SIGNAL ;
    - clk_group0 ( u_gate0 GCLK ) ( r0_0 CLK ) ( r0_1 CLK ) + USE SIGNAL ;
    - clk_group1 ( u_gate1 GCLK ) ( r1_0 CLK ) ( r1_1 CLK ) + USE SIGNAL ;
    - clk_group2 ( u_gate2 GCLK ) ( r2_0 CLK ) ( r2_1 CLK ) + USE SIGNAL ;
    - clk_group3 ( u_gate3 GCLK ) ( r3_0 CLK ) ( r3_1 CLK ) + USE SIGNAL ;
    - clk_cnv ( PIN clk_cnv ) ( cnv_0 CLK ) ( cnv_1 CLK ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( spi_0 CLK ) ( spi_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
