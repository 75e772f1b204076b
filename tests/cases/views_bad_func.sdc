# Hand-off constraints with a port name that the design lacks (spi_clk for spi_sclk)
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name spi_sclk -period 100.0 [get_ports spi_clk]
