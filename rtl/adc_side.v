// ADC pin registers, fault register and whole-frame capture writes
// Capture starts at the first ADC frame after the DAC side starts a pulse while capture_arm is set, and
// those 16 words carry pulse_first. Frames are written whole or not at all. The rising edge of
// dac_running restarts the capture, so a capture left armed from the previous pulse cannot hide frame 0.
module adc_side (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] adc_data,
    input  wire        adc_frame,
    input  wire        fault,
    input  wire        capture_arm,
    input  wire        dac_running,
    input  wire [5:0]  fifo_free,
    output wire        fifo_wr_en,
    output wire [18:0] fifo_word,
    output wire        fault_q
);

    reg  [15:0] adc_data_q;
    reg         adc_frame_q;
    reg         fault_pin_q;
    wire        arm_sync;
    reg         running_seen;
    reg         pending;
    reg         capturing;
    reg         parity;
    reg         frame_on;
    reg         frame_first;
    reg         frame_parity;
    reg  [3:0]  word_index;
    wire        start_seen;
    wire        take;

    // pin registers
    always @(posedge clk) begin
        adc_data_q <= adc_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_frame_q <= 1'b0;
            fault_pin_q <= 1'b0;
        end else begin
            adc_frame_q <= adc_frame;
            fault_pin_q <= fault;
        end
    end

    sync_cell u_arm_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (capture_arm),
        .q    (arm_sync)
    );

    // capture arming
    assign start_seen = dac_running & !running_seen;
    assign take = (pending | capturing) & arm_sync & (fifo_free >= 6'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_seen <= 1'b0;
            pending <= 1'b0;
            capturing <= 1'b0;
        end else begin
            running_seen <= dac_running;
            if (!arm_sync) begin
                pending <= 1'b0;
                capturing <= 1'b0;
            end else if (start_seen) begin
                pending <= 1'b1;
                capturing <= 1'b0;
            end else if (adc_frame_q && take) begin
                pending <= 1'b0;
                capturing <= 1'b1;
            end
        end
    end

    // frame words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            frame_on <= 1'b0;
            frame_first <= 1'b0;
            frame_parity <= 1'b0;
            word_index <= 4'd0;
        end else if (adc_frame_q) begin
            parity <= !parity;
            frame_on <= take;
            frame_first <= pending;
            frame_parity <= parity;
            word_index <= 4'd1;
        end else if (frame_on) begin
            word_index <= word_index + 4'd1;
            if (word_index == 4'd15) begin
                frame_on <= 1'b0;
            end
        end
    end

    assign fifo_wr_en = adc_frame_q ? take : frame_on;
    assign fifo_word = adc_frame_q ? {pending, 1'b1, parity, adc_data_q} : {frame_first, 1'b0, frame_parity, adc_data_q};
    assign fault_q = fault_pin_q;

endmodule
