// Reset synchronizer: asynchronous assertion, release on the second edge
// In test mode the raw reset passes straight through, so scan controls every reset.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    test_mux u_bypass (
        .in0   (stage2),
        .in1   (test_rst_n),
        .select(test_mode),
        .out   (rst_out_n)
    );

endmodule
