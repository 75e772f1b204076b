// Chip top: pad ring, scan-out multiplexers and the core
module ptx_top #(
    parameter LANES = 1
) (
    output wire [15:0] dac_data,
    output wire        dac_frame,
    output wire        blank,
    input  wire [15:0] adc_data,
    input  wire        adc_frame,
    input  wire        fault,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        trigger,
    output wire        pulse_active,
    output wire        irq,
    input  wire        clk_core,
    input  wire        clk_cnv,
    input  wire        test_mode,
    input  wire        scan_en
);

    // core side of the pads
    wire [15:0] adc_data_p2c;
    wire        adc_frame_p2c;
    wire        fault_p2c;
    wire        spi_sclk_p2c;
    wire        spi_cs_n_p2c;
    wire        spi_mosi_p2c;
    wire        rst_n_p2c;
    wire        trigger_p2c;
    wire        clk_core_p2c;
    wire        clk_cnv_p2c;
    wire        test_mode_p2c;
    wire        scan_en_p2c;
    wire [15:0] dac_data_c2p;
    wire        dac_frame_c2p;
    wire        blank_c2p;
    wire        spi_miso_c2p;
    wire        pulse_active_c2p;
    wire        irq_c2p;
    wire [15:0] dac_data_mux;

    // east: DAC bus
    pad_out_dac u_pad_dac_data0 (.core(dac_data_mux[0]), .pad(dac_data[0]));
    pad_out_dac u_pad_dac_data1 (.core(dac_data_mux[1]), .pad(dac_data[1]));
    pad_out_dac u_pad_dac_data2 (.core(dac_data_mux[2]), .pad(dac_data[2]));
    pad_out_dac u_pad_dac_data3 (.core(dac_data_mux[3]), .pad(dac_data[3]));
    pad_out_dac u_pad_dac_data4 (.core(dac_data_mux[4]), .pad(dac_data[4]));
    pad_out_dac u_pad_dac_data5 (.core(dac_data_mux[5]), .pad(dac_data[5]));
    pad_out_dac u_pad_dac_data6 (.core(dac_data_mux[6]), .pad(dac_data[6]));
    pad_out_dac u_pad_dac_data7 (.core(dac_data_mux[7]), .pad(dac_data[7]));
    pad_out_dac u_pad_dac_data8 (.core(dac_data_mux[8]), .pad(dac_data[8]));
    pad_out_dac u_pad_dac_data9 (.core(dac_data_mux[9]), .pad(dac_data[9]));
    pad_out_dac u_pad_dac_data10 (.core(dac_data_mux[10]), .pad(dac_data[10]));
    pad_out_dac u_pad_dac_data11 (.core(dac_data_mux[11]), .pad(dac_data[11]));
    pad_out_dac u_pad_dac_data12 (.core(dac_data_mux[12]), .pad(dac_data[12]));
    pad_out_dac u_pad_dac_data13 (.core(dac_data_mux[13]), .pad(dac_data[13]));
    pad_out_dac u_pad_dac_data14 (.core(dac_data_mux[14]), .pad(dac_data[14]));
    pad_out_dac u_pad_dac_data15 (.core(dac_data_mux[15]), .pad(dac_data[15]));
    pad_out_dac u_pad_dac_frame (.core(dac_frame_c2p), .pad(dac_frame));
    pad_out u_pad_blank (.core(blank_c2p), .pad(blank));

    // west: ADC bus and fault
    pad_in u_pad_adc_data0 (.pad(adc_data[0]), .core(adc_data_p2c[0]));
    pad_in u_pad_adc_data1 (.pad(adc_data[1]), .core(adc_data_p2c[1]));
    pad_in u_pad_adc_data2 (.pad(adc_data[2]), .core(adc_data_p2c[2]));
    pad_in u_pad_adc_data3 (.pad(adc_data[3]), .core(adc_data_p2c[3]));
    pad_in u_pad_adc_data4 (.pad(adc_data[4]), .core(adc_data_p2c[4]));
    pad_in u_pad_adc_data5 (.pad(adc_data[5]), .core(adc_data_p2c[5]));
    pad_in u_pad_adc_data6 (.pad(adc_data[6]), .core(adc_data_p2c[6]));
    pad_in u_pad_adc_data7 (.pad(adc_data[7]), .core(adc_data_p2c[7]));
    pad_in u_pad_adc_data8 (.pad(adc_data[8]), .core(adc_data_p2c[8]));
    pad_in u_pad_adc_data9 (.pad(adc_data[9]), .core(adc_data_p2c[9]));
    pad_in u_pad_adc_data10 (.pad(adc_data[10]), .core(adc_data_p2c[10]));
    pad_in u_pad_adc_data11 (.pad(adc_data[11]), .core(adc_data_p2c[11]));
    pad_in u_pad_adc_data12 (.pad(adc_data[12]), .core(adc_data_p2c[12]));
    pad_in u_pad_adc_data13 (.pad(adc_data[13]), .core(adc_data_p2c[13]));
    pad_in u_pad_adc_data14 (.pad(adc_data[14]), .core(adc_data_p2c[14]));
    pad_in u_pad_adc_data15 (.pad(adc_data[15]), .core(adc_data_p2c[15]));
    pad_in u_pad_adc_frame (.pad(adc_frame), .core(adc_frame_p2c));
    pad_in u_pad_fault (.pad(fault), .core(fault_p2c));

    // north: host port, reset, trigger, status
    pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_p2c));
    pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_p2c));
    pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_p2c));
    pad_out u_pad_spi_miso (.core(spi_miso_c2p), .pad(spi_miso));
    pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_p2c));
    pad_in u_pad_trigger (.pad(trigger), .core(trigger_p2c));
    pad_out u_pad_pulse_active (.core(pulse_active_c2p), .pad(pulse_active));
    pad_out u_pad_irq (.core(irq_c2p), .pad(irq));

    // south: clocks and test control
    pad_in u_pad_clk_core (.pad(clk_core), .core(clk_core_p2c));
    pad_in u_pad_clk_cnv (.pad(clk_cnv), .core(clk_cnv_p2c));
    pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_p2c));
    pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_p2c));

    // core supply, north and south
    (* keep *) pad_vdd u_pad_vdd_n0 ();
    (* keep *) pad_vss u_pad_vss_n0 ();
    (* keep *) pad_vdd u_pad_vdd_n1 ();
    (* keep *) pad_vss u_pad_vss_n1 ();
    (* keep *) pad_vdd u_pad_vdd_n2 ();
    (* keep *) pad_vss u_pad_vss_n2 ();
    (* keep *) pad_vdd u_pad_vdd_s0 ();
    (* keep *) pad_vss u_pad_vss_s0 ();
    (* keep *) pad_vdd u_pad_vdd_s1 ();
    (* keep *) pad_vss u_pad_vss_s1 ();
    (* keep *) pad_vdd u_pad_vdd_s2 ();
    (* keep *) pad_vss u_pad_vss_s2 ();

    // I/O supply
    (* keep *) pad_iovdd u_pad_iovdd_e0 ();
    (* keep *) pad_iovss u_pad_iovss_e0 ();
    (* keep *) pad_iovdd u_pad_iovdd_e1 ();
    (* keep *) pad_iovss u_pad_iovss_e1 ();
    (* keep *) pad_iovdd u_pad_iovdd_e2 ();
    (* keep *) pad_iovss u_pad_iovss_e2 ();
    (* keep *) pad_iovdd u_pad_iovdd_e3 ();
    (* keep *) pad_iovss u_pad_iovss_e3 ();
    (* keep *) pad_iovdd u_pad_iovdd_w0 ();
    (* keep *) pad_iovss u_pad_iovss_w0 ();
    (* keep *) pad_iovdd u_pad_iovdd_w1 ();
    (* keep *) pad_iovss u_pad_iovss_w1 ();
    (* keep *) pad_iovdd u_pad_iovdd_n0 ();
    (* keep *) pad_iovss u_pad_iovss_n0 ();
    (* keep *) pad_iovdd u_pad_iovdd_n1 ();
    (* keep *) pad_iovss u_pad_iovss_n1 ();
    (* keep *) pad_iovdd u_pad_iovdd_s0 ();
    (* keep *) pad_iovss u_pad_iovss_s0 ();
    (* keep *) pad_iovdd u_pad_iovdd_s1 ();
    (* keep *) pad_iovss u_pad_iovss_s1 ();

    // Scan chain i leaves through dac_data[i]. The stitcher moves each mux's scan input off its tie cell.
    scan_out_mux u_scan_out_mux0 (.data(dac_data_c2p[0]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[0]));
    scan_out_mux u_scan_out_mux1 (.data(dac_data_c2p[1]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[1]));
    scan_out_mux u_scan_out_mux2 (.data(dac_data_c2p[2]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[2]));
    scan_out_mux u_scan_out_mux3 (.data(dac_data_c2p[3]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[3]));
    scan_out_mux u_scan_out_mux4 (.data(dac_data_c2p[4]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[4]));
    scan_out_mux u_scan_out_mux5 (.data(dac_data_c2p[5]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[5]));
    scan_out_mux u_scan_out_mux6 (.data(dac_data_c2p[6]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[6]));
    scan_out_mux u_scan_out_mux7 (.data(dac_data_c2p[7]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[7]));
    scan_out_mux u_scan_out_mux8 (.data(dac_data_c2p[8]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[8]));
    scan_out_mux u_scan_out_mux9 (.data(dac_data_c2p[9]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[9]));
    scan_out_mux u_scan_out_mux10 (.data(dac_data_c2p[10]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[10]));
    scan_out_mux u_scan_out_mux11 (.data(dac_data_c2p[11]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[11]));
    scan_out_mux u_scan_out_mux12 (.data(dac_data_c2p[12]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[12]));
    scan_out_mux u_scan_out_mux13 (.data(dac_data_c2p[13]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[13]));
    scan_out_mux u_scan_out_mux14 (.data(dac_data_c2p[14]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[14]));
    scan_out_mux u_scan_out_mux15 (.data(dac_data_c2p[15]), .test_mode(test_mode_p2c), .pad_data(dac_data_mux[15]));

    ptx_core #(
        .LANES(LANES)
    ) u_core (
        .dac_data     (dac_data_c2p),
        .dac_frame    (dac_frame_c2p),
        .blank        (blank_c2p),
        .adc_data     (adc_data_p2c),
        .adc_frame    (adc_frame_p2c),
        .fault        (fault_p2c),
        .spi_sclk     (spi_sclk_p2c),
        .spi_cs_n     (spi_cs_n_p2c),
        .spi_mosi     (spi_mosi_p2c),
        .spi_miso     (spi_miso_c2p),
        .rst_n        (rst_n_p2c),
        .trigger      (trigger_p2c),
        .pulse_active (pulse_active_c2p),
        .irq          (irq_c2p),
        .clk_core     (clk_core_p2c),
        .clk_cnv      (clk_cnv_p2c),
        .test_mode    (test_mode_p2c),
        .scan_en      (scan_en_p2c)
    );

endmodule
