// Bad input for the reset rules: +fault=sclk releases rst_n in func 30 ns after an SPI clock edge,
// +fault=core moves rst_n in test mode 3 ns after a pad clock edge
`timescale 1ns / 1ps

module reset_rules_bad_tb;

    logic  rst_n = 1'b1;
    logic  clk_core = 1'b0;
    logic  spi_sclk = 1'b0;
    logic  test_mode = 1'b0;
    string fault = "sclk";

    ptx_reset_rules rules (.rst_n(rst_n), .clk_core(clk_core), .spi_sclk(spi_sclk), .test_mode(test_mode));

    initial begin
        void'($value$plusargs("fault=%s", fault));
        #100 rst_n = 1'b0;
        if (fault == "core") begin
            test_mode = 1'b1;
            #100 clk_core = 1'b1;
            #3 rst_n = 1'b1;
        end else begin
            #200 spi_sclk = 1'b1;
            #30 rst_n = 1'b1;
        end
        #500 $finish;
    end

endmodule
