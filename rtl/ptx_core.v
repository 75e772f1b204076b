// Core: clocks and resets, host port, sequencer, drive and feedback paths, stores, engine and memory test
// Each unit runs on one of the four group clocks. The groups are balanced by scan flop count, so the
// GROUP_ constants below, not the floorplan regions, decide which unit sits in which group.
module ptx_core #(
    parameter LANES = 1
) (
    output wire [15:0] dac_data,
    output wire        dac_frame,
    output wire        blank,
    input  wire [15:0] adc_data,
    input  wire        adc_frame,
    input  wire        fault,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        trigger,
    output wire        pulse_active,
    output wire        irq,
    input  wire        clk_core,
    input  wire        clk_cnv,
    input  wire        test_mode,
    input  wire        scan_en
);

    // clocks and resets
    wire [3:0] clk_group;

    // scan group of each unit, chosen to balance the flops of the four groups
    localparam GROUP_ENGINE = 0;
    localparam GROUP_REGS = 0;
    localparam GROUP_SEQUENCER = 0;
    localparam GROUP_MBIST = 0;
    localparam GROUP_DPD = 1;
    localparam GROUP_ENV_UNIT = 1;
    localparam GROUP_COEF = 1;
    localparam GROUP_DAC = 1;
    localparam GROUP_FEEDBACK = 2;
    localparam GROUP_CNV_CORE = 2;
    localparam GROUP_CAPTURE = 3;
    localparam GROUP_ADC = 3;
    localparam GROUP_ROTATOR = 3;
    localparam GROUP_ENV_STORE = 3;
    localparam GROUP_SPI = 3;

    wire       clk_cnv_adc;
    wire       clk_cnv_dac;
    wire       clk_spi;
    wire       rst_core_n;
    wire       rst_cnv_n;
    wire       rst_cnv_adc_n;
    wire       rst_cnv_core_n;
    wire       rst_spi_n;
    wire       rst_spi_hold_n;
    wire       cnv_rst_req;

    clk_rst #(
        .ADC_GROUP(GROUP_ADC),
        .DAC_GROUP(GROUP_DAC),
        .SPI_GROUP(GROUP_SPI)
    ) u_clk_rst (
        .clk_core      (clk_core),
        .clk_cnv       (clk_cnv),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cnv_rst_req   (cnv_rst_req),
        .clk_group     (clk_group),
        .clk_cnv_adc   (clk_cnv_adc),
        .clk_cnv_dac   (clk_cnv_dac),
        .clk_spi       (clk_spi),
        .rst_core_n    (rst_core_n),
        .rst_cnv_n     (rst_cnv_n),
        .rst_cnv_adc_n (rst_cnv_adc_n),
        .rst_cnv_core_n(rst_cnv_core_n),
        .rst_spi_n     (rst_spi_n),
        .rst_spi_hold_n(rst_spi_hold_n)
    );

    // host port
    wire        req_toggle;
    wire        req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire [31:0] host_rdata_reg;

    spi_slave u_spi_slave (
        .clk_spi   (clk_spi),
        .rst_spi_n (rst_spi_n),
        .rst_hold_n(rst_spi_hold_n),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .req_toggle(req_toggle),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .rdata     (host_rdata_reg)
    );

    // sequencer outputs
    wire [1:0]  seq_state;
    wire        active_bank;
    wire        target_bank;
    wire        shadow_valid;
    wire        pulse_start;
    wire [7:0]  pulse_env_len_m1;
    wire [5:0]  pulse_interp_m1;
    wire [4:0]  pulse_loop_delay;
    wire [4:0]  pulse_step_shift;
    wire        host_busy;
    wire [8:0]  capture_count;
    wire        frame_start;
    wire [13:0] frame_index;
    wire        first_frame;
    wire        last_frame;
    wire        env_active;
    wire        drive_active;
    wire        fb_active;
    wire        cnv_active;
    wire        capture_arm;
    wire [1:0]  env_owner;
    wire [1:0]  cap_owner;
    wire [1:0]  coef_owner;
    wire        update_start;
    wire        update_abort;
    wire [19:0] update_cycles;
    wire        ev_pulse_done;
    wire        ev_update_done;
    wire        ev_update_skipped;
    wire        ev_update_aborted;
    wire        ev_fault_abort;
    wire        ev_watchdog_abort;
    wire        ev_cnv_reset_abort;
    wire        ev_trigger_ignored;
    wire        ev_valid_refused;

    // register outputs
    wire         ctrl_pulse_en;
    wire         ctrl_update_en;
    wire         ctrl_cnv_reset;
    wire [7:0]   cfg_env_len_m1;
    wire [5:0]   cfg_interp_m1;
    wire [4:0]   cfg_loop_delay;
    wire [4:0]   cfg_step_shift;
    wire         cmd_set_valid;
    wire         cmd_clear_valid;
    wire [255:0] norm;

    // converter interface status
    wire        frame_tick;
    wire        dac_last_done;
    wire        fault_event;
    wire        fault_level;
    wire        cnv_in_reset;
    wire [6:0]  dac_free;

    // engine status and error energy
    wire        update_busy;
    wire        update_done;
    wire        err_wr_en;
    wire [2:0]  err_wr_ch;
    wire [31:0] err_wr_data;

    // memory test
    wire        mbist_start;
    wire        mbist_busy;
    wire        mbist_done;
    wire [13:0] mbist_result;
    wire        bist_en256;
    wire        bist_en64;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_checker;
    wire        bist_cmp;
    wire        bist_expect_data;
    wire        bist_expect_checker;
    wire [13:0] bist_fail;

    // store host ports
    wire        env_host_req;
    wire        cap_host_req;
    wire        coef_host_req;
    wire        host_we;
    wire [10:0] host_addr;
    wire [63:0] host_wdata;
    wire        host_bm_low;
    wire        host_bm_high;
    wire [63:0] env_host_rdata;
    wire        env_host_done;
    wire [63:0] cap_host_rdata;
    wire        cap_host_done;
    wire [63:0] coef_host_rdata;
    wire        coef_host_done;

    regs u_regs (
        .clk               (clk_group[GROUP_REGS]),
        .rst_n             (rst_core_n),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .rdata             (host_rdata_reg),
        .seq_state         (seq_state),
        .shadow_valid      (shadow_valid),
        .active_bank       (active_bank),
        .target_bank       (target_bank),
        .fault_level       (fault_level),
        .cnv_in_reset      (cnv_in_reset),
        .pulse_active      (pulse_active),
        .update_busy       (update_busy),
        .update_cycles     (update_cycles),
        .ev_pulse_done     (ev_pulse_done),
        .ev_update_done    (ev_update_done),
        .ev_update_skipped (ev_update_skipped),
        .ev_update_aborted (ev_update_aborted),
        .ev_fault_abort    (ev_fault_abort),
        .ev_watchdog_abort (ev_watchdog_abort),
        .ev_cnv_reset_abort(ev_cnv_reset_abort),
        .ev_valid_refused  (ev_valid_refused),
        .ev_trigger_ignored(ev_trigger_ignored),
        .ctrl_pulse_en     (ctrl_pulse_en),
        .ctrl_update_en    (ctrl_update_en),
        .ctrl_cnv_reset    (ctrl_cnv_reset),
        .cfg_env_len_m1    (cfg_env_len_m1),
        .cfg_interp_m1     (cfg_interp_m1),
        .cfg_loop_delay    (cfg_loop_delay),
        .cfg_step_shift    (cfg_step_shift),
        .cmd_set_valid     (cmd_set_valid),
        .cmd_clear_valid   (cmd_clear_valid),
        .norm              (norm),
        .irq               (irq),
        .err_wr_en         (err_wr_en),
        .err_wr_ch         (err_wr_ch),
        .err_wr_data       (err_wr_data),
        .mbist_start       (mbist_start),
        .mbist_busy        (mbist_busy),
        .mbist_done        (mbist_done),
        .mbist_result      (mbist_result),
        .env_host_req      (env_host_req),
        .cap_host_req      (cap_host_req),
        .coef_host_req     (coef_host_req),
        .host_we           (host_we),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_bm_low       (host_bm_low),
        .host_bm_high      (host_bm_high),
        .env_host_rdata    (env_host_rdata),
        .env_host_done     (env_host_done),
        .cap_host_rdata    (cap_host_rdata),
        .cap_host_done     (cap_host_done),
        .coef_host_rdata   (coef_host_rdata),
        .coef_host_done    (coef_host_done),
        .host_busy         (host_busy)
    );

    // sequencer
    wire dac_wr_en;
    wire fb_window_done;

    sequencer u_sequencer (
        .clk               (clk_group[GROUP_SEQUENCER]),
        .rst_n             (rst_core_n),
        .trigger_pin       (trigger),
        .ctrl_pulse_en     (ctrl_pulse_en),
        .ctrl_update_en    (ctrl_update_en),
        .ctrl_cnv_reset    (ctrl_cnv_reset),
        .cfg_env_len_m1    (cfg_env_len_m1),
        .cfg_interp_m1     (cfg_interp_m1),
        .cfg_loop_delay    (cfg_loop_delay),
        .cfg_step_shift   (cfg_step_shift),
        .host_busy        (host_busy),
        .cmd_set_valid     (cmd_set_valid),
        .cmd_clear_valid   (cmd_clear_valid),
        .frame_tick        (frame_tick),
        .dac_last_done     (dac_last_done),
        .fault_event       (fault_event),
        .fault_level       (fault_level),
        .cnv_in_reset      (cnv_in_reset),
        .fb_window_done    (fb_window_done),
        .update_busy       (update_busy),
        .update_done       (update_done),
        .dac_free          (dac_free),
        .dac_wr_en         (dac_wr_en),
        .mbist_busy        (mbist_busy),
        .seq_state         (seq_state),
        .pulse_active      (pulse_active),
        .active_bank       (active_bank),
        .target_bank       (target_bank),
        .shadow_valid      (shadow_valid),
        // verilator lint_off PINCONNECTEMPTY
        .swap              (),
        // verilator lint_on PINCONNECTEMPTY
        .pulse_start       (pulse_start),
        .pulse_env_len_m1  (pulse_env_len_m1),
        .pulse_interp_m1   (pulse_interp_m1),
        .pulse_loop_delay  (pulse_loop_delay),
        .pulse_step_shift  (pulse_step_shift),
        .capture_count     (capture_count),
        .frame_start       (frame_start),
        .frame_index       (frame_index),
        .first_frame       (first_frame),
        .last_frame        (last_frame),
        .env_active        (env_active),
        .drive_active      (drive_active),
        .fb_active         (fb_active),
        .cnv_active        (cnv_active),
        .capture_arm       (capture_arm),
        .env_owner         (env_owner),
        .cap_owner         (cap_owner),
        .coef_owner        (coef_owner),
        .update_start      (update_start),
        .update_abort      (update_abort),
        .update_cycles     (update_cycles),
        .cnv_rst_req       (cnv_rst_req),
        .ev_pulse_done     (ev_pulse_done),
        .ev_update_done    (ev_update_done),
        .ev_update_skipped (ev_update_skipped),
        .ev_update_aborted (ev_update_aborted),
        .ev_fault_abort    (ev_fault_abort),
        .ev_watchdog_abort (ev_watchdog_abort),
        .ev_cnv_reset_abort(ev_cnv_reset_abort),
        .ev_trigger_ignored(ev_trigger_ignored),
        .ev_valid_refused  (ev_valid_refused)
    );

    // envelope store and interpolator
    wire         env_rd_en;
    wire [7:0]   env_rd_addr;
    wire [255:0] env_rd_data;
    wire         env_valid;
    wire [13:0]  env_tag;
    wire [15:0]  env_i;
    wire [15:0]  env_q;
    wire         env_unit_owns;

    assign env_unit_owns = (env_owner != 2'd0);

    env_store u_env_store (
        .clk                (clk_group[GROUP_ENV_STORE]),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .unit_active        (env_unit_owns),
        .env_rd_en          (env_rd_en),
        .env_rd_addr        (env_rd_addr),
        .env_rd_data        (env_rd_data),
        .host_req           (env_host_req),
        .host_we            (host_we),
        .host_addr          (host_addr[9:0]),
        .host_wdata         (host_wdata),
        .host_bm_low        (host_bm_low),
        .host_bm_high       (host_bm_high),
        .host_rdata         (env_host_rdata),
        .host_done          (env_host_done),
        .bist_en            (bist_en256),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_checker       (bist_checker),
        .bist_cmp           (bist_cmp),
        .bist_expect_data   (bist_expect_data),
        .bist_expect_checker(bist_expect_checker),
        .bist_fail          (bist_fail[3:0])
    );

    env_unit u_env_unit (
        .clk           (clk_group[GROUP_ENV_UNIT]),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .active        (env_active),
        .pulse_start   (pulse_start),
        .frame_start   (frame_start),
        .frame_index   (frame_index),
        .first_frame   (first_frame),
        .last_frame    (last_frame),
        .cfg_env_len_m1(pulse_env_len_m1),
        .cfg_interp_m1 (pulse_interp_m1),
        .capture_count (capture_count),
        .env_rd_en     (env_rd_en),
        .env_rd_addr   (env_rd_addr),
        .env_rd_data   (env_rd_data),
        .env_valid     (env_valid),
        .env_tag       (env_tag),
        .env_i         (env_i),
        .env_q         (env_q)
    );

    // gain and predistortion
    wire        gain_load_en;
    wire [2:0]  gain_load_ch;
    wire [63:0] gain_load_data;
    wire        rot_valid;
    wire [13:0] rot_tag;
    wire [15:0] rot_i;
    wire [15:0] rot_q;
    wire        coef_rd_en;
    wire [5:0]  coef_rd_addr;
    wire [63:0] coef_rd_data;
    wire [17:0] dac_wr_word;

    rotator u_rotator (
        .clk           (clk_group[GROUP_ROTATOR]),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .active        (drive_active),
        .gain_load_en  (gain_load_en),
        .gain_load_ch  (gain_load_ch),
        .gain_load_data(gain_load_data),
        .env_valid     (env_valid),
        .env_tag       (env_tag),
        .env_i         (env_i),
        .env_q         (env_q),
        .rot_valid     (rot_valid),
        .rot_tag       (rot_tag),
        .rot_i         (rot_i),
        .rot_q         (rot_q)
    );

    dpd u_dpd (
        .clk           (clk_group[GROUP_DPD]),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .active        (drive_active),
        .pulse_start   (pulse_start),
        .rot_valid     (rot_valid),
        .rot_tag       (rot_tag),
        .rot_i         (rot_i),
        .rot_q         (rot_q),
        .coef_rd_en    (coef_rd_en),
        .coef_rd_addr  (coef_rd_addr),
        .coef_rd_data  (coef_rd_data),
        .gain_load_en  (gain_load_en),
        .gain_load_ch  (gain_load_ch),
        .gain_load_data(gain_load_data),
        .dac_wr_en     (dac_wr_en),
        .dac_wr_word   (dac_wr_word)
    );

    // coefficient store
    wire        eng_req;
    wire        eng_we;
    wire        eng_bank;
    wire [5:0]  eng_addr;
    wire [63:0] eng_wdata;
    wire        eng_gnt;
    wire [63:0] eng_rdata;

    coef_store u_coef_store (
        .clk                (clk_group[GROUP_COEF]),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .owner              (coef_owner),
        .active_bank        (active_bank),
        .coef_rd_en         (coef_rd_en),
        .coef_rd_addr       (coef_rd_addr),
        .coef_rd_data       (coef_rd_data),
        .eng_req            (eng_req),
        .eng_we             (eng_we),
        .eng_bank           (eng_bank),
        .eng_addr           (eng_addr),
        .eng_wdata          (eng_wdata),
        .eng_gnt            (eng_gnt),
        .eng_rdata          (eng_rdata),
        .host_req           (coef_host_req),
        .host_we            (host_we),
        .host_addr          (host_addr[6:0]),
        .host_wdata         (host_wdata),
        .host_bm_low        (host_bm_low),
        .host_bm_high       (host_bm_high),
        .host_rdata         (coef_host_rdata),
        .host_done          (coef_host_done),
        .bist_en            (bist_en64),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr[5:0]),
        .bist_data          (bist_data),
        .bist_checker       (bist_checker),
        .bist_cmp           (bist_cmp),
        .bist_expect_data   (bist_expect_data),
        .bist_expect_checker(bist_expect_checker),
        .bist_fail          (bist_fail[13:12])
    );

    // converter interface
    wire        adc_rd_en;
    wire [18:0] adc_rd_word;
    wire        adc_empty;

    cnv_if u_cnv_if (
        .clk          (clk_group[GROUP_CNV_CORE]),
        .rst_n        (rst_cnv_core_n),
        .scan_en      (scan_en),
        .active       (cnv_active),
        .dac_wr_en    (dac_wr_en),
        .dac_wr_word  (dac_wr_word),
        .dac_free     (dac_free),
        .adc_rd_en    (adc_rd_en),
        .adc_rd_word  (adc_rd_word),
        .adc_empty    (adc_empty),
        .capture_arm  (capture_arm),
        .frame_tick   (frame_tick),
        .dac_last_done(dac_last_done),
        .fault_event  (fault_event),
        .fault_level  (fault_level),
        .cnv_in_reset (cnv_in_reset),
        .clk_cnv_adc  (clk_cnv_adc),
        .clk_cnv_dac  (clk_cnv_dac),
        .rst_cnv_n    (rst_cnv_n),
        .rst_cnv_adc_n(rst_cnv_adc_n),
        .adc_data     (adc_data),
        .adc_frame    (adc_frame),
        .fault        (fault),
        .dac_data     (dac_data),
        .dac_frame    (dac_frame),
        .blank        (blank)
    );

    // feedback and capture
    wire        cap_drv_en;
    wire [2:0]  cap_drv_ch;
    wire [7:0]  cap_drv_addr;
    wire [31:0] cap_drv_data;
    wire        cap_fb_en;
    wire [2:0]  cap_fb_ch;
    wire [7:0]  cap_fb_addr;
    wire [31:0] cap_fb_data;

    feedback u_feedback (
        .clk           (clk_group[GROUP_FEEDBACK]),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .active        (fb_active),
        .pulse_start   (pulse_start),
        .adc_rd_word   (adc_rd_word),
        .adc_empty     (adc_empty),
        .adc_rd_en     (adc_rd_en),
        .cfg_loop_delay(pulse_loop_delay),
        .capture_count (capture_count),
        .norm          (norm),
        .rot_valid     (rot_valid),
        .rot_tag       (rot_tag),
        .rot_i         (rot_i),
        .rot_q         (rot_q),
        .fb_window_done(fb_window_done),
        .cap_drv_en    (cap_drv_en),
        .cap_drv_ch    (cap_drv_ch),
        .cap_drv_addr  (cap_drv_addr),
        .cap_drv_data  (cap_drv_data),
        .cap_fb_en     (cap_fb_en),
        .cap_fb_ch     (cap_fb_ch),
        .cap_fb_addr   (cap_fb_addr),
        .cap_fb_data   (cap_fb_data)
    );

    wire [LANES-1:0]    lane_rd_en;
    wire [3*LANES-1:0]  lane_rd_ch;
    wire [8*LANES-1:0]  lane_rd_addr;
    wire [64*LANES-1:0] lane_rd_data;

    capture_store #(
        .LANES(LANES)
    ) u_capture_store (
        .clk                (clk_group[GROUP_CAPTURE]),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .owner              (cap_owner),
        .cap_drv_en         (cap_drv_en),
        .cap_drv_ch         (cap_drv_ch),
        .cap_drv_addr       (cap_drv_addr),
        .cap_drv_data       (cap_drv_data),
        .cap_fb_en          (cap_fb_en),
        .cap_fb_ch          (cap_fb_ch),
        .cap_fb_addr        (cap_fb_addr),
        .cap_fb_data        (cap_fb_data),
        .lane_rd_en         (lane_rd_en),
        .lane_rd_ch         (lane_rd_ch),
        .lane_rd_addr       (lane_rd_addr),
        .lane_rd_data       (lane_rd_data),
        .host_req           (cap_host_req),
        .host_we            (host_we),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_bm_low        (host_bm_low),
        .host_bm_high       (host_bm_high),
        .host_rdata         (cap_host_rdata),
        .host_done          (cap_host_done),
        .bist_en            (bist_en256),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_checker       (bist_checker),
        .bist_cmp           (bist_cmp),
        .bist_expect_data   (bist_expect_data),
        .bist_expect_checker(bist_expect_checker),
        .bist_fail          (bist_fail[11:4])
    );

    // correlation engine, lane 0 in the engine's group and every further lane in group 2
    wire [LANES-1:0] clk_lane;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_clock
            if (lane == 0) begin : g_first
                assign clk_lane[lane] = clk_group[GROUP_ENGINE];
            end else begin : g_other
                assign clk_lane[lane] = clk_group[2];
            end
        end
    endgenerate

    corr_engine #(
        .LANES(LANES)
    ) u_corr_engine (
        .clk           (clk_group[GROUP_ENGINE]),
        .clk_lane      (clk_lane),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .update_start  (update_start),
        .update_abort  (update_abort),
        .target_bank   (target_bank),
        .capture_count (capture_count),
        .cfg_step_shift(pulse_step_shift),
        .update_busy   (update_busy),
        .update_done   (update_done),
        .lane_rd_en    (lane_rd_en),
        .lane_rd_ch    (lane_rd_ch),
        .lane_rd_addr  (lane_rd_addr),
        .lane_rd_data  (lane_rd_data),
        .eng_req       (eng_req),
        .eng_we        (eng_we),
        .eng_bank      (eng_bank),
        .eng_addr      (eng_addr),
        .eng_wdata     (eng_wdata),
        .eng_gnt       (eng_gnt),
        .eng_rdata     (eng_rdata),
        .err_wr_en     (err_wr_en),
        .err_wr_ch     (err_wr_ch),
        .err_wr_data   (err_wr_data)
    );

    // memory test
    mbist u_mbist (
        .clk                (clk_group[GROUP_MBIST]),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .start              (mbist_start),
        .busy               (mbist_busy),
        .done               (mbist_done),
        .result             (mbist_result),
        .bist_en256         (bist_en256),
        .bist_en64          (bist_en64),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_checker       (bist_checker),
        .bist_cmp           (bist_cmp),
        .bist_expect_data   (bist_expect_data),
        .bist_expect_checker(bist_expect_checker),
        .bist_fail          (bist_fail)
    );

endmodule
