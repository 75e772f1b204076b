// Envelope point store: four 256x64 SRAMs shared by env_unit, the host window and MBIST.
// All four RAMs take the same env_unit address, and their read registers form env_rd_data
// two cycles later. A host request is held until env_unit releases the port. host_done
// follows two cycles after a write is issued and three cycles after a read is issued.
module env_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         unit_active,

    input  wire         env_rd_en,
    input  wire [7:0]   env_rd_addr,
    output wire [255:0] env_rd_data,

    input  wire         host_req,
    input  wire         host_we,
    input  wire [9:0]   host_addr,
    input  wire [63:0]  host_wdata,
    input  wire         host_bm_low,
    input  wire         host_bm_high,
    output reg  [63:0]  host_rdata,
    output reg          host_done,

    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_checker,
    input  wire         bist_cmp,
    input  wire         bist_expect_data,
    input  wire         bist_expect_checker,
    output reg  [3:0]   bist_fail
);

    reg          host_pending;
    reg          host_write;
    reg  [1:0]   host_ram;
    reg  [7:0]   host_word;
    reg  [63:0]  host_data;
    reg          host_mask_low;
    reg          host_mask_high;
    reg          write_done;
    reg  [1:0]   read_stage;
    reg  [1:0]   read_ram0;
    reg  [1:0]   read_ram1;

    wire         host_issue;
    wire [3:0]   ram_men;
    wire         ram_wen;
    wire         ram_ren;
    wire [7:0]   ram_addr;
    wire         ram_bm_low;
    wire         ram_bm_high;
    wire [63:0]  ram_dout0;
    wire [63:0]  ram_dout1;
    wire [63:0]  ram_dout2;
    wire [63:0]  ram_dout3;
    wire [63:0]  bist_expect;
    wire [63:0]  host_read_mux;

    // host request holding
    assign host_issue = host_pending & ~unit_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
            host_write <= 1'b0;
            host_ram <= 2'd0;
            host_word <= 8'd0;
            host_data <= 64'd0;
            host_mask_low <= 1'b0;
            host_mask_high <= 1'b0;
        end else if (host_req) begin
            host_pending <= 1'b1;
            host_write <= host_we;
            host_ram <= host_addr[9:8];
            host_word <= host_addr[7:0];
            host_data <= host_wdata;
            host_mask_low <= host_bm_low;
            host_mask_high <= host_bm_high;
        end else if (host_issue) begin
            host_pending <= 1'b0;
        end
    end

    // port sharing
    // The host is served only while unit_active is low, so it never meets an env_unit read.
    assign ram_men[0] = host_issue ? (host_ram == 2'd0) : env_rd_en;
    assign ram_men[1] = host_issue ? (host_ram == 2'd1) : env_rd_en;
    assign ram_men[2] = host_issue ? (host_ram == 2'd2) : env_rd_en;
    assign ram_men[3] = host_issue ? (host_ram == 2'd3) : env_rd_en;
    assign ram_wen = host_issue & host_write;
    assign ram_ren = host_issue ? ~host_write : env_rd_en;
    assign ram_addr = host_issue ? host_word : env_rd_addr;
    assign ram_bm_low = host_mask_low;
    assign ram_bm_high = host_mask_high;

    // RAMs
    sram_256x64 u_env_ram0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[0]),
        .wen         (ram_wen),
        .ren         (ram_ren),
        .addr        (ram_addr),
        .din         (host_data),
        .bm_low      (ram_bm_low),
        .bm_high     (ram_bm_high),
        .dout        (ram_dout0),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_env_ram1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[1]),
        .wen         (ram_wen),
        .ren         (ram_ren),
        .addr        (ram_addr),
        .din         (host_data),
        .bm_low      (ram_bm_low),
        .bm_high     (ram_bm_high),
        .dout        (ram_dout1),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_env_ram2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[2]),
        .wen         (ram_wen),
        .ren         (ram_ren),
        .addr        (ram_addr),
        .din         (host_data),
        .bm_low      (ram_bm_low),
        .bm_high     (ram_bm_high),
        .dout        (ram_dout2),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    sram_256x64 u_env_ram3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .men         (ram_men[3]),
        .wen         (ram_wen),
        .ren         (ram_ren),
        .addr        (ram_addr),
        .din         (host_data),
        .bm_low      (ram_bm_low),
        .bm_high     (ram_bm_high),
        .dout        (ram_dout3),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_checker(bist_checker)
    );

    assign env_rd_data = {ram_dout3, ram_dout2, ram_dout1, ram_dout0};

    // host completion
    // A read is issued in cycle t, lands in the read register in t+2 and in host_rdata in t+3.
    assign host_read_mux = (read_ram1 == 2'd0) ? ram_dout0 : (read_ram1 == 2'd1) ? ram_dout1 : (read_ram1 == 2'd2) ? ram_dout2 : ram_dout3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_done <= 1'b0;
            read_stage <= 2'd0;
            read_ram0 <= 2'd0;
            read_ram1 <= 2'd0;
            host_rdata <= 64'd0;
            host_done <= 1'b0;
        end else begin
            write_done <= host_issue & host_write;
            read_stage <= {read_stage[0], host_issue & ~host_write};
            read_ram0 <= host_ram;
            read_ram1 <= read_ram0;
            if (read_stage[1]) begin
                host_rdata <= host_read_mux;
            end
            host_done <= write_done | read_stage[1];
        end
    end

    // BIST compare
    assign bist_expect = {32{bist_expect_data ^ bist_expect_checker, bist_expect_data}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 4'd0;
        end else begin
            bist_fail[0] <= bist_cmp & (ram_dout0 != bist_expect);
            bist_fail[1] <= bist_cmp & (ram_dout1 != bist_expect);
            bist_fail[2] <= bist_cmp & (ram_dout2 != bist_expect);
            bist_fail[3] <= bist_cmp & (ram_dout3 != bist_expect);
        end
    end

endmodule
