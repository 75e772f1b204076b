# Exceptions that the exception table must reject, read in func after the real constraints

# No path from spi_mosi ends at a clk_cnv register, so this matches nothing.
set_false_path -hold -from [get_ports spi_mosi] -to [get_clocks clk_cnv]

# A multicycle path through a pin cannot be counted by the table.
set_multicycle_path 2 -setup -through [get_pins u_core.u_regs.u_req_sync.stage1*/D]

# A disabled branch leaves this exception read by no mode.
if {0} {
    set_false_path -hold -from [get_ports fault]
}
