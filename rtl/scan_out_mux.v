// Scan-out multiplexer in front of a DAC pad
// The scan stitcher reconnects the A1 pin from the tie cell to the end of its chain.
module scan_out_mux (
    input  wire data,
    input  wire test_mode,
    output wire pad_data
);

    wire scan_data;

    sg13g2_tielo u_tie (
        .L_LO(scan_data)
    );

    sg13g2_mux2_1 u_cell (
        .A0(data),
        .A1(scan_data),
        .S (test_mode),
        .X (pad_data)
    );

endmodule
