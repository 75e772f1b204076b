// Converter interface
// The DAC FIFO is written from the core and read by dac_side on the DAC clock, and the ADC FIFO the other way.
// The core side of both FIFOs runs on a clock gated by active. The status synchronizers stay on the ungated
// clock because fault_level and cnv_in_reset are needed while the sequencer is idle.
module cnv_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire        dac_wr_en,
    input  wire [17:0] dac_wr_word,
    output wire [6:0]  dac_free,
    input  wire        adc_rd_en,
    output wire [18:0] adc_rd_word,
    output wire        adc_empty,
    input  wire        capture_arm,
    output wire        frame_tick,
    output wire        dac_last_done,
    output wire        fault_event,
    output wire        fault_level,
    output wire        cnv_in_reset,
    input  wire        clk_cnv_adc,
    input  wire        clk_cnv_dac,
    input  wire        rst_cnv_n,
    input  wire        rst_cnv_adc_n,
    input  wire [15:0] adc_data,
    input  wire        adc_frame,
    input  wire        fault,
    output wire [15:0] dac_data,
    output wire        dac_frame,
    output wire        blank
);

    wire        clk_fifo;
    wire [17:0] dac_fifo_word;
    wire [6:0]  dac_fifo_count;
    wire        dac_fifo_rd_en;
    wire        dac_fifo_empty;
    wire [5:0]  adc_fifo_free;
    wire        adc_fifo_wr_en;
    wire [18:0] adc_fifo_word;
    // verilator lint_off UNUSEDSIGNAL
    wire [5:0]  adc_fifo_count;
    // verilator lint_on UNUSEDSIGNAL
    wire        fault_q;
    wire        dac_running;
    wire        stop_flag;
    wire        tick_toggle;
    wire        last_toggle;
    wire [3:0]  status_sync;
    reg         stop_prev;
    reg         tick_prev;
    reg         last_prev;
    reg  [3:0]  release_count;
    reg         in_reset_q;

    // core-side clock gate
    clock_gate u_core_gate (
        .clk        (clk),
        .enable     (active),
        .test_enable(scan_en),
        .gclk       (clk_fifo)
    );

    // DAC path
    async_fifo #(
        .WIDTH     (18),
        .DEPTH_LOG2(6)
    ) u_dac_fifo (
        .wr_clk  (clk_fifo),
        .wr_rst_n(rst_n),
        .wr_en   (dac_wr_en),
        .wr_data (dac_wr_word),
        .free    (dac_free),
        .rd_clk  (clk_cnv_dac),
        .rd_rst_n(rst_cnv_n),
        .rd_en   (dac_fifo_rd_en),
        .rd_data (dac_fifo_word),
        .empty   (dac_fifo_empty),
        .count   (dac_fifo_count)
    );

    dac_side u_dac_side (
        .clk        (clk_cnv_dac),
        .rst_n      (rst_cnv_n),
        .fault_q    (fault_q),
        .fifo_word  (dac_fifo_word),
        .fifo_count (dac_fifo_count),
        .fifo_empty (dac_fifo_empty),
        .fifo_rd_en (dac_fifo_rd_en),
        .dac_data   (dac_data),
        .dac_frame  (dac_frame),
        .blank      (blank),
        .running    (dac_running),
        .stop_flag  (stop_flag),
        .tick_toggle(tick_toggle),
        .last_toggle(last_toggle)
    );

    // ADC path
    adc_side u_adc_side (
        .clk        (clk_cnv_adc),
        .rst_n      (rst_cnv_adc_n),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .fault      (fault),
        .capture_arm(capture_arm),
        .dac_running(dac_running),
        .fifo_free  (adc_fifo_free),
        .fifo_wr_en (adc_fifo_wr_en),
        .fifo_word  (adc_fifo_word),
        .fault_q    (fault_q)
    );

    async_fifo #(
        .WIDTH     (19),
        .DEPTH_LOG2(5)
    ) u_adc_fifo (
        .wr_clk  (clk_cnv_adc),
        .wr_rst_n(rst_cnv_adc_n),
        .wr_en   (adc_fifo_wr_en),
        .wr_data (adc_fifo_word),
        .free    (adc_fifo_free),
        .rd_clk  (clk_fifo),
        .rd_rst_n(rst_n),
        .rd_en   (adc_rd_en),
        .rd_data (adc_rd_word),
        .empty   (adc_empty),
        .count   (adc_fifo_count)
    );

    // status into the core
    sync_cell #(
        .WIDTH(4)
    ) u_status_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({stop_flag, fault_q, tick_toggle, last_toggle}),
        .q    (status_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_prev <= 1'b0;
            tick_prev <= 1'b0;
            last_prev <= 1'b0;
        end else begin
            stop_prev <= status_sync[3];
            tick_prev <= status_sync[1];
            last_prev <= status_sync[0];
        end
    end

    assign fault_event = status_sync[3] & !stop_prev;
    assign fault_level = status_sync[2];
    assign frame_tick = status_sync[1] ^ tick_prev;
    assign dac_last_done = status_sync[0] ^ last_prev;

    // cnv_in_reset stays high for 16 cycles after release, which covers the slower release of the
    // converter-side resets and the time fault_q needs to reach fault_level again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= 4'd15;
            in_reset_q <= 1'b1;
        end else begin
            if (release_count != 4'd0) begin
                release_count <= release_count - 4'd1;
            end
            in_reset_q <= (release_count != 4'd0);
        end
    end

    assign cnv_in_reset = in_reset_q;

endmodule
