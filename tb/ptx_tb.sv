// Top-level testbench of ptx_top: clocks, the design and the sampling processes of the bench
`timescale 1ns / 1ps

module ptx_tb;

    import ptx_bench_pkg::*;

    ptx_pins  pins();
    ptx_bench bench;
    real      core_period = 7.5;

    logic [15:0] adc_data_in;
    logic        adc_frame_in;
    logic        fault_in;
    logic        spi_sclk_in;
    logic        spi_cs_n_in;
    logic        spi_mosi_in;
    logic        rst_n_in;
    logic        trigger_in;
    logic        test_mode_in;
    logic        scan_en_in;
    wire  [15:0] dac_data;
    wire         dac_frame;
    wire         blank;
    wire         spi_miso;
    wire         pulse_active;
    wire         irq;

    ptx_top dut (
        .dac_data    (dac_data),
        .dac_frame   (dac_frame),
        .blank       (blank),
        .adc_data    (adc_data_in),
        .adc_frame   (adc_frame_in),
        .fault       (fault_in),
        .spi_sclk    (spi_sclk_in),
        .spi_cs_n    (spi_cs_n_in),
        .spi_mosi    (spi_mosi_in),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n_in),
        .trigger     (trigger_in),
        .pulse_active(pulse_active),
        .irq         (irq),
        .clk_core    (pins.clk_core),
        .clk_cnv     (pins.clk_cnv),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in)
    );

    ptx_reset_rules reset_rules (
        .rst_n    (rst_n_in),
        .clk_core (pins.clk_core),
        .spi_sclk (spi_sclk_in),
        .test_mode(test_mode_in)
    );

`ifdef PTX_READ_ANSWER
    // The read answer check needs the register file's own signals. The sign-off bench also runs on flat netlists
    // and may not reach inside the design, so this check is built only with its define (make read-answer).
    ptx_read_answer read_answer (
        .clk_core    (dut.u_core.u_regs.clk),
        .rst_core_n  (dut.u_core.u_regs.rst_n),
        .clk_spi     (dut.u_core.u_spi_slave.clk_spi),
        .req_toggle  (dut.u_core.u_spi_slave.req_toggle),
        .req_write   (dut.u_core.u_spi_slave.req_write),
        .taken_toggle(dut.u_core.u_regs.toggle_seen),
        .busy        (dut.u_core.u_regs.busy),
        .rdata       (dut.u_core.u_regs.rdata),
        .load        (dut.u_core.u_spi_slave.at_dummy_end && dut.u_core.u_spi_slave.cmd_read)
    );
`endif

    // Pins pass between the design and the interface in processes that wake on a change. Verilator does not carry
    // the class's interface writes into port connections, and it re-arms its interface triggers on every write, so
    // a direct output connection that the design rewrites in each pass does not converge.
    initial begin
        forever begin
            adc_data_in = pins.adc_data;
            adc_frame_in = pins.adc_frame;
            fault_in = pins.fault;
            spi_sclk_in = pins.spi_sclk;
            spi_cs_n_in = pins.spi_cs_n;
            spi_mosi_in = pins.spi_mosi;
            rst_n_in = pins.rst_n;
            trigger_in = pins.trigger;
            test_mode_in = pins.test_mode;
            scan_en_in = pins.scan_en;
            @(pins.adc_data or pins.adc_frame or pins.fault or pins.spi_sclk or pins.spi_cs_n or pins.spi_mosi or
              pins.rst_n or pins.trigger or pins.test_mode or pins.scan_en);
        end
    end

    initial begin
        forever begin
            pins.dac_data = dac_data;
            pins.dac_frame = dac_frame;
            pins.blank = blank;
            pins.spi_miso = spi_miso;
            pins.pulse_active = pulse_active;
            pins.irq = irq;
            @(dac_data or dac_frame or blank or spi_miso or pulse_active or irq);
        end
    end

    // converter clock, which a test may stop low
    initial begin
        forever begin
            #10.0;
            if (pins.cnv_run || pins.clk_cnv) pins.clk_cnv = ~pins.clk_cnv;
        end
    end

    // DAC bus sampled in mid-cycle, ADC bus driven 5 ns after the edge
    always @(negedge pins.clk_cnv) begin
        if (bench != null && bench.mon_on) bench.dac_sample();
    end

    always @(posedge pins.clk_cnv) begin
        #5.0;
        if (bench != null) bench.adc_step();
    end

    // edge times at the pins
    always @(posedge dac_frame) if (bench != null) bench.t_df_rise = $realtime;
    always @(posedge blank) if (bench != null) bench.t_blank_rise = $realtime;
    always @(posedge pulse_active) if (bench != null) bench.t_pulse_active_rise = $realtime;
    always @(negedge pulse_active) if (bench != null) bench.t_pulse_active_fall = $realtime;
    always @(posedge irq) if (bench != null) bench.t_irq_rise = $realtime;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        bench = new(pins);
        bench.core_period = core_period;
        // core clock, which a test may stop low and then drive itself
        fork
            forever begin
                #(core_period / 2.0);
                if (pins.core_run) pins.clk_core = ~pins.clk_core;
            end
        join_none
        bench.run();
    end

    // bench watchdog
    initial begin
        #20ms;
        bench.fail("bench watchdog: the run did not finish in 20 ms");
        bench.finish_bench();
    end

endmodule
