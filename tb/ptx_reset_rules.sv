// rst_n against the clocks it is released into, watched at the pins of ptx_top
`timescale 1ns / 1ps

module ptx_reset_rules #(
    parameter realtime PAD_PERIOD = 10.0,
    parameter realtime SPI_PERIOD = 100.0
) (
    input logic rst_n,
    input logic clk_core,
    input logic spi_sclk,
    input logic test_mode
);

    // The hold checks from rst_n are waived where no synchronizer stands in its way. In func these
    // are the SPI registers, which must leave reset while spi_sclk is stopped, and in test mode
    // every register, so there rst_n may move only while clk_core is stopped. A clock is stopped
    // when none of its edges lies less than one period of it before or after the rst_n edge.
    realtime last_core_edge = -1.0;
    realtime last_sclk_edge = -1.0;
    realtime last_test_edge = -1.0;
    realtime last_release = -1.0;
    int      releases = 0;
    int      test_edges = 0;
    int      errors = 0;

    // Random initial values settle into the bench's own at time 0, which shows as edges there.
    function automatic bit settled();
        return $realtime > 0.0;
    endfunction

    function automatic void report(string problem);
        errors++;
        $error("reset rules: %s", problem);
    endfunction

    always @(posedge clk_core or negedge clk_core) begin
        if (settled()) begin
            if (last_test_edge >= 0.0 && $realtime - last_test_edge < PAD_PERIOD) begin
                report($sformatf("clk_core edge at %0.1f ns, %0.1f ns after rst_n moved in test mode", $realtime,
                    $realtime - last_test_edge));
            end
            last_core_edge = $realtime;
        end
    end

    always @(posedge spi_sclk or negedge spi_sclk) begin
        if (settled()) begin
            if (last_release >= 0.0 && $realtime - last_release < SPI_PERIOD) begin
                report($sformatf("spi_sclk edge at %0.1f ns, %0.1f ns after rst_n rose", $realtime,
                    $realtime - last_release));
            end
            last_sclk_edge = $realtime;
        end
    end

    // Release in func
    always @(posedge rst_n) begin
        if (settled() && !test_mode) begin
            releases++;
            if (last_sclk_edge >= 0.0 && $realtime - last_sclk_edge < SPI_PERIOD) begin
                report($sformatf("rst_n rose at %0.1f ns, %0.1f ns after a spi_sclk edge", $realtime,
                    $realtime - last_sclk_edge));
            end
            last_release = $realtime;
        end
    end

    // Either edge in test mode
    always @(posedge rst_n or negedge rst_n) begin
        if (settled() && test_mode === 1'b1) begin
            test_edges++;
            if (last_core_edge >= 0.0 && $realtime - last_core_edge < PAD_PERIOD) begin
                report($sformatf("rst_n moved at %0.1f ns in test mode, %0.1f ns after a clk_core edge", $realtime,
                    $realtime - last_core_edge));
            end
            last_test_edge = $realtime;
        end
    end

    final begin
        $display("reset rules: %0d releases in func and %0d rst_n edges in test mode, %0d against a running clock",
            releases, test_edges, errors);
    end

endmodule
