# Functional mode: clk_core, clk_cnv and spi_sclk come from three unrelated sources

source [file join [file dirname [info script]] ptx_common.sdc]

# Mode pins
# Both test pins are held low on the board in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]

# Group clocks
# Every group gate passes every pad edge in func, so each group clock is clk_core under its own name.
foreach k {0 1 2 3} {
    create_generated_clock -name clk_group$k -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 1 [get_pins [lindex $group_gates $k]/GCLK]
}
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_group*}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_group*}]

# Converter clock
create_clock -name clk_cnv -period 20.0 [get_ports clk_cnv]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cnv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cnv]

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# DAC bus, 12 ns from the clk_cnv pin to the DAC pins
set_output_delay -clock clk_cnv -max 8.0 [get_ports {dac_data[*] dac_frame blank}]
set_output_delay -clock clk_cnv -min 0.0 [get_ports {dac_data[*] dac_frame blank}]

# ADC bus and fault pin
set_input_delay -clock clk_cnv -max 9.0 [get_ports {adc_data[*] adc_frame fault}]
set_input_delay -clock clk_cnv -min 2.0 [get_ports {adc_data[*] adc_frame fault}]

# SPI port
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Trigger
# The pin is asynchronous and bounded in the common file. The input delay only gives the
# synchronizer's first stage a clock, so that it is not reported as an unconstrained endpoint.
set_input_delay -clock clk_core 0.0 [get_ports trigger]

# Scanner status
# The scanner and the host sample pulse_active and irq as asynchronous levels, so the only budget is
# that each settles within one core period of its register, into the 2 pF board load.
set_output_delay -clock clk_core -max 0.0 [get_ports {pulse_active irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {pulse_active irq}]

# Crossings
# Every path between the core clocks and clk_cnv or spi_sclk is a Gray pointer, a synchronized level
# or toggle, or data held stable behind one, so the data path is bounded to one core period whatever
# the clock latencies, and hold is not checked.
set core_clocks [get_clocks {clk_core clk_group*}]
set_max_delay 7.5 -ignore_clock_latency -from $core_clocks -to [get_clocks {clk_cnv spi_sclk}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {clk_cnv spi_sclk}] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks {clk_cnv spi_sclk}]
set_false_path -hold -from [get_clocks {clk_cnv spi_sclk}] -to $core_clocks

# Scan-in paths
# The chains' scan inputs share the ADC bus pins, and case analysis holds scan_en low in this mode, so
# the first flop of a chain never captures ADC data through its scan data pin. The path is still a
# crossing from clk_cnv, so it keeps a bound of one converter period rather than a false path.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {adc_data[*]}] -to [get_pins -hierarchical */SCD]
