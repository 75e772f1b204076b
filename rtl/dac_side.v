// DAC frame timing and output registers
// A slot counter runs 0..24 and marks slot 0 with dac_frame. A pulse starts at slot 0 once the FIFO holds a
// complete first frame, then takes 16 words at every slot 0 until the frame marked last has gone out.
// fault_q blanks the bus at the next edge and halts the side, and a missing frame halts it until reset.
module dac_side (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fault_q,
    input  wire [17:0] fifo_word,
    input  wire [6:0]  fifo_count,
    input  wire        fifo_empty,
    output wire        fifo_rd_en,
    output wire [15:0] dac_data,
    output wire        dac_frame,
    output wire        blank,
    output wire        running,
    output wire        stop_flag,
    output wire        tick_toggle,
    output wire        last_toggle
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] HALT_FAULT = 2'd2;
    localparam [1:0] HALT_UNDERFLOW = 2'd3;

    reg  [4:0]  slot;
    reg  [1:0]  state;
    reg         frame_last;
    reg         running_q;
    reg         stop_q;
    reg         tick_q;
    reg         last_q;
    reg  [15:0] dac_data_q;
    reg         dac_frame_q;
    reg         blank_q;

    reg  [1:0]  state_next;
    reg         pop;
    reg  [15:0] data_next;
    reg         blank_next;
    reg         frame_last_next;
    reg         running_next;
    reg         last_next;

    wire        slot_zero;
    wire        frame_ready;
    wire        word_first;
    wire        word_last;

    assign slot_zero = (slot == 5'd0);
    assign frame_ready = (fifo_count >= 7'd16);
    assign word_first = fifo_word[16];
    assign word_last = fifo_word[17];

    // slot state
    always @(*) begin
        state_next = state;
        pop = 1'b0;
        data_next = 16'd0;
        blank_next = 1'b1;
        frame_last_next = frame_last;
        running_next = running_q;
        last_next = last_q;

        case (state)
            IDLE: begin
                if (slot_zero && frame_ready && word_first) begin
                    state_next = RUN;
                    pop = 1'b1;
                    data_next = fifo_word[15:0];
                    blank_next = 1'b0;
                    frame_last_next = word_last;
                    running_next = 1'b1;
                end
            end

            RUN: begin
                if (slot_zero) begin
                    if (frame_last) begin
                        state_next = IDLE;
                        running_next = 1'b0;
                        last_next = !last_q;
                    end else if (frame_ready) begin
                        pop = 1'b1;
                        data_next = fifo_word[15:0];
                        blank_next = 1'b0;
                        frame_last_next = word_last;
                    end else begin
                        state_next = HALT_UNDERFLOW;
                        running_next = 1'b0;
                    end
                end else begin
                    blank_next = 1'b0;
                    if (slot < 5'd16) begin
                        pop = 1'b1;
                        data_next = fifo_word[15:0];
                        frame_last_next = frame_last | word_last;
                    end
                end
            end

            HALT_FAULT: begin
                if (fifo_empty) begin
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = HALT_UNDERFLOW;
            end
        endcase

        // fault overrides the slot state at the next edge
        if (fault_q) begin
            pop = 1'b0;
            data_next = 16'd0;
            blank_next = 1'b1;
            running_next = 1'b0;
            last_next = last_q;
            if (state != HALT_UNDERFLOW) begin
                state_next = HALT_FAULT;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
            state <= IDLE;
            frame_last <= 1'b0;
            running_q <= 1'b0;
            stop_q <= 1'b0;
            tick_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            if (slot == 5'd24) begin
                slot <= 5'd0;
            end else begin
                slot <= slot + 5'd1;
            end
            state <= state_next;
            frame_last <= frame_last_next;
            running_q <= running_next;
            stop_q <= fault_q | (state_next == HALT_UNDERFLOW);
            if (slot_zero) begin
                tick_q <= !tick_q;
            end
            last_q <= last_next;
        end
    end

    // output registers, nothing after them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_data_q <= 16'd0;
            dac_frame_q <= 1'b0;
            blank_q <= 1'b1;
        end else begin
            dac_data_q <= data_next;
            dac_frame_q <= slot_zero;
            blank_q <= blank_next;
        end
    end

    assign fifo_rd_en = pop;
    assign dac_data = dac_data_q;
    assign dac_frame = dac_frame_q;
    assign blank = blank_q;
    assign running = running_q;
    assign stop_flag = stop_q;
    assign tick_toggle = tick_q;
    assign last_toggle = last_q;

endmodule
