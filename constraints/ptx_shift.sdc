# Scan shift: 100 MHz on the clk_core pad, each group shifting at 25 MHz, 10 ns after the group before

source [file join [file dirname [info script]] ptx_common.sdc]

# Mode pins
# test_mode high gives clk_cnv_adc, clk_cnv_dac and clk_spi their group clocks, and scan_en high
# runs the phase counter and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Pad clock
create_clock -name clk_core -period 10.0 -waveform {0.0 5.0} [get_ports clk_core]

# Group clocks
# The phase counter opens gate k for pad pulses 4m+k only, so group k gets one pad pulse in four,
# rising 10k ns after the first pad edge.
foreach k {0 1 2 3} {
    set edges [list [expr {2 * $k + 1}] [expr {2 * $k + 2}] [expr {2 * $k + 9}]]
    create_generated_clock -name clk_group$k -source [get_ports clk_core] -master_clock clk_core \
        -edges $edges [get_pins [lindex $group_gates $k]/GCLK]
}
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_group*}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_group*}]

# Scan chains
# Chain i enters at adc_data[i], leaves at dac_data[i] and shifts on the clock of group i/4. The
# tester drives every input 5 ns after the clock edge it belongs to, so an input never changes
# within the hold window of the edge that follows the clock tree.
for {set i 0} {$i < 16} {incr i} {
    set clock clk_group[expr {$i / 4}]
    set_input_delay -clock $clock -max 5.0 [get_ports "adc_data\[$i\]"]
    set_input_delay -clock $clock -min 5.0 [get_ports "adc_data\[$i\]"]
    set_output_delay -clock $clock -max 10.0 [get_ports "dac_data\[$i\]"]
    set_output_delay -clock $clock -min 0.0 [get_ports "dac_data\[$i\]"]
}

# Other ports, against the pad clock
# The tester strobes outputs at the next pad edge.
set_input_delay -clock clk_core -max 5.0 [get_ports {adc_frame fault spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 5.0 [get_ports {adc_frame fault spi_mosi spi_cs_n}]
set_output_delay -clock clk_core -max 0.0 [get_ports {dac_frame blank spi_miso pulse_active irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {dac_frame blank spi_miso pulse_active irq}]

# Trigger
# The pin is asynchronous and bounded in the common file. The input delay only gives the
# synchronizer's first stage a clock, so that it is not reported as an unconstrained endpoint.
set_input_delay -clock clk_core 0.0 [get_ports trigger]
