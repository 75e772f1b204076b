// Clock gates, test clock muxes and reset synchronizers
// In shift the phase counter opens one group gate per pad edge, so group k gets pad edges 4m+k.
// In capture and in func every gate is open. The phase counter and the reset synchronizers stay off the scan chains.
module clk_rst #(
    parameter ADC_GROUP = 0,
    parameter DAC_GROUP = 2,
    parameter SPI_GROUP = 3
) (
    input  wire       clk_core,
    input  wire       clk_cnv,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       cnv_rst_req,
    output wire [3:0] clk_group,
    output wire       clk_cnv_adc,
    output wire       clk_cnv_dac,
    output wire       clk_spi,
    output wire       rst_core_n,
    output wire       rst_cnv_n,
    output wire       rst_cnv_adc_n,
    output wire       rst_cnv_core_n,
    output wire       rst_spi_n,
    output wire       rst_spi_hold_n
);

    wire       clk_core_root;
    reg  [1:0] phase;
    wire [3:0] group_en;
    wire       cnv_release_n;
    wire       spi_release_n;

    assign clk_core_root = clk_core;

    // shift phase counter
    always @(posedge clk_core_root or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (!scan_en) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // group clock gates
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_group
            localparam [1:0] GROUP_PHASE = k;

            assign group_en[k] = !test_mode | !scan_en | (phase == GROUP_PHASE);

            clock_gate u_group_gate (
                .clk        (clk_core_root),
                .enable     (group_en[k]),
                .test_enable(1'b0),
                .gclk       (clk_group[k])
            );
        end
    endgenerate

    // test clock muxes
    clock_mux u_cnv_adc_mux (
        .clk0   (clk_cnv),
        .clk1   (clk_group[ADC_GROUP]),
        .select (test_mode),
        .clk_out(clk_cnv_adc)
    );

    clock_mux u_cnv_dac_mux (
        .clk0   (clk_cnv),
        .clk1   (clk_group[DAC_GROUP]),
        .select (test_mode),
        .clk_out(clk_cnv_dac)
    );

    clock_mux u_spi_mux (
        .clk0   (spi_sclk),
        .clk1   (clk_group[SPI_GROUP]),
        .select (test_mode),
        .clk_out(clk_spi)
    );

    // core reset
    reset_sync u_rst_core (
        .clk       (clk_core_root),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_out_n (rst_core_n)
    );

    // converter resets, held by rst_n or the sequencer's request
    assign cnv_release_n = rst_n & !cnv_rst_req;

    reset_sync u_rst_cnv_dac (
        .clk       (clk_cnv_dac),
        .rst_in_n  (cnv_release_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_out_n (rst_cnv_n)
    );

    reset_sync u_rst_cnv_adc (
        .clk       (clk_cnv_adc),
        .rst_in_n  (cnv_release_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_out_n (rst_cnv_adc_n)
    );

    reset_sync u_rst_cnv_core (
        .clk       (clk_core_root),
        .rst_in_n  (cnv_release_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_out_n (rst_cnv_core_n)
    );

    // SPI resets
    // The shift logic leaves reset at the falling edge of spi_cs_n, without a synchronizer, because
    // spi_sclk runs only inside a frame and its first rising edge comes after that falling edge.
    assign spi_release_n = rst_n & !spi_cs_n;

    test_mux u_rst_spi_mux (
        .in0   (spi_release_n),
        .in1   (rst_n),
        .select(test_mode),
        .out   (rst_spi_n)
    );

    assign rst_spi_hold_n = rst_n;

endmodule
