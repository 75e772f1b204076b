// Register file, memory windows and interrupt for the host port
// A request from the SPI slave is seen as an edge of its synchronised toggle. We take the held command,
// decode it and check the access rules in the next cycle, then either act on a register or run one access
// on a store's host port and wait for its done. Every answer lands in the rdata register, which the SPI
// slave samples at the end of the dummy bits.
module regs (
    input  wire         clk,
    input  wire         rst_n,

    // request from the SPI slave
    input  wire         req_toggle,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg  [31:0]  rdata,

    // status
    input  wire [1:0]   seq_state,
    input  wire         shadow_valid,
    input  wire         active_bank,
    input  wire         target_bank,
    input  wire         fault_level,
    input  wire         cnv_in_reset,
    input  wire         pulse_active,
    input  wire         update_busy,
    input  wire [19:0]  update_cycles,

    // event pulses
    input  wire         ev_pulse_done,
    input  wire         ev_update_done,
    input  wire         ev_update_skipped,
    input  wire         ev_update_aborted,
    input  wire         ev_fault_abort,
    input  wire         ev_watchdog_abort,
    input  wire         ev_cnv_reset_abort,
    input  wire         ev_valid_refused,
    input  wire         ev_trigger_ignored,

    // control
    output reg          ctrl_pulse_en,
    output reg          ctrl_update_en,
    output reg          ctrl_cnv_reset,
    output reg  [7:0]   cfg_env_len_m1,
    output reg  [5:0]   cfg_interp_m1,
    output reg  [4:0]   cfg_loop_delay,
    output reg  [4:0]   cfg_step_shift,
    output reg          cmd_set_valid,
    output reg          cmd_clear_valid,
    output wire [255:0] norm,
    output reg          irq,

    // error energy from the engine
    input  wire         err_wr_en,
    input  wire [2:0]   err_wr_ch,
    input  wire [31:0]  err_wr_data,

    // memory test
    output reg          mbist_start,
    input  wire         mbist_busy,
    input  wire         mbist_done,
    input  wire [13:0]  mbist_result,

    // host port to the stores: {ram or bank, word}
    output reg          env_host_req,
    output reg          cap_host_req,
    output reg          coef_host_req,
    output reg          host_we,
    output reg  [10:0]  host_addr,
    output reg  [63:0]  host_wdata,
    output reg          host_bm_low,
    output reg          host_bm_high,
    input  wire [63:0]  env_host_rdata,
    input  wire         env_host_done,
    input  wire [63:0]  cap_host_rdata,
    input  wire         cap_host_done,
    input  wire [63:0]  coef_host_rdata,
    input  wire         coef_host_done,
    output wire         host_busy
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_UPDATE = 2'd3;

    localparam [4:0] REG_ID = 5'h00;
    localparam [4:0] REG_CTRL = 5'h01;
    localparam [4:0] REG_PULSE_CFG = 5'h02;
    localparam [4:0] REG_STATUS = 5'h03;
    localparam [4:0] REG_EVENTS = 5'h04;
    localparam [4:0] REG_IRQ_MASK = 5'h05;
    localparam [4:0] REG_COMMAND = 5'h06;
    localparam [4:0] REG_UPDATE_CYCLES = 5'h07;
    localparam [4:0] REG_MBIST_RESULT = 5'h08;

    localparam [31:0] ID_VALUE = 32'h5054_5801;
    localparam [31:0] NORM_RESET = 32'h0000_4000;

    // a store that does not answer within this many cycles is treated as refusing
    localparam [5:0] HOST_TIMEOUT = 6'd48;

    localparam EV_PULSE_DONE = 0;
    localparam EV_UPDATE_DONE = 1;
    localparam EV_UPDATE_SKIPPED = 2;
    localparam EV_UPDATE_ABORTED = 3;
    localparam EV_FAULT_ABORT = 4;
    localparam EV_WATCHDOG_ABORT = 5;
    localparam EV_CNV_RESET_ABORT = 6;
    localparam EV_SHADOW_REFUSED = 7;
    localparam EV_TRIGGER_IGNORED = 8;
    localparam EV_MBIST_DONE = 9;
    localparam EV_MBIST_FAIL = 10;
    localparam EV_ACCESS_REFUSED = 11;

    integer norm_index;
    integer energy_index;

    // request synchroniser and edge detect
    wire toggle_sync;
    reg  toggle_seen;
    wire request;

    sync_cell #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) u_req_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (req_toggle),
        .q    (toggle_sync)
    );

    // A second request is held off by not updating toggle_seen until the first one is finished.
    reg busy;

    assign host_busy = busy;

    assign request = (toggle_sync != toggle_seen) && !busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
        end else if (request) begin
            toggle_seen <= toggle_sync;
        end
    end

    // captured request
    reg        cur_write;
    reg [15:0] cur_addr;
    reg [31:0] cur_wdata;
    reg        decode_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_write <= 1'b0;
            cur_addr <= 16'd0;
            cur_wdata <= 32'd0;
        end else if (request) begin
            cur_write <= req_write;
            cur_addr <= req_addr;
            cur_wdata <= req_wdata;
        end
    end

    // address decode
    wire in_regs;
    wire in_env;
    wire in_cap;
    wire in_coef;
    wire in_memory;
    wire coef_bank;
    wire state_idle;
    wire state_update;

    assign in_regs = (cur_addr[15:5] == 11'd0);
    assign in_env = (cur_addr[15:11] == 5'b00010);
    assign in_cap = (cur_addr[15:12] == 4'h2);
    assign in_coef = (cur_addr[15:8] == 8'h30);
    assign in_memory = in_env || in_cap || in_coef;
    assign coef_bank = cur_addr[7];
    assign state_idle = (seq_state == STATE_IDLE);
    assign state_update = (seq_state == STATE_UPDATE);

    // access rules
    wire env_allowed;
    wire cap_allowed;
    wire coef_allowed;
    wire shadow_refusal;
    wire memory_allowed;

    assign env_allowed = state_idle || state_update;
    assign cap_allowed = state_idle && !cur_write;
    assign coef_allowed = state_idle;
    assign shadow_refusal = in_coef && state_update && cur_write && (coef_bank == target_bank);
    assign memory_allowed = !mbist_busy && ((in_env && env_allowed) || (in_cap && cap_allowed) || (in_coef && coef_allowed));

    // decoded action, one cycle after the request
    reg act_stage;
    reg act_reg_write;
    reg act_reg_read;
    reg act_mem;
    reg act_mem_env;
    reg act_mem_cap;
    reg act_mem_coef;
    reg act_refused;
    reg act_shadow_refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_stage <= 1'b0;
            act_stage <= 1'b0;
            act_reg_write <= 1'b0;
            act_reg_read <= 1'b0;
            act_mem <= 1'b0;
            act_mem_env <= 1'b0;
            act_mem_cap <= 1'b0;
            act_mem_coef <= 1'b0;
            act_refused <= 1'b0;
            act_shadow_refused <= 1'b0;
        end else begin
            decode_stage <= request;
            act_stage <= decode_stage;
            act_reg_write <= decode_stage && in_regs && cur_write;
            act_reg_read <= decode_stage && in_regs && !cur_write;
            act_mem <= decode_stage && memory_allowed;
            act_mem_env <= in_env;
            act_mem_cap <= in_cap;
            act_mem_coef <= in_coef;
            act_refused <= decode_stage && in_memory && !memory_allowed && (mbist_busy || !shadow_refusal);
            act_shadow_refused <= decode_stage && !mbist_busy && shadow_refusal;
        end
    end

    // memory access in flight
    reg       mem_wait;
    reg [5:0] mem_timer;
    reg       mem_read;
    reg       mem_half;
    wire      mem_pending;
    wire      mem_done;
    wire      mem_timeout;
    wire [63:0] mem_rdata;

    assign mem_pending = mem_wait || act_mem;
    assign mem_done = mem_pending && ((act_mem_env && env_host_done) || (act_mem_cap && cap_host_done) || (act_mem_coef && coef_host_done));
    assign mem_timeout = mem_wait && !mem_done && (mem_timer == HOST_TIMEOUT);
    assign mem_rdata = act_mem_env ? env_host_rdata : (act_mem_cap ? cap_host_rdata : coef_host_rdata);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (request) begin
            busy <= 1'b1;
        end else if (act_stage && !act_mem) begin
            busy <= 1'b0;
        end else if (mem_done || mem_timeout) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wait <= 1'b0;
            mem_timer <= 6'd0;
        end else if (mem_done || mem_timeout) begin
            mem_wait <= 1'b0;
        end else if (act_mem) begin
            mem_wait <= 1'b1;
            mem_timer <= 6'd0;
        end else if (mem_wait) begin
            mem_timer <= mem_timer + 6'd1;
        end
    end

    // host port request, one-cycle pulse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            env_host_req <= 1'b0;
            cap_host_req <= 1'b0;
            coef_host_req <= 1'b0;
            host_we <= 1'b0;
            host_addr <= 11'd0;
            host_wdata <= 64'd0;
            host_bm_low <= 1'b0;
            host_bm_high <= 1'b0;
            mem_read <= 1'b0;
            mem_half <= 1'b0;
        end else begin
            env_host_req <= decode_stage && memory_allowed && in_env;
            cap_host_req <= decode_stage && memory_allowed && in_cap;
            coef_host_req <= decode_stage && memory_allowed && in_coef;
            if (decode_stage) begin
                host_we <= cur_write;
                host_addr <= cur_addr[11:1];
                host_wdata <= {cur_wdata, cur_wdata};
                host_bm_low <= cur_write && !cur_addr[0];
                host_bm_high <= cur_write && cur_addr[0];
                mem_read <= !cur_write;
                mem_half <= cur_addr[0];
            end
        end
    end

    // register write strobes
    wire [4:0] reg_index;
    wire       write_ctrl;
    wire       write_pulse_cfg;
    wire       write_events;
    wire       write_irq_mask;
    wire       write_command;
    wire       write_norm;

    assign reg_index = cur_addr[4:0];
    assign write_ctrl = act_reg_write && (reg_index == REG_CTRL);
    assign write_pulse_cfg = act_reg_write && (reg_index == REG_PULSE_CFG);
    assign write_events = act_reg_write && (reg_index == REG_EVENTS);
    assign write_irq_mask = act_reg_write && (reg_index == REG_IRQ_MASK);
    assign write_command = act_reg_write && (reg_index == REG_COMMAND);
    assign write_norm = act_reg_write && (reg_index[4:3] == 2'b10);

    // CTRL and PULSE_CFG
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_pulse_en <= 1'b0;
            ctrl_update_en <= 1'b0;
            ctrl_cnv_reset <= 1'b0;
        end else if (write_ctrl) begin
            ctrl_pulse_en <= cur_wdata[0];
            ctrl_update_en <= cur_wdata[1];
            ctrl_cnv_reset <= cur_wdata[2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_env_len_m1 <= 8'd0;
            cfg_interp_m1 <= 6'd0;
            cfg_loop_delay <= 5'd0;
            cfg_step_shift <= 5'd0;
        end else if (write_pulse_cfg) begin
            cfg_env_len_m1 <= cur_wdata[7:0];
            cfg_interp_m1 <= cur_wdata[13:8];
            cfg_loop_delay <= cur_wdata[20:16];
            cfg_step_shift <= cur_wdata[28:24];
        end
    end

    // IRQ_MASK
    reg [11:0] irq_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_mask <= 12'd0;
        end else if (write_irq_mask) begin
            irq_mask <= cur_wdata[11:0];
        end
    end

    // COMMAND
    wire set_valid_refused;
    wire mbist_refused;

    assign set_valid_refused = cur_wdata[0] && (update_busy || state_update);
    assign mbist_refused = cur_wdata[2] && (!state_idle || mbist_busy);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_set_valid <= 1'b0;
            cmd_clear_valid <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            cmd_set_valid <= write_command && cur_wdata[0] && !set_valid_refused;
            cmd_clear_valid <= write_command && cur_wdata[1];
            mbist_start <= write_command && cur_wdata[2] && !mbist_refused;
        end
    end

    // NORM, reset to 1.0
    reg [31:0] norm_reg [0:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (norm_index = 0; norm_index < 8; norm_index = norm_index + 1) begin
                norm_reg[norm_index] <= NORM_RESET;
            end
        end else if (write_norm) begin
            norm_reg[reg_index[2:0]] <= cur_wdata;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_norm
            assign norm[32*g+31:32*g] = norm_reg[g];
        end
    endgenerate

    // ERR_ENERGY
    reg [31:0] err_energy [0:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (energy_index = 0; energy_index < 8; energy_index = energy_index + 1) begin
                err_energy[energy_index] <= 32'd0;
            end
        end else if (err_wr_en) begin
            err_energy[err_wr_ch] <= err_wr_data;
        end
    end

    // EVENTS, a new event wins over its clear
    reg  [11:0] events;
    wire [11:0] event_set;
    wire [11:0] event_clear;
    reg         local_refused;
    reg         local_shadow_refused;

    assign event_set[EV_PULSE_DONE] = ev_pulse_done;
    assign event_set[EV_UPDATE_DONE] = ev_update_done;
    assign event_set[EV_UPDATE_SKIPPED] = ev_update_skipped;
    assign event_set[EV_UPDATE_ABORTED] = ev_update_aborted;
    assign event_set[EV_FAULT_ABORT] = ev_fault_abort;
    assign event_set[EV_WATCHDOG_ABORT] = ev_watchdog_abort;
    assign event_set[EV_CNV_RESET_ABORT] = ev_cnv_reset_abort;
    assign event_set[EV_SHADOW_REFUSED] = ev_valid_refused || local_shadow_refused;
    assign event_set[EV_TRIGGER_IGNORED] = ev_trigger_ignored;
    assign event_set[EV_MBIST_DONE] = mbist_done;
    assign event_set[EV_MBIST_FAIL] = mbist_done && (mbist_result != 14'd0);
    assign event_set[EV_ACCESS_REFUSED] = local_refused;
    assign event_clear = write_events ? cur_wdata[11:0] : 12'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_refused <= 1'b0;
            local_shadow_refused <= 1'b0;
        end else begin
            local_refused <= act_refused || mem_timeout || (write_command && mbist_refused);
            local_shadow_refused <= act_shadow_refused || (write_command && set_valid_refused);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 12'd0;
        end else begin
            events <= (events & ~event_clear) | event_set;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(events & irq_mask);
        end
    end

    // register read mux
    reg [31:0] reg_value;

    always @(*) begin
        reg_value = 32'd0;
        case (reg_index)
            REG_ID: reg_value = ID_VALUE;
            REG_CTRL: reg_value = {29'd0, ctrl_cnv_reset, ctrl_update_en, ctrl_pulse_en};
            REG_PULSE_CFG: reg_value = {3'd0, cfg_step_shift, 3'd0, cfg_loop_delay, 2'd0, cfg_interp_m1, cfg_env_len_m1};
            REG_STATUS: reg_value = {24'd0, pulse_active, mbist_busy, cnv_in_reset, fault_level, active_bank, shadow_valid, seq_state};
            REG_EVENTS: reg_value = {20'd0, events};
            REG_IRQ_MASK: reg_value = {20'd0, irq_mask};
            REG_UPDATE_CYCLES: reg_value = {12'd0, update_cycles};
            REG_MBIST_RESULT: reg_value = {18'd0, mbist_result};
            default: begin
                if (reg_index[4:3] == 2'b10) begin
                    reg_value = norm_reg[reg_index[2:0]];
                end else if (reg_index[4:3] == 2'b11) begin
                    reg_value = err_energy[reg_index[2:0]];
                end
            end
        endcase
    end

    // Read answer. Writes leave rdata alone, refused and unmapped reads give 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 32'd0;
        end else if (act_reg_read) begin
            rdata <= reg_value;
        end else if (act_stage && !act_mem && !cur_write) begin
            rdata <= 32'd0;
        end else if (mem_done && mem_read) begin
            rdata <= mem_half ? mem_rdata[63:32] : mem_rdata[31:0];
        end else if (mem_timeout && mem_read) begin
            rdata <= 32'd0;
        end
    end

endmodule
