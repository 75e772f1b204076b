VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 2800000 ) ;
COMPONENTS 72 ;
    - u_pad_adc_data0.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux0.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data1.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux1.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data2.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux2.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data3.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux3.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data4.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux4.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data5.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux5.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data6.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux6.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data7.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux7.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data8.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux8.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data9.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux9.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data10.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux10.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data11.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux11.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data12.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux12.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data13.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux13.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data14.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux14.u_cell sg13g2_mux2_1 ;
    - u_pad_adc_data15.u_cell sg13g2_IOPadIn ;
    - u_scan_out_mux15.u_cell sg13g2_mux2_1 ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn ;
    - u_pad_clk_core.u_cell sg13g2_IOPadIn ;
    - u_core.u_clk_rst.g_group\[0\].u_group_gate.u_cell sg13g2_slgcp_1 ;
    - u_core.u_clk_rst.g_group\[1\].u_group_gate.u_cell sg13g2_slgcp_1 ;
    - u_core.u_clk_rst.g_group\[2\].u_group_gate.u_cell sg13g2_slgcp_1 ;
    - u_core.u_clk_rst.g_group\[3\].u_group_gate.u_cell sg13g2_slgcp_1 ;
    - u_core.u_unit0.chain0_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain0_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain1_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain1_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain2_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain2_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain3_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.chain3_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain4_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain4_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain5_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain5_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain6_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain6_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain7_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit1.chain7_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain8_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain8_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain9_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain9_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain10_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain10_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain11_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit2.chain11_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain12_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain12_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain13_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain13_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain14_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain14_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain15_0 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit3.chain15_1 sg13g2_sdfrbpq_1 ;
    - u_core.u_unit0.loose sg13g2_dfrbpq_1 ;
    - u_core.u_clk_rst.phase sg13g2_dfrbpq_1 ;
END COMPONENTS
PINS 18 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[12] + NET adc_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[13] + NET adc_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[14] + NET adc_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[15] + NET adc_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 72 ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_pad_adc_data0.u_cell pad ) + USE SIGNAL ;
    - adc_data[1] ( PIN adc_data[1] ) ( u_pad_adc_data1.u_cell pad ) + USE SIGNAL ;
    - adc_data[2] ( PIN adc_data[2] ) ( u_pad_adc_data2.u_cell pad ) + USE SIGNAL ;
    - adc_data[3] ( PIN adc_data[3] ) ( u_pad_adc_data3.u_cell pad ) + USE SIGNAL ;
    - adc_data[4] ( PIN adc_data[4] ) ( u_pad_adc_data4.u_cell pad ) + USE SIGNAL ;
    - adc_data[5] ( PIN adc_data[5] ) ( u_pad_adc_data5.u_cell pad ) + USE SIGNAL ;
    - adc_data[6] ( PIN adc_data[6] ) ( u_pad_adc_data6.u_cell pad ) + USE SIGNAL ;
    - adc_data[7] ( PIN adc_data[7] ) ( u_pad_adc_data7.u_cell pad ) + USE SIGNAL ;
    - adc_data[8] ( PIN adc_data[8] ) ( u_pad_adc_data8.u_cell pad ) + USE SIGNAL ;
    - adc_data[9] ( PIN adc_data[9] ) ( u_pad_adc_data9.u_cell pad ) + USE SIGNAL ;
    - adc_data[10] ( PIN adc_data[10] ) ( u_pad_adc_data10.u_cell pad ) + USE SIGNAL ;
    - adc_data[11] ( PIN adc_data[11] ) ( u_pad_adc_data11.u_cell pad ) + USE SIGNAL ;
    - adc_data[12] ( PIN adc_data[12] ) ( u_pad_adc_data12.u_cell pad ) + USE SIGNAL ;
    - adc_data[13] ( PIN adc_data[13] ) ( u_pad_adc_data13.u_cell pad ) + USE SIGNAL ;
    - adc_data[14] ( PIN adc_data[14] ) ( u_pad_adc_data14.u_cell pad ) + USE SIGNAL ;
    - adc_data[15] ( PIN adc_data[15] ) ( u_pad_adc_data15.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core.u_cell pad ) + USE SIGNAL ;
    - clk_core_root ( u_pad_clk_core.u_cell p2c ) ( u_core.u_clk_rst.g_group\[0\].u_group_gate.u_cell CLK ) ( u_core.u_clk_rst.g_group\[1\].u_group_gate.u_cell CLK ) ( u_core.u_clk_rst.g_group\[2\].u_group_gate.u_cell CLK ) ( u_core.u_clk_rst.g_group\[3\].u_group_gate.u_cell CLK ) + USE SIGNAL ;
    - clk_group0 ( u_core.u_clk_rst.g_group\[0\].u_group_gate.u_cell GCLK ) ( u_core.u_unit0.chain0_0 CLK ) ( u_core.u_unit0.chain0_1 CLK ) ( u_core.u_unit0.chain1_0 CLK ) ( u_core.u_unit0.chain1_1 CLK ) ( u_core.u_unit0.chain2_0 CLK ) ( u_core.u_unit0.chain2_1 CLK ) ( u_core.u_unit0.chain3_0 CLK ) ( u_core.u_unit0.chain3_1 CLK ) ( u_core.u_unit0.loose CLK ) ( u_core.u_clk_rst.phase CLK ) + USE SIGNAL ;
    - clk_group1 ( u_core.u_clk_rst.g_group\[1\].u_group_gate.u_cell GCLK ) ( u_core.u_unit1.chain4_0 CLK ) ( u_core.u_unit1.chain4_1 CLK ) ( u_core.u_unit1.chain5_0 CLK ) ( u_core.u_unit1.chain5_1 CLK ) ( u_core.u_unit1.chain6_0 CLK ) ( u_core.u_unit1.chain6_1 CLK ) ( u_core.u_unit1.chain7_0 CLK ) ( u_core.u_unit1.chain7_1 CLK ) + USE SIGNAL ;
    - clk_group2 ( u_core.u_clk_rst.g_group\[2\].u_group_gate.u_cell GCLK ) ( u_core.u_unit2.chain8_0 CLK ) ( u_core.u_unit2.chain8_1 CLK ) ( u_core.u_unit2.chain9_0 CLK ) ( u_core.u_unit2.chain9_1 CLK ) ( u_core.u_unit2.chain10_0 CLK ) ( u_core.u_unit2.chain10_1 CLK ) ( u_core.u_unit2.chain11_0 CLK ) ( u_core.u_unit2.chain11_1 CLK ) + USE SIGNAL ;
    - clk_group3 ( u_core.u_clk_rst.g_group\[3\].u_group_gate.u_cell GCLK ) ( u_core.u_unit3.chain12_0 CLK ) ( u_core.u_unit3.chain12_1 CLK ) ( u_core.u_unit3.chain13_0 CLK ) ( u_core.u_unit3.chain13_1 CLK ) ( u_core.u_unit3.chain14_0 CLK ) ( u_core.u_unit3.chain14_1 CLK ) ( u_core.u_unit3.chain15_0 CLK ) ( u_core.u_unit3.chain15_1 CLK ) + USE SIGNAL ;
    - scan_enable ( u_pad_scan_en.u_cell p2c ) ( u_core.u_unit0.chain0_0 SCE ) ( u_core.u_unit0.chain0_1 SCE ) ( u_core.u_unit0.chain1_0 SCE ) ( u_core.u_unit0.chain1_1 SCE ) ( u_core.u_unit0.chain2_0 SCE ) ( u_core.u_unit0.chain2_1 SCE ) ( u_core.u_unit0.chain3_0 SCE ) ( u_core.u_unit0.chain3_1 SCE ) ( u_core.u_unit1.chain4_0 SCE ) ( u_core.u_unit1.chain4_1 SCE ) ( u_core.u_unit1.chain5_0 SCE ) ( u_core.u_unit1.chain5_1 SCE ) ( u_core.u_unit1.chain6_0 SCE ) ( u_core.u_unit1.chain6_1 SCE ) ( u_core.u_unit1.chain7_0 SCE ) ( u_core.u_unit1.chain7_1 SCE ) ( u_core.u_unit2.chain8_0 SCE ) ( u_core.u_unit2.chain8_1 SCE ) ( u_core.u_unit2.chain9_0 SCE ) ( u_core.u_unit2.chain9_1 SCE ) ( u_core.u_unit2.chain10_0 SCE ) ( u_core.u_unit2.chain10_1 SCE ) ( u_core.u_unit2.chain11_0 SCE ) ( u_core.u_unit2.chain11_1 SCE ) ( u_core.u_unit3.chain12_0 SCE ) ( u_core.u_unit3.chain12_1 SCE ) ( u_core.u_unit3.chain13_0 SCE ) ( u_core.u_unit3.chain13_1 SCE ) ( u_core.u_unit3.chain14_0 SCE ) ( u_core.u_unit3.chain14_1 SCE ) ( u_core.u_unit3.chain15_0 SCE ) ( u_core.u_unit3.chain15_1 SCE ) + USE SIGNAL ;
    - scan_in0 ( u_pad_adc_data0.u_cell p2c ) ( u_core.u_unit0.chain0_0 D ) + USE SIGNAL ;
    - u_core.u_unit0.chain0_0_q ( u_core.u_unit0.chain0_0 Q ) ( u_core.u_unit0.chain0_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit0.chain0_1_q ( u_core.u_unit0.chain0_1 Q ) ( u_core.u_unit0.chain0_1 SCD ) + USE SIGNAL ;
    - scan_in1 ( u_pad_adc_data1.u_cell p2c ) ( u_core.u_unit0.chain1_0 D ) + USE SIGNAL ;
    - u_core.u_unit0.chain1_0_q ( u_core.u_unit0.chain1_0 Q ) ( u_core.u_unit0.chain1_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit0.chain1_1_q ( u_core.u_unit0.chain1_1 Q ) ( u_core.u_unit0.chain1_1 SCD ) + USE SIGNAL ;
    - scan_in2 ( u_pad_adc_data2.u_cell p2c ) ( u_core.u_unit0.chain2_0 D ) + USE SIGNAL ;
    - u_core.u_unit0.chain2_0_q ( u_core.u_unit0.chain2_0 Q ) ( u_core.u_unit0.chain2_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit0.chain2_1_q ( u_core.u_unit0.chain2_1 Q ) ( u_core.u_unit0.chain2_1 SCD ) + USE SIGNAL ;
    - scan_in3 ( u_pad_adc_data3.u_cell p2c ) ( u_core.u_unit0.chain3_0 D ) + USE SIGNAL ;
    - u_core.u_unit0.chain3_0_q ( u_core.u_unit0.chain3_0 Q ) ( u_core.u_unit0.chain3_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit0.chain3_1_q ( u_core.u_unit0.chain3_1 Q ) ( u_core.u_unit0.chain3_1 SCD ) + USE SIGNAL ;
    - scan_in4 ( u_pad_adc_data4.u_cell p2c ) ( u_core.u_unit1.chain4_0 D ) + USE SIGNAL ;
    - u_core.u_unit1.chain4_0_q ( u_core.u_unit1.chain4_0 Q ) ( u_core.u_unit1.chain4_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit1.chain4_1_q ( u_core.u_unit1.chain4_1 Q ) ( u_core.u_unit1.chain4_1 SCD ) + USE SIGNAL ;
    - scan_in5 ( u_pad_adc_data5.u_cell p2c ) ( u_core.u_unit1.chain5_0 D ) + USE SIGNAL ;
    - u_core.u_unit1.chain5_0_q ( u_core.u_unit1.chain5_0 Q ) ( u_core.u_unit1.chain5_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit1.chain5_1_q ( u_core.u_unit1.chain5_1 Q ) ( u_core.u_unit1.chain5_1 SCD ) + USE SIGNAL ;
    - scan_in6 ( u_pad_adc_data6.u_cell p2c ) ( u_core.u_unit1.chain6_0 D ) + USE SIGNAL ;
    - u_core.u_unit1.chain6_0_q ( u_core.u_unit1.chain6_0 Q ) ( u_core.u_unit1.chain6_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit1.chain6_1_q ( u_core.u_unit1.chain6_1 Q ) ( u_core.u_unit1.chain6_1 SCD ) + USE SIGNAL ;
    - scan_in7 ( u_pad_adc_data7.u_cell p2c ) ( u_core.u_unit1.chain7_0 D ) + USE SIGNAL ;
    - u_core.u_unit1.chain7_0_q ( u_core.u_unit1.chain7_0 Q ) ( u_core.u_unit1.chain7_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit1.chain7_1_q ( u_core.u_unit1.chain7_1 Q ) ( u_core.u_unit1.chain7_1 SCD ) + USE SIGNAL ;
    - scan_in8 ( u_pad_adc_data8.u_cell p2c ) ( u_core.u_unit2.chain8_0 D ) + USE SIGNAL ;
    - u_core.u_unit2.chain8_0_q ( u_core.u_unit2.chain8_0 Q ) ( u_core.u_unit2.chain8_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit2.chain8_1_q ( u_core.u_unit2.chain8_1 Q ) ( u_core.u_unit2.chain8_1 SCD ) + USE SIGNAL ;
    - scan_in9 ( u_pad_adc_data9.u_cell p2c ) ( u_core.u_unit2.chain9_0 D ) + USE SIGNAL ;
    - u_core.u_unit2.chain9_0_q ( u_core.u_unit2.chain9_0 Q ) ( u_core.u_unit2.chain9_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit2.chain9_1_q ( u_core.u_unit2.chain9_1 Q ) ( u_core.u_unit2.chain9_1 SCD ) + USE SIGNAL ;
    - scan_in10 ( u_pad_adc_data10.u_cell p2c ) ( u_core.u_unit2.chain10_0 D ) + USE SIGNAL ;
    - u_core.u_unit2.chain10_0_q ( u_core.u_unit2.chain10_0 Q ) ( u_core.u_unit2.chain10_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit2.chain10_1_q ( u_core.u_unit2.chain10_1 Q ) ( u_core.u_unit2.chain10_1 SCD ) + USE SIGNAL ;
    - scan_in11 ( u_pad_adc_data11.u_cell p2c ) ( u_core.u_unit2.chain11_0 D ) + USE SIGNAL ;
    - u_core.u_unit2.chain11_0_q ( u_core.u_unit2.chain11_0 Q ) ( u_core.u_unit2.chain11_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit2.chain11_1_q ( u_core.u_unit2.chain11_1 Q ) ( u_core.u_unit2.chain11_1 SCD ) + USE SIGNAL ;
    - scan_in12 ( u_pad_adc_data12.u_cell p2c ) ( u_core.u_unit3.chain12_0 D ) + USE SIGNAL ;
    - u_core.u_unit3.chain12_0_q ( u_core.u_unit3.chain12_0 Q ) ( u_core.u_unit3.chain12_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit3.chain12_1_q ( u_core.u_unit3.chain12_1 Q ) ( u_core.u_unit3.chain12_1 SCD ) + USE SIGNAL ;
    - scan_in13 ( u_pad_adc_data13.u_cell p2c ) ( u_core.u_unit3.chain13_0 D ) + USE SIGNAL ;
    - u_core.u_unit3.chain13_0_q ( u_core.u_unit3.chain13_0 Q ) ( u_core.u_unit3.chain13_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit3.chain13_1_q ( u_core.u_unit3.chain13_1 Q ) ( u_core.u_unit3.chain13_1 SCD ) + USE SIGNAL ;
    - scan_in14 ( u_pad_adc_data14.u_cell p2c ) ( u_core.u_unit3.chain14_0 D ) + USE SIGNAL ;
    - u_core.u_unit3.chain14_0_q ( u_core.u_unit3.chain14_0 Q ) ( u_core.u_unit3.chain14_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit3.chain14_1_q ( u_core.u_unit3.chain14_1 Q ) ( u_core.u_unit3.chain14_1 SCD ) + USE SIGNAL ;
    - scan_in15 ( u_pad_adc_data15.u_cell p2c ) ( u_core.u_unit3.chain15_0 D ) + USE SIGNAL ;
    - u_core.u_unit3.chain15_0_q ( u_core.u_unit3.chain15_0 Q ) ( u_core.u_unit3.chain15_0 SCD ) + USE SIGNAL ;
    - u_core.u_unit3.chain15_1_q ( u_core.u_unit3.chain15_1 Q ) ( u_core.u_unit3.chain15_1 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
