# Scan capture: one 10 ns pad pulse reaches every group at once

source [file join [file dirname [info script]] ptx_common.sdc]

# Mode pins
# test_mode high gives clk_cnv_adc, clk_cnv_dac and clk_spi their group clocks, and scan_en low
# opens every group gate and selects the functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Pad clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# Group clocks
# Every group gate passes the capture pulse, so each group clock is clk_core under its own name.
foreach k {0 1 2 3} {
    create_generated_clock -name clk_group$k -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 1 [get_pins [lindex $group_gates $k]/GCLK]
}
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_group*}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_group*}]

# Ports, against the pad clock
# The tester drives every input 5 ns after a pad edge and strobes the outputs at the next one.
set_input_delay -clock clk_core -max 5.0 [get_ports {adc_data[*] adc_frame fault spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 5.0 [get_ports {adc_data[*] adc_frame fault spi_mosi spi_cs_n}]
set_output_delay -clock clk_core -max 0.0 [get_ports {dac_data[*] dac_frame blank spi_miso pulse_active irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {dac_data[*] dac_frame blank spi_miso pulse_active irq}]

# Trigger
# The pin is asynchronous and bounded in the common file. The input delay only gives the
# synchronizer's first stage a clock, so that it is not reported as an unconstrained endpoint.
set_input_delay -clock clk_core 0.0 [get_ports trigger]
