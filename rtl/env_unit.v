// Envelope interpolation. Each frame job reads points j and j+1 of all eight channels from the
// envelope RAMs and then sends channel c eight cycles apart, linearly interpolated at
// phase f of L with weight w = f*K. We keep j, f and w as counters across frame jobs, so
// no division is needed, and w grows by K per frame instead of using a multiplier.
module env_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active,
    input  wire         pulse_start,
    input  wire         frame_start,
    input  wire [13:0]  frame_index,
    input  wire         first_frame,
    input  wire         last_frame,
    input  wire [7:0]   cfg_env_len_m1,
    input  wire [5:0]   cfg_interp_m1,
    input  wire [8:0]   capture_count,

    output reg          env_rd_en,
    output reg  [7:0]   env_rd_addr,
    input  wire [255:0] env_rd_data,

    output reg          env_valid,
    output reg  [13:0]  env_tag,
    output reg  [15:0]  env_i,
    output reg  [15:0]  env_q
);

    wire         gclk;
    wire         gate_en;

    reg          settings_open;
    reg  [7:0]   len_m1;
    reg  [5:0]   interp_m1;
    reg  [15:0]  step;
    reg  [7:0]   point;
    reg  [5:0]   phase;
    reg  [15:0]  weight;

    reg  [7:0]   job_next;
    reg  [15:0]  job_weight;
    reg  [10:0]  job_tag;
    reg  [3:0]   start_delay;
    reg  [255:0] point_buf;
    reg  [255:0] next_buf;
    reg          slot_run;
    reg  [5:0]   slot;

    reg          diff_valid;
    reg  [13:0]  diff_tag;
    reg  [15:0]  base_i;
    reg  [15:0]  base_q;
    reg  [16:0]  diff_i;
    reg  [16:0]  diff_q;

    reg  [1:0]   mul_step;
    reg  [15:0]  product_frac;
    reg  [15:0]  frac_i;

    reg  [15:0]  interp_step;
    wire [7:0]   point_after;
    wire [2:0]   channel;
    wire [31:0]  point_word;
    wire [31:0]  next_word;
    wire [16:0]  operand_diff;
    // verilator lint_off UNUSEDSIGNAL
    wire [33:0]  product;
    // verilator lint_on UNUSEDSIGNAL

    // clock gate
    // The unit also keeps its clock while it has work in flight, so a late or early active cannot cut a job.
    assign gate_en = active | pulse_start | settings_open | frame_start | (|start_delay) | slot_run | diff_valid | (|mul_step) | env_valid;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_en),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // K = round(65536 / L)
    always @(*) begin
        case (cfg_interp_m1)
            6'd0: interp_step = 16'd0;
            6'd1: interp_step = 16'd32768;
            6'd2: interp_step = 16'd21845;
            6'd3: interp_step = 16'd16384;
            6'd4: interp_step = 16'd13107;
            6'd5: interp_step = 16'd10923;
            6'd6: interp_step = 16'd9362;
            6'd7: interp_step = 16'd8192;
            6'd8: interp_step = 16'd7282;
            6'd9: interp_step = 16'd6554;
            6'd10: interp_step = 16'd5958;
            6'd11: interp_step = 16'd5461;
            6'd12: interp_step = 16'd5041;
            6'd13: interp_step = 16'd4681;
            6'd14: interp_step = 16'd4369;
            6'd15: interp_step = 16'd4096;
            6'd16: interp_step = 16'd3855;
            6'd17: interp_step = 16'd3641;
            6'd18: interp_step = 16'd3449;
            6'd19: interp_step = 16'd3277;
            6'd20: interp_step = 16'd3121;
            6'd21: interp_step = 16'd2979;
            6'd22: interp_step = 16'd2849;
            6'd23: interp_step = 16'd2731;
            6'd24: interp_step = 16'd2621;
            6'd25: interp_step = 16'd2521;
            6'd26: interp_step = 16'd2427;
            6'd27: interp_step = 16'd2341;
            6'd28: interp_step = 16'd2260;
            6'd29: interp_step = 16'd2185;
            6'd30: interp_step = 16'd2114;
            6'd31: interp_step = 16'd2048;
            6'd32: interp_step = 16'd1986;
            6'd33: interp_step = 16'd1928;
            6'd34: interp_step = 16'd1872;
            6'd35: interp_step = 16'd1820;
            6'd36: interp_step = 16'd1771;
            6'd37: interp_step = 16'd1725;
            6'd38: interp_step = 16'd1680;
            6'd39: interp_step = 16'd1638;
            6'd40: interp_step = 16'd1598;
            6'd41: interp_step = 16'd1560;
            6'd42: interp_step = 16'd1524;
            6'd43: interp_step = 16'd1489;
            6'd44: interp_step = 16'd1456;
            6'd45: interp_step = 16'd1425;
            6'd46: interp_step = 16'd1394;
            6'd47: interp_step = 16'd1365;
            6'd48: interp_step = 16'd1337;
            6'd49: interp_step = 16'd1311;
            6'd50: interp_step = 16'd1285;
            6'd51: interp_step = 16'd1260;
            6'd52: interp_step = 16'd1237;
            6'd53: interp_step = 16'd1214;
            6'd54: interp_step = 16'd1192;
            6'd55: interp_step = 16'd1170;
            6'd56: interp_step = 16'd1150;
            6'd57: interp_step = 16'd1130;
            6'd58: interp_step = 16'd1111;
            6'd59: interp_step = 16'd1092;
            6'd60: interp_step = 16'd1074;
            6'd61: interp_step = 16'd1057;
            6'd62: interp_step = 16'd1040;
            6'd63: interp_step = 16'd1024;
            default: interp_step = 16'd0;
        endcase
    end

    // pulse settings and point counters
    // Settings follow the inputs from pulse_start until the first frame job, so a latched copy
    // that settles a few cycles after pulse_start is still taken.
    assign point_after = (point == len_m1) ? point : point + 8'd1;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            settings_open <= 1'b0;
            len_m1 <= 8'd0;
            interp_m1 <= 6'd0;
            step <= 16'd0;
            point <= 8'd0;
            phase <= 6'd0;
            weight <= 16'd0;
        end else begin
            if (pulse_start) begin
                settings_open <= 1'b1;
            end else if (frame_start) begin
                settings_open <= 1'b0;
            end
            if (settings_open & ~frame_start) begin
                len_m1 <= cfg_env_len_m1;
                interp_m1 <= cfg_interp_m1;
                step <= interp_step;
            end
            if (pulse_start) begin
                point <= 8'd0;
                phase <= 6'd0;
                weight <= 16'd0;
            end else if (frame_start) begin
                if (phase == interp_m1) begin
                    point <= point_after;
                    phase <= 6'd0;
                    weight <= 16'd0;
                end else begin
                    phase <= phase + 6'd1;
                    weight <= weight + step;
                end
            end
        end
    end

    // point reads
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            job_next <= 8'd0;
            job_weight <= 16'd0;
            job_tag <= 11'd0;
            start_delay <= 4'd0;
            env_rd_en <= 1'b0;
            env_rd_addr <= 8'd0;
        end else begin
            start_delay <= {start_delay[2:0], frame_start};
            env_rd_en <= frame_start | start_delay[0];
            if (frame_start) begin
                job_next <= point_after;
                job_weight <= weight;
                job_tag[10] <= first_frame;
                job_tag[9] <= last_frame;
                job_tag[8] <= (frame_index < {5'd0, capture_count});
                job_tag[7:0] <= frame_index[7:0];
                env_rd_addr <= point;
            end else begin
                env_rd_addr <= job_next;
            end
        end
    end

    // point buffers
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            point_buf <= 256'd0;
            next_buf <= 256'd0;
        end else begin
            if (start_delay[2]) begin
                point_buf <= env_rd_data;
            end
            if (start_delay[3]) begin
                next_buf <= env_rd_data;
            end
        end
    end

    // channel slots
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_run <= 1'b0;
            slot <= 6'd0;
        end else if (start_delay[3]) begin
            slot_run <= 1'b1;
            slot <= 6'd0;
        end else if (slot_run) begin
            slot_run <= (slot != 6'd63);
            slot <= slot + 6'd1;
        end
    end

    // difference stage
    assign channel = slot[5:3];
    assign point_word = point_buf[channel*32 +: 32];
    assign next_word = next_buf[channel*32 +: 32];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
            diff_tag <= 14'd0;
            base_i <= 16'd0;
            base_q <= 16'd0;
            diff_i <= 17'd0;
            diff_q <= 17'd0;
        end else begin
            diff_valid <= slot_run & (slot[2:0] == 3'd0);
            if (slot_run & (slot[2:0] == 3'd0)) begin
                diff_tag <= {job_tag, channel};
                base_i <= point_word[15:0];
                base_q <= point_word[31:16];
                diff_i <= {next_word[15], next_word[15:0]} - {point_word[15], point_word[15:0]};
                diff_q <= {next_word[31], next_word[31:16]} - {point_word[31], point_word[31:16]};
            end
        end
    end

    // weight multiply
    // I and Q share one multiplier on successive cycles.
    assign operand_diff = diff_valid ? diff_i : diff_q;
    assign product = $signed(operand_diff) * $signed({1'b0, job_weight});

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mul_step <= 2'd0;
            product_frac <= 16'd0;
            frac_i <= 16'd0;
        end else begin
            mul_step <= {mul_step[0], diff_valid};
            if (diff_valid | mul_step[0]) begin
                product_frac <= product[31:16];
            end
            if (mul_step[0]) begin
                frac_i <= product_frac;
            end
        end
    end

    // output
    // The interpolated value lies between the two points, so a 16-bit sum is exact.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            env_valid <= 1'b0;
            env_tag <= 14'd0;
            env_i <= 16'd0;
            env_q <= 16'd0;
        end else begin
            env_valid <= mul_step[1];
            if (mul_step[1]) begin
                env_tag <= diff_tag;
                env_i <= base_i + frac_i;
                env_q <= base_q + product_frac;
            end
        end
    end

endmodule
