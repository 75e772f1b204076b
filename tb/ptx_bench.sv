// Testbench host, converter models and checks of ptx_top against the reference model
`timescale 1ns / 1ps

package ptx_bench_pkg;

    import ptx_model_pkg::*;

    // register map
    localparam logic [15:0] ADDR_ID            = 16'h0000;
    localparam logic [15:0] ADDR_CTRL          = 16'h0001;
    localparam logic [15:0] ADDR_PULSE_CFG     = 16'h0002;
    localparam logic [15:0] ADDR_STATUS        = 16'h0003;
    localparam logic [15:0] ADDR_EVENTS        = 16'h0004;
    localparam logic [15:0] ADDR_IRQ_MASK      = 16'h0005;
    localparam logic [15:0] ADDR_COMMAND       = 16'h0006;
    localparam logic [15:0] ADDR_UPDATE_CYCLES = 16'h0007;
    localparam logic [15:0] ADDR_MBIST_RESULT  = 16'h0008;
    localparam logic [15:0] ADDR_NORM          = 16'h0010;
    localparam logic [15:0] ADDR_ERR_ENERGY    = 16'h0018;
    localparam logic [15:0] ENV_BASE           = 16'h1000;
    localparam logic [15:0] CAP_BASE           = 16'h2000;
    localparam logic [15:0] COEF_BASE          = 16'h3000;
    localparam logic [31:0] ID_VALUE           = 32'h5054_5801;

    localparam logic [31:0] CTRL_PULSE_EN  = 32'h1;
    localparam logic [31:0] CTRL_UPDATE_EN = 32'h2;
    localparam logic [31:0] CTRL_CNV_RESET = 32'h4;

    localparam logic [31:0] CMD_SET_VALID   = 32'h1;
    localparam logic [31:0] CMD_CLEAR_VALID = 32'h2;
    localparam logic [31:0] CMD_MBIST       = 32'h4;

    // EVENTS bits
    localparam logic [11:0] E_PULSE_DONE      = 12'h001;
    localparam logic [11:0] E_UPDATE_DONE     = 12'h002;
    localparam logic [11:0] E_UPDATE_SKIPPED  = 12'h004;
    localparam logic [11:0] E_UPDATE_ABORTED  = 12'h008;
    localparam logic [11:0] E_FAULT_ABORT     = 12'h010;
    localparam logic [11:0] E_WATCHDOG_ABORT  = 12'h020;
    localparam logic [11:0] E_CNV_RESET_ABORT = 12'h040;
    localparam logic [11:0] E_SHADOW_REFUSED  = 12'h080;
    localparam logic [11:0] E_TRIGGER_IGNORED = 12'h100;
    localparam logic [11:0] E_MBIST_DONE      = 12'h200;
    localparam logic [11:0] E_MBIST_FAIL      = 12'h400;
    localparam logic [11:0] E_ACCESS_REFUSED  = 12'h800;

    localparam int STATE_IDLE   = 0;
    localparam int STATE_PULSE  = 1;
    localparam int STATE_DRAIN  = 2;
    localparam int STATE_UPDATE = 3;

    localparam real SCLK_HALF  = 50.0;
    localparam real SPI_GAP    = 200.0;
    localparam int  ADC_PHASE  = 10;
    localparam int  LOG_FRAMES = 1024;

    class ptx_bench;

        virtual ptx_pins pins;
        real core_period = 7.5;
        ptx_model model;
        string    test_name;
        int       errors = 0;

        // reporting
        function void fail(input string message);
            errors++;
            if (errors <= 60) $display("ERROR %0.3f us [%s]: %s", $realtime / 1000.0, test_name, message);
        endfunction

        function void note(input string message);
            $display("NOTE %0.3f us: %s", $realtime / 1000.0, message);
        endfunction

        function string event_names(input logic [31:0] bits);
            string names[12] = '{"pulse_done", "update_done", "update_skipped", "update_aborted", "fault_abort",
                                 "watchdog_abort", "cnv_reset_abort", "shadow_write_refused", "trigger_ignored",
                                 "mbist_done", "mbist_fail", "access_refused"};
            string text = "";
            for (int b = 0; b < 12; b++) begin
                if (bits[b]) text = {text, (text == "") ? "" : " ", names[b]};
            end
            if (bits[31:12] != 0) text = {text, " (bits above 11)"};
            return (text == "") ? "none" : text;
        endfunction

        function int round_int(input real value);
            return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
        endfunction

        function logic [15:0] clamp16(input int value);
            if (value > 32767) return 16'h7fff;
            if (value < -32768) return 16'h8000;
            return value[15:0];
        endfunction

        function logic [31:0] hash32(input logic [31:0] x);
            logic [31:0] h;
            h = x * 32'h9e37_79b1;
            h = h ^ (h >> 15);
            h = h * 32'h85eb_ca77;
            h = h ^ (h >> 13);
            h = h * 32'hc2b2_ae3d;
            h = h ^ (h >> 16);
            return h;
        endfunction

        // SPI host
        realtime t_spi_issue;
        int      spi_issued = 0;

        task spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                       input int cut, input int reset_edge, output logic [31:0] read_data);
            logic [63:0] bits;
            int          edges;
            int          stop;
            bit          miso_early;
            bit          is_read;
            is_read = (command == 8'h03);
            edges = is_read ? 64 : 56;
            bits = is_read ? {command, address, 40'h0} : {command, address, data, 8'h00};
            stop = (cut > 0) ? cut : edges;
            read_data = '0;
            miso_early = 1'b0;
            pins.spi_cs_n = 1'b0;
            pins.spi_mosi = bits[63];
            #(SCLK_HALF);
            for (int k = 1; k <= stop; k++) begin
                pins.spi_sclk = 1'b1;
                if ((!is_read && k == 56) || (is_read && k == 24)) begin
                    t_spi_issue = $realtime;
                    if (pins.rst_n === 1'b1 && (command == 8'h02 || is_read)) spi_issued++;
                end
                if (k == reset_edge) begin
                    #10.0;
                    pins.rst_n = 1'b0;
                    #(SCLK_HALF - 10.0);
                end else begin
                    #(SCLK_HALF);
                end
                pins.spi_sclk = 1'b0;
                if (is_read && k >= 32 && k < 64) read_data[63 - k] = pins.spi_miso;
                if (is_read && k < 32 && pins.spi_miso !== 1'b0) miso_early = 1'b1;
                pins.spi_mosi = (k < 64) ? bits[63 - k] : 1'b0;
                #(SCLK_HALF);
            end
            pins.spi_cs_n = 1'b1;
            pins.spi_mosi = 1'b0;
            if (miso_early) fail($sformatf("MISO left low too early in the read of 0x%04h", address));
            #(SPI_GAP);
        endtask

        task reg_write(input logic [15:0] address, input logic [31:0] data);
            logic [31:0] unused;
            spi_frame(8'h02, address, data, 0, 0, unused);
        endtask

        task reg_read(input logic [15:0] address, output logic [31:0] data);
            spi_frame(8'h03, address, 32'h0, 0, 0, data);
        endtask

        task expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
            logic [31:0] value;
            reg_read(address, value);
            if (value !== expected)
                fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, value, address, expected));
        endtask

        // events and status
        logic [11:0] irq_mask = '0;

        task expect_events(input logic [11:0] expected, input string what);
            logic [31:0] value;
            reg_read(ADDR_EVENTS, value);
            if (value !== {20'h0, expected})
                fail($sformatf("%s: EVENTS = %s, expected %s", what, event_names(value),
                               event_names({20'h0, expected})));
            if (pins.irq !== |(value[11:0] & irq_mask))
                fail($sformatf("%s: irq = %b with EVENTS 0x%03h and IRQ_MASK 0x%03h", what, pins.irq, value[11:0],
                               irq_mask));
            if (value != 0) begin
                reg_write(ADDR_EVENTS, value);
                if (pins.irq !== 1'b0 && (value[11:0] & irq_mask) != 0)
                    fail($sformatf("%s: irq still high after clearing EVENTS", what));
            end
        endtask

        task set_irq_mask(input logic [11:0] mask);
            irq_mask = mask;
            reg_write(ADDR_IRQ_MASK, {20'h0, mask});
        endtask

        function logic [31:0] status_word(input int state, input bit valid, input bit bank, input bit fault_level,
                                          input bit in_reset, input bit mbist_busy, input bit active);
            return {24'h0, active, mbist_busy, in_reset, fault_level, bank, valid, state[1:0]};
        endfunction

        task read_status(output logic [31:0] value);
            reg_read(ADDR_STATUS, value);
        endtask

        task expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
            logic [31:0] value;
            read_status(value);
            if ((value & mask) !== (expected & mask))
                fail($sformatf("%s: STATUS = 0x%02h, expected 0x%02h under mask 0x%02h", what, value, expected, mask));
        endtask

        // memory windows
        function logic [15:0] env_address(input int ram, input int word, input int half);
            return ENV_BASE + 16'(512 * ram + 2 * word + half);
        endfunction

        function logic [15:0] cap_address(input int channel, input int word, input int half);
            return CAP_BASE + 16'(512 * channel + 2 * word + half);
        endfunction

        function logic [15:0] coef_address(input int bank, input int word, input int half);
            return COEF_BASE + 16'(128 * bank + 2 * word + half);
        endfunction

        task env_write(input int ram, input int word, input logic [63:0] value);
            reg_write(env_address(ram, word, 0), value[31:0]);
            reg_write(env_address(ram, word, 1), value[63:32]);
            model.env_ram[ram][word] = value;
        endtask

        task coef_write(input int bank, input int word, input logic [63:0] value);
            reg_write(coef_address(bank, word, 0), value[31:0]);
            reg_write(coef_address(bank, word, 1), value[63:32]);
            model.coef_ram[bank][word] = value;
        endtask

        // pulse settings as written to PULSE_CFG
        int cfg_n = 1;
        int cfg_l = 1;
        int cfg_d = 0;
        int cfg_s = 0;
        logic [31:0] norm_reg[8];
        logic [31:0] norm_latched[8];

        task write_pulse_cfg(input int points, input int factor, input int delay, input int shift);
            logic [7:0] n_m1;
            logic [5:0] l_m1;
            logic [4:0] d5;
            logic [4:0] s5;
            cfg_n = points;
            cfg_l = factor;
            cfg_d = delay;
            cfg_s = shift;
            n_m1 = 8'(points - 1);
            l_m1 = 6'(factor - 1);
            d5 = 5'(delay);
            s5 = 5'(shift);
            reg_write(ADDR_PULSE_CFG, {3'b000, s5, 3'b000, d5, 2'b00, l_m1, n_m1});
        endtask

        // envelope, coefficients and normalization
        function logic [31:0] env_point(input int channel, input int point, input int points, input real amplitude,
                                        input int style);
            real magnitude;
            real phase;
            logic [31:0] h;
            int value_i;
            int value_q;
            if (style == 0) begin
                magnitude = amplitude * (0.3 + 0.7 * $sin(3.14159265 * (point + 0.5) / points));
                phase = 0.45 * channel + 2.2 * point / points;
                value_i = round_int(32768.0 * magnitude * $cos(phase));
                value_q = round_int(32768.0 * magnitude * $sin(phase));
                return {clamp16(value_q), clamp16(value_i)};
            end
            h = hash32(32'(channel * 4096 + point));
            if (style == 2) begin
                magnitude = amplitude * $sqrt((h[31:16] + 0.5) / 65536.0);
                phase = 6.28318531 * h[15:0] / 65536.0;
                value_i = round_int(32768.0 * magnitude * $cos(phase));
                value_q = round_int(32768.0 * magnitude * $sin(phase));
                return {clamp16(value_q), clamp16(value_i)};
            end
            case (h[1:0])
                2'd0: value_i = 32767;
                2'd1: value_i = -32768;
                default: value_i = $signed(h[31:16]);
            endcase
            case (h[3:2])
                2'd0: value_q = -32768;
                2'd1: value_q = 32767;
                default: value_q = $signed(h[15:0]) / 2;
            endcase
            return {clamp16(value_q), clamp16(value_i)};
        endfunction

        task load_envelope(input int points, input real amplitude, input int style);
            for (int j = 0; j < points; j++) begin
                for (int ram = 0; ram < 4; ram++) begin
                    env_write(ram, j, {env_point(2 * ram + 1, j, points, amplitude, style),
                                       env_point(2 * ram, j, points, amplitude, style)});
                end
            end
        endtask

        function logic [31:0] q230(input real value, input logic [15:0] low);
            int high;
            high = round_int(value * 16384.0);
            return {clamp16(high), low};
        endfunction

        function logic [63:0] coef_value(input int bank, input int word, input int style);
            logic [31:0] h;
            real phase;
            real re;
            real im;
            int channel;
            int tap;
            h = hash32(32'(bank * 1000 + word + 77 * style));
            if (word < 8) begin
                phase = 0.35 + 0.5 * word + 0.2 * bank;
                return {q230(0.92 * $sin(phase), h[31:16]), q230(0.92 * $cos(phase), h[15:0])};
            end
            if (word >= 56) return {h, hash32(h)};
            channel = (word - 8) / 6;
            tap = (word - 8) % 6;
            if (style == 0) begin
                if (tap == 0) return {32'h0, 32'h4000_0000};
                return 64'h0;
            end
            if (tap == 0) begin
                re = 0.96 + 0.01 * channel - 0.02 * bank;
                im = 0.02 * (channel - 3.5);
            end else begin
                re = 0.07 * ($signed(h[31:24]) / 128.0);
                im = 0.07 * ($signed(h[23:16]) / 128.0);
            end
            return {q230(im, hash32(h + 1)), q230(re, h[15:0])};
        endfunction

        task load_coef_bank(input int bank, input int style, input int words);
            for (int w = 0; w < words; w++) coef_write(bank, w, coef_value(bank, w, style));
        endtask

        // amplifier model: complex gain and phase per channel, odd-order compression, loop latency in frames
        real amp_gain_re[8];
        real amp_gain_im[8];
        real amp_k3 = 0.18;
        real amp_k5 = 0.06;
        int  amp_latency = 2;
        bit  amp_ident = 1'b0;

        task amp_default();
            real magnitude;
            real phase;
            for (int c = 0; c < 8; c++) begin
                magnitude = 0.8 - 0.03 * c;
                phase = -0.6 + 0.85 * c;
                amp_gain_re[c] = magnitude * $cos(phase);
                amp_gain_im[c] = magnitude * $sin(phase);
            end
            amp_k3 = 0.18;
            amp_k5 = 0.06;
            amp_latency = 2;
            amp_ident = 1'b0;
        endtask

        // NORM is the inverse of the amplifier's linear gain
        function logic [31:0] norm_value(input int channel, input real scale);
            real magnitude2;
            int h_i;
            int h_q;
            magnitude2 = amp_gain_re[channel] ** 2 + amp_gain_im[channel] ** 2;
            h_i = round_int(16384.0 * scale * amp_gain_re[channel] / magnitude2);
            h_q = round_int(-16384.0 * scale * amp_gain_im[channel] / magnitude2);
            return {clamp16(h_q), clamp16(h_i)};
        endfunction

        task write_norm(input int channel, input logic [31:0] value);
            norm_reg[channel] = value;
            reg_write(ADDR_NORM + 16'(channel), value);
        endtask

        task write_norms();
            for (int c = 0; c < 8; c++) write_norm(c, norm_value(c, 1.0));
        endtask

        // DAC monitor and ADC source, both on clk_cnv
        bit          mon_on = 1'b0;
        longint      cnv_samples = 0;
        longint      df_last = 0;
        bit          df_seen = 1'b0;
        int          slot = -1;
        bit          restart_ok = 1'b0;
        int          restarts = 0;
        int          dac_frame_index = -1;
        int          total_frames = 0;
        logic [15:0] frame_words[16];
        realtime     t_df_rise = 0;
        realtime     t_last_pulse_frame = 0;

        // pulse expectations
        bit      pulse_expected = 1'b0;
        bit      pulse_on = 1'b0;
        bit      pulse_finished = 1'b0;
        bit      pulse_end_normal = 1'b0;
        bit      abort_ok = 1'b0;
        bit      model_armed = 1'b0;
        int      pulse_frames = 0;
        int      pulse_expected_frames = 0;
        int      pulse_first_index = 0;
        int      pulses_seen = 0;
        int      frame_mismatches = 0;
        string   first_mismatch = "";
        bit      frames_quiet = 1'b0;
        int      frames_checked = 0;
        int      words_checked = 0;
        string   pulse_label = "";
        realtime t_trigger = 0;
        realtime t_blank_rise = 0;
        realtime t_pulse_active_rise = 0;
        realtime t_pulse_active_fall = 0;
        realtime t_irq_rise = 0;


        // amplifier responses per DAC frame, and the ADC frames as sent
        int          resp_i[64][8];
        int          resp_q[64][8];
        bit          resp_valid[64];
        int          adc_countdown = 0;
        int          adc_sched_frame = 0;
        int          adc_phase = ADC_PHASE;
        int          adc_phase_next = ADC_PHASE;
        int          adc_slot = -1;
        int          adc_k = 0;
        bit          par_first = 1'b0;
        bit          parity_learned = 1'b0;
        logic [15:0] adc_words_now[16];
        logic [15:0] adc_log_words[LOG_FRAMES][16];
        int          adc_log_frame[LOG_FRAMES];
        int          adc_log_k[LOG_FRAMES];
        int          adc_log_phase[LOG_FRAMES];
        logic [31:0] noise_state = 32'h1234_5678;

        function logic [31:0] next_noise();
            noise_state = noise_state ^ (noise_state << 13);
            noise_state = noise_state ^ (noise_state >> 17);
            noise_state = noise_state ^ (noise_state << 5);
            return noise_state;
        endfunction

        function void amp_response(input int index);
            real yi;
            real yq;
            real m2;
            real compression;
            real ai;
            real aq;
            for (int c = 0; c < 8; c++) begin
                yi = $signed(frame_words[2 * c]) / 32768.0;
                yq = $signed(frame_words[2 * c + 1]) / 32768.0;
                m2 = yi * yi + yq * yq;
                compression = 1.0 - amp_k3 * m2 - amp_k5 * m2 * m2;
                ai = (amp_gain_re[c] * yi - amp_gain_im[c] * yq) * compression;
                aq = (amp_gain_re[c] * yq + amp_gain_im[c] * yi) * compression;
                resp_i[index % 64][c] = round_int(ai * 32768.0);
                resp_q[index % 64][c] = round_int(aq * 32768.0);
            end
            resp_valid[index % 64] = 1'b1;
        endfunction

        // fs/4 IF: sample 2m carries +-I and sample 2m+1 carries -+Q, the sign following the frame parity
        function void adc_frame_start();
            int source;
            int ai;
            int aq;
            bit parity;
            logic [31:0] n;
            adc_k++;
            parity = par_first ^ 1'((adc_k - 1) & 1);
            source = adc_sched_frame - amp_latency;
            for (int c = 0; c < 8; c++) begin
                ai = 0;
                aq = 0;
                if (source >= 0 && resp_valid[source % 64]) begin
                    ai = resp_i[source % 64][c];
                    aq = resp_q[source % 64][c];
                end
                if (amp_ident) begin
                    ai += 1200 * (c + 1);
                    aq -= 700 * (c + 1);
                end
                n = next_noise();
                ai += int'(n[2:0]) - 3;
                aq += int'(n[6:4]) - 3;
                if (ai > 32767) ai = 32767;
                if (ai < -32767) ai = -32767;
                if (aq > 32767) aq = 32767;
                if (aq < -32767) aq = -32767;
                adc_words_now[2 * c] = parity ? 16'(-ai) : 16'(ai);
                adc_words_now[2 * c + 1] = parity ? 16'(aq) : 16'(-aq);
            end
            for (int w = 0; w < 16; w++) adc_log_words[adc_sched_frame % LOG_FRAMES][w] = adc_words_now[w];
            adc_log_frame[adc_sched_frame % LOG_FRAMES] = adc_sched_frame;
            adc_log_k[adc_sched_frame % LOG_FRAMES] = adc_k;
            adc_log_phase[adc_sched_frame % LOG_FRAMES] = int'((cnv_samples - df_last + 1) % 25);
            adc_slot = 0;
        endfunction

        // At phase 0 the ADC frame starts in the cycle that dac_frame is high, before the monitor has counted that
        // frame, so it takes the index the monitor will give it.
        function void adc_step();
            logic [31:0] junk;
            if (adc_phase == 0 && mon_on && df_seen && pins.dac_frame === 1'b1) begin
                adc_sched_frame = total_frames;
                adc_frame_start();
            end
            if (adc_countdown > 0) begin
                adc_countdown--;
                if (adc_countdown == 0) adc_frame_start();
            end
            if (adc_slot >= 0 && adc_slot < 16) begin
                pins.adc_frame = (adc_slot == 0);
                pins.adc_data = adc_words_now[adc_slot];
                adc_slot++;
            end else begin
                junk = next_noise();
                pins.adc_frame = 1'b0;
                pins.adc_data = junk[31:16];
                adc_slot = -1;
            end
        endfunction


        function void pulse_begin();
            pulse_on = 1'b1;
            pulse_frames = 0;
            pulse_first_index = dac_frame_index;
            pulses_seen++;
            if (pins.dac_frame !== 1'b1) fail("blank fell outside slot 0");
            if (!pulse_expected) fail("a pulse started without an accepted trigger");
            pulse_expected = 1'b0;
            if (restart_ok) fail("the converter restart expected before this pulse was not seen at dac_frame");
            if (pins.pulse_active !== 1'b1) fail("pulse_active low while the first pulse frame leaves");
            if ($realtime - t_trigger > 3000.0)
                fail($sformatf("first pulse frame %0.0f ns after the trigger", $realtime - t_trigger));
        endfunction

        function void pulse_end();
            pulse_on = 1'b0;
            model_armed = 1'b0;
            pulse_finished = 1'b1;
            pulse_end_normal = (pins.dac_frame === 1'b1) && (slot == 0) && (pulse_frames == pulse_expected_frames);
            if (!pulse_end_normal && !abort_ok)
                fail($sformatf("%s: blank rose in slot %0d after %0d of %0d frames", pulse_label, slot, pulse_frames,
                               pulse_expected_frames));
        endfunction

        function void check_pulse_frame();
            logic [15:0] expected[16];
            logic [31:0] drive[8];
            bit bad;
            if (pulse_frames >= pulse_expected_frames) begin
                if (pulse_frames == pulse_expected_frames)
                    fail($sformatf("%s: more than %0d pulse frames", pulse_label, pulse_expected_frames));
                return;
            end
            if (!model_armed) return;
            model.drive_frame(pulse_frames, expected, drive);
            frames_checked++;
            bad = 1'b0;
            for (int w = 0; w < 16; w++) if (frame_words[w] !== expected[w]) bad = 1'b1;
            if (bad) begin
                frame_mismatches++;
                if (frame_mismatches == 1) begin
                    for (int w = 15; w >= 0; w--) begin
                        if (frame_words[w] !== expected[w])
                            first_mismatch = $sformatf("DAC frame %0d slot %0d = 0x%04h, model 0x%04h", pulse_frames, w,
                                                       frame_words[w], expected[w]);
                    end
                end
                if (frame_mismatches <= 6 && !frames_quiet) begin
                    for (int w = 0; w < 16; w++) begin
                        if (frame_words[w] !== expected[w])
                            fail($sformatf("%s: DAC frame %0d slot %0d = 0x%04h, model 0x%04h", pulse_label,
                                           pulse_frames, w, frame_words[w], expected[w]));
                    end
                end
            end
        endfunction

        function void dac_sample();
            cnv_samples++;

            // frame marker and restarts
            if (pins.dac_frame === 1'b1) begin
                if (!df_seen || cnv_samples - df_last != 25) begin
                    if (df_seen && !restart_ok)
                        fail($sformatf("dac_frame period %0d converter cycles", cnv_samples - df_last));
                    restart_ok = 1'b0;
                    restarts++;
                    adc_k = 0;
                    adc_slot = -1;
                end
                df_seen = 1'b1;
                df_last = cnv_samples;
                dac_frame_index = total_frames;
                total_frames++;
                resp_valid[dac_frame_index % 64] = 1'b0;
                slot = 0;
                // a new ADC phase starts one frame later, so the ADC frames never overlap
                adc_sched_frame = dac_frame_index;
                if (adc_phase_next != adc_phase) begin
                    adc_phase = adc_phase_next;
                    adc_countdown = 0;
                end else begin
                    adc_countdown = adc_phase;
                end
            end else begin
                if (pins.dac_frame !== 1'b0) fail("dac_frame unknown");
                if (slot >= 0) begin
                    slot++;
                    if (slot == 25) begin
                        slot = -1;
                        if (!restart_ok) fail("dac_frame missing in slot 0");
                    end
                end
            end

            if (slot >= 0 && slot < 16) frame_words[slot] = pins.dac_data;
            if (slot == 15) amp_response(dac_frame_index);

            // blank and data
            if (pins.blank === 1'b1) begin
                if (pins.dac_data !== 16'h0) fail($sformatf("dac_data 0x%04h while blank is high", pins.dac_data));
                if (pulse_on) pulse_end();
            end else if (pins.blank === 1'b0) begin
                if (!pulse_on) pulse_begin();
                if (slot == 0) t_last_pulse_frame = t_df_rise;
                if (slot < 0) fail("blank low outside a frame");
                if (slot > 15 && pins.dac_data !== 16'h0)
                    fail($sformatf("dac_data 0x%04h in slot %0d of a pulse frame", pins.dac_data, slot));
                if (slot == 15) begin
                    check_pulse_frame();
                    pulse_frames++;
                end
            end else begin
                fail("blank unknown");
            end
        endfunction


        // feedback half of the model capture, from the ADC frames as sent
        function bit feedback_from_log(input bit first_parity);
            logic [15:0] words[16];
            logic [31:0] z[8];
            int total;
            int index;
            bit parity;
            for (int c = 0; c < 8; c++) model.norm[c] = norm_latched[c];
            total = int'(model.loop_delay + model.capture_count());
            for (int j = 0; j < total; j++) begin
                index = (pulse_first_index + j) % LOG_FRAMES;
                if (adc_log_frame[index] != pulse_first_index + j) return 1'b0;
                for (int w = 0; w < 16; w++) words[w] = adc_log_words[index][w];
                parity = first_parity ^ 1'((adc_log_k[index] - 1) & 1);
                model.feedback_frame(j, words, parity, z);
            end
            return 1'b1;
        endfunction

        task capture_model();
            if (!parity_learned) learn_parity();
            if (!feedback_from_log(par_first)) fail("an ADC frame of the feedback window was never sent");
        endtask

        // The parity of the first ADC frame after a converter reset is taken from one feedback word that differs
        // between the two choices, and then held for the rest of the run.
        task learn_parity();
            logic [31:0] value;
            logic [31:0] kept;
            logic [31:0] flipped;
            int count;
            int word;
            parity_learned = 1'b1;
            count = int'(model.capture_count());
            for (int k = 0; k < 4; k++) begin
                word = (k == 0) ? count / 2 : (k == 1) ? count - 1 : (k == 2) ? count / 4 : count / 3;
                void'(feedback_from_log(!par_first));
                flipped = model.cap_ram[0][word][63:32];
                void'(feedback_from_log(par_first));
                kept = model.cap_ram[0][word][63:32];
                if (kept != flipped) begin
                    reg_read(cap_address(0, word, 1), value);
                    if (value === flipped) par_first = !par_first;
                    note($sformatf("ADC parity of the first frame after a converter reset taken as %0d", par_first));
                    return;
                end
            end
            fail("bench: no capture word tells the ADC parity");
        endtask

        task cap_check(input int channel, input int word, input int half);
            logic [31:0] value;
            logic [31:0] expected;
            reg_read(cap_address(channel, word, half), value);
            expected = half ? model.cap_ram[channel][word][63:32] : model.cap_ram[channel][word][31:0];
            words_checked++;
            if (value !== expected)
                fail($sformatf("%s: CAP channel %0d word %0d half %0d = 0x%08h, model 0x%08h", pulse_label, channel,
                               word, half, value, expected));
        endtask

        task check_capture_words(input int words[$]);
            foreach (words[i]) begin
                for (int c = 0; c < 8; c++) begin
                    cap_check(c, words[i], 1);
                    cap_check(c, words[i], 0);
                end
            end
        endtask

        task check_capture_feedback(input int channel, input int first, input int last);
            for (int w = first; w <= last; w++) cap_check(channel, w, 1);
        endtask

        // shadow bank and ERR_ENERGY after an update
        bit          exp_shadow_valid = 1'b0;
        int          exp_active_bank = 0;
        logic [31:0] err_read[8];

        task check_update(input int words[$]);
            int target;
            logic [31:0] value;
            target = 1 - exp_active_bank;
            model.update(target);
            exp_shadow_valid = 1'b1;
            foreach (words[i]) begin
                for (int half = 0; half < 2; half++) begin
                    reg_read(coef_address(target, words[i], half), value);
                    words_checked++;
                    if (value !== model.coef_ram[target][words[i]][32 * half +: 32])
                        fail($sformatf("%s: shadow bank %0d word %0d half %0d = 0x%08h, model 0x%08h", pulse_label,
                                       target, words[i], half, value,
                                       model.coef_ram[target][words[i]][32 * half +: 32]));
                end
            end
            for (int c = 0; c < 8; c++) begin
                reg_read(ADDR_ERR_ENERGY + 16'(c), value);
                err_read[c] = value;
                if (value !== model.err_energy[c])
                    fail($sformatf("%s: ERR_ENERGY[%0d] = 0x%08h, model 0x%08h", pulse_label, c, value,
                                   model.err_energy[c]));
            end
        endtask

        task check_coef_words(input int bank, input int words[$], input string what);
            logic [31:0] value;
            foreach (words[i]) begin
                for (int half = 0; half < 2; half++) begin
                    reg_read(coef_address(bank, words[i], half), value);
                    if (value !== model.coef_ram[bank][words[i]][32 * half +: 32])
                        fail($sformatf("%s: bank %0d word %0d half %0d = 0x%08h, expected 0x%08h", what, bank,
                                       words[i], half, value, model.coef_ram[bank][words[i]][32 * half +: 32]));
                end
            end
        endtask

        // triggers and pulses
        task pulse_trigger();
            @(posedge pins.clk_core);
            #1.0;
            t_trigger = $realtime;
            pins.trigger = 1'b1;
            repeat (6) @(posedge pins.clk_core);
            #1.0;
            pins.trigger = 1'b0;
        endtask

        // the model and the monitor's expectations for a pulse that the next trigger starts
        function void expect_pulse(input string label);
            if (exp_shadow_valid) begin
                exp_active_bank = 1 - exp_active_bank;
                exp_shadow_valid = 1'b0;
            end
            model.active_bank = exp_active_bank;
            model.env_len = cfg_n;
            model.interp = cfg_l;
            model.loop_delay = cfg_d;
            model.step_shift = cfg_s;
            for (int c = 0; c < 8; c++) norm_latched[c] = norm_reg[c];
            pulse_label = label;
            pulse_expected_frames = cfg_n * cfg_l;
            pulse_finished = 1'b0;
            pulse_end_normal = 1'b0;
            abort_ok = 1'b0;
            frame_mismatches = 0;
            first_mismatch = "";
            model_armed = 1'b1;
            pulse_expected = 1'b1;
        endfunction

        task start_pulse(input string label);
            expect_pulse(label);
            pulse_trigger();
            repeat (6) @(posedge pins.clk_core);
            if (pins.pulse_active !== 1'b1)
                fail($sformatf("%s: pulse_active not high 12 core cycles after the trigger", label));
            else if (t_pulse_active_rise < t_trigger || t_pulse_active_rise - t_trigger > 10.0 * core_period)
                fail($sformatf("%s: pulse_active rose %0.1f ns after the trigger", label,
                               t_pulse_active_rise - t_trigger));
        endtask


        task wait_pulse_end(input real timeout_us);
            realtime deadline;
            deadline = $realtime + timeout_us * 1000.0;
            while (!pulse_finished && $realtime < deadline) #100.0;
            if (!pulse_finished) begin
                fail($sformatf("%s: pulse did not end within %0.0f us (%0d frames seen)", pulse_label, timeout_us,
                               pulse_frames));
                return;
            end
            if (!pulse_end_normal) return;
            repeat (24) @(posedge pins.clk_core);
            if (pins.pulse_active !== 1'b0)
                fail($sformatf("%s: pulse_active still high 24 core cycles after blank rose", pulse_label));
            else if (t_pulse_active_fall < t_blank_rise || t_pulse_active_fall - t_blank_rise > 20.0 * core_period)
                fail($sformatf("%s: pulse_active fell %0.1f ns after blank rose", pulse_label,
                               t_pulse_active_fall - t_blank_rise));
        endtask

        task wait_idle(input real timeout_us, input string what);
            logic [31:0] value;
            realtime deadline;
            deadline = $realtime + timeout_us * 1000.0;
            do begin
                read_status(value);
            end while (value[1:0] != STATE_IDLE && $realtime < deadline);
            if (value[1:0] != STATE_IDLE) fail($sformatf("%s: state %0d after %0.0f us", what, value[1:0], timeout_us));
        endtask

        task wait_state(input int state, input real timeout_us, input string what);
            logic [31:0] value;
            realtime deadline;
            deadline = $realtime + timeout_us * 1000.0;
            do begin
                read_status(value);
            end while (value[1:0] != state && $realtime < deadline);
            if (value[1:0] != state) fail($sformatf("%s: state %0d never seen", what, state));
        endtask

        task wait_irq(input real timeout_us, input string what);
            realtime deadline;
            deadline = $realtime + timeout_us * 1000.0;
            while (pins.irq !== 1'b1 && $realtime < deadline) @(posedge pins.clk_core);
            if (pins.irq !== 1'b1) fail($sformatf("%s: irq not raised within %0.0f us", what, timeout_us));
        endtask

        task wait_frame_slot(input int frame, input int target_slot);
            while (!(pulse_on && pulse_frames == frame && slot == target_slot)) @(negedge pins.clk_cnv);
        endtask

        task wait_dac_frame();
            @(posedge pins.dac_frame);
        endtask

        task bring_up();
            pins.rst_n = 1'b1;
            #2.0;
            pins.rst_n = 1'b0;
            #500.0;
            pins.rst_n = 1'b1;
            #100.0;
            mon_on = 1'b1;
            #900.0;
            expect_reg(ADDR_ID, ID_VALUE, "ID after reset");
            for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
        endtask

        task forget_registers();
            cfg_n = 1;
            cfg_l = 1;
            cfg_d = 0;
            cfg_s = 0;
            irq_mask = '0;
            exp_shadow_valid = 1'b0;
            exp_active_bank = 0;
            for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
        endtask

        task check_reset_values(input string what);
            expect_reg(ADDR_ID, ID_VALUE, {what, ": ID"});
            expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL"});
            expect_reg(ADDR_PULSE_CFG, 32'h0, {what, ": PULSE_CFG"});
            expect_reg(ADDR_STATUS, 32'h0, {what, ": STATUS"});
            expect_reg(ADDR_IRQ_MASK, 32'h0, {what, ": IRQ_MASK"});
            expect_reg(ADDR_COMMAND, 32'h0, {what, ": COMMAND"});
            expect_reg(ADDR_UPDATE_CYCLES, 32'h0, {what, ": UPDATE_CYCLES"});
            expect_reg(ADDR_MBIST_RESULT, 32'h0, {what, ": MBIST_RESULT"});
            for (int c = 0; c < 8; c++) begin
                expect_reg(ADDR_NORM + 16'(c), 32'h0000_4000, $sformatf("%s: NORM[%0d]", what, c));
                expect_reg(ADDR_ERR_ENERGY + 16'(c), 32'h0, $sformatf("%s: ERR_ENERGY[%0d]", what, c));
            end
        endtask

        task short_setup(input int points, input int factor, input int delay, input int coef_style);
            amp_default();
            write_pulse_cfg(points, factor, delay, 5);
            load_envelope(points, 0.6, 0);
            load_coef_bank(0, coef_style, 56);
            write_norms();
        endtask

        task measured_pulse(input string label, input int cap_words[$]);
            start_pulse(label);
            wait_pulse_end(400.0);
            wait_idle(200.0, label);
            expect_events(E_PULSE_DONE, label);
            capture_model();
            check_capture_words(cap_words);
        endtask

        // workload: closed loop over a calibration pulse and three updates
        task test_workload();
            logic [31:0] err_history[4][8];
            logic [31:0] value;
            int update_cycles;
            int words_all[$];
            int words_some[$];
            bit converging;
            for (int w = 0; w < 56; w++) words_all.push_back(w);
            words_some = '{0, 3, 6, 20, 21, 22, 23, 24, 25, 44, 45, 46, 47, 48};

            bring_up();
            amp_default();
            write_pulse_cfg(16, 16, 3, 6);
            load_envelope(16, 0.9, 2);
            load_coef_bank(0, 0, 56);
            write_norms();
            set_irq_mask(E_UPDATE_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);

            measured_pulse("workload pulse 0", '{128, 0, 255});
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "after the calibration pulse");

            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);
            update_cycles = 0;
            for (int p = 1; p <= 3; p++) begin
                if (p == 3) $display("FIGURE power_from_ns %0d", longint'($realtime));
                start_pulse($sformatf("workload pulse %0d", p));
                wait_pulse_end(400.0);
                wait_irq(300.0, pulse_label);
                if (p == 3) $display("FIGURE power_to_ns %0d", longint'($realtime));
                update_cycles = round_int((t_irq_rise - t_last_pulse_frame) / core_period);
                note($sformatf("%s: update done %0d core cycles after the last pulse frame", pulse_label,
                               update_cycles));
                expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
                expect_status(status_word(STATE_IDLE, 1, 1'(exp_active_bank), 0, 0, 0, 0), 32'hff, pulse_label);
                reg_read(ADDR_UPDATE_CYCLES, value);
                if (value == 0 || value > update_cycles || update_cycles - int'(value) > 200)
                    fail($sformatf("%s: UPDATE_CYCLES = %0d against %0d measured at the pins", pulse_label, value,
                                   update_cycles));
                capture_model();
                check_update((p == 1) ? words_all : words_some);
                for (int c = 0; c < 8; c++) err_history[p][c] = err_read[c];
            end

            converging = 1'b1;
            for (int c = 0; c < 8; c++) begin
                note($sformatf("ERR_ENERGY[%0d] over the updates: %0d %0d %0d", c, err_history[1][c], err_history[2][c],
                               err_history[3][c]));
                if (err_history[2][c] >= err_history[1][c] || err_history[3][c] >= err_history[2][c])
                    converging = 1'b0;
            end
            if (!converging) fail("error energy does not fall from update to update on every channel");
            if (update_cycles > 20000) fail($sformatf("update_cycles %0d over 20000", update_cycles));
        endtask

        // The update time of the throughput goal: one pulse of N = 16 and L = 16, so C = 256, at D = 31 with the
        // amplifier's loop matched to D, counted from dac_frame of the last pulse frame to irq for update_done.
        task test_update_time();
            logic [31:0] value;
            int cycles;

            restart_ok = df_seen;
            bring_up();
            restart_ok = 1'b0;
            amp_default();
            amp_latency = 30;
            write_pulse_cfg(16, 16, 31, 8);
            load_envelope(16, 0.9, 2);
            load_coef_bank(0, 1, 56);
            write_norms();
            set_irq_mask(E_UPDATE_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);

            start_pulse("update time at D = 31");
            wait_pulse_end(400.0);
            wait_irq(300.0, pulse_label);
            cycles = round_int((t_irq_rise - t_last_pulse_frame) / core_period);
            note($sformatf("%s: update done %0d core cycles after the last pulse frame", pulse_label, cycles));
            expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
            reg_read(ADDR_UPDATE_CYCLES, value);
            if (value == 0 || value > cycles || cycles - int'(value) > 200)
                fail($sformatf("%s: UPDATE_CYCLES = %0d against %0d measured at the pins", pulse_label, value, cycles));
            capture_model();
            check_capture_words('{0, 255});
            check_update('{0, 8, 13, 50, 55});

            if (cycles > 20000) fail($sformatf("update_cycles %0d over 20000", cycles));
            $display("FIGURE update_cycles %0d", cycles);
        endtask

        // resets of one domain at a time in mid-traffic
        task test_resets();
            logic [31:0] value;
            realtime released;

            bring_up();
            short_setup(16, 8, 3, 1);
            set_irq_mask(12'h0a5);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);

            // spi_cs_n alone: frames cut short during a pulse, then a full access right after
            start_pulse("spi_cs_n reset");
            spi_frame(8'h02, ADDR_IRQ_MASK, 32'h5a0, 40, 0, value);
            expect_reg(ADDR_IRQ_MASK, 32'h0a5, "write cut after 40 edges");
            spi_frame(8'h02, ADDR_IRQ_MASK, 32'h5a0, 55, 0, value);
            expect_reg(ADDR_IRQ_MASK, 32'h0a5, "write cut after 55 edges");
            spi_frame(8'h03, ADDR_ID, 32'h0, 28, 0, value);
            set_irq_mask(12'h3c3);
            expect_reg(ADDR_IRQ_MASK, 32'h3c3, "write after a cut read");
            if (!pulse_on) fail("bench: the cut frames did not overlap the pulse");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            set_irq_mask(12'h000);
            expect_events(E_PULSE_DONE, pulse_label);
            capture_model();
            check_capture_words('{32, 0, 63});

            // cnv_reset alone: written during a pulse, core and SPI keep working
            start_pulse("cnv_reset reset");
            wait_frame_slot(8, 3);
            abort_ok = 1'b1;
            restart_ok = 1'b1;
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
            if (!pulse_finished || pins.blank !== 1'b1) fail("blank not high after cnv_reset was written");
            else if (t_blank_rise - t_spi_issue > 20.0 * core_period)
                fail($sformatf("blank rose %0.1f ns after the cnv_reset write", t_blank_rise - t_spi_issue));
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 1, 0, 0), 32'hff, "converter held in reset");
            expect_events(E_CNV_RESET_ABORT, "cnv_reset during a pulse");
            expect_reg(ADDR_NORM + 16'd5, norm_reg[5], "NORM[5] across a converter reset");
            expect_reg(ADDR_PULSE_CFG, {3'b000, 5'd5, 3'b000, 5'd3, 2'b00, 6'd7, 8'd15},
                       "PULSE_CFG across a converter reset");
            pulse_trigger();
            #2000.0;
            expect_events(E_TRIGGER_IGNORED, "trigger while the converter is in reset");
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            wait_dac_frame();
            start_pulse("first pulse after cnv_reset");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            expect_events(E_PULSE_DONE, pulse_label);
            capture_model();
            check_capture_words('{40, 1});

            // rst_n alone: asserted during a pulse, a trigger in the first core cycle after release
            start_pulse("rst_n reset");
            wait_frame_slot(10, 7);
            abort_ok = 1'b1;
            restart_ok = 1'b1;
            pins.rst_n = 1'b0;
            #1.0;
            if (pins.blank !== 1'b1 || pins.dac_frame !== 1'b0 || pins.dac_data !== 16'h0)
                fail("DAC outputs not reset at once by rst_n");
            if (pins.pulse_active !== 1'b0 || pins.irq !== 1'b0 || pins.spi_miso !== 1'b0)
                fail("pulse_active, irq or spi_miso not low at once in rst_n");
            #999.0;
            forget_registers();
            pins.rst_n = 1'b1;
            released = $realtime;
            @(posedge pins.clk_core);
            @(posedge pins.clk_core);
            #1.0;
            t_trigger = $realtime;
            pins.trigger = 1'b1;
            repeat (6) @(posedge pins.clk_core);
            pins.trigger = 1'b0;
            #(1000.0 - ($realtime - released));
            expect_events(E_TRIGGER_IGNORED, "first frame after rst_n");
            check_reset_values("after rst_n");

            write_pulse_cfg(16, 4, 3, 5);
            write_norms();
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            measured_pulse("first pulse after rst_n", '{20, 63});
        endtask

        // fault pin during a pulse and during the capture window
        task test_fault();
            logic [31:0] value;
            int edges;
            bit blanked;

            bring_up();
            amp_default();
            write_pulse_cfg(16, 4, 31, 5);
            load_envelope(16, 0.6, 0);
            load_coef_bank(0, 1, 56);
            load_coef_bank(1, 1, 56);
            write_norms();
            set_irq_mask(E_FAULT_ABORT);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);

            // during the pulse
            start_pulse("fault in a pulse");
            wait_frame_slot(12, 20);
            abort_ok = 1'b1;
            restart_ok = 1'b1;
            @(posedge pins.clk_cnv);
            #5.0;
            pins.fault = 1'b1;
            edges = 0;
            blanked = 1'b0;
            while (edges < 3 && !blanked) begin
                @(posedge pins.clk_cnv);
                edges++;
                #2.0;
                blanked = (pins.blank === 1'b1 && pins.dac_data === 16'h0);
            end
            if (!blanked) fail("blank not high three converter edges after fault rose");
            else note($sformatf("blank high %0d converter edges after fault rose", edges));
            #2000.0;
            if (pins.pulse_active !== 1'b0) fail("pulse_active high after the fault");
            if (pins.irq !== 1'b1) fail("irq low after fault_abort");
            expect_status(status_word(STATE_IDLE, 0, 0, 1, 0, 0, 0), 32'hff, "fault held high");
            pulse_trigger();
            #1000.0;
            expect_events(E_FAULT_ABORT | E_TRIGGER_IGNORED, "fault in a pulse");
            #20000.0;
            expect_events(12'h000, "no update after the faulted pulse");
            pins.fault = 1'b0;
            #2000.0;
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "fault released");
            if (pulses_seen != 1 || pulse_on) fail("a pulse started without a new trigger after the fault");

            set_irq_mask(E_UPDATE_DONE);
            start_pulse("pulse after the fault");
            wait_pulse_end(100.0);
            wait_irq(200.0, pulse_label);
            expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
            capture_model();
            check_capture_words('{30});
            check_update('{1, 8, 9, 13, 50});

            // in the capture window, after the last pulse frame
            reg_write(ADDR_COMMAND, CMD_CLEAR_VALID);
            exp_shadow_valid = 1'b0;
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "shadow mark cleared");
            start_pulse("fault in the capture window");
            wait_pulse_end(100.0);
            reg_read(env_address(0, 1, 0), value);
            if (value !== 32'h0) fail("ENV read in the capture window returned data");
            @(posedge pins.dac_frame);
            repeat (3) @(posedge pins.clk_cnv);
            #5.0;
            restart_ok = 1'b1;
            pins.fault = 1'b1;
            #3000.0;
            pins.fault = 1'b0;
            #2000.0;
            expect_events(E_PULSE_DONE | E_FAULT_ABORT | E_ACCESS_REFUSED, pulse_label);
            #30000.0;
            expect_events(12'h000, "no update after a fault in the capture window");
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "after a fault in the capture window");
            check_coef_words(1, '{0, 8, 9, 30, 55}, "shadow bank after a fault in the capture window");
            start_pulse("pulse without a swap after the fault");
            wait_pulse_end(100.0);
            wait_irq(200.0, pulse_label);
            expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
            capture_model();
            check_update('{2, 14});
        endtask

        // converter clock lost in mid-pulse, and cnv_reset written in mid-pulse
        task test_clk_cnv_stop();
            realtime last_tick;
            realtime deadline;
            real cycles;

            bring_up();
            short_setup(16, 4, 3, 1);
            set_irq_mask(12'hfff);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);

            start_pulse("clk_cnv stopped");
            wait_frame_slot(10, 5);
            abort_ok = 1'b1;
            restart_ok = 1'b1;
            pins.cnv_run = 1'b0;
            last_tick = t_df_rise;
            deadline = $realtime + 400.0 * core_period;
            while (pins.blank !== 1'b1 && $realtime < deadline) @(posedge pins.clk_core);
            cycles = ($realtime - last_tick) / core_period;
            if (pins.blank !== 1'b1) fail("blank not high with clk_cnv stopped");
            else if (cycles < 134.0 || cycles > 142.0)
                fail($sformatf("watchdog blanked the bus %0.1f core cycles after the last frame tick", cycles));
            else note($sformatf("watchdog blanked the bus %0.1f core cycles after the last frame tick", cycles));
            if (pins.dac_data !== 16'h0) fail("dac_data not zero after the watchdog abort");
            #200.0;
            if (pins.pulse_active !== 1'b0) fail("pulse_active high after the watchdog abort");
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'h8f, "watchdog abort");
            expect_events(E_WATCHDOG_ABORT, "watchdog abort");
            #3000.0;
            if (pins.blank !== 1'b1 || pins.dac_data !== 16'h0) fail("DAC bus not blank while clk_cnv is stopped");
            pulse_finished = 1'b1;
            pins.cnv_run = 1'b1;
            wait_dac_frame();
            #2000.0;
            if (pulses_seen != 1) fail("the pulse resumed when clk_cnv returned");
            expect_events(12'h000, "clk_cnv back");
            measured_pulse("pulse after clk_cnv returned", '{33, 2});

            start_pulse("cnv_reset in a pulse");
            wait_frame_slot(6, 12);
            abort_ok = 1'b1;
            restart_ok = 1'b1;
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
            if (!pulse_finished || pins.blank !== 1'b1) fail("blank not high after cnv_reset was written");
            else if (t_blank_rise - t_spi_issue > 20.0 * core_period)
                fail($sformatf("blank rose %0.1f ns after the cnv_reset write", t_blank_rise - t_spi_issue));
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 1, 0, 0), 32'hff, "cnv_reset held");
            expect_events(E_CNV_RESET_ABORT, "cnv_reset in a pulse");
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            wait_dac_frame();
            #2000.0;
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "cnv_reset released");
            measured_pulse("pulse after cnv_reset", '{12});

            // S = 272 frames, so the feedback window closes while the pulse still runs. The converter clock stops
            // for 400 ns in every other frame, which fills the DAC FIFO but stays under the watchdog's two frames.
            // NORM near magnitude 2 drives the feedback of channels 0 to 2 into saturation.
            write_pulse_cfg(16, 17, 3, 5);
            write_norm(0, 32'h7fff_8001);
            write_norm(1, 32'h8001_8001);
            write_norm(2, 32'h8001_8001);
            start_pulse("pulse with converter clock pauses");
            while (!pulse_on) @(negedge pins.clk_cnv);
            for (int f = 2; f < 40 && pulse_on; f += 2) begin
                while (pulse_on && !(pulse_frames == f && slot == (7 * f) % 25)) @(negedge pins.clk_cnv);
                pins.cnv_run = 1'b0;
                #400.0;
                pins.cnv_run = 1'b1;
            end

            // Pauses at slot 14 of every third frame, where the frame's last word has just left the FIFO. No word
            // is read for the nine gap slots and the 480 ns pause, so the DAC FIFO comes within one word of full.
            // A pause of 480 ns puts the frame ticks 980 ns apart, inside the watchdog's 134 core cycles.
            for (int f = 60; f < 250 && pulse_on; f += 3) begin
                while (pulse_on && !(pulse_frames == f && slot == 14)) @(negedge pins.clk_cnv);
                pins.cnv_run = 1'b0;
                #480.0;
                pins.cnv_run = 1'b1;
            end
            wait_pulse_end(200.0);
            wait_idle(50.0, pulse_label);
            expect_events(E_PULSE_DONE, pulse_label);
            capture_model();
            for (int half = 0; half < 2; half++) begin
                cap_check(0, 255, half);
                cap_check(7, 255, half);
            end
            check_saturated_feedback(0, 0, 16'h8000);
            check_saturated_feedback(1, 0, 16'h7fff);
            check_saturated_feedback(2, 1, 16'h7fff);

            // capture mode, then back to functional mode without a reset
            capture_visit();
            write_pulse_cfg(4, 2, 3, 5);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            start_pulse("first pulse after capture mode");
            wait_pulse_end(50.0);
            wait_idle(20.0, pulse_label);
            expect_events(E_PULSE_DONE, pulse_label);
            capture_model();
            check_capture_feedback(0, 0, 3);
            check_capture_feedback(5, 0, 3);
        endtask

        // up to two feedback words of one channel whose z.i (part 0) or z.q (part 1) the model shows at a limit
        task check_saturated_feedback(input int channel, input int part, input logic [15:0] limit);
            int found;
            found = 0;
            for (int w = 0; w < int'(model.capture_count()) && found < 2; w++) begin
                if (model.cap_ram[channel][w][32 + 16 * part +: 16] == limit) begin
                    cap_check(channel, w, 1);
                    found++;
                end
            end
            if (found == 0)
                fail($sformatf("bench: no feedback word of channel %0d with %s at 0x%04h", channel,
                               part ? "z.q" : "z.i", limit));
        endtask

        // In capture mode every group gate is open, the converter roots take group clocks and rst_n drives every
        // reset directly. We stop both clocks low, reset in capture, give 60 pad edges of 10 ns with adc_frame
        // high at the first, and return to functional mode without a reset. The ADC side has then seen one frame,
        // so the first ADC frame after the return has parity 1.
        task capture_visit();
            logic expected;
            logic frame_high;
            logic blank_high;

            mon_on = 1'b0;
            pins.cnv_run = 1'b0;
            @(negedge pins.clk_core);
            pins.core_run = 1'b0;
            if (pins.clk_cnv) @(negedge pins.clk_cnv);
            adc_countdown = 0;
            adc_slot = -1;
            pins.adc_frame = 1'b0;
            #50.0;
            pins.test_mode = 1'b1;
            pins.scan_en = 1'b0;
            #50.0;
            pins.rst_n = 1'b0;
            #200.0;
            pins.rst_n = 1'b1;
            #20.0;
            pins.adc_frame = 1'b1;
            #30.0;

            // dac_frame in slot 0 from the first edge after the reset, changing only at rising pad edges
            for (int e = 1; e <= 60; e++) begin
                pins.clk_core = 1'b1;
                #4.0;
                pins.adc_frame = 1'b0;
                frame_high = pins.dac_frame;
                blank_high = pins.blank;
                #1.0;
                pins.clk_core = 1'b0;
                #4.0;
                expected = ((e - 1) % 25 == 0);
                if (frame_high !== expected || pins.dac_frame !== expected)
                    fail($sformatf("capture edge %0d: dac_frame %b, then %b before the next edge, expected %b", e,
                                   frame_high, pins.dac_frame, expected));
                if (blank_high !== 1'b1 || pins.blank !== 1'b1) fail($sformatf("capture edge %0d: blank low", e));
                if (pins.pulse_active !== 1'b0 || pins.irq !== 1'b0)
                    fail($sformatf("capture edge %0d: pulse_active or irq high", e));
                #1.0;
            end

            #50.0;
            pins.test_mode = 1'b0;
            #50.0;
            forget_registers();
            par_first = 1'b1;
            parity_learned = 1'b1;
            restart_ok = 1'b1;
            df_seen = 1'b0;
            slot = -1;
            pins.core_run = 1'b1;
            pins.cnv_run = 1'b1;
            #100.0;
            mon_on = 1'b1;
            #1000.0;
        endtask

        // host accesses that meet a pulse or an update
        task test_collisions();
            logic [31:0] value;
            realtime issued[$];
            int words_some[$];
            words_some = '{0, 5, 8, 13, 50, 55};

            bring_up();
            amp_default();
            write_pulse_cfg(16, 12, 3, 5);
            load_envelope(16, 0.6, 0);
            load_coef_bank(0, 1, 64);
            load_coef_bank(1, 1, 64);
            write_norms();
            set_irq_mask(E_UPDATE_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);

            // in PULSE
            start_pulse("collisions in a pulse");
            reg_write(env_address(1, 2, 0), 32'h1234_5678);
            reg_read(cap_address(3, 1, 1), value);
            if (value !== 32'h0) fail("CAP read in a pulse returned data");
            reg_write(coef_address(1, 9, 0), 32'hdead_beef);
            reg_read(coef_address(0, 0, 0), value);
            if (value !== 32'h0) fail("COEF read in a pulse returned data");
            reg_read(env_address(0, 0, 0), value);
            if (value !== 32'h0) fail("ENV read in a pulse returned data");
            pulse_trigger();
            write_pulse_cfg(16, 16, 3, 5);
            write_norm(2, norm_value(2, 0.95));
            reg_write(ADDR_COMMAND, CMD_SET_VALID);
            exp_shadow_valid = 1'b1;
            reg_write(ADDR_COMMAND, CMD_MBIST);
            if (!pulse_on || pulse_finished) fail("bench: the accesses did not fit in the pulse");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            expect_events(E_PULSE_DONE | E_ACCESS_REFUSED | E_TRIGGER_IGNORED | E_UPDATE_SKIPPED, pulse_label);
            expect_status(status_word(STATE_IDLE, 1, 0, 0, 0, 0, 0), 32'hff, "shadow marked valid in a pulse");
            expect_reg(env_address(1, 2, 0), model.env_ram[1][2][31:0], "ENV word after a refused write");
            expect_reg(coef_address(1, 9, 0), model.coef_ram[1][9][31:0], "COEF word after a refused write");
            capture_model();
            check_capture_words('{100, 191});
            check_capture_feedback(2, 0, 3);

            // in UPDATE, after a swap with the valid mark
            start_pulse("collisions in an update");
            expect_status(status_word(STATE_PULSE, 0, 1, 0, 0, 0, 1), 32'hff, "swap with the valid mark");
            wait_pulse_end(300.0);
            wait_state(STATE_UPDATE, 60.0, pulse_label);
            reg_write(coef_address(0, 60, 1), 32'hcafe_f00d);
            issued.push_back(t_spi_issue);
            reg_write(ADDR_COMMAND, CMD_SET_VALID);
            issued.push_back(t_spi_issue);
            reg_write(coef_address(1, 61, 0), 32'h0bad_c0de);
            issued.push_back(t_spi_issue);
            reg_read(cap_address(0, 0, 0), value);
            issued.push_back(t_spi_issue);
            if (value !== 32'h0) fail("CAP read in an update returned data");
            reg_read(env_address(2, 3, 1), value);
            if (value !== model.env_ram[2][3][63:32]) fail("ENV read in an update did not return the envelope");
            reg_write(env_address(3, 200, 0), 32'h5a5a_1234);
            model.env_ram[3][200][31:0] = 32'h5a5a_1234;
            issued.push_back(t_spi_issue);
            reg_write(ADDR_COMMAND, CMD_MBIST);
            issued.push_back(t_spi_issue);
            wait_irq(200.0, pulse_label);
            foreach (issued[i]) begin
                if (issued[i] > t_irq_rise)
                    fail($sformatf("bench: collision access %0d came after the update ended", i));
            end
            expect_events(E_PULSE_DONE | E_UPDATE_DONE | E_SHADOW_REFUSED | E_ACCESS_REFUSED, pulse_label);
            expect_status(status_word(STATE_IDLE, 1, 1, 0, 0, 0, 0), 32'hff, "after the update with collisions");
            capture_model();
            check_update(words_some);
            check_coef_words(0, '{60}, "shadow word written during the update");
            check_coef_words(1, '{61}, "active word written during the update");
            expect_reg(env_address(3, 200, 0), 32'h5a5a_1234, "ENV word written during the update");

            // trigger during an update aborts it
            write_pulse_cfg(16, 16, 3, 5);
            start_pulse("pulse before an aborted update");
            write_pulse_cfg(16, 4, 3, 5);
            wait_pulse_end(300.0);
            wait_state(STATE_UPDATE, 60.0, pulse_label);
            start_pulse("pulse that aborts an update");
            wait_pulse_end(100.0);
            wait_irq(200.0, pulse_label);
            expect_events(E_PULSE_DONE | E_UPDATE_ABORTED | E_UPDATE_DONE, "trigger during an update");
            expect_status(status_word(STATE_IDLE, 1, 0, 0, 0, 0, 0), 32'hff, "after the aborted update");
            capture_model();
            check_update(words_some);

            // swap without and with the valid mark
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            reg_write(ADDR_COMMAND, CMD_CLEAR_VALID);
            exp_shadow_valid = 1'b0;
            start_pulse("pulse with the mark cleared");
            expect_status(status_word(STATE_PULSE, 0, 0, 0, 0, 0, 1), 32'hff, "no swap without the valid mark");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            reg_write(ADDR_COMMAND, CMD_SET_VALID);
            exp_shadow_valid = 1'b1;
            expect_status(status_word(STATE_IDLE, 1, 0, 0, 0, 0, 0), 32'hff, "valid mark set by the host");
            start_pulse("pulse with the mark set by the host");
            expect_status(status_word(STATE_PULSE, 0, 1, 0, 0, 0, 1), 32'hff, "swap with the host's valid mark");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            expect_events(E_PULSE_DONE, "swaps");
        endtask

        // capture contents at the shortest and longest loop delay
        task test_loop_delay();
            int delays[2] = '{0, 31};
            bring_up();
            short_setup(8, 4, 0, 1);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);
            foreach (delays[i]) begin
                write_pulse_cfg(8, 4, delays[i], 5);
                start_pulse($sformatf("loop delay %0d", delays[i]));
                wait_pulse_end(100.0);
                wait_idle(100.0, pulse_label);
                expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
                capture_model();
                check_capture_feedback(0, 0, 31);
                check_capture_feedback(7, 0, 31);
                check_capture_words('{16, 0, 1, 31});
                check_update('{7, 50, 51, 52, 53, 54, 55});
            end
        endtask

        // a long idle gap with the ADC streaming channel-coded words, then every feedback word checked
        task test_long_gap();
            bring_up();
            short_setup(8, 4, 3, 1);
            amp_ident = 1'b1;
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            #300000.0;
            start_pulse("pulse after a long gap");
            wait_pulse_end(100.0);
            wait_idle(50.0, pulse_label);
            expect_events(E_PULSE_DONE, pulse_label);
            capture_model();
            for (int c = 0; c < 8; c++) check_capture_feedback(c, 0, 31);
            for (int c = 0; c < 8; c++) begin
                cap_check(c, 0, 0);
                cap_check(c, 31, 0);
            end
        endtask

        // parity of the ADC frame that carried feedback frame 0 of the last pulse
        function bit first_feedback_parity();
            return par_first ^ 1'((adc_log_k[pulse_first_index % LOG_FRAMES] - 1) & 1);
        endfunction

        // one short pulse per phase of adc_frame against dac_frame, every phase from 0 to 24
        task test_adc_phases();
            int shapes[4][2] = '{'{2, 2}, '{3, 1}, '{1, 2}, '{4, 1}};
            int phase;
            int sent_phase;
            int frames;
            int covered;
            int parities[2];

            bring_up();
            short_setup(4, 1, 3, 1);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);

            // The parity is held to the rule for the first frame after the converter reset instead of being learned
            // from a capture, so a feedback frame 0 taken one frame off also shows as a sign error.
            par_first = 1'b0;
            parity_learned = 1'b1;

            covered = 0;
            parities = '{0, 0};
            for (int i = 0; i < 25; i++) begin
                phase = (7 * i) % 25;
                write_pulse_cfg(shapes[i % 4][0], shapes[i % 4][1], 3, 5);
                adc_phase_next = phase;
                while (adc_phase != phase) @(negedge pins.clk_cnv);
                start_pulse($sformatf("ADC phase %0d", phase));
                wait_pulse_end(20.0);
                wait_idle(20.0, pulse_label);
                expect_events(E_PULSE_DONE, pulse_label);
                capture_model();
                frames = cfg_n * cfg_l;
                check_capture_feedback(i % 8, 0, frames - 1);
                check_capture_feedback((i + 5) % 8, 0, frames - 1);
                sent_phase = adc_log_phase[pulse_first_index % LOG_FRAMES];
                if (sent_phase != phase) fail($sformatf("bench: feedback frame 0 sent at phase %0d", sent_phase));
                parities[first_feedback_parity()]++;
                covered++;
            end
            note($sformatf("%0d of 25 ADC phases covered, feedback frame 0 with parity 0 in %0d pulses and 1 in %0d",
                           covered, parities[0], parities[1]));
            if (parities[0] == 0 || parities[1] == 0) fail("bench: feedback frame 0 never changed its parity");
        endtask

        // pulses an odd number of frames apart with the IF running on from the converter reset, and updates that
        // must lower the error energy from pulse to pulse
        task test_odd_gap();
            logic [31:0] err_last[8];
            int words[$];
            int trigger_frame;
            int latency;
            int previous_first;
            int gap;
            bit previous_parity;
            bit parity;
            bit previous_odd;
            bit done;

            for (int c = 0; c < 8; c++) words.push_back(8 + 6 * c);
            words.push_back(3);
            words.push_back(17);
            words.push_back(55);

            bring_up();
            short_setup(4, 2, 3, 1);
            write_pulse_cfg(4, 2, 3, 1);
            set_irq_mask(E_UPDATE_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);
            par_first = 1'b0;
            parity_learned = 1'b1;

            // The trigger goes in a chosen DAC frame, and the latency of the last pulse picks the frame that puts
            // the next pulse an odd number of frames after it. A pulse that lands one frame off is repeated.
            trigger_frame = dac_frame_index + 2;
            latency = 0;
            previous_first = 0;
            previous_parity = 1'b0;
            previous_odd = 1'b0;
            done = 1'b0;
            for (int p = 0; p < 5 && !done; p++) begin
                if (p > 0) begin
                    trigger_frame = dac_frame_index + 2;
                    if ((trigger_frame + latency - previous_first) % 2 == 0) trigger_frame++;
                end
                do @(posedge pins.dac_frame); while (total_frames < trigger_frame);
                #100.0;
                start_pulse($sformatf("odd gap pulse %0d", p));
                wait_pulse_end(30.0);
                wait_irq(60.0, pulse_label);
                expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
                capture_model();
                for (int c = 0; c < 8; c++) check_capture_feedback(c, 0, 7);
                check_capture_words('{0, 5});
                check_update(words);

                latency = pulse_first_index - trigger_frame;
                parity = first_feedback_parity();
                note($sformatf("%s: ERR_ENERGY %0d %0d %0d %0d %0d %0d %0d %0d", pulse_label, err_read[0], err_read[1],
                               err_read[2], err_read[3], err_read[4], err_read[5], err_read[6], err_read[7]));
                if (p > 0) begin
                    gap = pulse_first_index - previous_first;
                    note($sformatf("%s: %0d frames after the last pulse, feedback frame 0 parity %0d", pulse_label, gap,
                                   parity));
                    for (int c = 0; c < 8; c++) begin
                        if (err_read[c] >= err_last[c])
                            fail($sformatf("%s: ERR_ENERGY[%0d] did not fall, %0d then %0d", pulse_label, c,
                                           err_last[c], err_read[c]));
                    end
                    done = previous_odd;
                    previous_odd = (gap % 2 == 1);
                    if (previous_odd && parity == previous_parity)
                        fail("bench: feedback frame 0 kept its parity across an odd gap");
                end
                previous_first = pulse_first_index;
                previous_parity = parity;
                err_last = err_read;
            end
            if (!done) fail("bench: no update after a pulse an odd number of frames from the previous one");
        endtask

        // interpolation by 1, 64 and an odd factor
        task test_interp();
            bring_up();
            amp_default();
            write_pulse_cfg(32, 1, 3, 5);
            load_envelope(32, 1.0, 1);
            load_coef_bank(0, 1, 56);
            write_norms();
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            measured_pulse("interpolation by 1", '{16, 0, 31});
            write_pulse_cfg(3, 64, 3, 5);
            measured_pulse("interpolation by 64", '{100, 191});
            write_pulse_cfg(4, 5, 3, 5);
            measured_pulse("interpolation by 5", '{7});
        endtask

        // the first SPI frame after reset, register map, and rst_n in mid-frame
        task test_spi_first();
            logic [31:0] value;
            realtime released;

            pins.rst_n = 1'b1;
            #2.0;
            pins.rst_n = 1'b0;
            #300.0;
            pins.rst_n = 1'b1;
            released = $realtime;
            #100.0;
            mon_on = 1'b1;
            #900.0;
            expect_reg(ADDR_ID, ID_VALUE, "first frame 1 us after rst_n release");
            for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
            check_reset_values("after power-up reset");

            // register widths, read-only and unmapped addresses
            reg_write(ADDR_PULSE_CFG, 32'hffff_ffff);
            expect_reg(ADDR_PULSE_CFG, 32'h1f1f_3fff, "PULSE_CFG fields");
            reg_write(ADDR_PULSE_CFG, 32'h0);
            reg_write(ADDR_IRQ_MASK, 32'hffff_ffff);
            expect_reg(ADDR_IRQ_MASK, 32'h0000_0fff, "IRQ_MASK fields");
            reg_write(ADDR_IRQ_MASK, 32'h0);
            reg_write(ADDR_NORM + 16'd3, 32'hffff_ffff);
            expect_reg(ADDR_NORM + 16'd3, 32'hffff_ffff, "NORM[3] all ones");
            reg_write(ADDR_NORM + 16'd3, 32'h1234_5678);
            expect_reg(ADDR_NORM + 16'd3, 32'h1234_5678, "NORM[3]");
            reg_write(ADDR_CTRL, 32'hffff_fff8);
            expect_reg(ADDR_CTRL, 32'h0, "CTRL above bit 2");
            reg_write(ADDR_ID, 32'h0);
            reg_write(ADDR_STATUS, 32'hff);
            reg_write(ADDR_UPDATE_CYCLES, 32'h1234);
            reg_write(ADDR_ERR_ENERGY + 16'd1, 32'h1234);
            expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
            expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
            expect_reg(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
            expect_reg(ADDR_ERR_ENERGY + 16'd1, 32'h0, "ERR_ENERGY[1] after a write");
            reg_write(16'h0009, 32'hffff_ffff);
            expect_reg(16'h0009, 32'h0, "unmapped 0x0009");
            expect_reg(16'h000f, 32'h0, "unmapped 0x000f");
            expect_reg(16'h0020, 32'h0, "unmapped 0x0020");
            expect_reg(16'h0800, 32'h0, "unmapped 0x0800");
            expect_reg(16'h4000, 32'h0, "unmapped 0x4000");
            expect_reg(16'hffff, 32'h0, "unmapped 0xffff");

            // other commands issue nothing
            set_irq_mask(12'h0f0);
            spi_frame(8'h0a, ADDR_IRQ_MASK, 32'h00f, 0, 0, value);
            spi_frame(8'h82, ADDR_IRQ_MASK, 32'h00f, 0, 0, value);
            spi_frame(8'h0b, ADDR_ID, 32'h0, 0, 0, value);
            if (value !== 32'h0) fail("MISO carried data for an unknown command");
            expect_reg(ADDR_IRQ_MASK, 32'h0f0, "IRQ_MASK after unknown commands");
            spi_frame(8'h02, ADDR_IRQ_MASK, 32'h00f, 64, 0, value);
            expect_reg(ADDR_IRQ_MASK, 32'h00f, "IRQ_MASK written by a frame with trailing bits");

            // EVENTS clears only the bits written as one, irq follows the mask
            set_irq_mask(E_TRIGGER_IGNORED);
            pulse_trigger();
            #500.0;
            if (pins.irq !== 1'b1) fail("irq low with trigger_ignored pending and enabled");
            reg_write(ADDR_EVENTS, 32'h0000_0eff);
            expect_reg(ADDR_EVENTS, {20'h0, E_TRIGGER_IGNORED}, "EVENTS after clearing other bits");
            if (pins.irq !== 1'b1) fail("irq fell when other EVENTS bits were cleared");
            set_irq_mask(12'h0);
            if (pins.irq !== 1'b0) fail("irq high with the event masked");
            set_irq_mask(E_TRIGGER_IGNORED);
            if (pins.irq !== 1'b1) fail("irq low after unmasking a pending event");
            reg_write(ADDR_EVENTS, {20'h0, E_TRIGGER_IGNORED});
            expect_reg(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
            if (pins.irq !== 1'b0) fail("irq high after EVENTS was cleared");

            // rst_n asserted in the middle of a write, with the request toggle of the last frame high
            reg_write(ADDR_NORM + 16'd1, 32'h1111_2222);
            expect_reg(ADDR_NORM + 16'd1, 32'h1111_2222, "NORM[1] before the reset");
            if (spi_issued % 2 == 1) reg_write(ADDR_NORM + 16'd0, 32'h0000_4000);
            reg_write(ADDR_NORM + 16'd1, 32'h1111_2222);
            restart_ok = 1'b1;
            spi_frame(8'h02, ADDR_NORM + 16'd2, 32'h3333_4444, 0, 30, value);
            if (pins.spi_miso !== 1'b0 || pins.blank !== 1'b1 || pins.irq !== 1'b0) fail("outputs not reset in rst_n");
            #500.0;
            pins.rst_n = 1'b1;
            released = $realtime;
            #1000.0;
            expect_reg(ADDR_ID, ID_VALUE, "first frame after rst_n in mid-frame");
            expect_reg(ADDR_NORM + 16'd1, 32'h0000_4000, "NORM[1] after rst_n in mid-frame");
            expect_reg(ADDR_NORM + 16'd2, 32'h0000_4000, "NORM[2] after rst_n in mid-frame");
            expect_reg(ADDR_NORM + 16'd3, 32'h0000_4000, "NORM[3] after rst_n in mid-frame");
            expect_reg(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after rst_n in mid-frame");

            // rst_n asserted in the data phase of a read
            restart_ok = 1'b1;
            spi_frame(8'h03, ADDR_ID, 32'h0, 0, 40, value);
            if (value[31:24] !== ID_VALUE[31:24]) fail($sformatf("read before rst_n returned 0x%08h", value));
            if (value[23:0] !== 24'h0) fail($sformatf("MISO not low after rst_n in a read: 0x%08h", value));
            #300.0;
            pins.rst_n = 1'b1;
            #1000.0;
            expect_reg(ADDR_ID, ID_VALUE, "first frame after rst_n in a read");
            expect_events(12'h000, "after resets in mid-frame");

            // a short visit to shift and capture, then a reset back to functional mode
            mon_on = 1'b0;
            pins.test_mode = 1'b1;
            pins.scan_en = 1'b1;
            repeat (40) @(posedge pins.clk_core);
            pins.scan_en = 1'b0;
            repeat (4) @(posedge pins.clk_core);
            pins.scan_en = 1'b1;
            repeat (8) @(posedge pins.clk_core);
            pins.scan_en = 1'b0;
            pins.test_mode = 1'b0;
            pins.rst_n = 1'b0;
            #1000.0;
            pins.rst_n = 1'b1;
            df_seen = 1'b0;
            slot = -1;
            #100.0;
            mon_on = 1'b1;
            #900.0;
            check_reset_values("after a visit to test mode");
        endtask

        // March test through the registers
        task test_mbist();
            logic [31:0] value;
            realtime started;
            real cycles;

            bring_up();
            set_irq_mask(E_MBIST_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            reg_write(ADDR_COMMAND, CMD_MBIST);
            started = t_spi_issue;
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 1, 0), 32'hff, "MBIST running");
            reg_read(env_address(0, 0, 0), value);
            if (value !== 32'h0) fail("ENV read during MBIST returned data");
            reg_write(coef_address(0, 0, 0), 32'h1);
            pulse_trigger();
            wait_irq(300.0, "MBIST");
            cycles = (t_irq_rise - started) / core_period;
            note($sformatf("MBIST took %0.0f core cycles", cycles));
            if (cycles > 20000.0) fail($sformatf("MBIST took %0.0f core cycles", cycles));
            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'hff, "MBIST finished");
            expect_events(E_MBIST_DONE | E_ACCESS_REFUSED | E_TRIGGER_IGNORED, "MBIST");
            expect_reg(ADDR_MBIST_RESULT, 32'h0, "MBIST_RESULT");
            expect_reg(ADDR_COMMAND, 32'h0, "COMMAND after MBIST");

            // every RAM ends holding the checkerboard background of zero
            expect_reg(env_address(0, 0, 0), 32'haaaa_aaaa, "ENV RAM 0 word 0 after MBIST");
            expect_reg(env_address(3, 255, 1), 32'haaaa_aaaa, "ENV RAM 3 word 255 after MBIST");
            expect_reg(cap_address(0, 17, 0), 32'haaaa_aaaa, "CAP RAM 0 word 17 after MBIST");
            expect_reg(cap_address(7, 255, 1), 32'haaaa_aaaa, "CAP RAM 7 word 255 after MBIST");
            expect_reg(coef_address(0, 0, 0), 32'haaaa_aaaa, "COEF bank 0 word 0 after MBIST");
            expect_reg(coef_address(1, 63, 1), 32'haaaa_aaaa, "COEF bank 1 word 63 after MBIST");

            // the host can use the memories again, one half at a time
            reg_write(env_address(2, 5, 0), 32'h89ab_cdef);
            expect_reg(env_address(2, 5, 1), 32'haaaa_aaaa, "ENV upper half after a lower-half write");
            expect_reg(env_address(2, 5, 0), 32'h89ab_cdef, "ENV lower half written");
            for (int ram = 0; ram < 4; ram++) begin
                if (ram != 2)
                    expect_reg(env_address(ram, 5, 0), 32'haaaa_aaaa,
                               $sformatf("ENV RAM %0d word 5 after a write to RAM 2", ram));
            end
            reg_write(coef_address(1, 7, 1), 32'h0123_4567);
            expect_reg(coef_address(1, 7, 0), 32'haaaa_aaaa, "COEF lower half after an upper-half write");
            expect_reg(coef_address(1, 7, 1), 32'h0123_4567, "COEF upper half written");
            expect_reg(coef_address(0, 7, 1), 32'haaaa_aaaa, "COEF bank 0 word 7 after a write to bank 1");
            reg_write(cap_address(4, 9, 1), 32'h1234_5678);
            expect_events(E_ACCESS_REFUSED, "CAP write in idle");
            expect_reg(cap_address(4, 9, 1), 32'haaaa_aaaa, "CAP word after a refused write");
        endtask

        // MBIST start against the trigger pin
        localparam logic [31:0] MBIST_BACKGROUND = 32'haaaa_aaaa;

        // rising spi_sclk edge k of a frame, counted from the fall of spi_cs_n as spi_frame drives it
        function real spi_edge(input int k);
            return (2 * k - 1) * SCLK_HALF;
        endfunction

        function string half_cycles_text(input int half_cycles);
            int magnitude;
            magnitude = (half_cycles < 0) ? -half_cycles : half_cycles;
            return $sformatf("%s%0d.%0d", (half_cycles < 0) ? "-" : "+", magnitude / 2, 5 * (magnitude % 2));
        endfunction

        // One step: the trigger pin rises half_cycles half core cycles after SPI edge 56 of the start-MBIST write
        // (before it where negative) and stays high for 20 ns. The write starts 1 ns after a rising clk_core edge and
        // its edge 56 comes 740 core cycles later, so every trigger rises 1 ns after a clk_core edge. With pulse_off
        // set the step works as a host of releases 1.0 and 1.1 must: CTRL.pulse_en is cleared before the write and
        // set again once mbist_done has been read, and MBIST is the only outcome accepted.
        task mbist_meet_step(input int half_cycles, input bit pulse_off, output string outcome,
                             output bit memories_lost);
            realtime t_step;
            realtime deadline;
            logic [31:0] status;
            logic [31:0] events;
            logic [31:0] result;
            logic [31:0] value;
            int pulses_before;
            int frames_before;
            int frames;
            bit busy_seen;
            bit pulse_ran;
            bit mbist_ran;
            string label;

            label = $sformatf("trigger %s core cycles from the MBIST start%s", half_cycles_text(half_cycles),
                              pulse_off ? " with pulse_en low" : "");
            pulses_before = pulses_seen;
            frames_before = frames_checked;
            if (pulse_off) reg_write(ADDR_CTRL, 32'h0);
            expect_pulse(label);

            @(posedge pins.clk_core);
            #1.0;
            t_step = $realtime;
            fork
                reg_write(ADDR_COMMAND, CMD_MBIST);
                begin
                    #(spi_edge(56) + half_cycles * core_period / 2.0);
                    t_trigger = $realtime;
                    pins.trigger = 1'b1;
                    #20.0;
                    pins.trigger = 1'b0;
                end
            join
            if (round_int(2.0 * (t_trigger - t_spi_issue) / core_period) != half_cycles)
                fail($sformatf("bench: %s: the trigger came %0.2f ns after edge 56", label, t_trigger - t_spi_issue));

            // both requests are over once the sequencer is in IDLE and MBIST is not busy
            busy_seen = 1'b0;
            deadline = $realtime + 120000.0;
            do begin
                read_status(status);
                if (status[6]) busy_seen = 1'b1;
            end while ((status[1:0] != STATE_IDLE || status[6]) && $realtime < deadline);
            if (status[1:0] != STATE_IDLE || status[6])
                fail($sformatf("%s: STATUS 0x%08h 120 us after the write", label, status));

            pulse_ran = (pulses_seen != pulses_before) || (t_pulse_active_rise > t_step);
            if (pulses_seen != pulses_before) wait_pulse_end(20.0);
            pulse_expected = 1'b0;
            model_armed = 1'b0;
            frames = frames_checked - frames_before;

            reg_read(ADDR_EVENTS, events);
            reg_read(ADDR_MBIST_RESULT, result);
            mbist_ran = busy_seen || (events & 32'(E_MBIST_DONE)) != 0;
            if (pins.irq !== ((events & 32'(E_MBIST_DONE)) != 0))
                fail($sformatf("%s: irq = %b with EVENTS 0x%08h and only mbist_done enabled", label, pins.irq, events));
            if (pulse_off) reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            memories_lost = mbist_ran;

            if (pulse_ran && mbist_ran) begin
                outcome = "both";
                fail($sformatf("%s: MBIST and the pulse both ran, EVENTS = %s, %0d of %0d pulse frames off the model%s",
                               label, event_names(events), frame_mismatches, frames,
                               (frame_mismatches != 0) ? {", first ", first_mismatch} : ""));
            end else if (!pulse_ran && !mbist_ran) begin
                outcome = "neither";
                fail($sformatf("%s: neither MBIST nor the pulse ran, EVENTS = %s", label, event_names(events)));
            end else if (mbist_ran) begin
                outcome = "MBIST";
                if (events !== 32'(E_MBIST_DONE | E_TRIGGER_IGNORED))
                    fail($sformatf("%s: MBIST ran with EVENTS = %s, expected %s", label, event_names(events),
                                   event_names(32'(E_MBIST_DONE | E_TRIGGER_IGNORED))));
                // the memory models have no faults
                if (result !== 32'h0) fail($sformatf("%s: MBIST_RESULT = 0x%08h after MBIST", label, result));
                reg_read(env_address(0, 0, 0), value);
                if (value !== MBIST_BACKGROUND)
                    fail($sformatf("%s: ENV RAM 0 word 0 = 0x%08h after MBIST, expected 0x%08h", label, value,
                                   MBIST_BACKGROUND));
                reg_read(coef_address(0, 55, 1), value);
                if (value !== MBIST_BACKGROUND)
                    fail($sformatf("%s: COEF bank 0 word 55 = 0x%08h after MBIST, expected 0x%08h", label, value,
                                   MBIST_BACKGROUND));
            end else begin
                outcome = "pulse";
                if (pulse_off)
                    fail($sformatf("%s: a pulse started and MBIST did not run, EVENTS = %s", label,
                                   event_names(events)));
                if (events !== 32'(E_PULSE_DONE | E_ACCESS_REFUSED))
                    fail($sformatf("%s: the pulse ran with EVENTS = %s, expected %s", label, event_names(events),
                                   event_names(32'(E_PULSE_DONE | E_ACCESS_REFUSED))));
                if (!pulse_end_normal || frames != pulse_expected_frames)
                    fail($sformatf("%s: %0d of %0d pulse frames compared with the model", label, frames,
                                   pulse_expected_frames));
                if (frame_mismatches != 0)
                    fail($sformatf("%s: %0d pulse frames off the model, first %s", label, frame_mismatches,
                                   first_mismatch));
                if (result !== 32'h0) fail($sformatf("%s: MBIST_RESULT = 0x%08h without MBIST", label, result));

                // the refused start left every memory to its owner
                reg_read(env_address(3, 2, 1), value);
                if (value !== model.env_ram[3][2][63:32]) begin
                    fail($sformatf("%s: ENV RAM 3 word 2 = 0x%08h after a refused MBIST start, loaded 0x%08h", label,
                                   value, model.env_ram[3][2][63:32]));
                    memories_lost = 1'b1;
                end
                reg_read(coef_address(1, 55, 1), value);
                if (value !== model.coef_ram[1][55][63:32]) begin
                    fail($sformatf("%s: COEF bank 1 word 55 = 0x%08h after a refused MBIST start, loaded 0x%08h",
                                   label, value, model.coef_ram[1][55][63:32]));
                    memories_lost = 1'b1;
                end
            end
            note($sformatf("%s: %s, EVENTS = %s, %0d pulse frames, %0d off the model", label, outcome,
                           event_names(events), frames, frame_mismatches));

            if (mbist_ran) begin
                for (int ram = 0; ram < 4; ram++)
                    for (int w = 0; w < 256; w++) model.env_ram[ram][w] = {2{MBIST_BACKGROUND}};
                for (int bank = 0; bank < 2; bank++)
                    for (int w = 0; w < 64; w++) model.coef_ram[bank][w] = {2{MBIST_BACKGROUND}};
            end
            if (events != 0) reg_write(ADDR_EVENTS, events);
        endtask

        // The start-MBIST write is swept from 1 core cycle after the trigger to 5 before it in half core cycles, so
        // the two requests reach the core in either order and in the same cycles. Every step begins in IDLE with
        // EVENTS clear and the envelopes and active bank as loaded. They are loaded again only after a step in which
        // MBIST ran, since a pulse leaves them as they were. Bank 1 is loaded once, because no outcome reads it and
        // loading it at every step would add 0.65 ms each time and bring the run near the bench watchdog.
        // With pulse_off every step must end in MBIST alone, and a closing pulse shows that pulse_en is back.
        task test_mbist_meet(input bit pulse_off);
            string outcome;
            string outcomes;
            int steps;
            int mbist_steps;
            int pulse_steps;
            bit reload;

            restart_ok = df_seen;
            bring_up();
            restart_ok = 1'b0;
            amp_default();
            write_pulse_cfg(3, 2, 3, 5);
            set_irq_mask(E_MBIST_DONE);
            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
            load_coef_bank(1, 1, 56);

            // each step reports its first wrong DAC word, in place of the monitor's word-by-word report
            frames_quiet = 1'b1;
            outcomes = "";
            steps = 0;
            mbist_steps = 0;
            pulse_steps = 0;
            load_envelope(3, 0.9, 2);
            load_coef_bank(0, 1, 56);
            reload = 1'b0;
            for (int half_cycles = -2; half_cycles <= 10; half_cycles++) begin
                // With pulse_en low MBIST runs at every step, and a full load each time would pass the bench watchdog.
                // Only the two words that the MBIST check reads are written again, so that the check sees them change.
                if (reload && pulse_off) begin
                    env_write(0, 0, {env_point(1, 0, 3, 0.9, 2), env_point(0, 0, 3, 0.9, 2)});
                    coef_write(0, 55, coef_value(0, 55, 1));
                end else if (reload) begin
                    load_envelope(3, 0.9, 2);
                    load_coef_bank(0, 1, 56);
                end
                mbist_meet_step(half_cycles, pulse_off, outcome, reload);
                steps++;
                if (outcome == "MBIST") mbist_steps++;
                if (outcome == "pulse") pulse_steps++;
                outcomes = {outcomes, (outcomes == "") ? "" : ", ", half_cycles_text(half_cycles), " ", outcome};
            end
            frames_quiet = 1'b0;
            note($sformatf("trigger against the MBIST start in core cycles from edge 56%s: %s",
                           pulse_off ? ", pulse_en low" : "", outcomes));
            if (!pulse_off && (mbist_steps == 0 || pulse_steps == 0))
                fail("bench: the sweep never went from one outcome to the other");
            if (pulse_off && mbist_steps != steps)
                fail($sformatf("MBIST ran alone in %0d of %0d steps with pulse_en low", mbist_steps, steps));

            // first pulse after the sweep
            if (pulse_off) begin
                load_envelope(3, 0.9, 2);
                load_coef_bank(0, 1, 56);
                start_pulse("first pulse after the sweep with pulse_en set again");
                wait_pulse_end(20.0);
                expect_events(E_PULSE_DONE, "first pulse after the sweep with pulse_en set again");
            end
        endtask

        // Test modes, driven as a tester would: the pad clock is stopped low whenever a mode pin or rst_n moves,
        // and every other input changes 5 ns after a rising pad edge.
        localparam real PAD_PERIOD    = 10.0;
        localparam int  SHIFT_CYCLES  = 4097;
        localparam int  IRQ_PULSE     = 5;
        localparam int  ACCEPT_PULSE  = 3;

        logic [31:0] pattern_state = 32'h2545_f491;
        bit          pad_sampling = 1'b0;
        logic [15:0] pad_dac[$];
        logic [3:0]  pad_status[$];
        logic        pad_miso_high = 1'b0;
        logic        pad_unknown = 1'b0;
        logic        pre_pulse_active;
        logic        pre_irq;

        function logic [15:0] next_pattern();
            pattern_state = pattern_state ^ (pattern_state << 13);
            pattern_state = pattern_state ^ (pattern_state >> 17);
            pattern_state = pattern_state ^ (pattern_state << 5);
            return pattern_state[15:0];
        endfunction

        // Outputs are read 1 ns before each rising edge, after every flop and lockup latch has settled.
        task pad_cycle();
            #(PAD_PERIOD / 2.0 - 1.0);
            pre_pulse_active = pins.pulse_active;
            pre_irq = pins.irq;
            if (pad_sampling) begin
                pad_dac.push_back(pins.dac_data);
                pad_status.push_back({pins.dac_frame, pins.blank, pins.pulse_active, pins.irq});
                if (pins.spi_miso !== 1'b0) pad_miso_high = 1'b1;
                if ($isunknown({pins.dac_data, pins.dac_frame, pins.blank, pins.spi_miso, pins.pulse_active, pins.irq}))
                    pad_unknown = 1'b1;
            end
            #1.0;
            pins.clk_core = 1'b1;
            #(PAD_PERIOD / 2.0);
            pins.clk_core = 1'b0;
        endtask

        task test_reset();
            #50.0;
            pins.rst_n = 1'b0;
            #200.0;
            pins.rst_n = 1'b1;
            #50.0;
        endtask

        task set_scan_en(input logic value);
            #40.0;
            pins.scan_en = value;
            #40.0;
        endtask

        // In test mode rst_n also holds the SPI shift logic, so the frame is counted from the first pad edge
        // after the reset and only one write fits between resets.
        task test_write(input logic [15:0] address, input logic [31:0] data);
            logic [55:0] bits;
            bits = {8'h02, address, data};
            for (int k = 55; k >= 0; k--) begin
                pins.spi_mosi = bits[k];
                pad_cycle();
            end
            pins.spi_mosi = 1'b0;
        endtask

        // random-pattern shift for the power and IR drop of mode shift
        task test_shift_power();
            int   shifts;
            int   delay;
            int   found;
            int   chains;
            int   first_irq;
            bit   inverted;
            bit   matched;
            bit   chained;
            bit   idle_kept;
            logic [15:0] scan_in[$];

            void'($value$plusargs("seed=%d", pattern_state));
            if (pattern_state == 0) pattern_state = 1;
            pins.core_run = 1'b0;
            pins.cnv_run = 1'b0;
            pins.clk_core = 1'b0;
            note($sformatf("clk_core driven at %0.1f ns in the test modes", PAD_PERIOD));

            // reset in capture, then the status pins at rest
            pins.test_mode = 1'b1;
            pins.scan_en = 1'b0;
            test_reset();
            if (pins.blank !== 1'b1 || pins.dac_frame !== 1'b0 || pins.pulse_active !== 1'b0 || pins.irq !== 1'b0 ||
                pins.spi_miso !== 1'b0)
                fail($sformatf("outputs after rst_n in test mode: dac_frame %b blank %b pulse_active %b irq %b spi_miso %b",
                               pins.dac_frame, pins.blank, pins.pulse_active, pins.irq, pins.spi_miso));
            if ($isunknown(pins.dac_data)) fail("dac_data unknown after rst_n in test mode");

            // IRQ_MASK takes trigger_ignored and mbist_done through capture pulses
            test_write(ADDR_IRQ_MASK, {20'h0, E_TRIGGER_IGNORED | E_MBIST_DONE});
            repeat (12) pad_cycle();
            if (pins.irq !== 1'b0 || pins.pulse_active !== 1'b0 || pins.blank !== 1'b1)
                fail("irq, pulse_active or blank left the idle state in capture");

            // shift
            set_scan_en(1'b1);
            $display("FIGURE power_from_ns %0d", longint'($realtime));
            pad_dac.delete();
            pad_status.delete();
            pad_sampling = 1'b1;
            for (int p = 0; p < SHIFT_CYCLES; p++) begin
                scan_in.push_back(next_pattern());
                pins.adc_data = scan_in[p];
                pad_cycle();
            end
            #(PAD_PERIOD / 2.0 - 1.0);
            pad_dac.push_back(pins.dac_data);
            pad_status.push_back({pins.dac_frame, pins.blank, pins.pulse_active, pins.irq});
            pad_sampling = 1'b0;
            $display("FIGURE power_to_ns %0d", longint'($realtime));
            if (pad_miso_high) fail("spi_miso high in shift with spi_cs_n high");
            if (pad_unknown) fail("an output unknown in shift");

            // Chain i shifts at pad edges 4m + i/4 and is read after edge 4m + 3. With scan chains every
            // dac_data bit is a delayed copy of its adc_data bit, possibly inverted; without them test mode
            // selects the tie-low and dac_data stays 0.
            shifts = SHIFT_CYCLES / 4;
            chains = 0;
            chained = 1'b0;
            foreach (pad_dac[p]) if (pad_dac[p] != 16'h0) chained = 1'b1;
            if (chained) begin
                for (int i = 0; i < 16; i++) begin
                    found = -1;
                    for (delay = 0; delay < shifts - 64 && found < 0; delay++) begin
                        inverted = pad_dac[4 * delay + 4][i] ^ scan_in[i / 4][i];
                        matched = 1'b1;
                        for (int m = delay; m < shifts && matched; m++)
                            if (pad_dac[4 * m + 4][i] !== (scan_in[4 * (m - delay) + i / 4][i] ^ inverted)) matched = 1'b0;
                        if (matched) found = delay + 1;
                    end
                    if (found < 0) fail($sformatf("dac_data[%0d] carries no copy of scan-in %0d in shift", i, i));
                    else chains++;
                end
                note($sformatf("%0d scan chains seen at dac_data over %0d shifts", chains, shifts));
            end else begin
                // Without chains shift only clocks the logic one group at a time, which raises no event.
                idle_kept = 1'b1;
                foreach (pad_status[p]) if (pad_status[p][2:0] != 3'b100) idle_kept = 1'b0;
                if (!idle_kept) fail("blank, pulse_active or irq left the idle state in shift");
                note($sformatf("no scan chains at dac_data, %0d shifts of the functional logic", shifts));
            end

            // The shift ended at phase 1. The first capture pulse must still reach every group, so the trigger
            // synchronizer takes it and the ignored trigger raises irq at a fixed pulse.
            pins.adc_data = 16'h0;
            set_scan_en(1'b0);
            pins.trigger = 1'b1;
            first_irq = 0;
            for (int p = 0; p <= 12; p++) begin
                pad_cycle();
                if (first_irq == 0 && pre_irq === 1'b1) first_irq = p;
            end
            if (!chained && first_irq != IRQ_PULSE)
                fail($sformatf("trigger_ignored raised irq after capture pulse %0d, expected %0d", first_irq, IRQ_PULSE));
            pins.trigger = 1'b0;

            // The trigger and the fault pin rise before the same capture pulse. The trigger takes two flops of
            // group 0 and the fault three edges (the ADC pin register and two flops of group 2), so the pulse
            // starts at the third capture pulse and the fault aborts it a few pulses later.
            test_reset();
            test_write(ADDR_CTRL, CTRL_PULSE_EN);
            repeat (24) pad_cycle();
            pins.trigger = 1'b1;
            pins.fault = 1'b1;
            for (int p = 0; p <= 12; p++) begin
                pad_cycle();
                if (p < ACCEPT_PULSE && pre_pulse_active !== 1'b0)
                    fail($sformatf("pulse_active high after capture pulse %0d", p));
                if (p == ACCEPT_PULSE && pre_pulse_active !== 1'b1)
                    fail("a trigger that reached the sequencer ahead of the fault flag did not start a pulse");
                if (p == 12 && pre_pulse_active !== 1'b0) fail("the fault did not end the pulse in capture");
            end
            pins.trigger = 1'b0;
            pins.fault = 1'b0;
            test_reset();
        endtask

        function new(virtual ptx_pins pins_handle);
            pins = pins_handle;
            model = new();
            for (int i = 0; i < LOG_FRAMES; i++) adc_log_frame[i] = -1;
            for (int i = 0; i < 64; i++) resp_valid[i] = 1'b0;
            for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
        endfunction

        task run();
            string tests;
            string names[$];
            int    first;
            if (!$value$plusargs("test=%s", tests)) tests = "workload";
            first = 0;
            for (int i = 0; i <= tests.len(); i++) begin
                if (i == tests.len() || tests[i] == ",") begin
                    names.push_back(tests.substr(first, i - 1));
                    first = i + 1;
                end
            end
            foreach (names[i]) begin
                if (i > 0) begin
                    forget_registers();
                    mon_on = 1'b0;
                    #1000.0;
                end
                run_test(names[i]);
            end
            #1000.0;
            finish_bench();
        endtask

        task run_test(input string name);
            test_name = name;
            note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
            case (test_name)
                "workload":     test_workload();
                "update_time":  test_update_time();
                "resets":       test_resets();
                "fault":        test_fault();
                "clk_cnv_stop": test_clk_cnv_stop();
                "collisions":   test_collisions();
                "loop_delay":   test_loop_delay();
                "long_gap":     test_long_gap();
                "interp":       test_interp();
                "spi_first":    test_spi_first();
                "mbist":        test_mbist();
                "mbist_meet":   test_mbist_meet(1'b0);
                "mbist_meet_off": test_mbist_meet(1'b1);
                "adc_phases":   test_adc_phases();
                "odd_gap":      test_odd_gap();
                "shift_power":  test_shift_power();
                default:        fail($sformatf("unknown test %s", test_name));
            endcase
        endtask

        task finish_bench();
            note($sformatf("%0d pulses, %0d DAC frames and %0d capture and coefficient words compared with the model",
                           pulses_seen, frames_checked, words_checked));
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL (%0d errors)", errors);
                $error("%0d checks failed", errors);
            end
            $finish;
        endtask

    endclass

endpackage
