// Pins of ptx_top as the testbench drives and samples them
`timescale 1ns / 1ps

interface ptx_pins;

    logic        clk_core = 1'b0;
    logic        clk_cnv = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        rst_n = 1'b1;
    logic        trigger = 1'b0;
    logic        fault = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] adc_data = 16'h0000;
    logic        adc_frame = 1'b0;
    logic [15:0] dac_data;
    logic        dac_frame;
    logic        blank;
    logic        spi_miso;
    logic        pulse_active;
    logic        irq;
    bit          cnv_run = 1'b1;
    bit          core_run = 1'b1;

endinterface
