# PTX release 1.2, ECO 2 on release 1.1: the specification's limits, the same as for release 1.0

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # twice the planned 32,000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times each workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_group*"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "clk_cnv"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Clocks, shift mode: 100 MHz pad, four 25 MHz group clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_group*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Clocks, capture mode: one pad pulse to every group
[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_group*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]
optional = true

# DAC bus, 12 ns clock to output into 10 pF
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_frame"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# ADC bus and fault, 9 ns input delay and 2 ns hold
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [2.0, 9.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "adc_frame"
modes = ["func"]
input_ns = [2.0, 9.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "fault"
modes = ["func"]
input_ns = [2.0, 9.0]
driver = "sg13g2_buf_4"
against = "pin"

# SPI, 45 ns each way
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# Correlation update within the 150 us minimum gap between pulses
[[goal]]
figure = "bench_update_cycles"
max = 20000

# Outline at RTL freeze: square core at 52% utilization (2,116.8 um) inside its pad ring, a 2,880 um die
[[goal]]
figure = "die_area_um2"
max = 8294400
