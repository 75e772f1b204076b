# PTX release 1.1: ECO 1, the converter clock monitor, on the routed database of release 1.0.
# Every mode, corner, port budget, crossing and workload is that of release 1.0.

include = "signoff/ptx_eco1.limits.toml"
design = "eco/ptx_eco1.json"
patience = 4

# The kit's extra rules are left out, as the sign-off leaves them out at a release of over 10,000
# cells: its drc check runs them flat on one thread in six decks, and the deck of the front-end rules
# has not ended on this die in any run (over 6.5 hours). signoff/pending holds that as ptx_eco1:drc;
# make signoff runs the same deck clip by clip on this GDS in its stead (make drc-extra-clips-eco1).
[decks]
extra_rules = false

[files]
# The ECO netlist: release 1.0's synthesized netlist with the cones of the new synthesis that the ECO
# brings in (flow/eco1_netlist.py patch), which the layout implements
synth = "build/ptx_eco1/import/ptx_eco1_eco.v"
def = "build/ptx_eco1/final/ptx_eco1_final.def"
gds = "build/ptx_eco1/final/ptx_eco1_final.gds"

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

# Faults of ECO 1: each undoes one rule of the change in the patched copy, and the bench must fail.
[[fault]]
patch = "tests/faults/eco1_e1_edge_abort.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_e2_reset_clears_loss.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_trigger_ignores_monitor.patch"
build = "make eco1-src"
fails = "bench"

# Targets of the change, set from its size before the sign-off run (derived in the run record):
# the cones and new registers that the import brings in with the repair's buffers on top, the
# gates that it sweeps, and no cell of release 1.0 moved or resized.
[[goal]]
figure = "cells_added"
max = 860

[[goal]]
figure = "cells_removed"
max = 570

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200

# The ECO against release 1.0's final layout
# --- frozen table: begin ---
# Written by flow/eco1_frozen.py from the start and final DEFs (make eco1-frozen-config); do not edit.
[frozen]
start = "build/ptx/final/ptx_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# 517 cells of release 1.0 that the ECO removed: the gates of the replaced cones, which
# the import swept once they drove no load, and rebuffer12725, the inverter on a net with no sink.
except = [
    "_055624_", "_055707_", "_055815_", "_055816_", "_055817_", "_055818_",
    "_055819_", "_055820_", "_055821_", "_055828_", "_055829_", "_055830_",
    "_055831_", "_055832_", "_055833_", "_055834_", "_055835_", "_055836_",
    "_055837_", "_055838_", "_055839_", "_055840_", "_055841_", "_055842_",
    "_055843_", "_055844_", "_055845_", "_055846_", "_055847_", "_055848_",
    "_055849_", "_055850_", "_055851_", "_055852_", "_055853_", "_055854_",
    "_055855_", "_055856_", "_055857_", "_055861_", "_055862_", "_056174_",
    "_058848_", "_058849_", "_058886_", "_058892_", "_058893_", "_058894_",
    "_058895_", "_058920_", "_058921_", "_058922_", "_058923_", "_058924_",
    "_058925_", "_058926_", "_058927_", "_059024_", "_059025_", "_059026_",
    "_059027_", "_059028_", "_059029_", "_059030_", "_059031_", "_059032_",
    "_059033_", "_059034_", "_059035_", "_059036_", "_059038_", "_059039_",
    "_059040_", "_059041_", "_059042_", "_059043_", "_059044_", "_059045_",
    "_059046_", "_059047_", "_059048_", "_059049_", "_059050_", "_059051_",
    "_059052_", "_059053_", "_059054_", "_059055_", "_059056_", "_059057_",
    "_059058_", "_059059_", "_059068_", "_059148_", "_059159_", "_062304_",
    "_062907_", "_062908_", "_062909_", "_063295_", "_063298_", "_064591_",
    "_067446_", "_067447_", "_067448_", "_067449_", "_067450_", "_067451_",
    "_067452_", "_067453_", "_067454_", "_067455_", "_067456_", "_067457_",
    "_067458_", "_068255_", "_068256_", "_068257_", "_068258_", "_068259_",
    "_068326_", "_068327_", "_068328_", "_068329_", "_068339_", "_068340_",
    "_068341_", "_068342_", "_068343_", "_068344_", "_068345_", "_068346_",
    "_068347_", "_068348_", "_069025_", "_069026_", "_069053_", "_069064_",
    "_069806_", "_069807_", "_069808_", "_069809_", "_069810_", "_069811_",
    "_069830_", "_069831_", "_069832_", "_069834_", "_070045_", "_070046_",
    "_070047_", "_070048_", "_070049_", "_070050_", "_070051_", "_070052_",
    "_070053_", "_070054_", "_070055_", "_070056_", "_070057_", "_070058_",
    "_070059_", "_070060_", "_070061_", "_070062_", "_070063_", "_070064_",
    "_070065_", "_070066_", "_070187_", "_070188_", "_070189_", "_070190_",
    "_070191_", "_070192_", "_070193_", "_070194_", "_070197_", "_070311_",
    "_071709_", "_071792_", "_071793_", "_071794_", "_071795_", "_075399_",
    "_076254_", "_076255_", "_076256_", "_076257_", "_076258_", "_076259_",
    "_076260_", "_076261_", "_078499_", "_078719_", "_078720_", "_078721_",
    "_078722_", "_078723_", "_078724_", "_078725_", "_078726_", "_078727_",
    "_078728_", "_078729_", "_078765_", "_078766_", "_078767_", "_078768_",
    "_078769_", "_078770_", "_078771_", "_078772_", "_078773_", "_078774_",
    "_078971_", "_078984_", "_080580_", "_080592_", "_080593_", "_080594_",
    "_080595_", "_080596_", "_080597_", "_080598_", "_080599_", "_080600_",
    "_080601_", "_080699_", "_080703_", "_080709_", "_080710_", "_080711_",
    "_080712_", "_080713_", "_080714_", "_080715_", "_080716_", "_080717_",
    "_080718_", "_080719_", "_080720_", "_080721_", "_080722_", "_080723_",
    "_080724_", "_080725_", "_080726_", "_080727_", "_080728_", "_080729_",
    "_080730_", "_080731_", "_080732_", "_080733_", "_080734_", "_080735_",
    "_080736_", "_080737_", "_080786_", "_080931_", "_080932_", "_080948_",
    "_080949_", "_080950_", "_080951_", "_085383_", "_085384_", "_085385_",
    "_085386_", "_085387_", "_085469_", "_085473_", "_085491_", "_085523_",
    "_085524_", "_085525_", "_085535_", "_085536_", "_085537_", "_085538_",
    "_085885_", "_085886_", "_086693_", "_086708_", "_086709_", "_086710_",
    "_086711_", "_086712_", "_086713_", "_086714_", "_086715_", "_086716_",
    "_086717_", "_086718_", "_086719_", "_086720_", "_086721_", "_086722_",
    "_086723_", "_086724_", "_086725_", "_086726_", "_086727_", "_086728_",
    "_086729_", "_086730_", "_086863_", "_086864_", "_086865_", "_086866_",
    "_086873_", "_086874_", "_086875_", "_086882_", "_086883_", "_086884_",
    "_086897_", "_086905_", "_086906_", "_086907_", "_086908_", "_086909_",
    "_086910_", "_086911_", "_086912_", "_086913_", "_086914_", "_086915_",
    "_086916_", "_086917_", "_086918_", "_086919_", "_086920_", "_086921_",
    "_086922_", "_086923_", "_088044_", "_088045_", "_088046_", "_088047_",
    "_088048_", "_088049_", "_088050_", "_088051_", "_088052_", "_088053_",
    "_088054_", "_088055_", "_088056_", "_088057_", "_088058_", "_088059_",
    "_088859_", "_088877_", "_088878_", "_088879_", "_088880_", "_088881_",
    "_088897_", "_088907_", "_088908_", "_088909_", "_088910_", "_088911_",
    "_088912_", "_088913_", "_088914_", "_088924_", "_088925_", "_088926_",
    "_088927_", "_088928_", "_088929_", "_088930_", "_088931_", "_088932_",
    "_088933_", "_088943_", "_088950_", "_088951_", "_088952_", "_088953_",
    "_088954_", "_088955_", "_088956_", "_088957_", "_088958_", "_088959_",
    "_088960_", "_088961_", "_088962_", "_088963_", "_088964_", "_088965_",
    "_088966_", "_088967_", "_088968_", "_088969_", "_088970_", "_088971_",
    "_088983_", "_088984_", "_088985_", "_088986_", "_088988_", "_088989_",
    "_088990_", "_088994_", "_088998_", "_088999_", "_090871_", "_090879_",
    "_090942_", "_090943_", "_090973_", "_092153_", "_092154_", "_092155_",
    "_092156_", "_092157_", "_092158_", "_092230_", "_092231_", "_092232_",
    "_092233_", "_092234_", "_092235_", "_092236_", "_092237_", "_092238_",
    "_092239_", "_092240_", "_092241_", "_092242_", "_092243_", "_092244_",
    "_092245_", "_092246_", "_092247_", "_092248_", "_092249_", "_092250_",
    "_092251_", "_092252_", "_092253_", "_092254_", "_092255_", "_092256_",
    "_092257_", "_092258_", "_092259_", "_092260_", "_092261_", "_092262_",
    "_092263_", "_092264_", "_092265_", "_092266_", "_092267_", "_092268_",
    "_092269_", "_092270_", "_092271_", "_092287_", "_092288_", "_092289_",
    "_092290_", "_092291_", "_092292_", "_092450_", "_093091_", "_094217_",
    "_094248_", "_094258_", "_094278_", "_094279_", "_094291_", "_094293_",
    "fanout22805", "fanout22806", "fanout28916", "fanout28940", "rebuffer11796", "rebuffer11797",
    "rebuffer12725", "rebuffer14195", "rebuffer14196", "rebuffer14442", "rebuffer23646", "rebuffer27898",
    "rebuffer7319", "rebuffer7323", "rebuffer7324", "rebuffer7325", "rebuffer7326", "rebuffer7327",
    "rebuffer7328", "rebuffer7638", "rebuffer7639", "rebuffer7640", "rebuffer8014", "rebuffer8016",
    "rebuffer8017", "rebuffer8018", "rebuffer8019", "rebuffer8020", "rebuffer8114", "rebuffer8115",
    "rebuffer8116", "rebuffer8117", "rebuffer8118", "rebuffer8120", "rebuffer8654", "remap21930",
    "remap24224",
]
reason = "ECO 1 replaces the next-state logic of 154 registers of the sequencer and the register file with the cones of the new netlist, and the gates of the old cones go once nothing reads them; no other cell of release 1.0 moves or is removed"
# --- frozen table: end ---
