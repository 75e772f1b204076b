# Clocks of the small skew case, named as in the design

create_clock -name clk_core -period 7.5 [get_ports clk_core]
foreach k {0 1 2 3} {
    create_generated_clock -name clk_group$k -source [get_ports clk_core] -divide_by 1 [get_pins u_gate$k/GCLK]
}
create_clock -name clk_cnv -period 20.0 [get_ports clk_cnv]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
