// Single-port 64x64 SRAM with registered read data and BIST port
// The macro is disabled while scan_en is high, so shift never writes it.
module sram_64x64 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          men,
    input  wire          wen,
    input  wire          ren,
    input  wire [5:0]    addr,
    input  wire [63:0]   din,
    input  wire          bm_low,
    input  wire          bm_high,
    output wire [63:0]   dout,
    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    input  wire [5:0]    bist_addr,
    input  wire          bist_data,
    input  wire          bist_checker
);

    wire        macro_men;
    wire        macro_bist_en;
    wire        macro_bist_men;
    wire [63:0] macro_bm;
    wire [63:0] macro_bist_din;
    wire [63:0] macro_dout;
    reg  [63:0] dout_q;

    assign macro_men = men & ~scan_en;
    assign macro_bist_en = bist_en & ~scan_en;
    assign macro_bist_men = bist_men & ~scan_en;
    assign macro_bm = {{32{bm_high}}, {32{bm_low}}};
    assign macro_bist_din = {32{bist_data ^ bist_checker, bist_data}};

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       (macro_bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (macro_bist_en),
        .A_BIST_MEN (macro_bist_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (macro_bist_din),
        .A_BIST_BM  ({64{1'b1}})
    );

    // read register at the macro pins
    always @(posedge clk) begin
        dout_q <= macro_dout;
    end

    assign dout = dout_q;

endmodule
