// Dual-clock FIFO with Gray-coded pointers
// The storage is written on wr_clk and read combinationally on the read side. Both sides see the
// other pointer through a two-flop synchronizer, so free and count are conservative by up to three edges.
module async_fifo #(
    parameter WIDTH      = 18,
    parameter DEPTH_LOG2 = 6
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   free,
    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  empty,
    output wire [DEPTH_LOG2:0]   count
);

    localparam PTR_WIDTH = DEPTH_LOG2 + 1;
    localparam [PTR_WIDTH-1:0] DEPTH = 1 << DEPTH_LOG2;

    reg  [WIDTH-1:0]     storage [0:(1 << DEPTH_LOG2)-1];

    reg  [PTR_WIDTH-1:0] wr_bin;
    reg  [PTR_WIDTH-1:0] wr_gray;
    reg  [PTR_WIDTH-1:0] free_q;
    wire [PTR_WIDTH-1:0] rd_gray_sync;
    reg  [PTR_WIDTH-1:0] rd_bin_sync;
    wire                 write;
    wire [PTR_WIDTH-1:0] wr_bin_next;

    reg  [PTR_WIDTH-1:0] rd_bin;
    reg  [PTR_WIDTH-1:0] rd_gray;
    reg  [PTR_WIDTH-1:0] count_q;
    reg                  empty_q;
    wire [PTR_WIDTH-1:0] wr_gray_sync;
    reg  [PTR_WIDTH-1:0] wr_bin_sync;
    wire                 read;
    wire [PTR_WIDTH-1:0] rd_bin_next;
    wire [PTR_WIDTH-1:0] count_next;

    integer wi;
    integer ri;

    // write side
    assign write = wr_en & (free_q != {PTR_WIDTH{1'b0}});
    assign wr_bin_next = wr_bin + {{(PTR_WIDTH-1){1'b0}}, write};

    always @(*) begin
        rd_bin_sync[PTR_WIDTH-1] = rd_gray_sync[PTR_WIDTH-1];
        for (wi = PTR_WIDTH - 2; wi >= 0; wi = wi - 1) begin
            rd_bin_sync[wi] = rd_bin_sync[wi+1] ^ rd_gray_sync[wi];
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= {PTR_WIDTH{1'b0}};
            wr_gray <= {PTR_WIDTH{1'b0}};
            free_q <= DEPTH;
        end else begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            free_q <= DEPTH - (wr_bin_next - rd_bin_sync);
        end
    end

    always @(posedge wr_clk) begin
        if (write) begin
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    sync_cell #(
        .WIDTH(PTR_WIDTH)
    ) u_rd_ptr_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray),
        .q    (rd_gray_sync)
    );

    assign free = free_q;

    // read side
    assign read = rd_en & !empty_q;
    assign rd_bin_next = rd_bin + {{(PTR_WIDTH-1){1'b0}}, read};
    assign count_next = wr_bin_sync - rd_bin_next;

    always @(*) begin
        wr_bin_sync[PTR_WIDTH-1] = wr_gray_sync[PTR_WIDTH-1];
        for (ri = PTR_WIDTH - 2; ri >= 0; ri = ri - 1) begin
            wr_bin_sync[ri] = wr_bin_sync[ri+1] ^ wr_gray_sync[ri];
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin <= {PTR_WIDTH{1'b0}};
            rd_gray <= {PTR_WIDTH{1'b0}};
            count_q <= {PTR_WIDTH{1'b0}};
            empty_q <= 1'b1;
        end else begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            count_q <= count_next;
            empty_q <= (count_next == {PTR_WIDTH{1'b0}});
        end
    end

    sync_cell #(
        .WIDTH(PTR_WIDTH)
    ) u_wr_ptr_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray),
        .q    (wr_gray_sync)
    );

    assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
    assign empty = empty_q;
    assign count = count_q;

endmodule
