// Feedback path. After pulse_start we drop ADC words up to the first word of feedback frame 0,
// then mix each channel's fs/4 IF to baseband by the frame parity, apply the half-band step and
// NORM, and write frames D to D+C-1 to the feedback half of the capture RAMs. The rotator output
// goes to the drive half. The filter history is an eight-entry shift register, which relies on
// every frame carrying channels 0 to 7 in order.
module feedback (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active,
    input  wire         pulse_start,
    input  wire [18:0]  adc_rd_word,
    input  wire         adc_empty,
    output wire         adc_rd_en,
    input  wire [4:0]   cfg_loop_delay,
    input  wire [8:0]   capture_count,
    input  wire [255:0] norm,

    input  wire         rot_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [13:0]  rot_tag,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [15:0]  rot_i,
    input  wire [15:0]  rot_q,

    output reg          fb_window_done,

    output reg          cap_drv_en,
    output reg  [2:0]   cap_drv_ch,
    output reg  [7:0]   cap_drv_addr,
    output reg  [31:0]  cap_drv_data,
    output reg          cap_fb_en,
    output reg  [2:0]   cap_fb_ch,
    output reg  [7:0]   cap_fb_addr,
    output reg  [31:0]  cap_fb_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_SEEK = 2'd1;
    localparam [1:0] STATE_RUN = 2'd2;

    wire         gclk;
    wire         gate_en;

    reg  [1:0]   state;
    reg  [4:0]   loop_delay;
    reg  [8:0]   window_end;

    reg          word_valid;
    reg  [18:0]  word;
    reg  [3:0]   word_index;
    reg  [8:0]   frame;
    reg  [15:0]  first_data;
    reg          first_parity;

    reg  [543:0] history;
    reg  [7:0]   history_valid;

    reg          mix_valid;
    reg  [16:0]  mix_fi;
    reg  [17:0]  mix_near;
    reg  [17:0]  mix_far;
    reg  [2:0]   mix_ch;
    reg  [7:0]   mix_addr;
    reg          mix_write;
    reg          mix_last;

    reg          filter_valid;
    reg  [16:0]  filter_fi;
    reg  [16:0]  filter_fq;
    reg  [15:0]  norm_i;
    reg  [15:0]  norm_q;
    reg  [2:0]   filter_ch;
    reg  [7:0]   filter_addr;
    reg          filter_write;
    reg          filter_last;

    reg          cross_valid;
    reg  [32:0]  product_a;
    reg  [32:0]  product_b;
    reg  [2:0]   out_ch;
    reg  [7:0]   out_addr;
    reg          out_write;
    reg          out_last;
    reg          out_stage;
    reg  [15:0]  z_i;
    reg  [1:0]   done_delay;

    wire         take_word;
    wire         frame_zero;
    wire [3:0]   index_now;
    wire [8:0]   frame_now;
    wire         pair_done;
    wire [16:0]  raw_i;
    wire [16:0]  raw_q;
    wire [67:0]  history_head;
    wire [16:0]  head_i1;
    wire [16:0]  head_q1;
    wire [16:0]  head_q2;
    wire [16:0]  head_q3;
    wire         in_window;
    wire         window_last;
    wire [21:0]  near_times9;
    // verilator lint_off UNUSEDSIGNAL
    wire [8:0]   window_offset;
    wire [21:0]  filter_sum;
    wire [34:0]  z_i_sum;
    wire [34:0]  z_q_sum;
    wire [31:0]  norm_word;
    reg  [255:0] norm_pulse;
    // verilator lint_on UNUSEDSIGNAL
    wire [16:0]  operand_a;
    wire [16:0]  operand_b;
    wire [32:0]  product_a_next;
    wire [32:0]  product_b_next;

    function [15:0] sat16;
        input [20:0] value;
        begin
            if (value[20:15] == 6'h00 || value[20:15] == 6'h3f) begin
                sat16 = value[15:0];
            end else if (value[20]) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = 16'h7fff;
            end
        end
    endfunction

    // clock gate
    assign gate_en = active | pulse_start | (state != STATE_IDLE) | mix_valid | filter_valid | cross_valid | out_stage | rot_valid | cap_drv_en | cap_fb_en | (|done_delay) | fb_window_done;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_en),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // drive half
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cap_drv_en <= 1'b0;
            cap_drv_ch <= 3'd0;
            cap_drv_addr <= 8'd0;
            cap_drv_data <= 32'd0;
        end else begin
            cap_drv_en <= rot_valid & rot_tag[11];
            if (rot_valid) begin
                cap_drv_ch <= rot_tag[2:0];
                cap_drv_addr <= rot_tag[10:3];
                cap_drv_data <= {rot_q, rot_i};
            end
        end
    end

    // window state
    // D follows its input until feedback frame 0 arrives, and C is read throughout, so a latched
    // copy that settles a few cycles after pulse_start is still taken. The window stays open
    // until its last frame or the next pulse_start, because active may fall before the drain ends.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            loop_delay <= 5'd0;
            window_end <= 9'd0;
        end else begin
            if (state == STATE_SEEK) begin
                loop_delay <= cfg_loop_delay;
            end
            window_end <= {4'd0, loop_delay} + capture_count - 9'd1;
            if (pulse_start) begin
                state <= STATE_SEEK;
            end else if (pair_done & window_last) begin
                state <= STATE_IDLE;
            end else if (take_word & frame_zero) begin
                state <= STATE_RUN;
            end
        end
    end

    // word intake
    // The FIFO is drained at all times, also while this clock is stopped, so no stale frame waits
    // in it for the next pulse. It shows its head word, and a read pops it, so the popped word is
    // registered here.
    assign adc_rd_en = 1'b1;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= 19'd0;
        end else begin
            word_valid <= ~adc_empty;
            if (!adc_empty) begin
                word <= adc_rd_word;
            end
        end
    end

    assign frame_zero = (state == STATE_SEEK) & word[18] & word[17];
    assign take_word = word_valid & ((state == STATE_RUN) | frame_zero);
    assign index_now = word[17] ? 4'd0 : word_index + 4'd1;
    assign frame_now = frame_zero ? 9'd0 : (word[17] ? frame + 9'd1 : frame);
    assign pair_done = take_word & index_now[0];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 4'd0;
            frame <= 9'd0;
            first_data <= 16'd0;
            first_parity <= 1'b0;
        end else if (take_word) begin
            word_index <= index_now;
            frame <= frame_now;
            if (!index_now[0]) begin
                first_data <= word[15:0];
                first_parity <= word[16];
            end
        end
    end

    // mixing and filter history
    // Odd parity frames are negated on I and even ones on Q, which is the fs/4 mix.
    assign raw_i = first_parity ? -{first_data[15], first_data} : {first_data[15], first_data};
    assign raw_q = first_parity ? {word[15], word[15:0]} : -{word[15], word[15:0]};
    assign history_head = history_valid[0] ? history[67:0] : 68'd0;
    assign head_i1 = history_head[16:0];
    assign head_q1 = history_head[33:17];
    assign head_q2 = history_head[50:34];
    assign head_q3 = history_head[67:51];
    assign window_offset = frame_now - {4'd0, loop_delay};
    assign in_window = (frame_now >= {4'd0, loop_delay}) & (frame_now <= window_end);
    assign window_last = (frame_now == window_end) & (index_now[3:1] == 3'd7);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 544'd0;
            history_valid <= 8'd0;
        end else if (pulse_start) begin
            history_valid <= 8'd0;
        end else if (pair_done) begin
            history <= {head_q2, head_q1, raw_q, raw_i, history[543:68]};
            history_valid <= {1'b1, history_valid[7:1]};
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid <= 1'b0;
            mix_fi <= 17'd0;
            mix_near <= 18'd0;
            mix_far <= 18'd0;
            mix_ch <= 3'd0;
            mix_addr <= 8'd0;
            mix_write <= 1'b0;
            mix_last <= 1'b0;
        end else begin
            mix_valid <= pair_done;
            if (pair_done) begin
                mix_fi <= head_i1;
                mix_near <= {head_q2[16], head_q2} + {head_q1[16], head_q1};
                mix_far <= {head_q3[16], head_q3} + {raw_q[16], raw_q};
                mix_ch <= index_now[3:1];
                mix_addr <= window_offset[7:0];
                mix_write <= in_window;
                mix_last <= window_last;
            end
        end
    end

    // half-band step and NORM select
    assign near_times9 = {mix_near[17], mix_near, 3'b000} + {{4{mix_near[17]}}, mix_near};
    assign filter_sum = near_times9 - {{4{mix_far[17]}}, mix_far} + 22'd8;
    assign norm_word = norm_pulse[mix_ch*32 +: 32];

    // NORM as it stood at pulse start, so a host write in mid-pulse waits for the next pulse
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            norm_pulse <= {8{32'h0000_4000}};
        end else if (pulse_start) begin
            norm_pulse <= norm;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= 1'b0;
            filter_fi <= 17'd0;
            filter_fq <= 17'd0;
            norm_i <= 16'd0;
            norm_q <= 16'd0;
            filter_ch <= 3'd0;
            filter_addr <= 8'd0;
            filter_write <= 1'b0;
            filter_last <= 1'b0;
        end else begin
            filter_valid <= mix_valid;
            if (mix_valid) begin
                filter_fi <= mix_fi;
                filter_fq <= filter_sum[20:4];
                norm_i <= norm_word[15:0];
                norm_q <= norm_word[31:16];
                filter_ch <= mix_ch;
                filter_addr <= mix_addr;
                filter_write <= mix_write;
                filter_last <= mix_last;
            end
        end
    end

    // normalization
    // First cycle hi*fI and hq*fQ, second cycle hi*fQ and hq*fI.
    assign operand_a = filter_valid ? filter_fi : filter_fq;
    assign operand_b = filter_valid ? filter_fq : filter_fi;
    assign product_a_next = $signed(norm_i) * $signed(operand_a);
    assign product_b_next = $signed(norm_q) * $signed(operand_b);
    assign z_i_sum = {{2{product_a[32]}}, product_a} - {{2{product_b[32]}}, product_b} + 35'd8192;
    assign z_q_sum = {{2{product_a[32]}}, product_a} + {{2{product_b[32]}}, product_b} + 35'd8192;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cross_valid <= 1'b0;
            out_stage <= 1'b0;
            product_a <= 33'd0;
            product_b <= 33'd0;
            out_ch <= 3'd0;
            out_addr <= 8'd0;
            out_write <= 1'b0;
            out_last <= 1'b0;
            z_i <= 16'd0;
        end else begin
            cross_valid <= filter_valid;
            out_stage <= cross_valid;
            product_a <= product_a_next;
            product_b <= product_b_next;
            if (filter_valid) begin
                out_ch <= filter_ch;
                out_addr <= filter_addr;
                out_write <= filter_write;
                out_last <= filter_last;
            end
            if (cross_valid) begin
                z_i <= sat16(z_i_sum[34:14]);
            end
        end
    end

    // capture write and window end
    // The window end follows the last write by two cycles, so that write has reached the RAM even
    // after a wait in the capture store's collision buffer.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cap_fb_en <= 1'b0;
            cap_fb_ch <= 3'd0;
            cap_fb_addr <= 8'd0;
            cap_fb_data <= 32'd0;
            done_delay <= 2'd0;
            fb_window_done <= 1'b0;
        end else begin
            cap_fb_en <= out_stage & out_write;
            done_delay <= {done_delay[0], out_stage & out_last};
            fb_window_done <= done_delay[1];
            if (out_stage) begin
                cap_fb_ch <= out_ch;
                cap_fb_addr <= out_addr;
                cap_fb_data <= {sat16(z_q_sum[34:14]), z_i};
            end
        end
    end

endmodule
