// Correlation lane: one capture channel at a time, seven products per sample
// The lane reads one capture word every seven cycles and forms the basis values of the
// sample on one shared real multiplier. The bases of this and the previous sample and the
// error z - u then feed one complex multiplier that makes one product per cycle into a ring
// of seven 40-bit accumulators. At write-back the engine presents each active coefficient
// word and the lane returns act - (acc >>> step_shift), saturated per component.
module corr_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        abort,
    input  wire [8:0]  sample_count,
    input  wire [4:0]  step_shift,
    output reg         done,
    output reg         rd_en,
    output reg  [7:0]  rd_addr,
    input  wire [63:0] rd_data,
    input  wire        wb_load,
    input  wire        wb_copy,
    input  wire        wb_rotate,
    input  wire [63:0] act_word,
    output reg  [63:0] wb_word,
    output wire [31:0] err_energy
);

    integer i;

    // sample loop counters
    // Period k reads sample k (address in phase 3, data in phase 6), period k+1 forms its
    // bases, and the hand-off to the complex multiplier is at the end of phase 3 of period k+2.
    reg        running;
    reg  [2:0] phase;
    reg  [8:0] period;
    wire [9:0] count_plus_one;
    wire [9:0] count_plus_two;
    wire       last_phase;
    wire       loop_end;
    wire       handoff;
    wire       handoff_valid;

    assign count_plus_one = {1'b0, sample_count} + 10'd1;
    assign count_plus_two = {1'b0, sample_count} + 10'd2;
    assign last_phase = (phase == 3'd6);
    assign loop_end = running & ({1'b0, period} == count_plus_two) & (phase == 3'd5);
    assign handoff = running & (phase == 3'd3) & (period >= 9'd2);
    assign handoff_valid = ({1'b0, period} <= count_plus_one);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            phase <= 3'd0;
            period <= 9'd0;
            done <= 1'b0;
            rd_en <= 1'b0;
            rd_addr <= 8'd0;
        end else if (abort) begin
            running <= 1'b0;
            done <= 1'b0;
            rd_en <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            phase <= 3'd0;
            period <= 9'd0;
            done <= 1'b0;
            rd_en <= 1'b0;
        end else begin
            done <= loop_end;
            rd_en <= running & (phase == 3'd2) & (period < sample_count);
            rd_addr <= period[7:0];
            if (loop_end) begin
                running <= 1'b0;
            end
            if (running && last_phase) begin
                phase <= 3'd0;
                period <= period + 9'd1;
            end else if (running) begin
                phase <= phase + 3'd1;
            end
        end
    end

    // capture word and error
    reg signed [15:0] cur_i;
    reg signed [15:0] cur_q;
    reg signed [16:0] err_stage_i;
    reg signed [16:0] err_stage_q;
    reg signed [15:0] prev_i;
    reg signed [15:0] prev_q;
    reg signed [16:0] err_prev_i;
    reg signed [16:0] err_prev_q;
    wire signed [15:0] word_ui;
    wire signed [15:0] word_uq;
    wire signed [15:0] word_zi;
    wire signed [15:0] word_zq;

    assign word_ui = rd_data[15:0];
    assign word_uq = rd_data[31:16];
    assign word_zi = rd_data[47:32];
    assign word_zq = rd_data[63:48];

    always @(posedge clk) begin
        if (running && last_phase) begin
            cur_i <= word_ui;
            cur_q <= word_uq;
            err_stage_i <= word_zi - word_ui;
            err_stage_q <= word_zq - word_uq;
            prev_i <= cur_i;
            prev_q <= cur_q;
            err_prev_i <= err_stage_i;
            err_prev_q <= err_stage_q;
        end
    end

    // basis multiplier schedule
    // Phase 0 ui*ui, 1 uq*uq, 2 uq*m4 of the previous sample, 3 m2*m2, 4 ui*m2, 5 uq*m2,
    // 6 ui*m4. Each product is registered and taken from basis_prod one phase later.
    reg  [15:0]        m2;
    reg  [14:0]        m4;
    reg  [30:0]        square_i;
    reg  signed [16:0] basis_op_a;
    reg  signed [16:0] basis_op_b;
    reg  signed [30:0] basis_prod;
    wire signed [30:0] basis_product;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]        square_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [15:0] b1_i;
    reg  signed [15:0] b1_q;
    reg  signed [15:0] b2_i;

    always @(*) begin
        case (phase)
            3'd0: begin
                basis_op_a = {cur_i[15], cur_i};
                basis_op_b = {cur_i[15], cur_i};
            end
            3'd1: begin
                basis_op_a = {cur_q[15], cur_q};
                basis_op_b = {cur_q[15], cur_q};
            end
            3'd2: begin
                basis_op_a = {prev_q[15], prev_q};
                basis_op_b = {2'b00, m4};
            end
            3'd3: begin
                basis_op_a = {1'b0, m2};
                basis_op_b = {1'b0, m2};
            end
            3'd4: begin
                basis_op_a = {cur_i[15], cur_i};
                basis_op_b = {1'b0, m2};
            end
            3'd5: begin
                basis_op_a = {cur_q[15], cur_q};
                basis_op_b = {1'b0, m2};
            end
            default: begin
                basis_op_a = {cur_i[15], cur_i};
                basis_op_b = {2'b00, m4};
            end
        endcase
    end

    // every product of the schedule fits 31 bits signed
    assign basis_product = basis_op_a * basis_op_b;
    assign square_sum = {1'b0, square_i} + {1'b0, basis_prod};

    always @(posedge clk) begin
        basis_prod <= basis_product;
        if (phase == 3'd1) begin
            square_i <= basis_prod;
        end
        if (phase == 3'd2) begin
            m2 <= square_sum[31:16];
        end
        if (phase == 3'd4) begin
            m4 <= basis_prod[30:16];
        end
        if (phase == 3'd5) begin
            b1_i <= basis_prod[30:15];
        end
        if (phase == 3'd6) begin
            b1_q <= basis_prod[30:15];
        end
        if (phase == 3'd0) begin
            b2_i <= basis_prod[30:15];
        end
    end

    // hand-off to the complex multiplier
    // The current set is cleared at start, so tap 1 of sample 0 sees zero bases.
    reg signed [15:0] b0_re;
    reg signed [15:0] b0_im;
    reg signed [15:0] b1_re;
    reg signed [15:0] b1_im;
    reg signed [15:0] b2_re;
    reg signed [15:0] b2_im;
    reg signed [15:0] b3_re;
    reg signed [15:0] b3_im;
    reg signed [15:0] b4_re;
    reg signed [15:0] b4_im;
    reg signed [15:0] b5_re;
    reg signed [15:0] b5_im;
    reg signed [16:0] e_re;
    reg signed [16:0] e_im;

    always @(posedge clk) begin
        if (start) begin
            b0_re <= 16'sd0;
            b0_im <= 16'sd0;
            b1_re <= 16'sd0;
            b1_im <= 16'sd0;
            b2_re <= 16'sd0;
            b2_im <= 16'sd0;
        end else if (handoff) begin
            b0_re <= prev_i;
            b0_im <= prev_q;
            b1_re <= b1_i;
            b1_im <= b1_q;
            b2_re <= b2_i;
            b2_im <= basis_prod[30:15];
            b3_re <= b0_re;
            b3_im <= b0_im;
            b4_re <= b1_re;
            b4_im <= b1_im;
            b5_re <= b2_re;
            b5_im <= b2_im;
            e_re <= err_prev_i;
            e_im <= err_prev_q;
        end
    end

    // product valid pipeline
    reg mac_on;
    reg mac_first;
    reg product_valid;
    reg product_first;
    reg term_valid;
    reg term_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_on <= 1'b0;
            mac_first <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            term_valid <= 1'b0;
            term_first <= 1'b0;
        end else if (abort || start) begin
            mac_on <= 1'b0;
            mac_first <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            term_valid <= 1'b0;
            term_first <= 1'b0;
        end else begin
            if (handoff) begin
                mac_on <= handoff_valid;
                mac_first <= (period == 9'd2);
            end
            product_valid <= mac_on;
            product_first <= mac_first;
            term_valid <= product_valid;
            term_first <= product_first;
        end
    end

    // complex multiplier, conj(b) * e
    // Slot order after the hand-off is b0, b1, b2, b3, b4, b5 and then e itself for P6.
    reg  signed [16:0] mac_re;
    reg  signed [16:0] mac_im;
    wire signed [33:0] product_rr;
    wire signed [33:0] product_ii;
    wire signed [33:0] product_ri;
    wire signed [33:0] product_ir;
    reg  signed [33:0] prod_rr;
    reg  signed [33:0] prod_ii;
    reg  signed [33:0] prod_ri;
    reg  signed [33:0] prod_ir;

    always @(*) begin
        case (phase)
            3'd4: begin
                mac_re = {b0_re[15], b0_re};
                mac_im = {b0_im[15], b0_im};
            end
            3'd5: begin
                mac_re = {b1_re[15], b1_re};
                mac_im = {b1_im[15], b1_im};
            end
            3'd6: begin
                mac_re = {b2_re[15], b2_re};
                mac_im = {b2_im[15], b2_im};
            end
            3'd0: begin
                mac_re = {b3_re[15], b3_re};
                mac_im = {b3_im[15], b3_im};
            end
            3'd1: begin
                mac_re = {b4_re[15], b4_re};
                mac_im = {b4_im[15], b4_im};
            end
            3'd2: begin
                mac_re = {b5_re[15], b5_re};
                mac_im = {b5_im[15], b5_im};
            end
            default: begin
                mac_re = e_re;
                mac_im = e_im;
            end
        endcase
    end

    assign product_rr = mac_re * e_re;
    assign product_ii = mac_im * e_im;
    assign product_ri = mac_re * e_im;
    assign product_ir = mac_im * e_re;

    always @(posedge clk) begin
        prod_rr <= product_rr;
        prod_ii <= product_ii;
        prod_ri <= product_ri;
        prod_ir <= product_ir;
    end

    // product term, (sum) >>> 2
    // Both sums fit 34 bits, and after the shift P6 still fits 32 bits signed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] sum_re;
    wire signed [33:0] sum_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [31:0] term_re;
    reg  signed [31:0] term_im;

    assign sum_re = prod_rr + prod_ii;
    assign sum_im = prod_ri - prod_ir;

    always @(posedge clk) begin
        term_re <= sum_re[33:2];
        term_im <= sum_im[33:2];
    end

    // accumulator ring
    // Entry 0 is the head. Each accumulate moves head + term to entry 6, so after a whole
    // number of samples acc_0 is at the head again. The first sample loads instead of adding.
    reg  signed [39:0] acc_re [0:6];
    reg  signed [39:0] acc_im [0:6];
    wire signed [39:0] acc_base_re;
    wire signed [39:0] acc_base_im;
    wire signed [39:0] acc_next_re;
    wire signed [39:0] acc_next_im;

    assign acc_base_re = term_first ? 40'sd0 : acc_re[0];
    assign acc_base_im = term_first ? 40'sd0 : acc_im[0];
    assign acc_next_re = acc_base_re + {{8{term_re[31]}}, term_re};
    assign acc_next_im = acc_base_im + {{8{term_im[31]}}, term_im};

    always @(posedge clk) begin
        if (term_valid || wb_rotate) begin
            for (i = 0; i < 6; i = i + 1) begin
                acc_re[i] <= acc_re[i + 1];
                acc_im[i] <= acc_im[i + 1];
            end
            acc_re[6] <= term_valid ? acc_next_re : acc_re[0];
            acc_im[6] <= term_valid ? acc_next_im : acc_im[0];
        end
    end

    assign err_energy = acc_re[0][39:8];

    // write-back, act - (acc >>> s) with sat32
    wire signed [31:0] act_re;
    wire signed [31:0] act_im;
    wire signed [39:0] step_re;
    wire signed [39:0] step_im;
    wire signed [40:0] diff_re;
    wire signed [40:0] diff_im;
    wire               over_re;
    wire               over_im;
    wire        [31:0] new_re;
    wire        [31:0] new_im;

    assign act_re = act_word[31:0];
    assign act_im = act_word[63:32];
    assign step_re = acc_re[0] >>> step_shift;
    assign step_im = acc_im[0] >>> step_shift;
    assign diff_re = {{9{act_re[31]}}, act_re} - {step_re[39], step_re};
    assign diff_im = {{9{act_im[31]}}, act_im} - {step_im[39], step_im};
    assign over_re = (diff_re[40:31] != {10{diff_re[40]}});
    assign over_im = (diff_im[40:31] != {10{diff_im[40]}});
    assign new_re = over_re ? {diff_re[40], {31{~diff_re[40]}}} : diff_re[31:0];
    assign new_im = over_im ? {diff_im[40], {31{~diff_im[40]}}} : diff_im[31:0];

    always @(posedge clk) begin
        if (wb_load && wb_copy) begin
            wb_word <= act_word;
        end else if (wb_load) begin
            wb_word <= {new_im, new_re};
        end
    end

endmodule
