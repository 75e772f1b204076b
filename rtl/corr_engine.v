// Correlation engine: coefficient update of all eight channels after a pulse
// Lane l takes channels l, l+LANES, ... in order, each lane on its own gated group clock.
// When a lane has finished the samples of a channel the engine runs its write-back on the
// coefficient port, one lane at a time: seven reads of the active bank interleaved with
// seven writes of the target bank, then the error energy of the channel.
module corr_engine #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire [LANES-1:0]      clk_lane,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  update_start,
    input  wire                  update_abort,
    input  wire                  target_bank,
    input  wire [8:0]            capture_count,
    input  wire [4:0]            cfg_step_shift,
    output reg                   update_busy,
    output reg                   update_done,
    output wire [LANES-1:0]      lane_rd_en,
    output wire [3*LANES-1:0]    lane_rd_ch,
    output wire [8*LANES-1:0]    lane_rd_addr,
    input  wire [64*LANES-1:0]   lane_rd_data,
    output reg                   eng_req,
    output reg                   eng_we,
    output reg                   eng_bank,
    output reg  [5:0]            eng_addr,
    output wire [63:0]           eng_wdata,
    input  wire                  eng_gnt,
    input  wire [63:0]           eng_rdata,
    output reg                   err_wr_en,
    output reg  [2:0]            err_wr_ch,
    output reg  [31:0]           err_wr_data
);

    localparam [2:0] CHANNEL_STEP = LANES[2:0];

    integer l;

    // update state
    reg              bank;
    reg  [8:0]       sample_count;
    reg  [4:0]       step_shift;
    reg  [LANES-1:0] lane_run;
    reg  [LANES-1:0] lane_start;
    reg  [LANES-1:0] wb_pending;
    reg  [2:0]       lane_chan [0:LANES-1];
    reg              abort_pulse;
    wire [LANES-1:0] lane_done;

    // write-back sequencer
    // Count 2k issues the read of word k (k = 0..6, word 0 is the gain), its data reaches
    // the lane at count 2k+3 and the port writes the result at count 2k+4. The port
    // signals are registered, so the decode below is one count ahead of the port.
    reg        wb_active;
    reg  [1:0] wb_lane;
    reg  [4:0] wb_count;
    reg  [2:0] wb_chan;
    reg  [5:0] wb_base;
    reg        pick_valid;
    reg  [1:0] pick;
    reg  [2:0] pick_chan;
    wire       wb_read_slot;
    wire       wb_write_slot;
    wire [2:0] slot_word;
    wire [5:0] slot_addr;
    wire       wb_last;
    wire       wb_copy;
    wire       wb_rotate;

    assign wb_read_slot = wb_active & ~wb_count[0] & (wb_count <= 5'd12);
    assign wb_write_slot = wb_active & wb_count[0] & (wb_count >= 5'd3);
    assign slot_word = wb_count[0] ? (wb_count[3:1] - 3'd1) : wb_count[3:1];
    assign slot_addr = (slot_word == 3'd0) ? {3'd0, wb_chan} : (wb_base + {3'd0, slot_word});
    assign wb_last = wb_active & (wb_count == 5'd16);
    assign wb_copy = (wb_count == 5'd3);
    assign wb_rotate = wb_write_slot & (wb_count >= 5'd5);

    always @(*) begin
        pick_valid = 1'b0;
        pick = 2'd0;
        pick_chan = 3'd0;
        for (l = LANES - 1; l >= 0; l = l - 1) begin
            if (wb_pending[l]) begin
                pick_valid = 1'b1;
                pick = l[1:0];
                pick_chan = lane_chan[l];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_active <= 1'b0;
            wb_lane <= 2'd0;
            wb_count <= 5'd0;
            wb_chan <= 3'd0;
            wb_base <= 6'd0;
        end else if (update_abort) begin
            wb_active <= 1'b0;
        end else if (wb_active) begin
            wb_count <= wb_count + 5'd1;
            if (wb_last) begin
                wb_active <= 1'b0;
            end
        end else if (pick_valid && eng_gnt) begin
            wb_active <= 1'b1;
            wb_lane <= pick;
            wb_count <= 5'd0;
            wb_chan <= pick_chan;
            wb_base <= {1'b0, pick_chan, 2'b00} + {2'b00, pick_chan, 1'b0} + 6'd7;
        end
    end

    // coefficient port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_req <= 1'b0;
            eng_we <= 1'b0;
            eng_bank <= 1'b0;
            eng_addr <= 6'd0;
        end else begin
            eng_req <= (wb_read_slot | wb_write_slot) & ~update_abort;
            eng_we <= wb_write_slot;
            eng_bank <= wb_write_slot ? bank : ~bank;
            eng_addr <= slot_addr;
        end
    end

    // lane schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_busy <= 1'b0;
            update_done <= 1'b0;
            bank <= 1'b0;
            sample_count <= 9'd0;
            step_shift <= 5'd0;
            lane_run <= {LANES{1'b0}};
            lane_start <= {LANES{1'b0}};
            wb_pending <= {LANES{1'b0}};
            abort_pulse <= 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                lane_chan[l] <= 3'd0;
            end
        end else if (update_abort) begin
            update_busy <= 1'b0;
            update_done <= 1'b0;
            lane_run <= {LANES{1'b0}};
            lane_start <= {LANES{1'b0}};
            wb_pending <= {LANES{1'b0}};
            abort_pulse <= 1'b1;
        end else begin
            abort_pulse <= 1'b0;
            update_done <= update_busy & (lane_run == {LANES{1'b0}}) & ~wb_active;
            if (update_busy && (lane_run == {LANES{1'b0}}) && !wb_active) begin
                update_busy <= 1'b0;
            end
            if (update_start && !update_busy) begin
                update_busy <= 1'b1;
                bank <= target_bank;
                sample_count <= capture_count;
                step_shift <= cfg_step_shift;
            end
            for (l = 0; l < LANES; l = l + 1) begin
                lane_start[l] <= 1'b0;
                if (update_start && !update_busy) begin
                    lane_run[l] <= 1'b1;
                    lane_start[l] <= 1'b1;
                    lane_chan[l] <= l[2:0];
                end else if (wb_last && (wb_lane == l[1:0])) begin
                    if ({1'b0, lane_chan[l]} + {1'b0, CHANNEL_STEP} < 4'd8) begin
                        lane_chan[l] <= lane_chan[l] + CHANNEL_STEP;
                        lane_start[l] <= 1'b1;
                    end else begin
                        lane_run[l] <= 1'b0;
                    end
                end
                if (lane_done[l] && lane_run[l]) begin
                    wb_pending[l] <= 1'b1;
                end else if (!wb_active && pick_valid && eng_gnt && (pick == l[1:0])) begin
                    wb_pending[l] <= 1'b0;
                end
            end
        end
    end

    // error energy of the channel just written back
    reg [31:0] lane_err;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_wr_en <= 1'b0;
            err_wr_ch <= 3'd0;
            err_wr_data <= 32'd0;
        end else begin
            err_wr_en <= wb_last & ~update_abort;
            if (wb_last) begin
                err_wr_ch <= wb_chan;
                err_wr_data <= lane_err;
            end
        end
    end

    // lanes
    wire [64*LANES-1:0] lane_wb_word;
    wire [32*LANES-1:0] lane_err_energy;
    reg  [63:0]         wb_word_mux;

    always @(*) begin
        wb_word_mux = lane_wb_word[63:0];
        lane_err = lane_err_energy[31:0];
        for (l = 1; l < LANES; l = l + 1) begin
            if (wb_lane == l[1:0]) begin
                wb_word_mux = lane_wb_word[64*l +: 64];
                lane_err = lane_err_energy[32*l +: 32];
            end
        end
    end

    assign eng_wdata = wb_word_mux;

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam [1:0] LANE_INDEX = g;

            wire lane_clk;
            wire lane_enable;

            assign lane_enable = lane_run[g] | abort_pulse;
            assign lane_rd_ch[3*g +: 3] = lane_chan[g];

            clock_gate u_lane_gate (
                .clk        (clk_lane[g]),
                .enable     (lane_enable),
                .test_enable(scan_en),
                .gclk       (lane_clk)
            );

            corr_lane u_lane (
                .clk         (lane_clk),
                .rst_n       (rst_n),
                .start       (lane_start[g]),
                .abort       (abort_pulse),
                .sample_count(sample_count),
                .step_shift  (step_shift),
                .done        (lane_done[g]),
                .rd_en       (lane_rd_en[g]),
                .rd_addr     (lane_rd_addr[8*g +: 8]),
                .rd_data     (lane_rd_data[64*g +: 64]),
                .wb_load     (wb_write_slot & (wb_lane == LANE_INDEX)),
                .wb_copy     (wb_copy),
                .wb_rotate   (wb_rotate & (wb_lane == LANE_INDEX)),
                .act_word    (eng_rdata),
                .wb_word     (lane_wb_word[64*g +: 64]),
                .err_energy  (lane_err_energy[32*g +: 32])
            );
        end
    endgenerate

endmodule
