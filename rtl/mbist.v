// March C- memory test over the BIST ports of all fourteen SRAMs
// The twelve 256x64 RAMs run together, first with a solid background and then with the checkerboard,
// and the two 64x64 RAMs follow in the same way. Every read is compared inside its store two cycles after
// we issue it, and the registered fail bits come back one cycle later into the sticky result.
module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    output reg         busy,
    output reg         done,
    output reg  [13:0] result,
    output reg         bist_en256,
    output reg         bist_en64,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [7:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_checker,
    output reg         bist_cmp,
    output reg         bist_expect_data,
    output reg         bist_expect_checker,
    input  wire [13:0] bist_fail
);

    // done must be clocked once more to fall again
    wire gclk;
    wire clock_enable;

    assign clock_enable = start || busy || done;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // march position
    reg        running;
    reg        size64;
    reg        checkerboard;
    reg  [2:0] element;
    reg        second_op;
    reg  [7:0] address;
    reg  [1:0] drain_count;

    wire       op_read;
    wire       op_write;
    wire       op_data;
    wire       op_last;
    wire       down;
    wire       next_down;
    wire [7:0] address_max;
    wire       address_end;
    wire       element_end;
    wire       march_end;

    // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    assign op_read = (element != 3'd0) && !second_op;
    assign op_write = !op_read;
    assign op_data = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign op_last = (element == 3'd0) || (element == 3'd5) || second_op;
    assign down = (element == 3'd3) || (element == 3'd4);
    assign next_down = (element == 3'd2) || (element == 3'd3);
    assign address_max = size64 ? 8'd63 : 8'd255;
    assign address_end = down ? (address == 8'd0) : (address == address_max);
    assign element_end = op_last && address_end;
    assign march_end = element_end && (element == 3'd5);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            running <= 1'b0;
            size64 <= 1'b0;
            checkerboard <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 8'd0;
            drain_count <= 2'd0;
        end else begin
            done <= 1'b0;
            if (start && !busy) begin
                busy <= 1'b1;
                running <= 1'b1;
                size64 <= 1'b0;
                checkerboard <= 1'b0;
                element <= 3'd0;
                second_op <= 1'b0;
                address <= 8'd0;
                drain_count <= 2'd0;
            end else if (running) begin
                if (!op_last) begin
                    second_op <= 1'b1;
                end else if (!element_end) begin
                    second_op <= 1'b0;
                    if (down) begin
                        address <= address - 8'd1;
                    end else begin
                        address <= address + 8'd1;
                    end
                end else if (!march_end) begin
                    second_op <= 1'b0;
                    element <= element + 3'd1;
                    if (next_down) begin
                        address <= address_max;
                    end else begin
                        address <= 8'd0;
                    end
                end else begin
                    second_op <= 1'b0;
                    element <= 3'd0;
                    address <= 8'd0;
                    checkerboard <= !checkerboard;
                    if (checkerboard) begin
                        size64 <= 1'b1;
                    end
                    if (checkerboard && size64) begin
                        running <= 1'b0;
                    end
                end
            end else if (busy) begin
                drain_count <= drain_count + 2'd1;
                if (drain_count == 2'd3) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // BIST bus, registered
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en256 <= 1'b0;
            bist_en64 <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
            bist_checker <= 1'b0;
        end else begin
            bist_en256 <= running && !size64;
            bist_en64 <= running && size64;
            bist_men <= running;
            bist_wen <= running && op_write;
            bist_ren <= running && op_read;
            bist_addr <= address;
            bist_data <= op_data;
            bist_checker <= checkerboard;
        end
    end

    // compare two cycles after the read, collect fails one cycle later
    reg       read_stage1;
    reg       data_stage1;
    reg       checker_stage1;
    reg       size64_issue;
    reg       size64_stage1;
    reg       size64_stage2;
    reg       compare_stage3;
    reg       size64_stage3;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            size64_issue <= 1'b0;
            read_stage1 <= 1'b0;
            data_stage1 <= 1'b0;
            checker_stage1 <= 1'b0;
            size64_stage1 <= 1'b0;
            bist_cmp <= 1'b0;
            bist_expect_data <= 1'b0;
            bist_expect_checker <= 1'b0;
            size64_stage2 <= 1'b0;
            compare_stage3 <= 1'b0;
            size64_stage3 <= 1'b0;
        end else begin
            size64_issue <= size64;
            read_stage1 <= bist_ren;
            data_stage1 <= bist_data;
            checker_stage1 <= bist_checker;
            size64_stage1 <= size64_issue;
            bist_cmp <= read_stage1;
            bist_expect_data <= data_stage1;
            bist_expect_checker <= checker_stage1;
            size64_stage2 <= size64_stage1;
            compare_stage3 <= bist_cmp;
            size64_stage3 <= size64_stage2;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 14'd0;
        end else if (start && !busy) begin
            result <= 14'd0;
        end else if (compare_stage3 && !size64_stage3) begin
            result[11:0] <= result[11:0] | bist_fail[11:0];
        end else if (compare_stage3 && size64_stage3) begin
            result[13:12] <= result[13:12] | bist_fail[13:12];
        end
    end

endmodule
