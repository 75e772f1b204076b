// Pulse and update sequencer
// A trigger edge starts a pulse: the banks swap if the shadow set is valid, PULSE_CFG is latched, and one cycle
// later pulse_start pulses. Frame jobs follow 32 cycles after pulse_start, one per 64 cycles while the DAC FIFO
// has room for a whole frame counting the words still in the drive path. The pulse ends at dac_last_done, the
// drain at the end of the feedback window, and an update may then run on the shadow bank.
module sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trigger_pin,
    input  wire        ctrl_pulse_en,
    input  wire        ctrl_update_en,
    input  wire        ctrl_cnv_reset,
    input  wire [7:0]  cfg_env_len_m1,
    input  wire [5:0]  cfg_interp_m1,
    input  wire [4:0]  cfg_loop_delay,
    input  wire [4:0]  cfg_step_shift,
    input  wire        host_busy,
    input  wire        cmd_set_valid,
    input  wire        cmd_clear_valid,
    input  wire        frame_tick,
    input  wire        dac_last_done,
    input  wire        fault_event,
    input  wire        fault_level,
    input  wire        cnv_in_reset,
    input  wire        fb_window_done,
    input  wire        update_busy,
    input  wire        update_done,
    input  wire [6:0]  dac_free,
    input  wire        dac_wr_en,
    input  wire        mbist_busy,
    output wire [1:0]  seq_state,
    output wire        pulse_active,
    output wire        active_bank,
    output wire        target_bank,
    output wire        shadow_valid,
    output wire        swap,
    output wire        pulse_start,
    output wire [7:0]  pulse_env_len_m1,
    output wire [5:0]  pulse_interp_m1,
    output wire [4:0]  pulse_loop_delay,
    output wire [4:0]  pulse_step_shift,
    output wire [8:0]  capture_count,
    output wire        frame_start,
    output wire [13:0] frame_index,
    output wire        first_frame,
    output wire        last_frame,
    output wire        env_active,
    output wire        drive_active,
    output wire        fb_active,
    output wire        cnv_active,
    output wire        capture_arm,
    output wire [1:0]  env_owner,
    output wire [1:0]  cap_owner,
    output wire [1:0]  coef_owner,
    output wire        update_start,
    output wire        update_abort,
    output wire [19:0] update_cycles,
    output wire        cnv_rst_req,
    output wire        ev_pulse_done,
    output wire        ev_update_done,
    output wire        ev_update_skipped,
    output wire        ev_update_aborted,
    output wire        ev_fault_abort,
    output wire        ev_watchdog_abort,
    output wire        ev_cnv_reset_abort,
    output wire        ev_trigger_ignored,
    output wire        ev_valid_refused
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PULSE = 2'd1;
    localparam [1:0] DRAIN = 2'd2;
    localparam [1:0] UPDATE = 2'd3;

    localparam [5:0] FRAME_LEAD = 6'd32;
    localparam [5:0] JOB_CYCLES_M1 = 6'd63;
    localparam [7:0] WATCHDOG_LAST = 8'd133;
    localparam [4:0] RESET_STRETCH = 5'd16;
    localparam [19:0] CYCLES_MAX = 20'hFFFFF;

    // trigger edge
    wire        trigger_sync;
    reg         trigger_prev;
    wire        trigger_edge;
    wire        trigger_request;
    wire        trigger_hold;

    // state and banks
    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         start_prep;
    reg         pulse_start_q;
    reg         active_bank_q;
    reg         shadow_valid_q;
    reg         swap_q;
    reg         pulse_pin_q;
    reg         drive_q;
    reg         capture_q;
    reg         window_seen;

    // latched configuration
    reg  [7:0]  env_len_m1_q;
    reg  [5:0]  interp_m1_q;
    reg  [4:0]  loop_delay_q;
    reg  [4:0]  step_shift_q;
    reg         trigger_pending;
    wire [15:0] frames;
    wire [13:0] frames_m1_full;
    reg  [13:0] frames_m1_q;
    reg  [8:0]  capture_count_q;

    // frame jobs
    reg  [5:0]  lead_count;
    reg  [5:0]  job_timer;
    reg  [13:0] next_index;
    reg         issued_all;
    reg         frame_start_q;
    reg  [13:0] frame_index_q;
    reg         first_frame_q;
    reg         last_frame_q;
    reg  [7:0]  inflight;
    reg  [7:0]  inflight_next;
    reg         room_q;
    wire        issue;

    // watchdog, aborts and converter reset
    reg  [7:0]  watchdog_count;
    reg  [4:0]  stretch_count;
    reg  [4:0]  stretch_next;
    reg         cnv_rst_req_q;

    // update control
    reg         update_start_q;
    reg         update_abort_q;
    reg         cycle_counting;
    reg  [19:0] cycle_count;
    reg  [19:0] update_cycles_q;

    // events
    reg         ev_pulse_done_q;
    reg         ev_update_done_q;
    reg         ev_update_skipped_q;
    reg         ev_update_aborted_q;
    reg         ev_fault_abort_q;
    reg         ev_watchdog_abort_q;
    reg         ev_cnv_reset_abort_q;
    reg         ev_trigger_ignored_q;
    reg         ev_valid_refused_q;

    wire        in_idle;
    wire        in_pulse;
    wire        in_drain;
    wire        in_update;
    wire        start_allowed;
    wire        start;
    wire        ignored;
    wire        abort_fault;
    wire        abort_watchdog;
    wire        abort_cnv_reset;
    wire        abort;
    wire        pulse_end;
    wire        window_done;
    wire        drain_end;
    wire        go_update;
    wire        skip_update;
    wire        update_finish;
    wire        engine_busy;
    wire        set_valid;
    wire        refuse_valid;

    sync_cell u_trigger_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (trigger_pin),
        .q    (trigger_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_prev <= 1'b0;
        end else begin
            trigger_prev <= trigger_sync;
        end
    end

    // A trigger that meets a host memory access waits for it to finish, because the access was
    // granted against the idle state and the pulse would take its memory port away.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_pending <= 1'b0;
        end else begin
            trigger_pending <= trigger_hold;
        end
    end

    assign trigger_edge = trigger_sync & !trigger_prev;

    // decisions
    assign in_idle = (state == IDLE);
    assign in_pulse = (state == PULSE);
    assign in_drain = (state == DRAIN);
    assign in_update = (state == UPDATE);

    assign start_allowed = ctrl_pulse_en & !fault_level & !cnv_in_reset & !cnv_rst_req_q & !mbist_busy;
    assign trigger_request = trigger_edge | trigger_pending;
    assign trigger_hold = trigger_request & host_busy & (in_idle | in_update) & start_allowed;
    assign start = trigger_request & !host_busy & (in_idle | in_update) & start_allowed;
    assign ignored = trigger_request & !start & !trigger_hold;

    assign abort_fault = fault_event & (in_pulse | in_drain);
    assign abort_watchdog = (in_pulse | in_drain) & !frame_tick & (watchdog_count == WATCHDOG_LAST);
    assign abort_cnv_reset = ctrl_cnv_reset & (in_pulse | in_drain);
    assign abort = abort_fault | abort_watchdog | abort_cnv_reset;

    assign pulse_end = in_pulse & dac_last_done & !abort;
    assign window_done = window_seen | fb_window_done;
    assign drain_end = in_drain & window_done & !abort;
    assign go_update = drain_end & ctrl_update_en & !shadow_valid_q;
    assign skip_update = drain_end & ctrl_update_en & shadow_valid_q;
    assign update_finish = in_update & update_done & !start;

    assign engine_busy = update_busy | in_update | go_update;
    assign set_valid = cmd_set_valid & !engine_busy;
    assign refuse_valid = cmd_set_valid & engine_busy;

    always @(*) begin
        state_next = state;
        if (abort) begin
            state_next = IDLE;
        end else if (start) begin
            state_next = PULSE;
        end else if (pulse_end) begin
            state_next = DRAIN;
        end else if (drain_end) begin
            state_next = go_update ? UPDATE : IDLE;
        end else if (update_finish) begin
            state_next = IDLE;
        end
    end

    // state, banks and unit enables
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            start_prep <= 1'b0;
            pulse_start_q <= 1'b0;
            active_bank_q <= 1'b0;
            shadow_valid_q <= 1'b0;
            swap_q <= 1'b0;
            pulse_pin_q <= 1'b0;
            drive_q <= 1'b0;
            capture_q <= 1'b0;
            window_seen <= 1'b0;
        end else begin
            state <= state_next;
            start_prep <= start;
            pulse_start_q <= start_prep & !abort;
            swap_q <= start & shadow_valid_q;
            pulse_pin_q <= (state_next == PULSE);
            drive_q <= (state_next == PULSE);

            if (start && shadow_valid_q) begin
                active_bank_q <= !active_bank_q;
            end

            if (start && shadow_valid_q) begin
                shadow_valid_q <= 1'b0;
            end else if (update_finish) begin
                shadow_valid_q <= 1'b1;
            end else if (cmd_clear_valid) begin
                shadow_valid_q <= 1'b0;
            end else if (set_valid) begin
                shadow_valid_q <= 1'b1;
            end

            if (start) begin
                capture_q <= 1'b1;
            end else if (abort || ((in_pulse || in_drain) && fb_window_done)) begin
                capture_q <= 1'b0;
            end

            if (start) begin
                window_seen <= 1'b0;
            end else if ((in_pulse || in_drain) && fb_window_done) begin
                window_seen <= 1'b1;
            end
        end
    end

    // pulse configuration
    assign frames = ({8'd0, env_len_m1_q} + 16'd1) * ({10'd0, interp_m1_q} + 16'd1);
    assign frames_m1_full = frames[13:0] - 14'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            env_len_m1_q <= 8'd0;
            interp_m1_q <= 6'd0;
            loop_delay_q <= 5'd0;
            step_shift_q <= 5'd0;
            frames_m1_q <= 14'd0;
            capture_count_q <= 9'd1;
        end else begin
            if (start) begin
                env_len_m1_q <= cfg_env_len_m1;
                interp_m1_q <= cfg_interp_m1;
                loop_delay_q <= cfg_loop_delay;
                step_shift_q <= cfg_step_shift;
            end
            frames_m1_q <= frames_m1_full;
            if (frames >= 16'd256) begin
                capture_count_q <= 9'd256;
            end else begin
                capture_count_q <= frames[8:0];
            end
        end
    end

    // frame jobs and DAC FIFO flow control
    assign issue = in_pulse & !abort & (lead_count == 6'd0) & (job_timer == 6'd0) & !issued_all & room_q;

    always @(*) begin
        inflight_next = inflight;
        if (issue) begin
            inflight_next = inflight_next + 8'd16;
        end
        if (dac_wr_en && (inflight != 8'd0)) begin
            inflight_next = inflight_next - 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_count <= 6'd0;
            job_timer <= 6'd0;
            next_index <= 14'd0;
            issued_all <= 1'b1;
            frame_start_q <= 1'b0;
            frame_index_q <= 14'd0;
            first_frame_q <= 1'b0;
            last_frame_q <= 1'b0;
            inflight <= 8'd0;
            room_q <= 1'b0;
        end else begin
            room_q <= ({1'b0, dac_free} >= (inflight + 8'd16));
            frame_start_q <= issue;

            if (start) begin
                lead_count <= FRAME_LEAD;
            end else if (lead_count != 6'd0) begin
                lead_count <= lead_count - 6'd1;
            end

            if (start) begin
                job_timer <= 6'd0;
            end else if (issue) begin
                job_timer <= JOB_CYCLES_M1;
            end else if (job_timer != 6'd0) begin
                job_timer <= job_timer - 6'd1;
            end

            if (start) begin
                next_index <= 14'd0;
                issued_all <= 1'b0;
            end else if (issue) begin
                next_index <= next_index + 14'd1;
                issued_all <= (next_index == frames_m1_q);
            end

            if (issue) begin
                frame_index_q <= next_index;
                first_frame_q <= (next_index == 14'd0);
                last_frame_q <= (next_index == frames_m1_q);
            end

            if (start || abort) begin
                inflight <= 8'd0;
            end else begin
                inflight <= inflight_next;
            end
        end
    end

    // watchdog and converter reset request
    always @(*) begin
        if (abort) begin
            stretch_next = RESET_STRETCH;
        end else if (stretch_count != 5'd0) begin
            stretch_next = stretch_count - 5'd1;
        end else begin
            stretch_next = 5'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watchdog_count <= 8'd0;
            stretch_count <= 5'd0;
            cnv_rst_req_q <= 1'b0;
        end else begin
            if (!(in_pulse || in_drain) || frame_tick) begin
                watchdog_count <= 8'd0;
            end else begin
                watchdog_count <= watchdog_count + 8'd1;
            end
            stretch_count <= stretch_next;
            cnv_rst_req_q <= ctrl_cnv_reset | (stretch_next != 5'd0);
        end
    end

    // update start, abort and cycle count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_start_q <= 1'b0;
            update_abort_q <= 1'b0;
            cycle_counting <= 1'b0;
            cycle_count <= 20'd0;
            update_cycles_q <= 20'd0;
        end else begin
            update_start_q <= go_update;
            update_abort_q <= start & in_update;

            if (pulse_end) begin
                cycle_counting <= 1'b1;
                cycle_count <= 20'd1;
            end else begin
                if (start || abort || update_finish || (drain_end && !go_update)) begin
                    cycle_counting <= 1'b0;
                end
                if (cycle_counting && (cycle_count != CYCLES_MAX)) begin
                    cycle_count <= cycle_count + 20'd1;
                end
            end

            if (update_finish) begin
                update_cycles_q <= cycle_count;
            end
        end
    end

    // event pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_pulse_done_q <= 1'b0;
            ev_update_done_q <= 1'b0;
            ev_update_skipped_q <= 1'b0;
            ev_update_aborted_q <= 1'b0;
            ev_fault_abort_q <= 1'b0;
            ev_watchdog_abort_q <= 1'b0;
            ev_cnv_reset_abort_q <= 1'b0;
            ev_trigger_ignored_q <= 1'b0;
            ev_valid_refused_q <= 1'b0;
        end else begin
            ev_pulse_done_q <= pulse_end;
            ev_update_done_q <= update_finish;
            ev_update_skipped_q <= skip_update;
            ev_update_aborted_q <= start & in_update;
            ev_fault_abort_q <= abort_fault;
            ev_watchdog_abort_q <= abort_watchdog;
            ev_cnv_reset_abort_q <= abort_cnv_reset;
            ev_trigger_ignored_q <= ignored;
            ev_valid_refused_q <= refuse_valid;
        end
    end

    // outputs
    assign seq_state = state;
    assign pulse_active = pulse_pin_q;
    assign active_bank = active_bank_q;
    assign target_bank = !active_bank_q;
    assign shadow_valid = shadow_valid_q;
    assign swap = swap_q;
    assign pulse_start = pulse_start_q;
    assign pulse_env_len_m1 = env_len_m1_q;
    assign pulse_interp_m1 = interp_m1_q;
    assign pulse_loop_delay = loop_delay_q;
    assign pulse_step_shift = step_shift_q;
    assign capture_count = capture_count_q;
    assign frame_start = frame_start_q;
    assign frame_index = frame_index_q;
    assign first_frame = first_frame_q;
    assign last_frame = last_frame_q;
    assign env_active = drive_q;
    assign drive_active = drive_q;
    assign fb_active = capture_q;
    assign cnv_active = drive_q | capture_q;
    assign capture_arm = capture_q;
    assign env_owner = in_pulse ? 2'd1 : 2'd0;
    assign cap_owner = (in_pulse | in_drain) ? 2'd1 : (in_update ? 2'd2 : 2'd0);
    assign coef_owner = in_pulse ? 2'd1 : (in_update ? 2'd2 : 2'd0);
    assign update_start = update_start_q;
    assign update_abort = update_abort_q;
    assign update_cycles = update_cycles_q;
    assign cnv_rst_req = cnv_rst_req_q;
    assign ev_pulse_done = ev_pulse_done_q;
    assign ev_update_done = ev_update_done_q;
    assign ev_update_skipped = ev_update_skipped_q;
    assign ev_update_aborted = ev_update_aborted_q;
    assign ev_fault_abort = ev_fault_abort_q;
    assign ev_watchdog_abort = ev_watchdog_abort_q;
    assign ev_cnv_reset_abort = ev_cnv_reset_abort_q;
    assign ev_trigger_ignored = ev_trigger_ignored_q;
    assign ev_valid_refused = ev_valid_refused_q;

endmodule
