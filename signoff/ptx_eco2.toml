# PTX release 1.2: ECO 2, the MBIST start repair, spare cells and a metal-programmable revision, on
# the routed database of release 1.1. Every mode, corner, port budget, crossing and workload is that
# of release 1.1.

include = "signoff/ptx_eco2.limits.toml"
design = "eco/ptx_eco2.json"
patience = 4

# The kit's extra rules are left out, as the sign-off leaves them out at a release of over 10,000
# cells: its drc check runs them flat on one thread in six decks, and the deck of the front-end rules
# has not ended on this die in any run (over 6.5 hours). signoff/pending holds that as ptx_eco2:drc;
# make signoff runs the same deck clip by clip on this GDS in its stead (make drc-extra-clips-eco2).
[decks]
extra_rules = false

[files]
# The ECO netlist: release 1.1's ECO netlist with the cones of the read answer's low byte and of the
# sequencer's start rule from the new synthesis (make eco2-import), which the layout implements. The spare groups and the other cell of
# each revision tie pair are the layout's alone.
synth = "build/ptx_eco2/import/ptx_eco2_eco.v"
def = "build/ptx_eco2/final/ptx_eco2_final.def"
gds = "build/ptx_eco2/final/ptx_eco2_final.gds"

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

# Faults of ECO 1 and of ECO 2: each undoes one rule of the change in the patched copy, and the bench
# must fail. ECO 1's trigger rule is planted in ECO 2's patch, which rewrites that line.
[[fault]]
patch = "tests/faults/eco1_e1_edge_abort.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_e2_reset_clears_loss.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_trigger_ignores_monitor.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_revision_bit4_tielo.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_mbist_start_ignored.patch"
build = "make eco2-src"
fails = "bench"

# Targets of the change, set from its size before the sign-off run (derived in the run record): the
# spare groups and revision tie pairs, the cones of the read answer's low byte and of the
# sequencer's start rule with the repair's buffers on top, the gates of the old cones that the import
# sweeps, and no cell of release 1.1 moved or resized.
[[goal]]
figure = "cells_added"
max = 5100

[[goal]]
figure = "cells_removed"
max = 550

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4600

# The ECO against release 1.1's final layout
# --- frozen table: begin ---
# Written by flow/eco2_frozen.py from the start and final DEFs (make eco2-frozen-config); do not edit.
[frozen]
start = "build/ptx_eco1/final/ptx_eco1_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# 489 logic cells of release 1.1 that ECO 2 removed: the gates of the read answer's
# low byte and of the sequencer's start rule that the import swept once the cones from the new
# netlist had taken their loads.
# The spare flops and clock gates, which the clock_tree item counts as new sinks of a tree
# although their clock pins are tied low and reach no tree.
# The 17254 fill cells on the sites that the spare groups and the new cells now hold are not
# listed: the placement item does not judge fill, and the check fails a name that matches no
# change (r29).
except = [
    "_055822_", "_055823_", "_059064_", "_069694_",
    "_069695_", "_069696_", "_069697_", "_069698_",
    "_069699_", "_069700_", "_069734_", "_069740_",
    "_069762_", "_069763_", "_069764_", "_069765_",
    "_069766_", "_069767_", "_069768_", "_069770_",
    "_069771_", "_069773_", "_069774_", "_069775_",
    "_069776_", "_069777_", "_069778_", "_069779_",
    "_069780_", "_069781_", "_069782_", "_069783_",
    "_069784_", "_069785_", "_069786_", "_069787_",
    "_069788_", "_069789_", "_069790_", "_069791_",
    "_069792_", "_069793_", "_069794_", "_069795_",
    "_069796_", "_069797_", "_069798_", "_069799_",
    "_069800_", "_069801_", "_069802_", "_069804_",
    "_069805_", "_069907_", "_070196_", "_070213_",
    "_075791_", "_078156_", "_078326_", "_078327_",
    "_078342_", "_078357_", "_078372_", "_078387_",
    "_078388_", "_078389_", "_078394_", "_078399_",
    "_078401_", "_078414_", "_078428_", "_078443_",
    "_078458_", "_078459_", "_078460_", "_078461_",
    "_078464_", "_078465_", "_078466_", "_078468_",
    "_078511_", "_078635_", "_078636_", "_078649_",
    "_078650_", "_078651_", "_078652_", "_078653_",
    "_078654_", "_078655_", "_078656_", "_078657_",
    "_078658_", "_078659_", "_078660_", "_078661_",
    "_078662_", "_078663_", "_078664_", "_078665_",
    "_078666_", "_078667_", "_078668_", "_078669_",
    "_078670_", "_078671_", "_078672_", "_078673_",
    "_078674_", "_078675_", "_078676_", "_078677_",
    "_078678_", "_078679_", "_078680_", "_078681_",
    "_078682_", "_078683_", "_078684_", "_078685_",
    "_078686_", "_078687_", "_078688_", "_078689_",
    "_078690_", "_078691_", "_078692_", "_078693_",
    "_078694_", "_078695_", "_078696_", "_078697_",
    "_078698_", "_078699_", "_078700_", "_078701_",
    "_078702_", "_078703_", "_078704_", "_078705_",
    "_078706_", "_078707_", "_078708_", "_078709_",
    "_078710_", "_078711_", "_078712_", "_078713_",
    "_078714_", "_078715_", "_078716_", "_078717_",
    "_078718_", "_079240_", "_085401_", "_085402_",
    "_085403_", "_085404_", "_085405_", "_085406_",
    "_085407_", "_085408_", "_085409_", "_085410_",
    "_085411_", "_085463_", "_085464_", "_085465_",
    "_085466_", "_085467_", "_085468_", "_085504_",
    "_085505_", "_085506_", "_085507_", "_085508_",
    "_085509_", "_085510_", "_085511_", "_085512_",
    "_085513_", "_085514_", "_085515_", "_085516_",
    "_085517_", "_085518_", "_085519_", "_085520_",
    "_085521_", "_085522_", "_086862_", "_092279_",
    "_092280_", "eco1__050102_", "eco1__053340_", "eco1__053427_",
    "eco1__053534_", "eco1__053535_", "eco1__053541_", "eco1__053552_",
    "eco1__053553_", "eco1__053554_", "eco1__053555_", "eco1__053556_",
    "eco1__053557_", "eco1__053558_", "eco1__053559_", "eco1__053560_",
    "eco1__053561_", "eco1__053562_", "eco1__053563_", "eco1__053564_",
    "eco1__053565_", "eco1__053566_", "eco1__053567_", "eco1__053568_",
    "eco1__053569_", "eco1__053570_", "eco1__053571_", "eco1__053572_",
    "eco1__053573_", "eco1__053574_", "eco1__053588_", "eco1__054073_",
    "eco1__055148_", "eco1__055753_", "eco1__055754_", "eco1__055755_",
    "eco1__055756_", "eco1__055757_", "eco1__055758_", "eco1__055759_",
    "eco1__055801_", "eco1__055802_", "eco1__055809_", "eco1__059354_",
    "eco1__059356_", "eco1__059358_", "eco1__059359_", "eco1__059360_",
    "eco1__059361_", "eco1__059362_", "eco1__059363_", "eco1__059364_",
    "eco1__059365_", "eco1__059366_", "eco1__059367_", "eco1__059368_",
    "eco1__059369_", "eco1__059370_", "eco1__059371_", "eco1__059372_",
    "eco1__059373_", "eco1__059374_", "eco1__059375_", "eco1__059376_",
    "eco1__064899_", "eco1__064900_", "eco1__064901_", "eco1__064902_",
    "eco1__064903_", "eco1__064913_", "eco1__064914_", "eco1__064915_",
    "eco1__065363_", "eco1__066877_", "eco1__069734_", "eco1__069737_",
    "eco1__069830_", "eco1__069831_", "eco1__069833_", "eco1__069834_",
    "eco1__069835_", "eco1__069836_", "eco1__070288_", "eco1__070341_",
    "eco1__070377_", "eco1__070378_", "eco1__070379_", "eco1__070380_",
    "eco1__070381_", "eco1__070382_", "eco1__070383_", "eco1__070384_",
    "eco1__070385_", "eco1__070440_", "eco1__070467_", "eco1__070468_",
    "eco1__070469_", "eco1__070470_", "eco1__070471_", "eco1__070473_",
    "eco1__070474_", "eco1__070475_", "eco1__070476_", "eco1__070477_",
    "eco1__070478_", "eco1__070479_", "eco1__070480_", "eco1__070481_",
    "eco1__070482_", "eco1__070483_", "eco1__070484_", "eco1__071974_",
    "eco1__071975_", "eco1__071976_", "eco1__071977_", "eco1__071978_",
    "eco1__071979_", "eco1__071980_", "eco1__071981_", "eco1__071982_",
    "eco1__071983_", "eco1__071984_", "eco1__071985_", "eco1__071986_",
    "eco1__071987_", "eco1__071988_", "eco1__071989_", "eco1__072009_",
    "eco1__073219_", "eco1__073537_", "eco1__073538_", "eco1__073539_",
    "eco1__073540_", "eco1__073541_", "eco1__073542_", "eco1__073543_",
    "eco1__074184_", "eco1__074186_", "eco1__074187_", "eco1__074188_",
    "eco1__074190_", "eco1__074199_", "eco1__076858_", "eco1__077409_",
    "eco1__078110_", "eco1__078111_", "eco1__078112_", "eco1__078240_",
    "eco1__078241_", "eco1__081165_", "eco1__081166_", "eco1__081167_",
    "eco1__081168_", "eco1__081169_", "eco1__081170_", "eco1__081171_",
    "eco1__081172_", "eco1__081173_", "eco1__081174_", "eco1__081175_",
    "eco1__081176_", "eco1__081245_", "eco1__081246_", "eco1__081247_",
    "eco1__081248_", "eco1__081249_", "eco1__081250_", "eco1__081251_",
    "eco1__081252_", "eco1__081253_", "eco1__081254_", "eco1__081255_",
    "eco1__081256_", "eco1__081437_", "eco1__081438_", "eco1__081439_",
    "eco1__081440_", "eco1__081441_", "eco1__081442_", "eco1__081443_",
    "eco1__081444_", "eco1__081445_", "eco1__081446_", "eco1__081447_",
    "eco1__081448_", "eco1__081449_", "eco1__081450_", "eco1__081451_",
    "eco1__081452_", "eco1__081453_", "eco1__081454_", "eco1__081455_",
    "eco1__081456_", "eco1__081457_", "eco1__081458_", "eco1__081459_",
    "eco1__081460_", "eco1__081461_", "eco1__081462_", "eco1__081463_",
    "eco1__081464_", "eco1__081465_", "eco1__081466_", "eco1__081467_",
    "eco1__081468_", "eco1__081469_", "eco1__081470_", "eco1__081471_",
    "eco1__081472_", "eco1__081473_", "eco1__081474_", "eco1__081475_",
    "eco1__081476_", "eco1__081538_", "eco1__081539_", "eco1__081642_",
    "eco1__081788_", "eco1__081789_", "eco1__082462_", "eco1__082463_",
    "eco1__082464_", "eco1__082465_", "eco1__082528_", "eco1__082529_",
    "eco1__082530_", "eco1__082531_", "eco1__082532_", "eco1__082533_",
    "eco1__082534_", "eco1__082535_", "eco1__082536_", "eco1__082537_",
    "eco1__082538_", "eco1__082539_", "eco1__082540_", "eco1__082541_",
    "eco1__082542_", "eco1__082543_", "eco1__082544_", "eco1__082545_",
    "eco1__082663_", "eco1__085637_", "eco1__085940_", "eco1__086073_",
    "eco1__086074_", "eco1__086075_", "eco1__086076_", "eco1__086077_",
    "eco1__086078_", "eco1__086079_", "eco1__086968_", "eco1__086981_",
    "eco1__088531_", "eco1__088589_", "eco1__088590_", "eco1__088591_",
    "eco1__089311_", "eco1__090419_", "eco1__091982_", "eco1_fanout29723",
    "eco1_rebuffer29731", "eco1_rebuffer29754", "eco1_rebuffer29755", "eco1_rebuffer29756",
    "eco1_rebuffer29757", "eco1_rebuffer29758", "eco1_rebuffer29761", "eco1_rebuffer29762",
    "eco1_rebuffer29766", "eco1_rebuffer29767", "eco1_rebuffer29768", "eco1_rebuffer29769",
    "eco1_rebuffer29770", "eco1_rebuffer29771", "eco1_rebuffer29772", "eco1_rebuffer29773",
    "eco1_rebuffer29774", "fanout18079", "fanout28585", "fanout28698",
    "fanout28823", "fanout28870", "max_cap27335", "max_cap27336",
    "rebuffer14624", "rebuffer14625", "rebuffer14626", "rebuffer14627",
    "rebuffer19014", "rebuffer23535", "rebuffer23679", "rebuffer3737",
    "rebuffer3743", "rebuffer6423", "remap24221", "remap24222",
    "remap24339", "eco2_spare*_flop", "eco2_spare*_gate",
]
reason = "ECO 2 replaces the next-state logic of the read answer bits 7 to 0 with cones that read the revision tie cells, and that of the sequencer registers behind its start rule with cones that read mbist_start, and the old cones go once nothing reads them; the spare flops and clock gates have their clock pins tied low and join no clock tree; no other cell of release 1.1 moves or is removed"
# --- frozen table: end ---
