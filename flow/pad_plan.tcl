# Pad order on each edge, from the south-west end of the edge to the north-east end
#
# A port name stands for its signal pad, any other name for a supply pad instance. The word
# keepout marks where the span of the south-west keep-out ends: pads before it lie alongside the
# keep-out and must be supply pads.

set pad_plan(east) {
    u_pad_iovss_e0 u_pad_iovdd_e0
    dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4]
    u_pad_iovss_e1 u_pad_iovdd_e1
    dac_data[5] dac_data[6] dac_data[7] dac_data[8] dac_data[9]
    u_pad_iovss_e2 u_pad_iovdd_e2
    dac_data[10] dac_data[11] dac_data[12] dac_data[13] dac_data[14]
    u_pad_iovss_e3 u_pad_iovdd_e3
    dac_data[15] dac_frame blank
}

set pad_plan(west) {
    u_pad_iovss_w0 u_pad_iovdd_w0
    keepout
    adc_data[0] adc_data[1] adc_data[2] adc_data[3]
    adc_data[4] adc_data[5] adc_data[6] adc_data[7]
    u_pad_iovss_w1 u_pad_iovdd_w1
    adc_data[8] adc_data[9] adc_data[10] adc_data[11]
    adc_data[12] adc_data[13] adc_data[14] adc_data[15]
    adc_frame fault
}

set pad_plan(north) {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_iovss_n0
    spi_sclk spi_cs_n spi_mosi spi_miso
    u_pad_vdd_n1 u_pad_vss_n1
    rst_n trigger pulse_active irq
    u_pad_iovdd_n1 u_pad_iovss_n1 u_pad_vdd_n2 u_pad_vss_n2
}

set pad_plan(south) {
    u_pad_vdd_s0 u_pad_vss_s0 u_pad_iovdd_s0 u_pad_iovss_s0
    keepout
    u_pad_vdd_s1 u_pad_vss_s1
    clk_core clk_cnv test_mode scan_en
    u_pad_iovdd_s1 u_pad_iovss_s1 u_pad_vdd_s2 u_pad_vss_s2
}

# Pad ring dimensions in um
set pad_width 80.0
set pad_depth 180.0
set edge_spacing 140.0
