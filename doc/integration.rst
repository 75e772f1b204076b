===============
PTX integration
===============

PTX is a 2,880 um square die on IHP SG13G2 with a ring of 80 pads: 48 signal pads, 12 core supply
pads and 20 I/O supply pads. It runs from three clocks that are asynchronous to each other. clk_core
drives the core at 133.3 MHz, clk_cnv times the DAC and ADC buses at 50 MHz, and spi_sclk clocks the
host port at up to 10 MHz. In test mode the ADC bus carries the scan inputs of 16 chains and the DAC
bus their outputs. The ports, registers and the rules where requests meet are specified in *PTX
interface*, and the design behind them in *PTX specification*. These notes give what the package,
the board and the tester need from the layout as built.

Figures are from run r22, the recorded sign-off run from a clean clone, unless another run is
named, and each table of figures names its run. Its layout is the one of r15, byte for byte in the
DEF. The pinout and the keep-out are read from the final layout database by
``make pinout``, which writes them into ``doc/pinout.rst``.


Pinout
======

Each edge is listed from its south-west end, so the east and west edges run from south to north and
the north and south edges from west to east. Supply pads stand in pairs between the groups of signal
pads. The east edge has one I/O pair for every four or five DAC outputs, because its 18 outputs
switch together into 10 pF. The pads alongside the keep-out are supply pads, so that no signal wire
has to cross it. dac_data and dac_frame use the 30 mA output cell, and blank, spi_miso, pulse_active
and irq the 16 mA cell. The drive column is empty for the inputs (``sg13g2_IOPadIn``) and the supply
pads.

.. include:: pinout.rst
   :end-before: .. Keep-out


Clocks and resets at the board
==============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift and capture
     - Uncertainty in the constraints (setup, hold)
   * - clk_core
     - 7.5 ns (133.3 MHz) to 7.81 ns (128 MHz)
     - 10 ns (100 MHz), the pad clock
     - 0.2 ns, 0.05 ns
   * - clk_cnv
     - 20 ns (50 MHz)
     - not used
     - 0.6 ns, 0.05 ns
   * - spi_sclk
     - 100 ns (10 MHz) or longer, low between frames
     - not used
     - 3.0 ns, 0.05 ns

The shortest periods are those that the sign-off timed, and the uncertainty is all that the timing
leaves for the jitter of each source. clk_core also has a longest period in func mode. The core
issues a frame job of 64 core cycles for each converter frame of 25 clk_cnv cycles, so it keeps
ahead of the DAC only while 64 clk_core periods fit in 25 clk_cnv periods. With clk_cnv at 20 ns
that is 25 * 20 / 64 = 7.81 ns. A slower core clock lets the DAC FIFO run short, and the pulse ends
with EVENTS.fault_abort. This bound is derived from the frame job and was not simulated. The
watchdog bounds clk_cnv from the other side. It aborts a pulse when 134 core cycles pass without a
frame tick, which at a clk_core of 7.5 ns happens at a clk_cnv period of 134 * 7.5 / 25 = 40.2 ns.

Start and stop
--------------

Every reset is asserted at once by rst_n, and each domain is released on its clock. The core
leaves reset two clk_core edges after rst_n rises and the DAC and ADC sides two clk_cnv edges after
it, so clk_cnv must run before the first trigger. We start the chip in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Board or host
     - Wait before the next step
   * - 1
     - Power up with rst_n, test_mode and scan_en low. The DAC pins go to 0 with blank high as soon
       as rst_n is low, without a clock.
     - none
   * - 2
     - Start clk_core and clk_cnv, in either order.
     - rst_n stays low for at least 100 ns
   * - 3
     - Release rst_n.
     - 1 us before spi_cs_n falls for the first frame
   * - 4
     - Read STATUS until cnv_in_reset is 0, calibrate NORM, load the envelopes and coefficients, and
       set CTRL.pulse_en.
     - none
   * - 5
     - Trigger pulses.
     -

STATUS.cnv_in_reset follows the core side of the converter FIFOs, which leaves reset on clk_core.
It falls 16 core cycles after that side leaves reset, whether clk_cnv runs or not. In release 1.0 a
clk_cnv that is stopped in IDLE is not detected, and the watchdog then aborts the next pulse. Release
1.1 detects it (section "Release 1.1" below): in step 4 the host also waits for STATUS.cnv_clock_ok
= 1, which needs a running clk_cnv, and a trigger while it reads 0 is ignored.

To stop clk_cnv, the host waits for IDLE, writes CTRL.cnv_reset = 1 and then the board stops the
clock. The converter domain stays in reset with dac_data at 0 and blank high, and triggers are
ignored. To restart, the board starts clk_cnv first, then the host writes CTRL.cnv_reset = 0, waits
for STATUS.cnv_in_reset = 0 and calibrates NORM again, because the frame parity restarts with each
converter reset. If clk_cnv stops during a pulse instead, the watchdog aborts the pulse 134 core
cycles after the last frame tick, and the converter reset blanks the bus without clk_cnv.

The specification gives no behaviour for a clk_core that stops in func mode, so the board should
stop it only while rst_n is low. test_mode changes only while clk_core is stopped.

SPI host
--------

spi_sclk runs only inside a frame and rests low (mode 0). The host waits as follows:

.. list-table::
   :header-rows: 1

   * - After
     - The host waits
   * - rst_n rises
     - 1 us before spi_cs_n falls for the first frame
   * - spi_cs_n falls
     - 55 ns before the first rising spi_sclk edge, which is bit 1 of the frame
   * - a frame ends with spi_cs_n rising
     - 200 ns before spi_cs_n falls again
   * - a read request at edge 24
     - nothing, because the core answers within 60 core cycles, before edge 32 at 10 MHz

The 55 ns follow from the input budget of spi_cs_n, which settles within 45 ns of a rising spi_sclk
edge and so 55 ns before the next one at the 100 ns period. The SPI shift logic leaves reset at the
falling edge of spi_cs_n itself, without a synchronizer, and this margin lets the first rising edge
count as bit 1.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - First access after it
   * - rst_n
     - Resets all domains and stops MBIST. Registers take their reset values (CTRL.pulse_en = 0,
       bank 0 active without a mark, NORM = 1.0), and the DAC pins go to 0 with blank high at once.
       The memories keep their contents.
     - an SPI frame that starts 1 us after rst_n rises. Triggers are ignored until CTRL.pulse_en is
       set.
   * - cnv_reset (CTRL bit 2, or held for 16 core cycles after an abort)
     - Resets the DAC and ADC sides, both FIFOs and the frame parity, so the next ADC frame has
       parity 0. The DAC pins go to 0 with blank high and dac_frame low at once. Registers,
       memories, the engine and the SPI port are not affected.
     - a trigger in the first core cycle after STATUS.cnv_in_reset falls. The first dac_frame comes
       within one frame of the DAC side's release.
   * - spi_cs_n high
     - Resets the SPI shift logic and holds spi_miso low. A frame cut short issues nothing, and the
       holding registers keep the last request.
     - the first rising spi_sclk edge after spi_cs_n falls, as bit 1


Port timing at the pins
=======================

Budgets are at the pins and relative to the rising edge of the clock named, as the constraints of
each mode and the sign-off configuration state them. The board drives the inputs like a
``sg13g2_buf_4`` cell. The loads are 10 pF on dac_data, dac_frame and blank and 2 pF on spi_miso,
pulse_active and irq. The last column gives the worst slack of each group in the sign-off of run
r22, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), read from
its timing tables by ``runs/io_slack.py``.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget at the pins
     - r22 slack, setup and hold (ns)
   * - dac_data[15:0], dac_frame, blank
     - clk_cnv
     - valid 12 ns after the edge into 10 pF (output delay 8 ns), held to the next edge
     - +3.185, +2.498
   * - adc_data[15:0], adc_frame, fault
     - clk_cnv
     - driven 2 ns to 9 ns after the edge
     - +9.801, +1.464
   * - spi_mosi, spi_cs_n
     - spi_sclk
     - driven 0 ns to 45 ns after the edge
     - +48.210, +0.383
   * - spi_miso
     - spi_sclk
     - valid 45 ns after the edge into 2 pF, low while spi_cs_n is high
     - +2.546, +1.060
   * - pulse_active, irq
     - clk_core
     - settled within one core period of the register into 2 pF (output delay 0 ns), sampled as
       asynchronous levels
     - +0.730, +2.149
   * - trigger
     - none
     - at most 7.5 ns to the first synchronizer flop, high and low for at least 15 ns each
     - +5.907
   * - rst_n
     - none
     - at most 10 ns to the reset pins, low for at least 100 ns
     - +5.302

Test modes
----------

In both test modes the tester drives the inputs 5 ns after a pad edge and strobes the outputs at
the next pad edge. Shift has a separate budget for the chains, against the group clock of each
chain (group i/4 for chain i). The group clocks run at 40 ns, so a scan-out due 10 ns before the
next group edge is due 30 ns after the edge that launched it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Budget at the pins
     - r22 slack, setup and hold (ns)
   * - shift
     - adc_data[i] (scan-in i)
     - driven 5 ns after the edge of group i/4, held until 5 ns after its next edge
     - +34.088, +4.477
   * - shift
     - dac_data[i] (scan-out i)
     - valid 30 ns after the edge of group i/4 (output delay 10 ns), held to its next edge
     - +21.582, +2.252
   * - shift
     - other inputs, other outputs
     - inputs 5 ns after a pad edge, outputs due at the next pad edge
     - +0.346, +2.149
   * - capture
     - all inputs and outputs
     - inputs 5 ns after a pad edge, outputs due at the next pad edge
     - +0.346, +2.149

The worst output in both test modes is spi_cs_n to spi_miso. In capture dac_data[7] comes next at
+0.398 ns. Of its 10 ns pad period the clock tree takes 2.75 ns and the 30 mA pad alone 4.75 ns
into the 10 pF connector (slow corner).

Output load
-----------

The 10 pF on the DAC connector is more than the capacitance limit of the output pads at all three
corners. The sign-off accepts it by a written exception, because the delay tables of the pads reach
30 pF for the 30 mA cell and 15 pF for the 16 mA cell, so the timing above holds for these loads.
The 2 pF loads give a 1.26 ns edge at the pad, above the 1.2 ns slew limit of the pad Liberty, and
are accepted the same way. A board that adds load beyond these values must be timed again.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pins
     - Board load
     - Limit in the pad Liberty of the kit (slow, typical, fast)
   * - ``sg13g2_IOPadOut30mA``
     - dac_data[15:0], dac_frame
     - 10 pF
     - 2.63 pF, 4.53 pF, 9.69 pF
   * - ``sg13g2_IOPadOut16mA``
     - blank
     - 10 pF
     - 2.10 pF, 4.21 pF, 6.50 pF
   * - ``sg13g2_IOPadOut16mA``
     - spi_miso, pulse_active, irq
     - 2 pF
     - 2.10 pF, 4.21 pF, 6.50 pF


Test
====

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk_core
     - Group clocks
   * - func
     - 0
     - 0
     - 7.5 ns
     - all groups take each pad edge
   * - shift
     - 1
     - 1
     - 10 ns
     - group k takes pad edges 4m + k, so each group shifts at 25 MHz, 10 ns after the group before
   * - capture
     - 1
     - 0
     - 10 ns
     - all groups take each pad pulse

Four clock gates make the group clocks from the pad clock. A two-bit phase counter opens gate k at
pad edge 4m + k while scan_en is high, and it is cleared while scan_en is low, so each shift starts
with group 0. In test mode the converter and SPI roots take group clocks (the ADC side and the SPI
logic group 3, the DAC side group 1), and clk_cnv and spi_sclk are not used. The tester changes
test_mode and scan_en only while clk_core is stopped low, at least 40 ns before the next pad edge.
In test mode rst_n drives the resets directly, bypassing the synchronizers, so the tester moves it
only while the clocks are stopped and holds it high through shift and capture. A pulse of rst_n
before the first shift clears the phase counter.

While scan_en is high the SRAM enables (MEN and the BIST enables) are held low, so shift cannot
enable a macro. The SRAMs are not in the chains, and MBIST tests them.

Chains
------

Chain i belongs to group i/4. It enters at the core side of the adc_data[i] pad and leaves through
``u_scan_out_mux<i>`` in front of the dac_data[i] pad, which selects the chain end while test_mode
is high. The lengths and lockup latches below are from ``make check-scan`` on the final DEF of run
r22 (9,668 chained flops, 599 to 610 a chain, 1.8% apart). A full load is 610 shifts of 40 ns,
24.4 us.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Scan-in
     - Scan-out
     - Flops
     - Lockup latches
   * - 0
     - 0
     - adc_data[0]
     - dac_data[0]
     - 607
     - 0
   * - 1
     - 0
     - adc_data[1]
     - dac_data[1]
     - 608
     - 0
   * - 2
     - 0
     - adc_data[2]
     - dac_data[2]
     - 608
     - 0
   * - 3
     - 0
     - adc_data[3]
     - dac_data[3]
     - 608
     - 0
   * - 4
     - 1
     - adc_data[4]
     - dac_data[4]
     - 601
     - 0
   * - 5
     - 1
     - adc_data[5]
     - dac_data[5]
     - 601
     - 1
   * - 6
     - 1
     - adc_data[6]
     - dac_data[6]
     - 601
     - 1
   * - 7
     - 1
     - adc_data[7]
     - dac_data[7]
     - 601
     - 0
   * - 8
     - 2
     - adc_data[8]
     - dac_data[8]
     - 609
     - 0
   * - 9
     - 2
     - adc_data[9]
     - dac_data[9]
     - 609
     - 0
   * - 10
     - 2
     - adc_data[10]
     - dac_data[10]
     - 609
     - 0
   * - 11
     - 2
     - adc_data[11]
     - dac_data[11]
     - 610
     - 0
   * - 12
     - 3
     - adc_data[12]
     - dac_data[12]
     - 599
     - 1
   * - 13
     - 3
     - adc_data[13]
     - dac_data[13]
     - 599
     - 2
   * - 14
     - 3
     - adc_data[14]
     - dac_data[14]
     - 599
     - 2
   * - 15
     - 3
     - adc_data[15]
     - dac_data[15]
     - 599
     - 0

A lockup latch (``sg13g2_dllrq_1``, named ``*_lockup``) stands only where a chain passes, within
its group, from the group clock to the converter or SPI root that test mode puts on that group.
The phase counter and the reset synchronizers (10 flops) are the only flops outside the chains.

Capture
-------

A test loads the chains, gives one capture pulse and unloads them while it loads the next pattern.

.. list-table::
   :header-rows: 1

   * - Step
     - Tester
   * - 1
     - With clk_core stopped low, set test_mode = 1, pulse rst_n low and set scan_en = 1.
   * - 2
     - Shift 610 times (2,440 pad edges at 10 ns), group 0 first.
   * - 3
     - Stop clk_core low and set scan_en = 0 at least 40 ns before the next pad edge.
   * - 4
     - Give one pad pulse. Every group captures it, and the phase counter stays at 0.
   * - 5
     - Stop clk_core low and set scan_en = 1 at least 40 ns before the next pad edge.
   * - 6
     - Shift 610 times again, group 0 first, strobing the scan-outs as the budget above gives.

Capture is timed at the 10 ns pad period, not at the 7.5 ns of func mode, so a capture pulse does
not test the func-speed paths. ``make scan-sim`` runs one load, a capture and an unload on the
stitched netlist and checks each chain, the order and spacing of the group clocks, the SRAM
enables in shift and that each group captures (66 passed, 0 failed on the layout of r22). It does
not compare the captured values with a model, and the release holds no production test patterns.

MBIST
-----

MBIST runs March C- on all 14 SRAMs, started and read over SPI in func mode. It runs only from
IDLE, and while it runs memory window accesses are refused and triggers are ignored.

.. list-table::
   :header-rows: 1

   * - Step
     - SPI access
   * - 1
     - Read STATUS (0x0003) until state (bits 1:0) is IDLE.
   * - 2
     - Write IRQ_MASK (0x0005) with bit 9 (mbist_done) set if irq should signal the end.
   * - 3
     - Write 0x0000_0004 to COMMAND (0x0006), which starts the run.
   * - 4
     - Wait until STATUS.mbist_busy (bit 6) is 0, or for irq.
   * - 5
     - Read EVENTS (0x0004). Bit 9 (mbist_done) is set, and bit 10 (mbist_fail) too if a memory
       failed. Write 1 to clear them.
   * - 6
     - Read MBIST_RESULT (0x0008). Bits 0 to 3 are the envelope memories, 4 to 11 the capture
       memories and 12 and 13 the coefficient banks, and a set bit marks a failing memory.
   * - 7
     - Load the envelopes and coefficients again, since the memories now hold the test pattern.

The start frame of step 3 is::

   edge     1        9                25
   mosi     00000010 0000000000000110 00000000000000000000000000000100
            command  address 0x0006   data 0x00000004

A start outside IDLE or during a run is refused with EVENTS.access_refused, and rst_n stops a run
and clears MBIST_RESULT. The run takes 2 * (10 * 256 + 10 * 64) = 6,400 cycles and a few for the
compare pipeline. The bench run ``+test=spi_first,mbist`` of r22 measured 6,411 core cycles, which
is 48.1 us at 7.5 ns.

In release 1.2 a start that meets a trigger gives either MBIST with EVENTS.trigger_ignored or the
pulse with access_refused. In releases 1.0 and 1.1 a trigger that rises 1 to 3.5 core cycles after
SPI edge 56 of the start frame starts both, and MBIST then overwrites the envelopes under the
running pulse. With those releases the host should write CTRL.pulse_en = 0 before step 3 and set it
again after step 5, so that every trigger is ignored while MBIST runs (bench run
``+test=mbist_meet_off`` on every release).


Power
=====

Core supply enters only on the north and south edges, and the I/O supply on all four edges. The
specification sets no order in which the two supplies come up.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nets
     - Pads
     - Voltage at the sign-off corners (slow, typical, fast)
   * - core
     - VDD, VSS
     - 6 pairs, 3 north and 3 south
     - 1.08 V, 1.20 V, 1.32 V
   * - I/O
     - IOVDD, IOVSS
     - 10 pairs, 4 east, 2 west, 2 north and 2 south
     - 3.0 V, 3.3 V, 3.6 V

The sign-off measures power at the typical corner from the activity of a workload run without cell
delays, so glitch power is left out. Its static IR analysis covers VDD and VSS with ideal supplies
at their pads. IOVDD and IOVSS are not analysed, and the current of the pad cells is left out of
the drop. The limit is 2% at 1.25 times the measured power, which is 1.6% (19.2 mV) at the measured
power.

.. list-table::
   :header-rows: 1

   * - Workload
     - Mode
     - Power
     - Of which pad cells
     - Worst static drop
     - Run
   * - full-scale random pulse on all channels with capture (the third pulse)
     - func
     - 71.3 mW
     - 11.8 mW
     - 0.46% (5.5 mV, VSS)
     - r22
   * - random-pattern shift
     - shift
     - 41.8 mW
     - 7.7 mW
     - 0.26% (3.1 mV, VSS)
     - r22

The core grid is drawn on the top metals and was sized for twice the estimated power.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Shape
   * - core ring
     - TopMetal1 on the east and west sides, TopMetal2 on the north and south sides
     - 12 um wide, 5 um apart, 12 um outside the core, joined to the core supply pads on both
       layers
   * - straps
     - TopMetal1, north to south
     - VDD and VSS 6 um wide, 4 um apart, a pair every 60 um
   * - straps
     - TopMetal2, west to east
     - VDD and VSS 6 um wide, 5 um apart, a pair every 60 um
   * - rails
     - Metal1
     - 0.44 um follow-pin rails along the rows
   * - SRAM grid
     - Metal5
     - 2 um stripes every 16 um across the SRAMs' Metal4 supply pins, with vias up to TopMetal1

The I/O supply runs around the pad ring itself, through the pad cells, fillers and corners, which
join by abutment.


Keep-out for the process monitor
================================

The south-west corner of the core is reserved for the process monitor of the next revision. It
holds no cells and no Metal1 to Metal5 shapes, supply rails and straps included, as
``make check-floorplan`` found on the final DEF of r22. Only supply pads stand alongside it on the
west and south edges. Only the TopMetal1 and TopMetal2 straps of the
core grid and their vias cross it. The fill of the GDS covers it like the rest of the die, on Activ
and GatPoly, Metal1 to Metal5 and both top metals (read from the GDS of r15). That fill belongs to
no circuit, so the monitor can take its place.

.. include:: pinout.rst
   :start-after: .. Keep-out


Hand-off views
==============

``make views`` writes the views from the final layout database into ``build/ptx/views/``. The
layout tool runs once for each view, in a separate session, so that the delays of one corner cannot
reach the model of another. The SDC views read the SPEF of the slow corner, so they follow it. Each
view is then read back in a fresh session, and ``make views`` fails on a view that is missing,
empty or not read back cleanly.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - What it is and how it is read
   * - GDS
     - ``ptx.gds``
     - none
     - A copy of the final GDS that ``make finish`` streams, with the cells, pads and SRAMs of the
       kit, its seal ring and the fill, top cell ``ptx_top``. This is the view for tape-out and for
       the package drawing.
   * - LEF abstract
     - ``ptx.lef``
     - none
     - Outline, pins and obstructions of ``ptx_top``. Each port's pin lies on Metal5 over the pad
       pin at the outer edge of its pad cell.
   * - Liberty
     - ``ptx_slow_1p08V_125C.lib``, ``ptx_typ_1p20V_25C.lib``, ``ptx_fast_1p32V_m40C.lib``
     - one file a corner, func mode
     - Timing model of ``ptx_top`` at the pins, from the cells and SPEF of that corner and the func
       constraints without the board's driving cells. An STA tool reads it as one cell.
   * - Verilog netlist
     - ``ptx.v``
     - none
     - The routed netlist without supply pins, with the core's fill cells and the pad ring's
       corners and fillers left out, for timing and gate-level simulation with the kit's models.
   * - Verilog netlist with supply pins
     - ``ptx_pg.v``
     - none
     - The same netlist with VDD, VSS, IOVDD and IOVSS on each cell. The pad ring's corners and
       fillers stay in, because they hold substrate ties on the supply nets. It serves the checks
       that need the supplies, such as LVS.
   * - SPEF
     - ``ptx_slow_1p08V_125C.spef``, ``ptx_typ_1p20V_25C.spef``, ``ptx_fast_1p32V_m40C.spef``
     - one file a corner
     - Extracted parasitics of all nets. The capacitance unit is scaled as the sign-off scales
       the kit's nominal rules, to 1.12 pF (slow), 1.0 pF (typical) and 0.88 pF (fast), so a reader
       that ignores the C_UNIT line gets the wrong corner.
   * - SDC
     - ``ptx_func.sdc``, ``ptx_shift.sdc``, ``ptx_capture.sdc``
     - one file a mode
     - The constraints of the mode as the timer holds them on the routed netlist, with propagated
       clocks. Read them with ``ptx.v`` and the SPEF of a corner.


Release 1.1
===========

Release 1.1 is ECO 1 on the routed layout of release 1.0: the converter clock monitor of *PTX
specification*, section "Release 1.1: converter clock monitor". The pins, pads, die, keep-out,
supplies, scan ports, chains and test modes are those of release 1.0, and so is every register bit
but three:

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Release 1.1
   * - STATUS
     - 8, cnv_clock_ok
     - 1 while cnv_in_reset is 0 and the monitor's count is below 134. With the last frame tick in
       core cycle T and none after it, it reads 0 from cycle T+135 and stays 0 through converter
       resets until a frame tick or rst_n.
   * - EVENTS
     - 12, cnv_clock_lost
     - set in cycle T+134, in any state, once for each loss; cleared by writing 1
   * - IRQ_MASK
     - 12
     - enables cnv_clock_lost onto irq

A trigger while cnv_clock_ok is 0 is ignored (EVENTS.trigger_ignored), so host software should read
STATUS.cnv_clock_ok, or unmask bit 12, before it triggers. A pulse whose converter clock is lost is
aborted as in release 1.0, and a trigger in the very cycle in which the count reaches 134 starts a
pulse that is aborted one cycle later. The order of start-up and of stopping clk_cnv is unchanged;
after a restart of clk_cnv the first frame tick sets cnv_clock_ok again. Software written for release
1.0 runs unchanged as long as it leaves IRQ_MASK bit 12 at 0, except that a trigger with clk_cnv
stopped is now ignored instead of starting a pulse that the watchdog aborts.

``make views`` writes the views of the release 1.1 layout beside those of release 1.0, under
``build/ptx_eco1/views/``, with the same file names, corners and modes and the same read-back. The
LEF abstract and the pinout are unchanged; the netlists, SPEF, Liberty and SDC views follow the
ECO's cells and wires. Runs r26 and r28 wrote both sets and read them back: each corner's Liberty is
written in a session of its own, and its clock-to-output delays follow the corner (``blank`` from
clk_cnv at the smallest load: 5.255 ns slow, 3.159 ns typical, 2.135 ns fast).

Release 1.2
===========

Release 1.2 is ECO 2 on the routed layout of release 1.1, at level ``ptx_eco2``. It changes no pin,
pad, supply, scan port, chain or test mode, and no register bit but the revision field of ID. It
repairs a start-MBIST command that meets a trigger (section MBIST), and it adds spare cells and a
revision field that can change in metal, so that the next fix can be a metal-only release on the
base layers of release 1.2.

.. list-table:: ID by release
   :header-rows: 1

   * - Release
     - ID
     - Revision ID[7:0]
   * - 1.0
     - 0x5054_5801
     - 0x01
   * - 1.1
     - 0x5054_5801
     - 0x01
   * - 1.2
     - 0x5054_5812
     - 0x12

Releases 1.0 and 1.1 read the same ID. Host software tells them apart by IRQ_MASK bit 12, which only
release 1.1 keeps (*PTX interface*, register ID). From release 1.2 on every release reads its own
revision, major release in bits 7:4 and minor in bits 3:0, and each bit is held by its own tie cell
with a tie cell of the other value beside it.

Spare cells for later ECOs
--------------------------

175 spare groups of 23 cells stand on a grid of 151.2 um over the standard-cell rows, so every
register has a group within about 150 um of wire (150.8 um at most, run r32). A group holds two
inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, two drive-4 buffers (one for
logic, one to split a full clock, scan-enable or reset leaf), a scan flop with reset, a clock gate,
two hold delay cells, two antenna diodes and five tie-low cells that hold every input. *PTX
specification*, section "Release 1.2: spare cells and revision tie pairs", gives the reasons and
the rules for using them, and *PTX spare map* (``doc/spares.rst``, generated from the final DEF)
lists every group with its cells and the nearest leaf of each clock root, of the scan-enable tree
and of each reset net, with its driver and sink count. A metal-only ECO must take a spare flop's
clock from a leaf of the root of the logic that it joins, stitch it into a chain of that root's
scan group, and run again the sign-off's layout checks and the project's scan checks.

The spares add 4.11% to the standard-cell area and 1.15 points to the routed utilization (55.12%).
They draw leakage only: their inputs are tied low and their outputs are open. In the hand-off
netlists they are ordinary cells named ``eco2_spare*``.

``make views`` writes the views of the release 1.2 layout under ``build/ptx_eco2/views/``, beside
those of releases 1.0 and 1.1, with the same file names, corners and modes and the same read-back.
On the layout of run r32 all 13 were written and read back (``make eco2-views``). The SPEF read-back takes the
2,808 open outputs of the spare cells and the other revision ties as drivers without a load, with
nothing to annotate.

Open at this release
====================

No release is signed off. Release 1.0's run r22, ``make signoff`` from a clean clone, passed
all checks but the mutant check, as r15 did on the same layout, and r23, r25 and r28 repeated it;
the release bars (run r20) fail only on that one. Release 1.1's release run r28 (commit adbefca)
ran both levels from a clean clone; its sign-off of release 1.1 was killed for want of memory and
ran again alone in the same clone, and passed all checks but the mutant check. Release 1.2 has had
no release run yet. Its whole sign-off, run r33 in a working checkout on the layout with the MBIST
start repair, gave SIGNOFF OPEN with 29 checks passed; the mutant check and the parasitics of one
spare tie net are open (below).

.. list-table::
   :header-rows: 1

   * - Release
     - Item
     - Figure
     - Run
   * - 1.0, 1.1 and 1.2
     - mutant check
     - 23 of 30 mutants caught (77%) against 26 needed (85%), the control draw 17 of 20. Run r17
       traced each survivor to where it stops, and none reaches a pin under stimulus that the
       specification allows. The patched copy of release 1.1 gives the same draw and the same seven
       survivors, none in the changed code, and so does that of release 1.2 (control draw 18 of 20).
     - r22, r25, r28, r32
   * - 1.1
     - the kit's extra DRC rules in the sign-off of ``ptx_eco1``
     - not judged by the sign-off: their deck of 179 front-end rules, which it runs flat on one
       thread, had not ended after 6.5 hours (r26), so its configuration leaves them out, as the
       sign-off does itself at a release of over 10,000 cells, and the row ``ptx_eco1:drc`` stays
       pending with a 'tool:' reason. The kit's extra rule deck run clip by clip on the GDS stands
       in: 144 of 144 clips ended, 0 markers counted (r28)
     - r26, r28
   * - 1.2
     - the kit's extra DRC rules in the sign-off of ``ptx_eco2``
     - left out as for release 1.1 (row ``ptx_eco2:drc``). The kit's extra rule deck run clip by
       clip on the GDS stands in: 144 of 144 clips ended, 0 markers counted
     - r32
   * - 1.2
     - the sign-off's parasitics of one spare tie net
     - the check's extraction of the DEF returns ``eco2_spare171_tie2_low`` in two parts, its tie
       cell apart from its eight loads. The router reports no open, the sign-off's routing and LVS
       checks pass, and the same extraction of the router's own database gives the net whole
       (``make check-split-nets``, part of release 1.2's own checks). Row ``ptx_eco2:parasitics``,
       with a 'tool:' reason
     - r29, r31, r32

The reason for each surviving mutant is kept in ``signoff/pending``. The sign-off also leaves some
things unchecked, and the integrator should know them:

.. list-table::
   :header-rows: 1

   * - Unchecked
     - Why, and what stands in
   * - antenna rules on the nets from the core into the output pads
     - the pads' LEF (sg13g2_IOPadOut16mA and sg13g2_IOPadOut30mA) gives no gate area, so the
       sign-off's antenna check leaves their inputs out. The kit's antenna deck on the GDS
       (``make antenna-deck``) judges every net of the layout, pad inputs included: 0 markers on
       release 1.0's GDS and 0 on release 1.1's (run r24)
   * - the kit's extra DRC rule decks on release 1.0
     - left out of release 1.0's sign-off because they took over an hour on this die (run r09);
       release 1.1's sign-off ran them but could not end them (r25 to r27), and the kit's deck clip
       by clip judged release 1.1's GDS with 0 markers counted (r28): see the open items above
   * - IR drop of IOVDD and IOVSS, and the current of the pad cells
     - outside the sign-off's IR analysis
   * - glitch power
     - the workloads' activity comes from runs without cell delays
   * - 383 of 32,988 compare points of the RTL check (the correlation lane's basis products)
     - checked on 64 runs of 20,000 random cycles rather than proved (r22; 383 of 32,990 for
       release 1.0 in r28; for release 1.1 383 of 32,997 in r25, 344 in r26 and r28; for release
       1.2 343 of 9,680 registers' next states in r32)
   * - four crossings listed with a reason but not verified structurally: adc_data, rst_n (twice)
       and the register file's read answer
     - the crossing check takes them on the reason given. The read answer is watched in every run of
       the bench by the read-answer assertion (``make read-answer``), which rests on the bench's
       stimulus; adc_data and rst_n rest on the board's timing in *PTX interface*
   * - the ECO's search for changed points
     - 20 (r24) and 24 (r25) product points of the lane stayed undecided between the two
       syntheses within the 900 s budget and were taken as unchanged; the sign-off's equiv and RTL
       checks judge each ECO layout again. ECO 2's search decided every point (r32)
   * - the longest clk_core period of 7.81 ns
     - derived from the frame job, not simulated
   * - production scan patterns
     - none are part of either release
