// Bad input for the read answer check: three reads of a register file model, +fault=late answers the second one
// 70 core cycles after its request, +fault=unstable rewrites rdata 50 core cycles after the answer, and
// +fault=none keeps to the rule
`timescale 1ns / 1ps

module read_answer_bad_tb;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        clk_spi = 1'b0;
    logic        req_toggle = 1'b0;
    logic        req_write = 1'b0;
    logic        taken_toggle = 1'b0;
    logic        busy = 1'b0;
    logic [31:0] rdata = 32'h0;
    logic        load = 1'b0;
    string       fault = "none";

    ptx_read_answer check (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_spi     (clk_spi),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .taken_toggle(taken_toggle),
        .busy        (busy),
        .rdata       (rdata),
        .load        (load)
    );

    always #3.75 clk_core = ~clk_core;

    // register file side: takes the toggle after three edges, answers after the given count
    task automatic answer(input int cycles, input logic [31:0] value, input int rewrite);
        repeat (3) @(posedge clk_core);
        taken_toggle <= req_toggle;
        busy <= 1'b1;
        repeat (cycles - 3) @(posedge clk_core);
        busy <= 1'b0;
        rdata <= value;
        if (rewrite > 0) begin
            repeat (rewrite) @(posedge clk_core);
            rdata <= ~value;
        end
    endtask

    // SPI side: 32 edges of a read frame, the request at edge 24 and the load at edge 32
    task automatic read_frame(input int cycles, input logic [31:0] value, input int rewrite);
        for (int k = 1; k <= 32; k++) begin
            #50.0 clk_spi = 1'b1;
            if (k == 24) begin
                req_toggle = !req_toggle;
                req_write = 1'b0;
                fork
                    answer(cycles, value, rewrite);
                join_none
            end
            #50.0 clk_spi = 1'b0;
            load = (k == 31);
        end
        #500.0;
    endtask

    initial begin
        void'($value$plusargs("fault=%s", fault));
        #20.0 rst_core_n = 1'b1;
        #200.0;
        read_frame(8, 32'h5054_5801, 0);
        read_frame((fault == "late") ? 70 : 9, 32'h0000_0100, (fault == "unstable") ? 50 : 0);
        read_frame(30, 32'h1234_5678, 0);
        #500 $finish;
    end

endmodule
