# Names, board and derates shared by the func, shift and capture modes

# Group clock gates in clk_rst
# The gates come from a generate loop, so the brackets in their instance names are escaped.
set group_gates {}
foreach k {0 1 2 3} {
    lappend group_gates "u_core.u_clk_rst.g_group\\\[$k\\\].u_group_gate.u_cell"
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Board loads
# The DAC connector (data, frame and blank) carries 10 pF, more than the pads' own capacitance limit.
set_load 10.0 [get_ports {dac_data[*] dac_frame blank}]
set_load 2.0 [get_ports {spi_miso pulse_active irq}]

# Trigger
# trigger is asynchronous and enters through a two-flop synchronizer in the sequencer, so only its
# delay to the first stage is bounded, and hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports trigger]
set_false_path -hold -from [get_ports trigger]

# Reset
# rst_n asserts every reset at once and is released either through a domain's synchronizer or while
# that domain's clock is stopped (SPI, the shift phase counter, and every register in test mode), so
# its delay is bounded and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
