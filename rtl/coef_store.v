// Coefficient store: the two 64x64 coefficient banks
// The owner input picks the port: the predistorter reads the active bank, the correlation
// engine reads one bank and writes the other, and the host reads and writes half words.
// Read data of every port is valid two cycles after the request, host data one cycle later.
module coef_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  owner,
    input  wire        active_bank,
    input  wire        coef_rd_en,
    input  wire [5:0]  coef_rd_addr,
    output wire [63:0] coef_rd_data,
    input  wire        eng_req,
    input  wire        eng_we,
    input  wire        eng_bank,
    input  wire [5:0]  eng_addr,
    input  wire [63:0] eng_wdata,
    output wire        eng_gnt,
    output wire [63:0] eng_rdata,
    input  wire        host_req,
    input  wire        host_we,
    input  wire [6:0]  host_addr,
    input  wire [63:0] host_wdata,
    input  wire        host_bm_low,
    input  wire        host_bm_high,
    output reg  [63:0] host_rdata,
    output reg         host_done,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_checker,
    input  wire        bist_cmp,
    input  wire        bist_expect_data,
    input  wire        bist_expect_checker,
    output reg  [1:0]  bist_fail
);

    localparam [1:0] OWNER_HOST = 2'd0;
    localparam [1:0] OWNER_DPD = 2'd1;
    localparam [1:0] OWNER_ENGINE = 2'd2;

    wire own_host;
    wire own_dpd;
    wire own_engine;

    assign own_host = (owner == OWNER_HOST);
    assign own_dpd = (owner == OWNER_DPD);
    assign own_engine = (owner == OWNER_ENGINE);

    // port select
    reg        access;
    reg        access_bank;
    reg        access_write;
    reg  [5:0] access_addr;
    reg [63:0] access_data;
    reg        access_bm_low;
    reg        access_bm_high;

    always @(*) begin
        if (own_engine) begin
            access = eng_req;
            access_bank = eng_bank;
            access_write = eng_we;
            access_addr = eng_addr;
            access_data = eng_wdata;
            access_bm_low = 1'b1;
            access_bm_high = 1'b1;
        end else if (own_dpd) begin
            access = coef_rd_en;
            access_bank = active_bank;
            access_write = 1'b0;
            access_addr = coef_rd_addr;
            access_data = eng_wdata;
            access_bm_low = 1'b1;
            access_bm_high = 1'b1;
        end else begin
            access = own_host & host_req;
            access_bank = host_addr[6];
            access_write = host_we;
            access_addr = host_addr[5:0];
            access_data = host_wdata;
            access_bm_low = host_bm_low;
            access_bm_high = host_bm_high;
        end
    end

    // coefficient RAMs
    wire [63:0] ram_dout0;
    wire [63:0] ram_dout1;

    sram_64x64 u_coef_ram0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (access & ~access_bank),
        .wen         (access_write),
        .ren         (~access_write),
        .addr        (access_addr),
        .din         (access_data),
        .bm_low      (access_bm_low),
        .bm_high     (access_bm_high),
        .dout        (ram_dout0),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_64x64 u_coef_ram1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (access & access_bank),
        .wen         (access_write),
        .ren         (~access_write),
        .addr        (access_addr),
        .din         (access_data),
        .bm_low      (access_bm_low),
        .bm_high     (access_bm_high),
        .dout        (ram_dout1),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    // read bank pipeline
    reg         bank_stage1;
    reg         bank_stage2;
    wire [63:0] read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_stage1 <= 1'b0;
            bank_stage2 <= 1'b0;
        end else begin
            bank_stage1 <= access_bank;
            bank_stage2 <= bank_stage1;
        end
    end

    assign read_data = bank_stage2 ? ram_dout1 : ram_dout0;
    assign coef_rd_data = read_data;
    assign eng_rdata = read_data;
    assign eng_gnt = 1'b1;

    // host read
    reg [1:0] host_read_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_stage <= 2'd0;
            host_rdata <= 64'd0;
            host_done <= 1'b0;
        end else begin
            host_read_stage <= {host_read_stage[0], host_req & ~host_we};
            host_done <= (host_req & host_we) | host_read_stage[1];
            if (host_read_stage[1]) begin
                host_rdata <= read_data;
            end
        end
    end

    // BIST compare
    wire [63:0] bist_expect;

    assign bist_expect = {32{bist_expect_data ^ bist_expect_checker, bist_expect_data}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 2'd0;
        end else begin
            bist_fail[0] <= bist_en & bist_cmp & (ram_dout0 != bist_expect);
            bist_fail[1] <= bist_en & bist_cmp & (ram_dout1 != bist_expect);
        end
    end

endmodule
