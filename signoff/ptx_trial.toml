# PTX trial metal-only change on a copy of release 1.2: revision 0x13 and the SPI frame flag, made
# from spare cells by rewiring alone. Not a release. Every mode, corner, port budget, crossing and
# workload is that of release 1.2.

include = "signoff/ptx_eco2.limits.toml"
design = "eco/ptx_trial.json"
patience = 4

# The kit's extra rules are left out, as for release 1.2: the sign-off's flat run of them has not
# ended on this die in any run.
[decks]
extra_rules = false

[files]
# Release 1.2's ECO netlist: the trial's change has no synthesized netlist of its own
synth = "build/ptx_eco2/import/ptx_eco2_eco.v"
def = "build/ptx_trial/final/ptx_trial_final.def"
gds = "build/ptx_trial/final/ptx_trial_final.gds"

# Cells and pads, the views that the layout scripts read
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
]
gds = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
]
netlist = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes, set by case analysis on test_mode and scan_en
[[mode]]
name = "func"
sdc = ["constraints/ptx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ptx_capture.sdc"]

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["blank"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = ["pulse_active", "irq"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["dac_data*", "dac_frame", "blank"]
modes = ["shift", "capture"]
load_ff = 10000

[[timing.port]]
name = ["adc_data*", "dac_data*"]
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 2000

# The 10 pF board load on the DAC connector is beyond the output pads' own limit (2.1 to 2.6 pF),
# though inside their delay tables (up to 15 and 30 pF).
[[timing.macro_pin]]
name = ["u_pad_dac_data*.u_cell/pad", "u_pad_dac_frame.u_cell/pad", "u_pad_blank.u_cell/pad"]
reason = "the DAC connector's 10 pF board load lies beyond the pad's max_capacitance but inside its delay tables"

[[timing.macro_pin]]
name = ["u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_pulse_active.u_cell/pad"]
reason = "the 2 pF board load of the status and MISO pins gives a 1.26 ns edge at the pad, above the 1.2 ns slew limit that the pad's Liberty states but inside its delay tables"

# Crossings
[[crossing]]
scheme = "other"
from = ["adc_data"]
reason = "the ADC bus is synchronous to clk_cnv and timed by its input delay; it counts as asynchronous only because the scan-in paths from these pins to the chains' first scan data pins carry a maximum delay in func mode"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
reason = "scanner trigger pin, two flops in the sequencer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi_slave.*", "*u_clk_rst.phase*"]
modes = ["func"]
reason = "the SPI holding registers and shift logic leave reset while spi_sclk is stopped (the host waits 1 us after rst_n and 200 ns after spi_cs_n), and the shift phase counter is held at zero by scan_en in func"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronisers of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses every reset synchroniser, so rst_n clears the registers directly; the tester moves it only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["*cnv_rst_req_q"]
reason = "sequencer's converter reset request, released through the converter reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_dac_fifo.wr_gray", "*u_dac_fifo.rd_gray", "*u_adc_fifo.wr_gray", "*u_adc_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_dac_side.stop_q", "*u_dac_side.tick_q", "*u_dac_side.last_q", "*u_adc_side.fault_pin_q"]
reason = "converter status levels and toggles into the core"

[[crossing]]
scheme = "synchroniser"
from = ["*capture_q"]
reason = "capture arm level into the ADC side"

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave.req_toggle"]
reason = "SPI request toggle into the register file"

[[crossing]]
scheme = "qualified"
from = ["*u_spi_slave.req_write", "*u_spi_slave.req_addr", "*u_spi_slave.req_wdata"]
reason = "request fields held stable from the toggle until the next frame's toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_dac_fifo.storage*", "*u_adc_fifo.storage*"]
reason = "FIFO words, read behind the synchronised write pointer"

[[crossing]]
scheme = "other"
from = ["*u_regs.rdata"]
reason = "read answer held stable in the core; it is written within 60 core cycles of the request toggle, and the SPI side loads it 8 SCLK periods (106 core cycles at 10 MHz) after that toggle"

# Scan, added by the layout flow on existing pins
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added after the floorplan; chains enter at adc_data and leave at dac_data through the scan-out muxes"

# The func workload is the default; the random-pattern shift workload is its variant:
# signoff run signoff/ptx.toml -D power_test=shift_power -D power_mode=shift
[vars]
power_test = "workload"
power_mode = "func"

# Each workload prints the window that power is read over: the third pulse with its capture, or
# the random-pattern shift alone.
[power]
workload = "test=$power_test"
mode = "$power_mode"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Lockup latches
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain changes clock within its group, at the converter and SPI roots that test mode muxes to the group clock"

# The change is made in metal alone. The frozen check counts a cell with no connection as absent, so
# the revision bit's tiehi, open in release 1.2, counts as added and its tielo, now open, as removed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Against release 1.2's final layout: every cell, fill included, stays where it is.
[frozen]
start = "build/ptx_eco2/final/ptx_eco2_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
