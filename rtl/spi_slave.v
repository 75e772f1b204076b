// SPI slave, mode 0, for the register and memory port
// We count the rising edges of a frame, take the command after edge 8 and hand a request to the core by
// flipping req_toggle (edge 24 for a read, edge 56 for a write). The read answer is copied from the core's
// rdata register at edge 32, which samples the last dummy bit, and MISO then shifts out on the rising edges.
module spi_slave (
    input  wire        clk_spi,
    input  wire        rst_spi_n,
    input  wire        rst_hold_n,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output reg         req_toggle,
    output reg         req_write,
    output reg  [15:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire [31:0] rdata
);

    localparam [7:0] CMD_WRITE = 8'h02;
    localparam [7:0] CMD_READ = 8'h03;

    reg  [5:0]  edge_count;
    reg         count_done;
    reg  [30:0] shift_in;
    reg         cmd_write;
    reg         cmd_read;
    reg  [15:0] frame_addr;
    reg  [31:0] shift_out;

    wire [31:0] word_in;
    wire        at_command;
    wire        at_address;
    wire        at_dummy_end;
    wire        at_data_end;
    wire        issue_read;
    wire        issue_write;

    assign word_in = {shift_in, spi_mosi};
    assign at_command = !count_done && (edge_count == 6'd7);
    assign at_address = !count_done && (edge_count == 6'd23);
    assign at_dummy_end = !count_done && (edge_count == 6'd31);
    assign at_data_end = !count_done && (edge_count == 6'd55);
    assign issue_read = at_address && cmd_read;
    assign issue_write = at_data_end && cmd_write;

    // edge counter, stops after the data
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            edge_count <= 6'd0;
            count_done <= 1'b0;
        end else if (!count_done) begin
            edge_count <= edge_count + 6'd1;
            if (edge_count == 6'd55) begin
                count_done <= 1'b1;
            end
        end
    end

    // input shift register
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            shift_in <= 31'd0;
        end else begin
            shift_in <= word_in[30:0];
        end
    end

    // command decode
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            cmd_write <= 1'b0;
            cmd_read <= 1'b0;
        end else if (at_command) begin
            cmd_write <= (word_in[7:0] == CMD_WRITE);
            cmd_read <= (word_in[7:0] == CMD_READ);
        end
    end

    // address of a write frame, kept until the data is complete
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            frame_addr <= 16'd0;
        end else if (at_address) begin
            frame_addr <= word_in[15:0];
        end
    end

    // read data out, MSB first
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            shift_out <= 32'd0;
        end else if (at_dummy_end && cmd_read) begin
            shift_out <= rdata;
        end else begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    // MISO is held low outside a frame
    assign spi_miso = shift_out[31] & !spi_cs_n;

    // Holding registers stay valid after spi_cs_n rises, so the core can take them at its own pace.
    // They are reset by rst_n alone.
    always @(posedge clk_spi or negedge rst_hold_n) begin
        if (!rst_hold_n) begin
            req_toggle <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 16'd0;
        end else if (issue_read) begin
            req_toggle <= !req_toggle;
            req_write <= 1'b0;
            req_addr <= word_in[15:0];
        end else if (issue_write) begin
            req_toggle <= !req_toggle;
            req_write <= 1'b1;
            req_addr <= frame_addr;
        end
    end

    always @(posedge clk_spi or negedge rst_hold_n) begin
        if (!rst_hold_n) begin
            req_wdata <= 32'd0;
        end else if (issue_write) begin
            req_wdata <= word_in;
        end
    end

endmodule
