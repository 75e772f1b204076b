// Four-state check: no control output of ptx_top is unknown once rst_n has acted
`timescale 1ns/1ps
module ptx_reset_x_tb;

    logic        clk_core = 1'b0;
    logic        clk_cnv = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        rst_n = 1'b1;
    logic        trigger = 1'b0;
    logic        fault = 1'b0;
    logic [15:0] adc_data = 16'd0;
    logic        adc_frame = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire  [15:0] dac_data;
    wire         dac_frame;
    wire         blank;
    wire         spi_miso;
    wire         pulse_active;
    wire         irq;
    int          failures = 0;

    ptx_top dut (
        .dac_data    (dac_data),
        .dac_frame   (dac_frame),
        .blank       (blank),
        .adc_data    (adc_data),
        .adc_frame   (adc_frame),
        .fault       (fault),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .trigger     (trigger),
        .pulse_active(pulse_active),
        .irq         (irq),
        .clk_core    (clk_core),
        .clk_cnv     (clk_cnv),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    always #3.75 clk_core = ~clk_core;
    always #10 clk_cnv = ~clk_cnv;

    // control outputs
    task automatic check_outputs(input string when);
        if ($isunknown({dac_data, dac_frame, blank, spi_miso, pulse_active, irq})) begin
            $display("unknown output %s: dac_data=%b dac_frame=%b blank=%b spi_miso=%b pulse_active=%b irq=%b",
                     when, dac_data, dac_frame, blank, spi_miso, pulse_active, irq);
            failures++;
        end
    endtask

    initial begin
        #20 rst_n = 1'b0;
        #200;
        check_outputs("during reset");
        rst_n = 1'b1;
        #2000;
        check_outputs("after reset");
        repeat (200) begin
            @(negedge clk_core);
            check_outputs("while idle");
        end
        if (failures == 0) begin
            $display("RESET X CHECK PASS");
        end else begin
            $error("RESET X CHECK FAIL: %0d samples with unknown outputs", failures);
        end
        $finish;
    end

endmodule
