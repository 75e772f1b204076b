// Memory-polynomial predistorter with orders 1, 3 and 5 and taps 0 and 1. In the eight-cycle slot of
// a channel-sample one real multiplier forms |u|^2, |u|^4 and the basis values, while one complex
// multiplier takes the six coefficient products (order b0, b3, b4, b5, b1, b2) as the coefficient
// words arrive, one per cycle. The previous frame's basis values sit in an eight-entry shift register,
// which works because every frame sends channels 0 to 7 in order.
module dpd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active,
    input  wire         pulse_start,
    input  wire         rot_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [13:0]  rot_tag,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [15:0]  rot_i,
    input  wire [15:0]  rot_q,

    output reg          coef_rd_en,
    output reg  [5:0]   coef_rd_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]  coef_rd_data,
    // verilator lint_on UNUSEDSIGNAL

    output reg          gain_load_en,
    output reg  [2:0]   gain_load_ch,
    output wire [63:0]  gain_load_data,

    output reg          dac_wr_en,
    output reg  [17:0]  dac_wr_word
);

    wire         gclk;
    wire         gate_en;

    reg  [1:0]   preload_wait;
    reg          preload_run;
    reg  [3:0]   preload_count;
    reg          read_delay1;
    reg          read_delay2;
    reg          gain_delay1;
    reg          gain_delay2;
    reg  [2:0]   gain_ch_delay1;
    reg  [2:0]   gain_ch_delay2;
    reg  [15:0]  coef_re;
    reg  [15:0]  coef_im;
    reg  [16:0]  coef_sum;

    reg  [13:0]  stage;
    reg  [15:0]  u_i;
    reg  [15:0]  u_q;
    reg  [2:0]   channel;
    reg          first_word;
    reg          last_word;
    reg          out_first;
    reg          out_last;

    reg  [31:0]  basis_product;
    reg  [30:0]  square_i;
    reg  [15:0]  mag2;
    reg  [15:0]  mag4;
    reg  [15:0]  b0_i;
    reg  [15:0]  b0_q;
    reg  [15:0]  b1_i;
    reg  [15:0]  b1_q;
    reg  [15:0]  b2_i;
    reg  [15:0]  b2_q;
    reg  [767:0] history;
    reg  [7:0]   history_valid;

    reg  [15:0]  operand_re;
    reg  [16:0]  operand_diff;
    reg  [16:0]  operand_sum;
    reg  [32:0]  product_k1;
    reg  [32:0]  product_k2;
    reg  [32:0]  product_k3;
    reg  [15:0]  next_re;
    reg  [15:0]  next_im;
    reg  [35:0]  acc_re;
    reg  [35:0]  acc_im;
    reg  [15:0]  y_q;

    reg          read_next;
    reg  [5:0]   read_addr_next;
    reg  [2:0]   coef_offset;

    wire [5:0]   coef_base;
    wire [16:0]  basis_a;
    wire [16:0]  basis_b;
    // verilator lint_off UNUSEDSIGNAL
    wire [33:0]  basis_product_next;
    wire [31:0]  square_sum;
    // verilator lint_on UNUSEDSIGNAL
    wire [95:0]  history_head;
    wire [35:0]  acc_re_base;
    wire [35:0]  acc_im_base;
    wire [35:0]  acc_re_next;
    wire [35:0]  acc_im_next;

    function [15:0] sat16;
        input [21:0] value;
        begin
            if (value[21:15] == 7'h00 || value[21:15] == 7'h7f) begin
                sat16 = value[15:0];
            end else if (value[21]) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = 16'h7fff;
            end
        end
    endfunction

    // clock gate
    assign gate_en = active | pulse_start | (|preload_wait) | preload_run | read_delay1 | read_delay2 | gain_delay1 | gain_delay2 | gain_load_en | rot_valid | (|stage) | dac_wr_en;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_en),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // coefficient reads
    // The gain preload starts two cycles after pulse_start to give the bank swap time to settle.
    assign coef_base = {2'b00, channel, 1'b0} + {1'b0, channel, 2'b00} + 6'd8;

    always @(*) begin
        coef_offset = 3'd0;
        if (stage[2]) begin
            coef_offset = 3'd3;
        end
        if (stage[3]) begin
            coef_offset = 3'd4;
        end
        if (stage[4]) begin
            coef_offset = 3'd5;
        end
        if (stage[5]) begin
            coef_offset = 3'd1;
        end
        if (stage[6]) begin
            coef_offset = 3'd2;
        end
        read_next = preload_wait[1] | (preload_run & ~preload_count[3]) | (|stage[6:1]);
        if (preload_wait[1]) begin
            read_addr_next = 6'd0;
        end else if (preload_run) begin
            read_addr_next = {2'b00, preload_count};
        end else begin
            read_addr_next = coef_base + {3'd0, coef_offset};
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            preload_wait <= 2'd0;
            preload_run <= 1'b0;
            preload_count <= 4'd0;
            coef_rd_en <= 1'b0;
            coef_rd_addr <= 6'd0;
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
            coef_re <= 16'd0;
            coef_im <= 16'd0;
            coef_sum <= 17'd0;
        end else begin
            preload_wait <= {preload_wait[0], pulse_start};
            if (preload_wait[1]) begin
                preload_run <= 1'b1;
                preload_count <= 4'd1;
            end else if (preload_run) begin
                preload_run <= ~preload_count[3];
                preload_count <= preload_count + 4'd1;
            end
            coef_rd_en <= read_next;
            coef_rd_addr <= read_addr_next;
            read_delay1 <= coef_rd_en;
            read_delay2 <= read_delay1;
            if (read_delay2) begin
                coef_re <= coef_rd_data[31:16];
                coef_im <= coef_rd_data[63:48];
                coef_sum <= {coef_rd_data[31], coef_rd_data[31:16]} + {coef_rd_data[63], coef_rd_data[63:48]};
            end
        end
    end

    // gain preload to the rotator
    assign gain_load_data = {coef_im, 16'd0, coef_re, 16'd0};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_delay1 <= 1'b0;
            gain_delay2 <= 1'b0;
            gain_load_en <= 1'b0;
            gain_ch_delay1 <= 3'd0;
            gain_ch_delay2 <= 3'd0;
            gain_load_ch <= 3'd0;
        end else begin
            gain_delay1 <= coef_rd_en & preload_run;
            gain_delay2 <= gain_delay1;
            gain_load_en <= gain_delay2;
            gain_ch_delay1 <= coef_rd_addr[2:0];
            gain_ch_delay2 <= gain_ch_delay1;
            gain_load_ch <= gain_ch_delay2;
        end
    end

    // sample input
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 14'd0;
            u_i <= 16'd0;
            u_q <= 16'd0;
            channel <= 3'd0;
            first_word <= 1'b0;
            last_word <= 1'b0;
        end else begin
            stage <= {stage[12:0], rot_valid};
            if (rot_valid) begin
                u_i <= rot_i;
                u_q <= rot_q;
                channel <= rot_tag[2:0];
                first_word <= rot_tag[13] & (rot_tag[2:0] == 3'd0);
                last_word <= rot_tag[12] & (rot_tag[2:0] == 3'd7);
            end
        end
    end

    // basis multiplier
    // Cycle by cycle it forms ui*ui, uq*uq, (idle), m2*m2, ui*m2, uq*m2, ui*m4, uq*m4.
    assign basis_a = (stage[0] | stage[4] | stage[6]) ? {u_i[15], u_i} : (stage[1] | stage[5] | stage[7]) ? {u_q[15], u_q} : {1'b0, mag2};
    assign basis_b = stage[0] ? {u_i[15], u_i} : stage[1] ? {u_q[15], u_q} : (stage[6] | stage[7]) ? {1'b0, mag4} : {1'b0, mag2};
    // Every product used fits 32 bits, so the top two bits are dropped.
    assign basis_product_next = $signed(basis_a) * $signed(basis_b);
    assign square_sum = {1'b0, square_i} + {1'b0, basis_product[30:0]};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            basis_product <= 32'd0;
            square_i <= 31'd0;
            mag2 <= 16'd0;
            mag4 <= 16'd0;
            b0_i <= 16'd0;
            b0_q <= 16'd0;
            b1_i <= 16'd0;
            b1_q <= 16'd0;
            b2_i <= 16'd0;
            b2_q <= 16'd0;
        end else begin
            basis_product <= basis_product_next[31:0];
            if (stage[1]) begin
                square_i <= basis_product[30:0];
            end
            if (stage[2]) begin
                mag2 <= square_sum[31:16];
            end
            if (stage[3]) begin
                b0_i <= u_i;
                b0_q <= u_q;
            end
            if (stage[4]) begin
                mag4 <= basis_product[31:16];
            end
            if (stage[5]) begin
                b1_i <= basis_product[30:15];
            end
            if (stage[6]) begin
                b1_q <= basis_product[30:15];
            end
            if (stage[7]) begin
                b2_i <= basis_product[30:15];
            end
            if (stage[8]) begin
                b2_q <= basis_product[30:15];
            end
        end
    end

    // previous-frame basis values
    assign history_head = history_valid[0] ? history[95:0] : 96'd0;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 768'd0;
            history_valid <= 8'd0;
        end else if (pulse_start) begin
            history_valid <= 8'd0;
        end else if (stage[9]) begin
            history <= {b2_q, b2_i, b1_q, b1_i, b0_q, b0_i, history[767:96]};
            history_valid <= {1'b1, history_valid[7:1]};
        end
    end

    // complex multiplier operands
    // The product uses three real multipliers: k1 = br*(ar+ai), k2 = ar*(bi-br), k3 = ai*(br+bi),
    // re = k1 - k3, im = k1 + k2. The operand sums are formed when the registers load.
    always @(*) begin
        next_re = b2_i;
        next_im = b2_q;
        if (stage[4]) begin
            next_re = b0_i;
            next_im = b0_q;
        end
        if (stage[5]) begin
            next_re = history_head[15:0];
            next_im = history_head[31:16];
        end
        if (stage[6]) begin
            next_re = history_head[47:32];
            next_im = history_head[63:48];
        end
        if (stage[7]) begin
            next_re = history_head[79:64];
            next_im = history_head[95:80];
        end
        if (stage[8]) begin
            next_re = b1_i;
            next_im = b1_q;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            operand_re <= 16'd0;
            operand_diff <= 17'd0;
            operand_sum <= 17'd0;
        end else if (|stage[9:4]) begin
            operand_re <= next_re;
            operand_diff <= {next_im[15], next_im} - {next_re[15], next_re};
            operand_sum <= {next_re[15], next_re} + {next_im[15], next_im};
        end
    end

    // complex multiplier and accumulation
    assign acc_re_base = stage[6] ? 36'd8192 : acc_re;
    assign acc_im_base = stage[6] ? 36'd8192 : acc_im;
    assign acc_re_next = acc_re_base + {{3{product_k1[32]}}, product_k1} - {{3{product_k3[32]}}, product_k3};
    assign acc_im_next = acc_im_base + {{3{product_k1[32]}}, product_k1} + {{3{product_k2[32]}}, product_k2};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_k1 <= 33'd0;
            product_k2 <= 33'd0;
            product_k3 <= 33'd0;
            acc_re <= 36'd0;
            acc_im <= 36'd0;
        end else begin
            if (|stage[10:5]) begin
                product_k1 <= $signed(operand_re) * $signed(coef_sum);
                product_k2 <= $signed(coef_re) * $signed(operand_diff);
                product_k3 <= $signed(coef_im) * $signed(operand_sum);
            end
            if (|stage[11:6]) begin
                acc_re <= acc_re_next;
                acc_im <= acc_im_next;
            end
        end
    end

    // DAC words, I then Q
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            out_first <= 1'b0;
            out_last <= 1'b0;
            y_q <= 16'd0;
            dac_wr_en <= 1'b0;
            dac_wr_word <= 18'd0;
        end else begin
            if (stage[6]) begin
                out_first <= first_word;
                out_last <= last_word;
            end
            dac_wr_en <= stage[12] | stage[13];
            if (stage[12]) begin
                dac_wr_word <= {1'b0, out_first, sat16(acc_re[35:14])};
                y_q <= sat16(acc_im[35:14]);
            end
            if (stage[13]) begin
                dac_wr_word <= {out_last, 1'b0, y_q};
            end
        end
    end

endmodule
