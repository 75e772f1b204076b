=================
PTX specification
=================

PTX is an eight-channel parallel-transmit controller for MRI on IHP SG13G2. A host loads pulse
envelopes and coefficients over SPI, and the scanner starts each pulse with the trigger pin. PTX then
drives one 16-bit DAC bus for eight transmit channels and captures the coupler feedback from a matching
ADC bus. Between pulses a correlation engine fits each channel's predistortion coefficients to the
captured samples and writes them to the shadow coefficient bank, which is swapped in at the next pulse.

The design is one flat level. The RTL top ``ptx_top`` holds the 80 pads and ``ptx_core``, and
``ptx_core`` holds the clock and reset unit and every functional unit. The core runs at 133.3 MHz
(7.5 ns), the converters at 50 MHz and SPI at up to 10 MHz, and the three clocks are asynchronous to
each other. Ports, registers and the cases where requests meet are specified in *PTX interface*.
This document covers the design behind them.


Data flow and units
===================

A pulse flows from the envelope memories on the east side of the core to the DAC pads on the east
edge. The feedback comes in from the ADC pads on the west edge and is written to the capture memories
in a column against the west core edge.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 10

   * - Unit
     - Job
     - Scan group
     - Gated
   * - ``clk_rst``
     - pad clock roots, shift phase counter, four group clock gates, test clock muxes, reset
       synchronizers
     - none
     - no
   * - ``spi_slave``
     - SPI mode 0 shift logic and the holding registers of one request
     - 3
     - no
   * - ``regs``
     - register file, memory windows and their access rules, interrupt
     - 0
     - no
   * - ``sequencer``
     - trigger synchronizer, pulse states, frame jobs, watchdog, aborts, update control, bank swap
     - 0
     - no
   * - ``env_unit``
     - reads the envelope memories and interpolates by 1 to 64
     - 1
     - yes
   * - ``rotator``
     - complex gain and phase per channel, set by the host
     - 3
     - yes
   * - ``dpd``
     - memory-polynomial predistorter, orders 1, 3 and 5, taps 0 and 1
     - 1
     - yes
   * - ``cnv_if``
     - DAC and ADC frame timing, the two dual-clock FIFOs, fault blanking, frame parity
     - 2 (core side), 3 (ADC side), 1 (DAC side)
     - core side
   * - ``feedback``
     - mixing to baseband, half-band decimation, normalization, capture writes
     - 2
     - yes
   * - ``corr_engine``
     - one correlation lane (LANES = 1) and the coefficient update
     - 0
     - yes
   * - ``mbist``
     - March C- test of the 14 memories through their BIST ports
     - 0
     - yes
   * - ``env_store``, ``coef_store``, ``capture_store``
     - the 14 SRAM macros with their read registers, port muxes and BIST compare
     - 3, 1, 3
     - no

The drive path is ``env_unit``, ``rotator``, ``dpd`` and the DAC FIFO in ``cnv_if``. The core handles
one channel-sample every 8 core cycles, so a frame of eight channels is a job of 64 cycles. A
converter frame is 25 converter cycles (500 ns), which is 66.7 core cycles, so the core keeps ahead
of the DAC with a little time to spare in every frame. Along the drive path each channel-sample
carries a sideband tag ``{first_frame, last_frame, cap_en, cap_addr[7:0], channel[2:0]}`` (14 bits).
The first two flags mark pulse frames 0 and S-1, ``cap_en`` is set for frames n < C and
``cap_addr`` is n[7:0].

The rotator applies the host's gain and phase for the channel, and its output u is the drive sample.
The drive sample is written to the capture memory before predistortion, so the engine compares the
normalized feedback z with what the host asked for. The engine never changes the rotator gain. It
copies the gain words unchanged from the active bank to the shadow bank and fits only the six
predistorter coefficients of each channel.

The feedback IF is 1 MHz, a quarter of the 4 MS/s real sample rate per channel, so mixing is a choice
of sign and of I or Q. The IF phase advances by 180 degrees per frame. The ADC side of ``cnv_if`` keeps
a parity bit that toggles at every ``adc_frame`` from converter reset on, and passes it with each ADC
frame through the FIFO, where it selects the mixer sign. The first ADC frame after the converter reset
has parity 0, the next one parity 1, and so on. Because the parity counts frames since the
converter reset, the relation between parity and the external IF is fixed until the next converter
reset, and the host must calibrate the NORM registers again after every converter reset.

The correlation engine starts after the feedback window has closed. Its lane walks through the C
captured samples of a channel at one product per cycle and seven products per sample. It then reads the
active gain and coefficients of the channel and writes the gain copy and six new coefficients to the
shadow bank, one read and one write in turn on the coefficient port. The seventh product of each sample
is the error energy, which the host reads as ERR_ENERGY.


Pulse sequence
==============

The sequencer has four states: IDLE, PULSE, DRAIN and UPDATE. The trigger pin is synchronized by two
flops and its rising edge starts a pulse from IDLE or UPDATE when CTRL.pulse_en is 1, the synchronized
fault level is 0, the converter clock is not lost (release 1.1) and MBIST is not running. From release
1.2 a trigger in the cycle in which the register file issues an MBIST start is ignored too, because
MBIST shows busy only from the next cycle. A trigger in UPDATE that starts a pulse aborts the update
first.

At the start of a pulse the sequencer swaps the banks if the shadow bank is marked valid, and clears the
mark. It latches PULSE_CFG, so N = env_len_m1 + 1 points, L = interp_m1 + 1, S = N * L frames,
C = min(S, 256) captured samples, loop delay D and the step shift s are fixed for the pulse and the
update after it. The units take the latched copies, so a host write to PULSE_CFG during a pulse
affects only the next pulse. CTRL.update_en is read when it is used, at the end of the drain.

The pulse_start strobe comes one core cycle after the trigger edge is accepted. The predistorter then
loads the eight rotator gains from the active bank, and the first frame job starts exactly 32 core
cycles after pulse_start. A frame job is issued when the previous one has had its 64 cycles and the DAC
FIFO has room for all 16 words of the frame, counting the words still in the drive path.

PULSE ends when the DAC side reports that the last pulse frame has gone out. The sequencer then enters
DRAIN, in which the feedback window completes. The window-done event is kept as a flag from the pulse
start on, because for S > 256 + D the window closes while the pulse is still running, and DRAIN then
ends at once. A drain waits for the feedback window. If the ADC stops framing, the drain lasts until an
abort (fault, watchdog or CTRL.cnv_reset) or rst_n ends it. At the end of DRAIN an update starts if
CTRL.update_en is 1 and the shadow bank is not marked valid. If CTRL.update_en is 1 but the mark is set,
the update is skipped with EVENTS.update_skipped, so a set loaded by the host is not overwritten. With
CTRL.update_en at 0 the sequencer returns to IDLE and raises no event. UPDATE ends with the engine's
last shadow write, which sets the valid mark and EVENTS.update_done and latches UPDATE_CYCLES.

A pulse is aborted by a fault event in PULSE or DRAIN, by the watchdog, or by a write of 1 to
CTRL.cnv_reset in PULSE or DRAIN. The watchdog is the converter clock monitor of release 1.1 (below): it
counts core cycles since the last frame tick in every state, and a pulse is aborted whenever the count
stands at 134 (two frames). In release 1.0 it ran only in PULSE and DRAIN. An abort sends the
sequencer straight to IDLE, marks the capture invalid, lowers the capture enable and closes the
feedback window. An abort starts no update and leaves the shadow mark as it is, so a bank that the host
marked is still swapped in at the next pulse. The converter reset request is then held for 16 core
cycles, or for as long as CTRL.cnv_reset is 1. The DAC bus goes to zero with blank high and stays there
until the next pulse, which needs a new trigger with the fault pin low.


Pipeline and frame timing
=========================

The DAC side of ``cnv_if`` counts slots 0 to 24 of clk_cnv from converter reset on, and dac_frame is
high in slot 0 of every frame, also between pulses. In a pulse frame, slots 0 to 15 carry the 16 words
of the frame (slot 2c is the I word of channel c and slot 2c+1 its Q word), slots 16 to 24 carry zero,
and blank is low for all 25 slots. Each DAC FIFO word is ``{last, first, data}``. The predistorter
marks first on the I word of channel 0 in frame 0 and last on the Q word of channel 7 in frame S-1. A
pulse starts at a slot 0 when the DAC FIFO holds at least 16 words and its head word is marked first.
After that each frame takes its 16 words at slot 0, and the DAC side takes the last mark from any word
of the frame. At the slot 0 after the frame marked last, blank goes high and the DAC side reports the
end of the pulse to the core.

The fault pin is registered on clk_cnv in the west pin strip (fault_q). While fault_q is high dac_data
loads zero and blank loads 1 at the next edge, and dac_frame keeps marking slot 0. The bus is therefore
blank two converter edges after the pin rises, inside the three-cycle limit with the pin register
counted. The DAC side then stops and sends no pulse frame until a converter reset, or until fault_q is
low and the DAC FIFO is empty. A pulse frame that finds fewer than 16 words at its slot 0 blanks the bus
and stops the DAC side until a converter reset, whatever fault_q does (this cannot happen at the
specified clock rates). The core sees both through one synchronized stop flag, whose rising edge is the
fault event, so an underflow ends the pulse with EVENTS.fault_abort. STATUS.fault_level shows the
synchronized fault_q alone. The output registers dac_data, dac_frame and blank have no logic after them.

The ADC side registers adc_data and adc_frame at the pins. An ADC frame is the 16 words in the slots 0
to 15 that start with adc_frame. The phase of adc_frame relative to dac_frame is free. The DAC side
raises a running flag at the same edge that puts dac_frame of pulse frame 0 on the pin, and because the
ADC and DAC sides run on the same clk_cnv in functional mode the flag passes to the ADC side directly,
flop to flop. The ADC side acts on its rising edge. Feedback frame 0 is the first ADC frame whose
adc_frame is high at the pin in the same converter cycle as dac_frame of pulse frame 0, or later, so the
choice depends only on converter-domain timing. For example, if adc_frame comes one cycle before
dac_frame of pulse frame 0, that ADC frame is skipped and feedback frame 0 starts 25 cycles later. The
capture enable from the core is raised at the pulse start, at least 32 core cycles and one FIFO fill
before the first DAC frame, so its synchronizer delay never moves the choice. Only whole frames are
written to the ADC FIFO, each word as ``{pulse_first, sof, parity, data}``.

On the core side the feedback unit decimates each channel's two words per frame to one complex sample
(one frame of filter delay), normalizes it and writes feedback frame j to capture word j - D for
D <= j < D + C. The loop delay D is therefore the delay from a DAC frame to the feedback frame that
carries it, in frames, plus the one frame of filter delay. The window is done after feedback frame
D + C - 1.

Worked example
--------------

Take N = 3 points, L = 2, so S = 6 frames and C = 6, with unit gain, the identity predistorter
(a_0 = 1.0, other coefficients 0) and a loop that returns each DAC frame one ADC frame later, so D = 2.
Channel 0 has the points p0 = (1000, 0), p1 = (3000, -2000) and p2 = (2000, 0) as (I, Q). With L = 2
the interpolation step is K = 32768, half of full scale.

.. list-table::
   :header-rows: 1

   * - Frame n
     - j, f
     - w
     - u = y (I, Q)
     - Feedback frame j
     - Parity
     - ADC words r0, r1
     - z (I, Q)
   * - 0
     - 0, 0
     - 0
     - (1000, 0)
     - 0
     - 1
     - 0, 0
     - (0, 0)
   * - 1
     - 0, 1
     - 32768
     - (2000, -1000)
     - 1
     - 0
     - 1000, 0
     - (0, 0)
   * - 2
     - 1, 0
     - 0
     - (3000, -2000)
     - 2
     - 1
     - -2000, -1000
     - (1000, 63)
   * - 3
     - 1, 1
     - 32768
     - (2500, -1000)
     - 3
     - 0
     - 3000, 2000
     - (2000, -437)
   * - 4
     - 2, 0
     - 0
     - (2000, 0)
     - 4
     - 1
     - -2500, -1000
     - (3000, -1625)
   * - 5
     - 2, 1
     - 32768
     - (2000, 0)
     - 5
     - 0
     - 2000, 0
     - (2500, -1625)
   * - 
     - 
     - 
     - 
     - 6
     - 1
     - -2000, 0
     - (2000, -437)
   * - 
     - 
     - 
     - 
     - 7
     - 0
     - 0, 0
     - (2000, 63)

Feedback frame 0 of this pulse happens to have parity 1, so the ADC returns -I in its even word and
+Q in its odd word. Frame 5 uses p2 twice because p2 is the last point. Capture word n then holds u(n) in its drive half and
z(n + 2) in its feedback half, so word 2 is u = (3000, -2000) beside z = (3000, -1625). In this
example the ADC returns the Q word in the same frame as the I word. In a real receiver the Q sample is
taken half a frame (250 ns) after the I sample, and the half-band filter interpolates the Q samples back
to the I sample time. With Q copied into the same frame, the Q error follows the slope of the envelope,
as in this table. With Q taken half a frame later it is only rounding.

At the pins the pulse is six frames of 500 ns with blank low, dac_frame in slot 0 of each, and the I
and Q words of channel 0 in slots 0 and 1. The window is done after feedback frame 7, two frames after
the last DAC frame plus the ADC frame time, the FIFO crossing and the feedback pipeline.

Pipeline latency
----------------

From the trigger pin to the first DAC frame the sequencer spends about 4 core cycles on the
synchronizer and edge detection and 32 cycles on the gain preload. Each frame job then takes 64 cycles
to issue, the envelope memory read takes 2 cycles, and the interpolator, rotator and predistorter add a
short pipeline before the last word of frame 0 enters the DAC FIFO. The words cross the FIFO through
two-flop Gray pointer synchronizers and wait for the next slot 0. The first pulse frame therefore
leaves about 130 core cycles plus the wait for slot 0 after the trigger, 1.0 to 1.5 us. The figure varies
by up to one frame with the phase of the trigger against dac_frame, so the bench measures it and does not
hold it to a number.


Arithmetic and word formats
===========================

These definitions are bit-exact, and the reference model and the RTL implement them alike. All samples
are 16-bit two's complement with full scale +-1 (Q1.15). A complex value is (re, im) = (I, Q). In the
formulas ``>>>`` is an arithmetic (floor) shift of a signed value, ``sat16`` clamps to
[-32768, 32767] and ``sat32`` to [-2^31, 2^31 - 1]. A coefficient component is a 32-bit signed Q2.30
number, and the datapath uses its upper 16 bits [31:16] as Q2.14, called c16 below. A coefficient word
holds re in bits [31:0] and im in bits [63:32].

Envelope
--------

Point j of channel c is in envelope memory c/2, word j, in bits [31:0] for even c and [63:32] for odd c,
each as ``{q[15:0], i[15:0]}``. For frame n = 0 to S-1::

   j = n / L,  f = n % L
   K = floor((131072 + L) / (2L))            (round(65536 / L))
   w = f * K                                  (16-bit unsigned)
   next = p[j+1] if j + 1 < N, else p[j]
   d = next - p[j]                            (17-bit, for i and q separately)
   x = p[j] + ((d * w) >>> 16)

The sum never overflows.

Rotator
-------

The gain g of channel c is c16 of active coefficient word c (g.re = word[31:16], g.im = word[63:48])::

   u.i = sat16((g.re * x.i - g.im * x.q + 8192) >>> 14)
   u.q = sat16((g.re * x.q + g.im * x.i + 8192) >>> 14)

Predistorter
------------

The basis values are formed from u::

   m2 = (u.i^2 + u.q^2) >> 16                 (0 to 32768)
   m4 = (m2 * m2) >> 16
   b0 = u
   b1 = ((u.i * m2) >>> 15, (u.q * m2) >>> 15)
   b2 = ((u.i * m4) >>> 15, (u.q * m4) >>> 15)

b3, b4 and b5 are b0, b1 and b2 of the previous frame of the same channel, and zero in frame 0.
Coefficient a_k of channel c is c16 of active word 8 + 6c + k (k = 0 to 5). The products and their sum
are exact::

   y = sat16((sum over k of a_k * b_k + 8192) >>> 14)
   (a * b).re = a.re * b.re - a.im * b.im,  (a * b).im = a.re * b.im + a.im * b.re

DAC frame n carries y.i of channel c in slot 2c and y.q in slot 2c + 1.

Feedback
--------

In feedback frame j (counted from feedback frame 0) channel c has r0 = word 2c and r1 = word 2c + 1,
and p is the frame's parity bit::

   Iraw = p ? -r0 : r0,   Qraw = p ? r1 : -r1                  (17-bit)
   fI(j) = Iraw(j-1)
   fQ(j) = (9 * (Qraw(j-2) + Qraw(j-1)) - (Qraw(j-3) + Qraw(j)) + 8) >>> 4
   z.i = sat16((h.i * fI - h.q * fQ + 8192) >>> 14)
   z.q = sat16((h.i * fQ + h.q * fI + 8192) >>> 14)

Raw values before feedback frame 0 are zero, and h is NORM[c] as Q2.14 (i in [15:0], q in [31:16]).

Capture
-------

Capture memory c holds one word per sample n = 0 to C-1. The drive half, bits [31:0] =
``{u.q, u.i}``, is written in drive frame n. The feedback half, bits [63:32] = ``{z.q, z.i}``, is written
from feedback frame n + D.

Correlation update
------------------

For channel c and samples n = 0 to C-1 the lane takes u from bits [31:0] and z from bits [63:32] of
capture word n, forms the basis values from u as the predistorter does (taps 3 to 5 from sample n-1,
zero at n = 0), and accumulates::

   e = z - u                                                    (17-bit each)
   P_k.re = (b_k.re * e.re + b_k.im * e.im) >>> 2               (k = 0 to 5)
   P_k.im = (b_k.re * e.im - b_k.im * e.re) >>> 2
   P_6 = (e.re^2 + e.im^2) >>> 2
   acc_k += P_k,  acc_6 += P_6                                  (40-bit signed)

After the last sample the lane writes the shadow bank. Word c is a copy of active word c, the gain.
Word 8 + 6c + k for k = 0 to 5 becomes::

   { sat32(act.im - (acc_k.im >>> s)), sat32(act.re - (acc_k.re >>> s)) }

where act is active word 8 + 6c + k at its full 32 bits and s is the step shift. ERR_ENERGY[c] becomes
acc_6[39:8]. Words 56 to 63 of the shadow bank are not written. With C up to 256 no accumulator can
overflow.

For a loop whose normalized gain is G, the error is e = (G * A - 1) * u, where A is the predistorter's
total gain. Each update moves A by the fraction ``F = 2 * C * |u|^2 / (4 * 2^s)`` of its error (u in
units of full scale), because taps 0 and 3 see nearly the same basis. Both taps share the correction,
so a_0 + a_3 approaches 1/G while a_0 alone settles near half way. The update is stable while G * F
stays below 2. At full scale (``|u| = 1``), C = 256 and G near 1 this needs s >= 7, and s = 8 to 12 leaves
margin for loop gains up to 2 and for the higher-order terms. With s = 8 and C = 256 each update removes
about a tenth of the remaining error at half scale.

Lanes
-----

The engine has LANES = 1, so one lane handles channels 0 to 7 in order. For each channel it runs the C
samples at seven cycles each and then hands the channel to the write-back on the coefficient port. The
write-back reads the seven active words (the gain and a_0 to a_5, full 32 bits) and writes the seven
shadow words, one read and one write in turn, and the lane starts the next channel when it is done.
The update is done after the last write of channel 7. The engine is written for up to three lanes, in
which case lane l would take channels l, l + LANES and so on, and the write-backs of the lanes would
take turns on the one port. Section Throughput gives the reason for one lane.


Memories
========

All 14 memories are IHP single-port macros behind the ``sram_256x64`` and ``sram_64x64`` wrappers. A read
issued in cycle t reaches the read register, which sits at the macro pins with no logic before it, and
is usable in cycle t + 2. A write issued in cycle t is done at the edge that ends it. The capture lanes'
bank mux adds one more register, so their reads are usable in cycle t + 3.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_env_ram0..3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - envelope points, memory k holds channels 2k (bits [31:0]) and 2k+1 (bits [63:32])
   * - ``u_cap_ram0..7``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - memory c holds channel c, word n = ``{z.q, z.i, u.q, u.i}`` of sample n
   * - ``u_coef_ram0..1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - coefficient bank 0 and bank 1, word c the gain of channel c, words 8 + 6c + k coefficient a_k,
       words 56 to 63 unused

The two coefficient banks are the physical macros. STATUS.active_bank tells which one the predistorter
reads, and the other one is the shadow bank. Each memory has one owner at a time, the host through
the register windows, its unit, or MBIST. The access rules are in *PTX interface*, section Memory
windows.

The register file sends an allowed window access to its store as a one-cycle request and waits for the
store's done strobe, which comes a fixed number of core cycles after the request. The envelope store
first holds the request for one cycle, and longer if ``env_unit`` owns the port.

.. list-table::
   :header-rows: 1

   * - Store
     - Write done
     - Read data and done
   * - ``env_store``
     - 3 cycles
     - 4 cycles
   * - ``coef_store``
     - 1 cycle
     - 3 cycles
   * - ``capture_store``
     - (writes refused)
     - 3 cycles

These times are far inside the register file's store time-out (*PTX interface*, section Memory
windows).

The capture memories are written with the bit mask, the drive half and the feedback half from two
mask nets per macro. A feedback write that meets a drive write to the same memory in the same cycle
waits one cycle in a one-entry buffer. MEN and the BIST enables are forced low while scan_en is high,
so shift never enables a macro.

MBIST runs March C- on every memory: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0). The twelve 256x64 memories are tested in parallel, first with solid data and then with a
checkerboard (each bit pair {d^1, d}), and the two 64x64 memories follow in the same way. Each memory
size therefore runs through both patterns before the next size starts. A failing compare sets that
memory's bit in MBIST_RESULT (bits 0 to 3 envelope, 4 to 11 capture, 12 and 13 coefficient). The march
issues one operation per cycle and goes straight from one element to the next, so the run takes
2 * (10 * 256 + 10 * 64) = 6,400 cycles plus a few for the compare pipeline, about 48 us. Afterwards
every memory holds the checkerboard background of its last pass, so the host must load envelopes and
coefficients again.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - capture
   * - ``clk_core``
     - pad clk_core
     - 7.5 ns
     - 10 ns
     - 10 ns
   * - ``clk_group0..3``
     - group clock gates in clk_rst
     - 7.5 ns
     - 40 ns, group k rises 10k ns after pad edge 4m
     - 10 ns, all groups
   * - ``clk_cnv``
     - pad clk_cnv
     - 20 ns
     - not used, converter roots take group 3 (ADC) and group 1 (DAC)
     - as shift
   * - ``spi_sclk``
     - pad spi_sclk
     - 100 ns (10 MHz) or slower
     - not used, the SPI root takes group 3
     - as shift

The modes are set by test_mode and scan_en: func (test_mode = 0), shift (test_mode = 1, scan_en = 1)
and capture (test_mode = 1, scan_en = 0). The pad clock clk_core drives the net ``clk_core_root``, and
four clock gates (``sg13g2_slgcp_1`` with the test enable tied low) make the group clocks from it. Gate k
is enabled by::

   group_en[k] = !test_mode | !scan_en | (phase == k)

The phase counter is two bits on ``clk_core_root``. It is cleared while scan_en is low and counts up by
one at each pad edge while scan_en is high. The gate's latch samples its enable while the clock is low,
so the edge at which the phase equals k passes gate k. In shift, group k therefore gets pad edges 4m + k
at 25 MHz, each group 10 ns after the previous one, and every shift starts with group 0. In capture
(test_mode = 1, scan_en = 0) the term !scan_en holds all four gates open whatever the phase, so every
group receives each capture pulse while the phase counter stays at 0 for the next shift. In func the
term !test_mode holds them open and all four run at clk_core. The tester changes test_mode and scan_en
only while clk_core is stopped low, at least one shift period (40 ns) before the next pad edge.

The converter clock roots are two clock muxes, ``clk_cnv_adc = test_mode ? clk_group3 : clk_cnv`` and
``clk_cnv_dac = test_mode ? clk_group1 : clk_cnv``, and the SPI root is
``clk_spi = test_mode ? clk_group3 : spi_sclk``. Each root takes the group of the units that it
clocks (section Scan). In func both converter roots are clk_cnv, so the DAC
side's running flag and the fault register reach the other side flop to flop. Units that idle between
pulses have their own clock gate with the test enable on scan_en.


Resets
======

Every reset is active low. The rst_n pad asserts every reset asynchronously, and each domain releases its
own reset on its own clock. In test mode a test mux bypasses each synchronizer and rst_n drives the reset
directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Released
     - Clears
   * - ``rst_core_n``
     - clk_core_root
     - rst_n
     - two clk_core edges after rst_n rises
     - regs, sequencer, every core unit, mbist
   * - ``rst_cnv_n``
     - clk_cnv_dac
     - rst_n or the converter reset request
     - two clk_cnv edges after both are clear
     - DAC side, DAC FIFO read side (dac_data = 0, dac_frame = 0, blank = 1 at once)
   * - ``rst_cnv_adc_n``
     - clk_cnv_adc
     - rst_n or the converter reset request
     - two clk_cnv edges after both are clear
     - ADC side, fault register, parity, ADC FIFO write side
   * - ``rst_cnv_core_n``
     - clk_core_root
     - rst_n or the converter reset request
     - two clk_core edges after both are clear
     - core side of both FIFOs. STATUS.cnv_in_reset is high from the assertion until 16 clk_core
       cycles after the release, whether clk_cnv runs or not. With clk_cnv running, the other converter
       resets and the fault synchronizer have settled by then.
   * - ``rst_spi_n``
     - spi_sclk
     - rst_n low or spi_cs_n high
     - falling edge of spi_cs_n, asynchronously
     - SPI shift logic and bit counter
   * - rst_n directly
     - spi_sclk
     - rst_n
     - rst_n rising
     - SPI holding registers (request toggle, command, address, write data)

The converter reset request is CTRL.cnv_reset or the 16-cycle stretch after an abort. It resets the
converter domain alone. The SPI shift logic cannot use a synchronized reset because spi_sclk only runs
inside a frame, so it leaves reset at the falling edge of spi_cs_n, which comes before the first rising
spi_sclk edge, and the first frame after reset loses no bit.


Scan
====

There are 16 scan chains, four in each of the four groups, and chain i belongs to group i/4. Scan-in i
is the core-side output of the adc_data[i] pad. Scan-out i leaves through ``u_scan_out_mux<i>`` in front
of the dac_data[i] pad, which selects the chain end while test_mode is high. No chain crosses groups.
Lockup latches (``sg13g2_dllrq_1``) are used only where a chain changes clock root within its group, from
a group clock to the converter or SPI root muxed onto it.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Contents
     - Share of scan flops (placed)
   * - 0
     - 0 to 3
     - corr_engine (engine control and its lane), regs, sequencer, mbist
     - 25.1%
   * - 1
     - 4 to 7
     - env_unit, dpd, coef_store, DAC side of cnv_if
     - 24.9%
   * - 2
     - 8 to 11
     - feedback, core side of cnv_if
     - 25.2%
   * - 3
     - 12 to 15
     - capture_store, ADC side of cnv_if, rotator, env_store, spi_slave
     - 24.8%

The four chains of a group must be within 5% of each other and of the other groups' chains. If one
group's chains are all 5% longer than the rest, it holds 4.2 / (4.2 + 12) = 25.9% of the flops, and
if they are all 5% shorter it holds 4 / (4 + 12.6) = 24.1%. Each group must therefore hold 24.1 to 25.9%
of the scan flops. The group of each unit is a constant in ``ptx_core``, and the groups are balanced by
flop count rather than by floorplan region, so some units sit in a group that is not their region.
Group 0 holds the engine with the register file, sequencer and memory test north of centre, group 1
the drive path of the east column, group 2 the feedback with the core side of the converter FIFOs,
and group 3 the capture column with the ADC side, joined by the rotator, the envelope store and the
SPI logic. A second lane, if LANES is ever raised, would run in group 2. The shares in the table are
from the placed design with 9,678 scan flops, whose chains hold 599 to 610 flops, 1.8% apart. The
phase counter and the reset synchronizers are the only flops outside the chains. One load is 610
shifts at 25 MHz, about 24 us.


Pins and pads
=============

The ring has 80 pads: 48 signal pads, 12 core supply pads and 20 I/O supply pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
     - Total
   * - east
     - dac_data[15:0], dac_frame, blank
     - 4 I/O pairs
     - 26
   * - west
     - adc_data[15:0], adc_frame, fault
     - 2 I/O pairs
     - 22
   * - north
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, rst_n, trigger, pulse_active, irq
     - 3 core pairs, 2 I/O pairs
     - 18
   * - south
     - clk_core, clk_cnv, test_mode, scan_en
     - 3 core pairs, 2 I/O pairs
     - 14

Core supply enters only on the north and south edges. The east edge has the most I/O supply pairs
because 18 outputs switch together into 10 pF, and its pairs are spread along the edge, one pair for
every four or five signal pads. Signal pads stay clear of the keep-out span, so the west edge carries
only supply pads or filler below the keep-out top, and the south edge carries only supply pads or filler
left of the keep-out's east side.

The die is set by the east edge. The IO cells are 80 um wide and 180 um deep, the corner cells are
180 um square, and we keep 140 um between the die edge and the ring on every side for the seal ring and
bond clearance. The east edge then needs 2 * 140 + 2 * 180 + 26 * 80 = 2,720 um, so the die is
2.8 mm square. Between the corners each edge then has 2,800 - 2 * (140 + 180) = 2,160 um, which is 27
pad slots, so the east edge has 80 um of filler. The opening inside the ring is the same 2,160 um square,
and the core (below) sits centred in it.


Floorplan
=========

Utilization counts standard cells and macros over the whole core, keep-out included. The macros are
twelve 256x64 macros of 784.48 um by 118.78 um (93,181 um2 each) and two 64x64 macros of 784.48 um by
64.36 um (50,489 um2 each), 1.219 mm2 in all. With the estimated 0.75 mm2 of standard cells, 52%
utilization gives a core of (0.75 + 1.219) / 0.52 = 3.79 mm2, which is 1,946 um square, so we take
1,950 um. The side is set again from the placed cell area at RTL freeze. The core then leaves
(2,160 - 1,950) / 2 = 105 um on each side between the core and the pad ring for the core power ring and
the pad connections.

At RTL freeze the synthesized netlist holds 1.073 mm2 of standard cells, counting each plain flop at
the size of its scan flop. The floorplan rounds the side up to whole steps of 30.24 um, the smallest
length that is a multiple of both the site width (0.48 um) and the row height (3.78 um), so the core
is 2,116.8 um square at 51.16%. One step moves the figure by about 1.5 points. With 60 um kept
between core and pads on each side, the core and not the east edge now sets the die, at 2,880 um
square. Placement adds the scan flops' and buffers' area (52.65%), and the clock trees, hold
buffers and the ECO bring it to 53.83% routed. A finer step that puts the floorplan figure within
0.2 points of 52% gave a core 15 um narrower, which overflowed global routing beside the east SRAM
column (run r19).

The keep-out is a square of one fifth of the core width, 390 um, at the southwest corner of the core. It
holds no cells and no Metal1 to Metal5 shapes, supply rails and straps included, because it is reserved
for the next revision's process monitor. Metal fill may cover it. Outside the keep-out the cell and macro
density is 1.969 / (3.803 - 0.152) = 54%.

The macro pins lie along one long edge of each macro. The eight capture macros form a column against the
west core edge above the keep-out, in back-to-back pairs, so that every pin edge faces an east-west
channel. The two macros of a pair stand 2 um apart, because their Metal2 ends 0.025 um inside the
outline and abutting macros break the Metal2 spacing rule. Each channel carries the pins of two macros, about 600 nets at its east mouth, and signals
have only Metal3 and Metal5 for horizontal wires, so the channels are 170 um wide (run r06 in
``runs/`` records how 40 um overflowed in global routing). With four pairs and four channels the
column is 4 * 239.6 + 4 * 170 = 1,638 um tall above the keep-out, inside the 1,663 um that the core
leaves there. A strip of 60 um between the west core edge and the column holds
the ADC and fault pin registers, and the ADC FIFO write bus crosses the column on Metal5 to the FIFO
storage beside the feedback unit. The feedback unit and the correlation lanes sit at the east mouths of
the capture channels.

The four envelope macros and the two coefficient macros form a column against the east core edge, with
the coefficient pair on top and nearest the core centre. The column is 4 * 118.78 + 2 * 64.36 = 604 um
of macros, 6 um of gaps within the pairs and two channels of 150 um. It sits 250 um below the core's centre line, so that its
channels lie beside capture macros rather than beside capture channels: where the two lined up,
their wires met in one horizontal band across the core. env_unit, rotator and dpd sit beside it, and the DAC side of ``cnv_if`` sits below it
near the DAC pads. The two columns leave 1,950 - 60 - 2 * 784 = 322 um between them where they
overlap. spi_slave, regs, sequencer and mbist are placed north of centre near their pads, and clk_rst
south of centre near the clock pads. Every macro keeps its default orientation or its mirror about the
x axis, and no macro is rotated.


Power grid
==========

The core ring is on TopMetal1 (east and west sides) and TopMetal2 (north and south sides). TopMetal1 straps
run north to south between the north and south ring segments, because core supply enters only on those
edges, and TopMetal2 straps cross them. Metal1 follow-pin rails feed the rows, and via stacks from the
straps reach the macros' supply pins. No grid shape below TopMetal1 enters the keep-out. The straps are
sized for twice the estimated power.

The IR limit is a static drop of 2% per rail at 1.25 times the power of each workload. Static drop is
proportional to current, so the limit at the measured power is 2% / 1.25 = 1.6%, which is 19.2 mV of the
1.2 V rail. The two workloads are a full-scale random pulse on all channels with capture (mode func) and
random-pattern shift (mode shift). Because PTX is one flat level, the whole budget belongs to it. The
measured drop of each workload is recorded in the README.


Throughput
==========

The update must finish within the 150 us minimum gap between pulses, which is 20,000 core cycles. The
figure is counted from the rising edge of dac_frame of the last pulse frame to the rising edge of irq for
EVENTS.update_done, so it includes the feedback drain.

The engine has one lane (LANES = 1), which takes the eight channels in turn. Per channel it spends
7 * C cycles on the products and about 20 more on its pipeline, two sample periods to fill (capture read
and basis values) and the last accumulator writes. The write-back then takes 17 cycles for the seven
active reads interleaved with the seven shadow writes, and about 3 more pass in the hand-over between
lane and write-back. For C = 256 a channel takes 7 * 256 + 40 = 1,832 cycles, and the eight channels
take 8 * 1,832 = 14,656, about 14,700 cycles from the engine start.

The drain from the last pulse frame to the end of the feedback window is D + 1 frames of 66.7 cycles for
the loop delay and the end of the last ADC frame, plus the FIFO crossing, the filter and the capture
write, about 60 cycles. At D = 31 that is about 2,200 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Channels per lane
     - Update cycles (C = 256)
     - Figure at D = 31 (estimate)
     - Cells
   * - 1 (chosen)
     - 8
     - about 14,700
     - about 16,900
     - about 58,000
   * - 2
     - 4
     - about 7,300
     - about 9,500
     - 73,147
   * - 3
     - 3
     - about 5,500
     - about 7,700
     - not synthesized

Every choice fits the 20,000-cycle limit, so LANES was set after the first full synthesis to come
nearest the planned cell count. Two lanes gave 73,147 cells and one lane gives about 58,000, and with one
lane the figure still leaves about 3,000 cycles of margin. Measured at the pins by
``+test=update_time`` at D = 31 and C = 256 with one lane, the figure is 16,811 cycles in every release
(run r32). UPDATE_CYCLES counts from the DAC side's end-of-pulse report to the last shadow
write, so it reads about one frame and the synchronizer delay less than the figure.


Verification
============

The reference model implements the arithmetic above bit for bit. It takes the host's memory and
register contents, produces the DAC words and drive samples of each frame, consumes ADC frames with their
parity, and computes the capture memories, the shadow bank and ERR_ENERGY. The testbench is written
from this specification and *PTX interface*. It closes the loop with an amplifier model
(gain, phase and odd-order compression) that turns the DAC stream into ADC frames with the Q sample half
a frame after the I sample, and it checks the DAC frames, the capture memories, the shadow bank and the
registers against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - sustained pulses with capture and update at N = 16, L = 16 and D = 3, convergence over several
       pulses, gain words copied unchanged, activity for power
   * - ``+test=resets``
     - rst_n, cnv_reset and spi_cs_n each alone in mid-traffic, an access in the first cycle after each
       reset ends
   * - ``+test=fault``
     - fault blanking within three converter cycles at the pins, fault in the capture window, no update
       and no swap, no RF until a new trigger
   * - ``+test=clk_cnv_stop``
     - clk_cnv stopped and cnv_reset written in mid-pulse, watchdog abort, blank held, pauses just
       inside the watchdog's limit that bring the DAC FIFO within one word of full
   * - ``+test=collisions``
     - SPI and memory accesses against a pulse and an update, shadow writes while busy, set-valid while
       busy, trigger during an update, pulse and drain, EVENTS clear against set
   * - ``+test=loop_delay,update_time``
     - D = 0 and D = 31 against the model, at one adc_frame phase, then the update cycles figure from one
       pulse with capture and update at N = 16, L = 16 (C = 256) and D = 31, counted at the pins from
       dac_frame of the last pulse frame to irq for update_done and held to 20,000 core cycles
   * - ``+test=long_gap``
     - a 300 us gap before a pulse with the ADC streaming, ADC words carrying their channel
   * - ``+test=interp``
     - L = 1 and L = 64
   * - ``+test=spi_first,mbist``
     - the first SPI frame after rst_n, rst_n asserted in mid-frame, then the March test through the
       registers, results and events
   * - ``mbist_meet``, joined to ``+test=spi_first,mbist`` in release 1.2
     - a start-MBIST write to COMMAND against the trigger pin, with the trigger from 1 core cycle before
       to 5 after the write's SPI edge 56 in steps of half a core cycle, each step from IDLE with the
       memories loaded. Exactly one request wins at each step, either MBIST (mbist_done and
       trigger_ignored, MBIST_RESULT 0, no pulse_active and no frame) or the pulse (pulse_done and
       access_refused, every DAC word as the model gives it, the memories as loaded)
   * - ``mbist_meet_off``, joined to ``+test=spi_first,mbist`` in every release
     - the same sweep with CTRL.pulse_en cleared before the write and set again after mbist_done, as the
       host must do on releases 1.0 and 1.1. MBIST runs alone at every step (mbist_done and
       trigger_ignored, MBIST_RESULT 0, the background in one ENV and one COEF word, no pulse_active and no
       frame), and a pulse after the sweep ends with pulse_done
   * - ``+test=adc_phases``
     - 25 short pulses, one at each phase of adc_frame against dac_frame, feedback frame 0 and parity
       held to this specification
   * - ``+test=odd_gap``
     - pulses an odd number of frames apart with the IF running on, capture and update direction
   * - ``+test=shift_power``
     - test mode at the tester's 10 ns pad clock: the outputs at rest after rst_n, one register write
       through capture pulses, 4,097 cycles of random scan-in words with each dac_data bit a delayed
       copy of its scan-in where chains exist, then irq and trigger timing over capture pulses; the
       shift stretch is the shift-mode power workload

RTL freeze
==========

The RTL is frozen at commit da5cfd7, the last one that changed ``rtl/``. The routed layout built
from it meets timing in every mode and corner at sign-off (run r15 in ``runs/``). From here on a
change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and
its commit names that reason.


Release 1.1: converter clock monitor
====================================

Release 1.1 is ECO 1 on the routed database of release 1.0. A clk_cnv that stops in IDLE or UPDATE went
unseen in release 1.0 until a trigger started a pulse that the watchdog then aborted. The monitor lets
the host see the loss before it triggers and refuses the trigger.

The sequencer's watchdog counter counts core cycles since the last frame tick in every state. It
restarts at each frame tick and stops at 134. While cnv_in_reset is 1 it is held, at 0 below 134 and at
134 once the loss has been seen, so a converter reset never clears a lost clock; only a frame tick or
rst_n does. STATUS.cnv_clock_ok is 1 while cnv_in_reset is 0 and the count is below 134.
EVENTS.cnv_clock_lost is set in the cycle in which the count reaches 134, in any state, and IRQ_MASK
bit 12 enables it onto irq. A trigger while cnv_clock_ok is 0 is ignored. The abort in PULSE and DRAIN
is a level on "count at 134", so a trigger accepted in the very cycle in which the count gets there is
aborted one cycle later. After a converter reset with clk_cnv running, the DAC side's first tick reaches
the core about 10 core cycles after the reset request clears, before cnv_in_reset falls at about 18, so
the first trigger after the reset still starts a pulse. *PTX interface* gives the register bits and the
cases in which requests meet.

The change touches three files: the sequencer (counter, monitor, trigger rule, abort), the register file
(the three bits and the wider read multiplexer) and ptx_core's wiring. The pins, the pad ring, every other
register bit, MBIST, test mode and what an abort does are unchanged.

``rtl/`` stays as released, so ``make`` still rebuilds the release 1.0 database byte for byte. The RTL,
model and testbench changes are patches in ``eco/`` that make applies to a copy under ``build/``, which
is synthesized with release 1.0's settings. The ECO stage reads release 1.0's final database, brings in
the fan-in cones of the registers whose next state changed from the new netlist (register names match),
makes the new flops scan flops in a chain of their clock's group, places them with every other cell
locked and routes the changed nets. It then repairs timing as release 1.0's ECO stage does, over every
mode at both corners with the release 1.0 cells untouched, routes and extracts again, fills and streams
the GDS. The level is ``ptx_eco1``, with its own sign-off configuration, the same limits, a frozen table
against release 1.0's final layout and its own targets for the size of the change.

Verification of release 1.1
---------------------------

The patched copy runs the same twelve runs of the bench, with three new parts joined to existing runs,
since the sign-off takes at most twelve. Every release 1.0 run passes on the patched copy unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks added for release 1.1
   * - ``+test=clk_cnv_stop,cnv_monitor``
     - clk_cnv stopped in IDLE and in UPDATE: cnv_clock_ok falls, cnv_clock_lost and irq rise at the
       same core cycle after the last frame tick each time, the trigger is ignored, the update goes on
       and takes as long; clk_cnv restarted: cnv_clock_ok again and the next trigger starts; pauses in
       IDLE that put ticks 132 core cycles apart (no event) and 136 apart (the event)
   * - ``+test=collisions,cnv_meet``
     - a trigger one cycle before, in and one cycle after the cycle in which the count reaches 134,
       against the model's pulse length and events (E1); the watchdog abort in that cycle and triggers
       after the abort's reset stretch with clk_cnv still stopped (E2); a host clear of
       cnv_clock_lost against its set
   * - ``+test=resets,cnv_resets``
     - the first trigger after a host cnv_reset with clk_cnv running; the loss kept through a host
       cnv_reset while clk_cnv stays stopped, and clk_cnv restarted before the reset ends (E2); clk_cnv
       stopped just before a host cnv_reset; clk_cnv never started after rst_n; rst_n alone in a pulse
       and a read with a trigger in the first core cycle after it; a read in the first core cycle
       after cnv_in_reset falls at the end of an abort's stretch

Three faults in the sign-off configuration of ``ptx_eco1`` each undo one rule in a copy of the RTL
patch: the abort taken only on the count's step (E1), the count cleared by a converter reset (E2), and
the trigger rule without cnv_clock_ok. Each must fail the bench. The read-answer assertion
(``tb/ptx_read_answer.sv``, ``make read-answer``) runs in every run of both benches and judges the
register file's read answer against its load on the SPI side: the timing argument of run r18, written
within 60 core cycles of the request and held until the load, is watched rather than assumed.


Release 1.2: spare cells and revision tie pairs
===============================================

Release 1.2 is ECO 2 on the routed database of release 1.1, at level ``ptx_eco2``. Besides the new ID
read path and the sequencer's start rule (section Pulse sequence) it places groups of spare cells
across the core and makes the revision field of ID programmable in metal, so that later fixes can be
made in the metal layers alone. The spare groups and
the revision tie pairs are placed in free sites where fill stood, with every release 1.1 cell locked,
and no release 1.1 cell moves. *PTX spare map* is generated from the final layout (``make
eco2-spares-doc``) and lists each group with its cells and its nearest clock, scan-enable and reset
leaves.

Spare groups
------------

Every group holds the same 23 cells, named ``eco2_spare<group>_<role>``. The gates are the cells that
the netlist uses most and that small logic fixes need. Delay cells and antenna diodes go in because
they cannot be added in metal, and both have been needed before: ECO 1's timing repair added 11 hold
buffers, and the router of release 1.0 placed 14 antenna diodes. The flop and the clock gate give a
fix a new state bit and a new enable.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - Roles
     - Cell
     - Width (um)
     - Use
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - 1.44
     - inversion in any small fix
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - 1.92
     - two-input gating
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - 1.92
     - two-input gating
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 2.40
     - an extra term on an enable or a next-state equation
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 2.40
     - the same with the other polarity
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 4.80
     - select fixes, such as a read multiplexer input
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 3.84
     - compare fixes and inverting a bit under control
   * - ``buf``
     - ``sg13g2_buf_4``
     - 3.84
     - drive for a longer or heavier logic net
   * - ``split``
     - ``sg13g2_buf_4``
     - 3.84
     - splits a full clock, scan-enable or reset leaf when a spare flop joins it
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 16.80
     - a new state bit, on the design's own scan flop with reset
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 8.16
     - a new enable, on the cell behind the design's clock gate wrapper
   * - ``delay0``, ``delay1``
     - ``sg13g2_dlygate4sd3_1``
     - 4.32
     - hold repair of a changed path
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - 1.44
     - antenna repair of a changed net
   * - ``tie0`` to ``tie4``
     - ``sg13g2_tielo``
     - 1.92
     - hold the group's inputs low

The widths of the 23 cells add up to 77.76 um, so a group takes 77.76 * 3.78 = 293.93 um2 of rows.

Every input of every spare cell is held low by the group's own tie cells. A group has 33 logic
inputs, clock pins included, and a tie cell drives at most 8 of them, because 8 is the fanout limit of
the kit's Liberty and the sign-off's electrical check holds it on every net. One tie cell for the whole
group would drive 33 loads, so each group has five, and the two diodes sit on the last tie net, where
they do not count toward the fanout. RESET_B low holds the flop in reset, so every spare output is
constant, and the outputs are left open.

Grid and reach
--------------

The groups stand on a square grid, and the reach sets its pitch. With a pitch p, the point of the
core farthest from every grid point is the centre of a grid square, p / 2 from its corners in x and
in y. It is therefore p of wire (x plus y) from the nearest grid point and p / sqrt(2) in a straight
line. For every register to have a group within about 150 um of wire, the 2,116.8 um core is cut into
14 columns and 14 rows, a pitch of 151.2 um, and a point stands at the centre of each square. The
edges of the core are then no farther from a point than the inside. Thirteen columns of 160 um, the
first figure tried, cover only 2,080 um, and the registers along the north and east edges were up to
189 um from a group.

A grid point where no standard-cell row runs, on an SRAM, its 4 um halo or the keep-out, moves to the
nearest row within half a pitch (75.6 um of wire, to a point at least 20 um inside the row's end), or
it is dropped. Of the 196 points, 21 were dropped, four in the keep-out and the rest on the SRAM
columns, and 55 moved, by up to 74 um. The cells of each group are legalized into free sites near
its point with every release 1.1 cell locked, and the farthest spare cell stands 49.1 um from its
point.

The final DEF of the ECO 2 layout gives these figures, read by the generator of *PTX spare map*. A
group's place is the centre of the box around its cells, and the reach of a register is its wire
distance to the nearest place. Utilization counts standard cells and SRAMs over the core, as in
section Floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 layout
   * - spare groups
     - 175 (4,025 cells)
   * - spare area
     - 51,438.2 um2 (175 * 293.93 um2)
   * - share of the standard-cell area
     - 4.12% of 1,249,793 um2
   * - routed utilization
     - 55.10%, of which the spares 1.15 points (release 1.1: 53.88%)
   * - register reach, largest
     - 150.8 um
   * - register reach, 99th percentile
     - 137.8 um

The plan's first estimate was about 150 groups and 40,000 um2 with one tie cell a group. The five
tie cells and the 14 by 14 grid that the reach needs on this floorplan give 175 groups and 51,400 um2.

Clocks, scan and resets of the spares
-------------------------------------

No spare is on a clock tree. The CLK pins of the spare flop and of the spare clock gate are tied low
like every other input and tap no tree. Most leaves already drive 8 sinks (836 of the 1,313 clock
leaves of the ECO 2 layout), the fanout limit holds on clocks too, and a tapped spare would load and
skew a frozen tree for no use. The spare flops are in no scan chain, and the project's scan check
leaves them out by name with that reason.

A later ECO that uses a spare flop or clock gate makes only metal changes, but it changes the sinks of
a tree. The new cell takes its clock from a leaf of the clock root of the logic that it joins, never
from whatever tree is nearest. The nearest tree can belong to another root, which would make an
unsynchronized crossing and a capture path between scan groups.

.. list-table::
   :header-rows: 1

   * - Logic joined
     - Clock root of the leaf
     - Scan group of the chain
     - Reset leaf
   * - SPI logic (``spi_slave``)
     - spi_sclk
     - 3
     - rst_spi_n, or rst_n for the holding registers
   * - ADC strip (ADC side of ``cnv_if``)
     - clk_cnv
     - 3
     - rst_cnv_adc_n
   * - DAC strip (DAC side of ``cnv_if``)
     - clk_cnv
     - 1
     - rst_cnv_n
   * - every other unit
     - the unit's group clock, clk_group0 to clk_group3
     - the unit's group (section Scan)
     - rst_core_n, or rst_cnv_core_n on the core side of the converter FIFOs

A spare flop is wired as follows:

- CLK goes on a leaf of its root. Where that leaf already drives 8 sinks, the group's split buffer
  takes some of the leaf's sinks and the new flop. Its input goes on the leaf net, which then drives
  fewer sinks plus the buffer, and the checks show the added delay.
- SCD is stitched into a chain of the root's scan group, after the chain's flop nearest to it, and SCE
  comes from that group's scan-enable leaf, with the same split rule.
- RESET_B goes to the reset leaf of the domain.

A spare clock gate takes its CLK the same way and its SCE from a scan-enable leaf. For example, a fix
that adds a state bit to the register file (group 0) takes the flop of a group near ``u_regs``, a
clk_group0 leaf, a chain of group 0 (chains 0 to 3) and an rst_core_n leaf. *PTX spare map* names the
nearest leaf of every root for each group, with its driver, sink count and distance.

Such an ECO changes no base layer, but it runs again the sign-off's frozen check (base_layers),
equivalence with its RTL, crossings, slack in every mode at both corners (hold repaired with the
group's delay cells), clocks (skew), electrical (fanout), antenna (repaired with the group's diodes),
routing, drc and lvs, and the project's scan check and scan shift simulation.

Revision tie pairs
------------------

ID[7:0] reads 0x12 in release 1.2 (*PTX interface*, register ID). Each bit comes from its own tie
cell, ``u_core.u_regs.u_revisionN.g_one.u_cell`` (sg13g2_tiehi) for a 1 or
``u_core.u_regs.u_revisionN.g_zero.u_cell`` (sg13g2_tielo) for a 0. The layout gives them the
``eco2_`` prefix of every cell that ECO 2 adds. Beside each stands a tie cell of the other value,
``eco2_revisionN_other``, with no load. The layout keeps each pair within 20 um, and in the ECO 2
layout they stand 1.9 to 10.0 um apart.

.. list-table::
   :header-rows: 1

   * - Bit
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - release 1.2
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
   * - tie cell
     - tielo
     - tielo
     - tielo
     - tiehi
     - tielo
     - tielo
     - tiehi
     - tielo
   * - other cell
     - tiehi
     - tiehi
     - tiehi
     - tielo
     - tiehi
     - tiehi
     - tielo
     - tiehi

A later release flips bit N in metal alone by moving the loads of the bit's tie net onto the output of
the other cell. For example, a revision 0x13 sets bit 0: the loads of
``eco2_u_core.u_regs.u_revision0.g_zero.u_cell`` move to ``eco2_revision0_other``, a tiehi, and the
old tie cell is left without a load.
