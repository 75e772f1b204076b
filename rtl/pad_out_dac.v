// Output pad, 30 mA, for the DAC bus
module pad_out_dac (
    input  wire core,
    output wire pad
);

    sg13g2_IOPadOut30mA u_cell (
        .c2p(core),
        .pad(pad)
    );

endmodule
