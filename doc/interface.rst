=============
PTX interface
=============

PTX has 48 signal pins: the DAC bus on the east edge, the ADC bus and the fault input on the west edge,
the SPI host port, reset, trigger and status outputs on the north edge, and the clocks and test pins on
the south edge. The host sees the chip through a register map and three memory windows behind the SPI
port. This document gives what verification needs at those boundaries. The design behind them, with the
bit-exact arithmetic, is in *PTX specification*. It describes release 1.2. Release 1.1 added the
converter clock monitor to release 1.0, and the section "Converter clock monitor" says what differs.
Release 1.2 differs from release 1.1 only in the revision field of the ID register.


Ports
=====

Every pin of ``ptx_top`` has its own pad, named ``u_pad_<port>`` for a scalar and ``u_pad_<port><i>``
for bit i of a bus. Inputs use ``sg13g2_IOPadIn``. Budgets are at the pins and relative to the rising
edge of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 18 14 39

   * - Port
     - Dir
     - Edge
     - Pad cell
     - Clock
     - Timing budget
   * - ``dac_data[15:0]``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - clk_cnv
     - valid 12 ns after the clock into 10 pF, held to the next edge. In test mode bit i is scan-out i.
   * - ``dac_frame``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - clk_cnv
     - as dac_data
   * - ``blank``
     - out
     - east
     - sg13g2_IOPadOut16mA
     - clk_cnv
     - as dac_data, and high two clk_cnv edges after fault rises
   * - ``adc_data[15:0]``
     - in
     - west
     - sg13g2_IOPadIn
     - clk_cnv
     - input delay 2 ns to 9 ns. In test mode bit i is scan-in i.
   * - ``adc_frame``
     - in
     - west
     - sg13g2_IOPadIn
     - clk_cnv
     - input delay 2 ns to 9 ns. High in slot 0 of each ADC frame, once every 25 clk_cnv cycles.
   * - ``fault``
     - in
     - west
     - sg13g2_IOPadIn
     - clk_cnv
     - input delay 2 ns to 9 ns
   * - ``spi_sclk``
     - in
     - north
     - sg13g2_IOPadIn
     - clock
     - period 100 ns or longer, runs only inside a frame
   * - ``spi_cs_n``
     - in
     - north
     - sg13g2_IOPadIn
     - spi_sclk
     - input delay up to 45 ns, high for at least 200 ns between frames
   * - ``spi_mosi``
     - in
     - north
     - sg13g2_IOPadIn
     - spi_sclk
     - input delay up to 45 ns
   * - ``spi_miso``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - spi_sclk
     - launched at the rising edge, valid within 45 ns, low while spi_cs_n is high
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous
     - low for at least 100 ns, released at any time
   * - ``trigger``
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous
     - high and low for at least 15 ns each, synchronized by two core flops
   * - ``pulse_active``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - clk_core
     - register output, asynchronous to the receiver
   * - ``irq``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - clk_core
     - register output, asynchronous to the receiver
   * - ``clk_core``
     - in
     - south
     - sg13g2_IOPadIn
     - clock
     - 7.5 ns in func, 10 ns in shift and capture
   * - ``clk_cnv``
     - in
     - south
     - sg13g2_IOPadIn
     - clock
     - 20 ns, asynchronous to clk_core and spi_sclk
   * - ``test_mode``
     - in
     - south
     - sg13g2_IOPadIn
     - static
     - 0 in func, changed only while clk_core is stopped
   * - ``scan_en``
     - in
     - south
     - sg13g2_IOPadIn
     - clk_core
     - changed only while clk_core is stopped low, at least 40 ns before the next pad edge

Note that the 10 pF board load on the east pins is beyond the load range for which the output pads are
characterized (about 2.6 pF). pulse_active is high while the
sequencer is in PULSE. irq is high while any bit of EVENTS & IRQ_MASK is set.


Host port
=========

SPI frame
---------

The SPI port works in mode 0 with the most significant bit first. PTX samples spi_mosi and changes
spi_miso at the rising edge of spi_sclk, so the host samples spi_miso at the next rising edge. Edges
are counted from 1 at the first rising edge after spi_cs_n falls.

.. list-table::
   :header-rows: 1

   * - Frame
     - Edges 1 to 8
     - Edges 9 to 24
     - Edges 25 to 32
     - Edges 33 to 64
     - Issued
   * - write
     - command 0x02
     - address [15:0]
     - data [31:24]
     - data [23:0] on edges 33 to 56
     - at edge 56
   * - read
     - command 0x03
     - address [15:0]
     - dummy bits
     - read data [31:0] on spi_miso
     - at edge 24

In a read frame spi_miso carries bit 31 from edge 32 to edge 33, so the host samples bit 31 at edge 33
and bit 0 at edge 64. Before edge 32, outside read frames and whenever spi_cs_n is high, spi_miso is 0.
The core answers a read within 60 core cycles, well inside the eight dummy bits (800 ns, 106 core
cycles at 10 MHz). Any other command issues nothing, a frame cut short by spi_cs_n rising issues
nothing, and bits after the last data bit are ignored. The first frame may start 1 us after rst_n rises.

As an example, this write sets PULSE_CFG to 0x0802_033F, which is N = 64 points, L = 4, D = 2 and
s = 8::

   edge     1        9                25                            56
   mosi     00000010 0000000000000010 00001000000000100000001100111111
            command  address 0x0002   data 0x0802033F

A read of STATUS in IDLE with the shadow bank valid and bank 1 active returns 0x0000_000C::

   edge     1        9                25       33                            64
   mosi     00000011 0000000000000011 xxxxxxxx xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   miso     00000000 0000000000000000 00000000 00000000000000000000000000001100
            command  address 0x0003   dummy    data sampled at edges 33 to 64

Register map
------------

Registers are 32 bits wide at word addresses. Unmapped addresses read 0 and ignore writes. Reserved
bits read 0. Every register resets to 0 except ID, NORM and STATUS.cnv_in_reset, which reads 1 until
16 core cycles after the core side of the converter FIFOs has left reset, whether clk_cnv runs or not.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - part number and revision, 0x5054_5812 in release 1.2
   * - 0x0001
     - CTRL
     - RW
     - control bits
   * - 0x0002
     - PULSE_CFG
     - RW
     - pulse configuration, latched at pulse start
   * - 0x0003
     - STATUS
     - RO
     - state and levels
   * - 0x0004
     - EVENTS
     - RW1C
     - sticky events
   * - 0x0005
     - IRQ_MASK
     - RW
     - [12:0] enables for EVENTS bits 12 to 0
   * - 0x0006
     - COMMAND
     - WO
     - commands, reads as 0
   * - 0x0007
     - UPDATE_CYCLES
     - RO
     - [19:0] core cycles from the DAC side's end-of-pulse report to the last shadow write of the last
       completed update, held at 0xF_FFFF if the count reaches it
   * - 0x0008
     - MBIST_RESULT
     - RO
     - [13:0] fail bit per memory: 0 to 3 envelope, 4 to 11 capture, 12 and 13 coefficient
   * - 0x0010 + c
     - NORM[c]
     - RW
     - [15:0] h.i, [31:16] h.q of channel c, Q2.14, reset 0x0000_4000 (1.0), latched at pulse start
   * - 0x0018 + c
     - ERR_ENERGY[c]
     - RO
     - error energy acc_6[39:8] of channel c, written when an update finishes that channel. An update
       aborted later keeps the values of the channels it has finished.

.. list-table:: ID
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [31:8]
     - part
     - 0x5054_58 in every release
   * - [7:0]
     - revision
     - major release in bits 7:4, minor release in bits 3:0

.. list-table:: Revision of each release
   :header-rows: 1

   * - Release
     - Revision
     - ID
   * - 1.0
     - 0x01
     - 0x5054_5801
   * - 1.1
     - 0x01
     - 0x5054_5801
   * - 1.2
     - 0x12
     - 0x5054_5812

Releases 1.0 and 1.1 read the same ID, because release 1.1 left the register as it was. A host tells
them apart by IRQ_MASK bit 12, which exists only from release 1.1 on. It writes 0x0000_1000 to IRQ_MASK
and reads IRQ_MASK back. Bit 12 reads 1 from release 1.1 on and 0 in release 1.0, where it is a
reserved bit. The write clears the other enables, so the host then writes the mask it means to use.
Note that from release 1.1 on irq rises during the test if EVENTS.cnv_clock_lost is set.

From release 1.2 on every release has a revision of its own, so the ID alone tells the release. Each
bit of the revision field is held by its own tie cell (sg13g2_tiehi for a 1, sg13g2_tielo for a 0),
so a later release can change the field in metal alone.

.. list-table:: CTRL
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - pulse_en
     - a trigger may start a pulse
   * - 1
     - update_en
     - an update follows a valid capture, read at the end of the drain
   * - 2
     - cnv_reset
     - holds the converter domain in reset while 1, aborts a pulse in PULSE or DRAIN

.. list-table:: PULSE_CFG
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [7:0]
     - env_len_m1
     - N - 1, N = 1 to 256 points
   * - [13:8]
     - interp_m1
     - L - 1, L = 1 to 64
   * - [20:16]
     - loop_delay
     - D = 0 to 31 frames
   * - [28:24]
     - step_shift
     - s = 0 to 31, the update's step is 2^-s

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [1:0]
     - state
     - 0 IDLE, 1 PULSE, 2 DRAIN, 3 UPDATE
   * - 2
     - shadow_valid
     - the shadow bank will be swapped in at the next pulse
   * - 3
     - active_bank
     - coefficient bank read by the predistorter
   * - 4
     - fault_level
     - synchronized fault register
   * - 5
     - cnv_in_reset
     - the core side of the converter FIFOs is in reset or was released less than 16 core cycles ago
   * - 6
     - mbist_busy
     - MBIST is running
   * - 7
     - pulse_active
     - same as the pin
   * - 8
     - cnv_clock_ok
     - 1 while cnv_in_reset is 0 and the converter clock monitor has not found clk_cnv lost (release
       1.1; reads 0 in release 1.0)

.. list-table:: EVENTS
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - pulse_done
     - the last pulse frame has left the DAC
   * - 1
     - update_done
     - the engine has written the last shadow word
   * - 2
     - update_skipped
     - a drain ended with CTRL.update_en = 1 while the shadow bank was marked valid, so no update
       started
   * - 3
     - update_aborted
     - a trigger started a pulse during an update
   * - 4
     - fault_abort
     - a fault, or a DAC FIFO underflow, ended a pulse in PULSE or DRAIN
   * - 5
     - watchdog_abort
     - the converter clock monitor found clk_cnv lost, or stood at lost, in PULSE or DRAIN
   * - 6
     - cnv_reset_abort
     - CTRL.cnv_reset was written to 1 in PULSE or DRAIN
   * - 7
     - shadow_write_refused
     - a COEF write to the engine's target bank, or a set-valid command, while the engine was busy
   * - 8
     - trigger_ignored
     - a trigger edge that could not start a pulse
   * - 9
     - mbist_done
     - MBIST has finished
   * - 10
     - mbist_fail
     - MBIST has finished with a bit of MBIST_RESULT set
   * - 11
     - access_refused
     - a memory window access or a command refused by the rules below, or a memory window access that
       its store did not answer in time
   * - 12
     - cnv_clock_lost
     - the converter clock monitor found clk_cnv lost, in any state (release 1.1)

.. list-table:: COMMAND
   :header-rows: 1

   * - Bit
     - Command
   * - 0
     - set shadow_valid
   * - 1
     - clear shadow_valid
   * - 2
     - start MBIST

A write of 1 to an EVENTS bit clears it. irq is the OR of EVENTS & IRQ_MASK. CTRL, PULSE_CFG and NORM
may be written at any time. PULSE_CFG and NORM take effect at the next pulse start, CTRL.pulse_en at the
next trigger, CTRL.update_en at the next end of a drain and CTRL.cnv_reset at once.

Converter clock monitor
-----------------------

The core sees clk_cnv through the frame tick, which the DAC side sends once a frame (25 clk_cnv cycles,
about 67 core cycles). The monitor counts core cycles since the last frame tick, in every state. If a
tick reaches the core in cycle T, the count reads 0 in cycle T+1 and 133 in cycle T+134. If no tick comes
in cycle T+134 either, clk_cnv is taken as lost in that cycle: EVENTS.cnv_clock_lost is set, and in PULSE
or DRAIN watchdog_abort is set too and the pulse is aborted. From cycle T+135 the count stands at 134 and
STATUS.cnv_clock_ok reads 0, until a frame tick or rst_n clears it. Frame ticks up to 134 core cycles
apart therefore raise nothing.

While STATUS.cnv_in_reset is 1 the count is held, at 0 if it is below 134 and at 134 once clk_cnv was
lost, so a converter reset never forgets a lost clock. After rst_n, or after a converter reset with
clk_cnv stopped from the start, counting begins when cnv_in_reset falls: if cnv_in_reset reads 0 from
cycle R on and no tick comes, the count reads 133 in cycle R+133 and cnv_clock_lost is set in that cycle.

A trigger while cnv_clock_ok is 0 is ignored with trigger_ignored, in IDLE and in UPDATE, and a running
update goes on. In PULSE and DRAIN the abort is a level: a pulse is aborted in any cycle in which the
count stands at 134, not only in the cycle in which it gets there.

Release 1.0 had no monitor. Its watchdog counted only in PULSE and DRAIN, from the pulse start or the
last frame tick, and a clk_cnv that stopped in IDLE or UPDATE went unseen until the next trigger started a
pulse, which the watchdog aborted 134 core cycles after the pulse start. STATUS bit 8, EVENTS bit 12 and
IRQ_MASK bit 12 read 0 there. In release 1.1 the host sees the loss before it triggers and the trigger is
refused. A pulse that starts shortly after clk_cnv stopped is aborted earlier than in release 1.0, 134
core cycles after the last tick rather than after the pulse start. After a watchdog abort or a host
cnv_reset with clk_cnv still stopped, triggers stay refused, where release 1.0 started a pulse after each
converter reset and aborted it again.


Memory windows
==============

Each memory word is 64 bits and appears in the register space as two 32-bit halves, half 0 for bits
[31:0] and half 1 for bits [63:32]. A write to one half uses the macro's bit mask, so the other half is
kept.

.. list-table::
   :header-rows: 1

   * - Window
     - Addresses
     - Address of a half
     - Access
   * - ENV
     - 0x1000 to 0x17FF
     - 0x1000 + 512 * memory + 2 * word + half
     - RW
   * - CAP
     - 0x2000 to 0x2FFF
     - 0x2000 + 512 * memory + 2 * word + half
     - RO
   * - COEF
     - 0x3000 to 0x30FF
     - 0x3000 + 128 * bank + 2 * word + half
     - RW

The COEF bank number is the physical macro, 0 or 1, and STATUS.active_bank tells which of them is active.
For example, point 5 of channel 3 is in envelope memory 1, half 1 of word 5, at 0x1000 + 512 + 10 + 1 =
0x120B, as ``{q, i}``. The imaginary part of coefficient a_2 of channel 1 in bank 1 is half 1 of word
8 + 6 + 2 = 16, at 0x3000 + 128 + 32 + 1 = 0x30A1, in Q2.30. Capture sample 7 of channel 6 has its
feedback half at 0x2000 + 3072 + 14 + 1 = 0x2C0F, as ``{z.q, z.i}``.

A refused read returns 0 and a refused write does nothing. Every refusal sets EVENTS.access_refused,
except the two shadow cases marked below, which set EVENTS.shadow_write_refused. An allowed access is
sent to its memory store, whose answer times are given in *PTX specification*, section Memories. If a
store has not answered 48 core cycles after the request, the access ends as refused: a read
returns 0 and EVENTS.access_refused is set.

.. list-table::
   :header-rows: 1

   * - Window
     - IDLE
     - PULSE, DRAIN
     - UPDATE
     - MBIST running
   * - ENV read and write
     - allowed
     - refused
     - allowed
     - refused
   * - CAP read
     - allowed
     - refused
     - refused
     - refused
   * - CAP write
     - refused
     - refused
     - refused
     - refused
   * - COEF write to the shadow bank
     - allowed
     - refused
     - refused, shadow_write_refused
     - refused
   * - COEF write to the active bank, COEF read
     - allowed
     - refused
     - refused
     - refused


Requests that meet
==================

The cases below are every place where two requests can meet on one register, memory or state. Where the
outcome depends on the order within one core cycle and either order is acceptable, the table says that
the order is free, and the testbench accepts both outcomes.

Host against the pulse and the update
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - register read at any time
     - answered. STATUS, EVENTS and the other read-only registers show their value in the cycle the
       request reaches the core.
   * - CTRL, PULSE_CFG or NORM written during a pulse or an update
     - accepted. The running pulse keeps the values it latched, and the next pulse uses the new ones.
   * - PULSE_CFG or NORM written in the same cycle as a pulse start
     - the order is free, and the pulse uses either the old or the new value
   * - memory window access during a pulse, drain or update
     - refused or allowed as in the window table above
   * - host write to the shadow bank in IDLE
     - accepted. If the mark is set, the next pulse swaps in the bank with this write included.
   * - host write to the shadow bank during an update
     - refused with shadow_write_refused, and the engine's words are kept
   * - set shadow_valid in IDLE, PULSE or DRAIN
     - the mark is set. Set during a pulse or drain, it makes the update after that pulse skipped
       (update_skipped), so the host's set survives.
   * - set shadow_valid during an update
     - refused with shadow_write_refused, and the mark stays clear
   * - clear shadow_valid
     - accepted at any time. During an update the update goes on and sets the mark when it completes.
   * - clear shadow_valid in the same cycle as the engine's last write
     - the mark is set, because the set wins
   * - set and clear shadow_valid in one COMMAND write
     - the clear wins and the mark is clear
   * - clear shadow_valid in the same cycle as a pulse start
     - the order is free, and the pulse either swaps or does not. The active bank is never a mix.
   * - start MBIST outside IDLE, or while MBIST runs
     - refused with access_refused
   * - EVENTS bit cleared in the same cycle as it is set
     - the bit stays set
   * - two SPI requests
     - cannot overlap. A request is answered within 60 core cycles and the next one comes at least 24
       SPI edges later.

Trigger
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - trigger in IDLE
     - starts a pulse if CTRL.pulse_en is 1, fault_level is 0, cnv_clock_ok is 1 (so cnv_in_reset is 0)
       and MBIST is not running. Otherwise trigger_ignored.
   * - trigger during an update
     - if the same conditions hold, the update is aborted (update_aborted), the mark stays clear and a
       pulse starts without a swap. Otherwise trigger_ignored and the update goes on.
   * - trigger in the same cycle as the engine's last write
     - the order is free. Either the update completes and the pulse swaps its set in, or it is aborted
       and no swap follows.
   * - trigger during a memory window access
     - the pulse starts once the access has been answered, a few core cycles later
   * - trigger during PULSE or DRAIN
     - ignored with trigger_ignored
   * - trigger while MBIST runs, fault is high, cnv_in_reset is 1 or clk_cnv is lost
     - ignored with trigger_ignored
   * - start MBIST in the same cycle as a trigger
     - the order is free. Either MBIST runs and the trigger is ignored with trigger_ignored, or the
       pulse starts and the start is refused with access_refused.
   * - trigger or memory window access in the cycle in which MBIST ends
     - the order is free. It is ignored or refused as while MBIST runs, or taken as in IDLE.

Fault, converter reset and converter clock
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - fault rises during PULSE or DRAIN
     - blank is high and dac_data is 0 two clk_cnv edges after the pin rises. The pulse ends at once
       with fault_abort, the capture is invalid, and the converter reset is held for 16 core cycles. An
       abort starts no update and leaves the shadow mark as it is, so a bank that the host marked is
       still swapped in at the next pulse. The bus stays blank until a new trigger with fault low.
   * - fault rises in IDLE or UPDATE
     - the bus is already blank. The DAC side starts no pulse frame until fault_q is low and its FIFO is
       empty, triggers are ignored while fault_level is 1, and a running update goes on.
   * - DAC FIFO underflow during a pulse
     - the frame is blank, the DAC side stops until a converter reset whatever the fault pin does, and
       the pulse ends with fault_abort as for a fault. It cannot happen at the specified clocks.
   * - fault falls after an abort
     - nothing restarts. RF returns only with a new pulse.
   * - CTRL.cnv_reset written to 1 during PULSE or DRAIN
     - the pulse ends with cnv_reset_abort as for a fault, and the converter domain stays in reset while
       the bit is 1
   * - CTRL.cnv_reset written to 1 in IDLE or UPDATE
     - the converter domain is reset while the bit is 1, triggers are ignored, and a running update goes
       on
   * - clk_cnv pauses during PULSE or DRAIN, too briefly for the watchdog
     - the pulse goes on. The pause stretches the frame in progress, and every word of every frame is
       sent once and in order, because a frame is issued only when the DAC FIFO has room for it and for
       the words still on their way.
   * - clk_cnv stops during PULSE or DRAIN
     - the watchdog aborts the pulse 134 core cycles after the last frame tick (watchdog_abort), and the
       converter reset sets blank high and dac_data to 0 without clk_cnv. The converter domain stays in
       reset until clk_cnv runs again, and nothing of the aborted pulse is sent afterwards.
   * - clk_cnv stops in IDLE or UPDATE
     - cnv_clock_lost is set 134 core cycles after the last frame tick and cnv_clock_ok falls, with irq
       if IRQ_MASK bit 12 is set. Triggers are ignored with trigger_ignored and a running update goes on.
   * - clk_cnv runs again after a loss
     - its first frame tick clears the count, cnv_clock_ok reads 1 again and the next trigger starts a
       pulse. cnv_clock_lost stays set until the host clears it.
   * - frame tick in the same cycle as the count reaches 134 (cycle T+134)
     - the tick wins: the count restarts, and no event and no abort follow
   * - trigger in the cycle in which the count reaches 134
     - the trigger is accepted, because cnv_clock_ok is still 1, and cnv_clock_lost is set in the same
       cycle. The pulse starts (a marked shadow bank is swapped in, pulse_active is high for one core
       cycle) and is aborted in the next cycle with watchdog_abort. No frame is sent.
   * - cnv_clock_lost cleared in the same cycle as it is set
     - the bit stays set
   * - trigger after a watchdog abort's 16-cycle reset stretch, clk_cnv still stopped
     - ignored with trigger_ignored. cnv_clock_ok stays 0 and no second cnv_clock_lost is set.
   * - CTRL.cnv_reset written to 1 and back to 0 while clk_cnv is lost and still stopped
     - the count stands at 134 through the reset. cnv_clock_ok stays 0 after cnv_in_reset falls, with no
       second event, and triggers are ignored.
   * - clk_cnv runs again before a converter reset ends
     - the first tick after the reset request clears, about 10 core cycles later, clears the count, so
       cnv_clock_ok reads 1 once cnv_in_reset falls (about 18 core cycles after the request clears) and a
       trigger then starts a pulse
   * - clk_cnv never starts after rst_n
     - cnv_clock_lost is set 134 core cycles after cnv_in_reset falls, and triggers are ignored until
       clk_cnv runs

MBIST
-----

MBIST runs only from IDLE. While it runs, every memory window access is refused with access_refused and
every trigger is ignored with trigger_ignored. Registers, the shadow-valid commands and CTRL.cnv_reset
work as usual, because MBIST uses only the memories. rst_n stops MBIST and clears MBIST_RESULT, and each
run clears MBIST_RESULT when it starts. At the end mbist_done is set, and mbist_fail too if any result
bit is set. Afterwards every memory holds the last test pattern, so the host must load envelopes and
coefficients again before the next pulse.


Resets
======

Each reset below acts alone. While a domain is in reset its port accepts nothing: the SPI port issues no
request, the trigger starts no pulse, the ADC port writes nothing into the FIFO and the DAC port sends
only zero with blank high.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - What it does
     - First access after it ends
   * - rst_n
     - resets every domain. Registers take their reset values, so CTRL.pulse_en is 0, the banks are
       bank 0 active with no mark, and NORM is 1.0. The DAC pins go to 0 with blank high at once. Memory
       contents are kept.
     - an SPI frame that starts 1 us after rst_n rises is accepted. A trigger is then ignored until the
       host sets CTRL.pulse_en. A trigger pin that is high when the core leaves reset counts as a rising
       edge and sets trigger_ignored.
   * - cnv_reset (CTRL bit or the abort stretch)
     - resets the DAC and ADC sides, both FIFOs and the frame parity, so the first ADC frame after it
       has parity 0. The DAC pins go to 0 with blank high and dac_frame low at once.
       STATUS.cnv_in_reset is 1 while the core side is in reset and for 16 core cycles after. The
       registers, memories, engine and SPI port are not affected. Because the parity restarts, the host
       must calibrate NORM again.
     - a trigger in the first core cycle after cnv_in_reset falls starts a pulse normally when clk_cnv
       runs: the DAC side counts slot 0 from its own release, so its first frame tick reaches the core
       about 10 core cycles after the request clears, before cnv_in_reset falls, and the first dac_frame
       comes within one frame. If clk_cnv was lost before the reset and is still stopped, cnv_clock_ok
       stays 0 and the trigger is ignored.
   * - spi_cs_n high
     - resets the SPI shift logic only and holds spi_miso low. A frame cut short issues nothing, and the
       request, address and data holding registers keep the last request.
     - the first rising spi_sclk edge after spi_cs_n falls is bit 1 of the new frame
