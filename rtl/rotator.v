// Per-channel complex gain. The dpd preloads the eight gains at pulse start, and every
// channel-sample is then multiplied by its channel's gain as u = g*x. One real multiplier
// takes the four partial products on successive cycles, which suits the eight-cycle slot.
module rotator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active,
    input  wire         gain_load_en,
    input  wire [2:0]   gain_load_ch,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]  gain_load_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         env_valid,
    input  wire [13:0]  env_tag,
    input  wire [15:0]  env_i,
    input  wire [15:0]  env_q,
    output reg          rot_valid,
    output reg  [13:0]  rot_tag,
    output reg  [15:0]  rot_i,
    output reg  [15:0]  rot_q
);

    wire         gclk;
    wire         gate_en;

    reg  [255:0] gain_bank;
    integer      channel;
    reg  [15:0]  gain_re;
    reg  [15:0]  gain_im;
    reg  [15:0]  sample_i;
    reg  [15:0]  sample_q;
    reg  [13:0]  sample_tag;
    reg  [4:0]   step;
    reg  [31:0]  product;
    reg  [32:0]  partial;
    reg  [18:0]  sum_re;

    wire [31:0]  gain_word;
    wire [15:0]  operand_gain;
    wire [15:0]  operand_sample;
    wire [31:0]  product_next;
    // verilator lint_off UNUSEDSIGNAL
    wire [32:0]  difference_re;
    wire [32:0]  sum_im;
    // verilator lint_on UNUSEDSIGNAL

    function [15:0] sat16;
        input [18:0] value;
        begin
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
                sat16 = value[15:0];
            end else if (value[18]) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = 16'h7fff;
            end
        end
    endfunction

    // clock gate
    assign gate_en = active | gain_load_en | env_valid | (|step) | rot_valid;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_en),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // gain registers
    // Each channel's slice is written under its own compare, because a variable part-select on the
    // left of this reset block was read by synthesis as a write to channel 0 only.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_bank <= 256'd0;
        end else if (gain_load_en) begin
            for (channel = 0; channel < 8; channel = channel + 1) begin
                if (gain_load_ch == channel[2:0]) begin
                    gain_bank[channel*32 +: 32] <= {gain_load_data[63:48], gain_load_data[31:16]};
                end
            end
        end
    end

    // input stage
    assign gain_word = gain_bank[env_tag[2:0]*32 +: 32];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_re <= 16'd0;
            gain_im <= 16'd0;
            sample_i <= 16'd0;
            sample_q <= 16'd0;
            sample_tag <= 14'd0;
        end else if (env_valid) begin
            gain_re <= gain_word[15:0];
            gain_im <= gain_word[31:16];
            sample_i <= env_i;
            sample_q <= env_q;
            sample_tag <= env_tag;
        end
    end

    // partial products
    // The order is gr*xi, gi*xq, gr*xq, gi*xi, with the rounding constant added to the first of each pair.
    assign operand_gain = (step[0] | step[2]) ? gain_re : gain_im;
    assign operand_sample = (step[0] | step[3]) ? sample_i : sample_q;
    assign product_next = $signed(operand_gain) * $signed(operand_sample);
    assign difference_re = partial - {product[31], product};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 5'd0;
            product <= 32'd0;
            partial <= 33'd0;
            sum_re <= 19'd0;
        end else begin
            step <= {step[3:0], env_valid};
            product <= product_next;
            if (step[1] | step[3]) begin
                partial <= {product[31], product} + 33'd8192;
            end
            if (step[2]) begin
                sum_re <= difference_re[32:14];
            end
        end
    end

    // rounding and saturation
    assign sum_im = partial + {product[31], product};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            rot_tag <= 14'd0;
            rot_i <= 16'd0;
            rot_q <= 16'd0;
        end else begin
            rot_valid <= step[4];
            if (step[4]) begin
                rot_tag <= sample_tag;
                rot_i <= sat16(sum_re);
                rot_q <= sat16(sum_im[32:14]);
            end
        end
    end

endmodule
