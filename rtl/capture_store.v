// Capture store: eight 256x64 RAMs, one per channel, drive half [31:0] and feedback half [63:32]
// Feedback writes to a RAM that takes a drive write in the same cycle wait one cycle in a
// one-entry buffer. Lane l reads RAMs l, l+LANES, ... and its data passes a bank mux with its
// own register, so it is valid three cycles after the address. The host port only reads.
module capture_store #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [1:0]            owner,
    input  wire                  cap_drv_en,
    input  wire [2:0]            cap_drv_ch,
    input  wire [7:0]            cap_drv_addr,
    input  wire [31:0]           cap_drv_data,
    input  wire                  cap_fb_en,
    input  wire [2:0]            cap_fb_ch,
    input  wire [7:0]            cap_fb_addr,
    input  wire [31:0]           cap_fb_data,
    input  wire [LANES-1:0]      lane_rd_en,
    input  wire [3*LANES-1:0]    lane_rd_ch,
    input  wire [8*LANES-1:0]    lane_rd_addr,
    output wire [64*LANES-1:0]   lane_rd_data,
    input  wire                  host_req,
    input  wire                  host_we,
    input  wire [10:0]           host_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]           host_wdata,
    input  wire                  host_bm_low,
    input  wire                  host_bm_high,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [63:0]           host_rdata,
    output reg                   host_done,
    input  wire                  bist_en,
    input  wire                  bist_men,
    input  wire                  bist_wen,
    input  wire                  bist_ren,
    input  wire [7:0]            bist_addr,
    input  wire                  bist_data,
    input  wire                  bist_checker,
    input  wire                  bist_cmp,
    input  wire                  bist_expect_data,
    input  wire                  bist_expect_checker,
    output reg  [7:0]            bist_fail
);

    localparam [1:0] OWNER_HOST = 2'd0;
    localparam [1:0] OWNER_CAPTURE = 2'd1;
    localparam [1:0] OWNER_ENGINE = 2'd2;

    integer c;

    wire own_host;
    wire own_capture;
    wire own_engine;

    assign own_host = (owner == OWNER_HOST);
    assign own_capture = (owner == OWNER_CAPTURE);
    assign own_engine = (owner == OWNER_ENGINE);

    // feedback hold buffer
    // The drive path writes at most once per eight cycles and the feedback path never
    // writes one channel in two consecutive cycles, so the buffer always drains in the
    // cycle after it is filled.
    reg         hold_valid;
    reg  [2:0]  hold_ch;
    reg  [7:0]  hold_addr;
    reg  [31:0] hold_data;
    wire        feedback_blocked;
    wire        hold_drained;

    assign feedback_blocked = own_capture & cap_fb_en & ((cap_drv_en & (cap_drv_ch == cap_fb_ch)) | (hold_valid & (hold_ch == cap_fb_ch)));
    assign hold_drained = own_capture & hold_valid & ~(cap_drv_en & (cap_drv_ch == hold_ch));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_ch <= 3'd0;
            hold_addr <= 8'd0;
            hold_data <= 32'd0;
        end else if (feedback_blocked) begin
            hold_valid <= 1'b1;
            hold_ch <= cap_fb_ch;
            hold_addr <= cap_fb_addr;
            hold_data <= cap_fb_data;
        end else if (hold_drained) begin
            hold_valid <= 1'b0;
        end
    end

    // RAM port select
    wire [7:0]   ram_men;
    wire [7:0]   ram_wen;
    wire [7:0]   ram_ren;
    wire [7:0]   ram_bm_low;
    wire [7:0]   ram_bm_high;
    wire [63:0]  ram_addr;
    wire [511:0] ram_din;
    wire [511:0] ram_dout;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_port
            localparam [2:0] RAM_INDEX = g;
            localparam integer LANE = g % LANES;

            wire drive_hit;
            wire held_here;
            wire held_hit;
            wire feedback_hit;
            wire lane_hit;
            wire host_hit;
            wire [7:0] capture_addr;

            assign drive_hit = own_capture & cap_drv_en & (cap_drv_ch == RAM_INDEX);
            assign held_here = hold_valid & (hold_ch == RAM_INDEX);
            assign held_hit = own_capture & held_here & ~drive_hit;
            assign feedback_hit = own_capture & cap_fb_en & (cap_fb_ch == RAM_INDEX) & ~drive_hit & ~held_here;
            assign lane_hit = own_engine & lane_rd_en[LANE] & (lane_rd_ch[3*LANE +: 3] == RAM_INDEX);
            assign host_hit = own_host & host_req & ~host_we & (host_addr[10:8] == RAM_INDEX);
            assign capture_addr = drive_hit ? cap_drv_addr : (held_here ? hold_addr : cap_fb_addr);

            assign ram_men[g] = drive_hit | held_hit | feedback_hit | lane_hit | host_hit;
            assign ram_wen[g] = drive_hit | held_hit | feedback_hit;
            assign ram_ren[g] = lane_hit | host_hit;
            assign ram_bm_low[g] = drive_hit;
            assign ram_bm_high[g] = held_hit | feedback_hit;
            assign ram_addr[8*g +: 8] = own_capture ? capture_addr : (own_engine ? lane_rd_addr[8*LANE +: 8] : host_addr[7:0]);
            assign ram_din[64*g +: 64] = {(held_here ? hold_data : cap_fb_data), cap_drv_data};
        end
    endgenerate

    // capture RAMs
    sram_256x64 u_cap_ram0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[0]),
        .wen         (ram_wen[0]),
        .ren         (ram_ren[0]),
        .addr        (ram_addr[7:0]),
        .din         (ram_din[63:0]),
        .bm_low      (ram_bm_low[0]),
        .bm_high     (ram_bm_high[0]),
        .dout        (ram_dout[63:0]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[1]),
        .wen         (ram_wen[1]),
        .ren         (ram_ren[1]),
        .addr        (ram_addr[15:8]),
        .din         (ram_din[127:64]),
        .bm_low      (ram_bm_low[1]),
        .bm_high     (ram_bm_high[1]),
        .dout        (ram_dout[127:64]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[2]),
        .wen         (ram_wen[2]),
        .ren         (ram_ren[2]),
        .addr        (ram_addr[23:16]),
        .din         (ram_din[191:128]),
        .bm_low      (ram_bm_low[2]),
        .bm_high     (ram_bm_high[2]),
        .dout        (ram_dout[191:128]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[3]),
        .wen         (ram_wen[3]),
        .ren         (ram_ren[3]),
        .addr        (ram_addr[31:24]),
        .din         (ram_din[255:192]),
        .bm_low      (ram_bm_low[3]),
        .bm_high     (ram_bm_high[3]),
        .dout        (ram_dout[255:192]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram4 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[4]),
        .wen         (ram_wen[4]),
        .ren         (ram_ren[4]),
        .addr        (ram_addr[39:32]),
        .din         (ram_din[319:256]),
        .bm_low      (ram_bm_low[4]),
        .bm_high     (ram_bm_high[4]),
        .dout        (ram_dout[319:256]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram5 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[5]),
        .wen         (ram_wen[5]),
        .ren         (ram_ren[5]),
        .addr        (ram_addr[47:40]),
        .din         (ram_din[383:320]),
        .bm_low      (ram_bm_low[5]),
        .bm_high     (ram_bm_high[5]),
        .dout        (ram_dout[383:320]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram6 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[6]),
        .wen         (ram_wen[6]),
        .ren         (ram_ren[6]),
        .addr        (ram_addr[55:48]),
        .din         (ram_din[447:384]),
        .bm_low      (ram_bm_low[6]),
        .bm_high     (ram_bm_high[6]),
        .dout        (ram_dout[447:384]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_cap_ram7 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[7]),
        .wen         (ram_wen[7]),
        .ren         (ram_ren[7]),
        .addr        (ram_addr[63:56]),
        .din         (ram_din[511:448]),
        .bm_low      (ram_bm_low[7]),
        .bm_high     (ram_bm_high[7]),
        .dout        (ram_dout[511:448]),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    // lane read pipeline, bank mux and register
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_read
            reg         read_stage1;
            reg         read_stage2;
            reg  [2:0]  ch_stage1;
            reg  [2:0]  ch_stage2;
            reg  [63:0] bank_mux;
            reg  [63:0] read_data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_stage1 <= 1'b0;
                    read_stage2 <= 1'b0;
                    ch_stage1 <= 3'd0;
                    ch_stage2 <= 3'd0;
                end else begin
                    read_stage1 <= own_engine & lane_rd_en[g];
                    read_stage2 <= read_stage1;
                    ch_stage1 <= lane_rd_ch[3*g +: 3];
                    ch_stage2 <= ch_stage1;
                end
            end

            always @(*) begin
                bank_mux = 64'd0;
                for (c = g; c < 8; c = c + LANES) begin
                    if (ch_stage2 == c[2:0]) begin
                        bank_mux = bank_mux | ram_dout[64*c +: 64];
                    end
                end
            end

            always @(posedge clk) begin
                if (read_stage2) begin
                    read_data <= bank_mux;
                end
            end

            assign lane_rd_data[64*g +: 64] = read_data;
        end
    endgenerate

    // host read
    reg  [1:0]  host_read_stage;
    reg  [2:0]  host_ram_stage1;
    reg  [2:0]  host_ram_stage2;
    reg  [63:0] host_mux;

    always @(*) begin
        host_mux = 64'd0;
        for (c = 0; c < 8; c = c + 1) begin
            if (host_ram_stage2 == c[2:0]) begin
                host_mux = ram_dout[64*c +: 64];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_stage <= 2'd0;
            host_ram_stage1 <= 3'd0;
            host_ram_stage2 <= 3'd0;
            host_rdata <= 64'd0;
            host_done <= 1'b0;
        end else begin
            host_read_stage <= {host_read_stage[0], host_req & ~host_we};
            host_ram_stage1 <= host_addr[10:8];
            host_ram_stage2 <= host_ram_stage1;
            host_done <= (host_req & host_we) | host_read_stage[1];
            if (host_read_stage[1]) begin
                host_rdata <= host_mux;
            end
        end
    end

    // BIST compare
    wire [63:0] bist_expect;

    assign bist_expect = {32{bist_expect_data ^ bist_expect_checker, bist_expect_data}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 8'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                bist_fail[c] <= bist_en & bist_cmp & (ram_dout[64*c +: 64] != bist_expect);
            end
        end
    end

endmodule
