r13: SRAM pairs apart, group gates whole
=========================================

The kit's main DRC deck, run by the sign-off on the r09 GDS (``--only drc``, 61 minutes), passed
everything but the density rules. Its own report held 9,025 Metal2 spacing markers (M2.b) that
the sign-off drops because they lie inside its black boxes: each sits where the two SRAMs of a
pair abut, 0.05 um between their Metal2 shapes, which end 0.025 um inside each outline.

::

    M2.b 9025, edge pairs such as (1212.72,2322.495;1212.92,2322.495)|(1212.92,2322.545;1212.72,2322.545)

The pairs now stand 2 um apart, which clears every spacing rule of the kit, and the floorplan
check holds them to 2.0 +- 0.5 um (commit 3ad2229). The layout was rebuilt from the SRAM placement,
with the group clock gates kept whole (r11).

The sign-off on this layout without the decks and the function group (``--only
logic,layout,timing,gatesim``) passed size, structure, crossings, equiv, rtl, gatesim, placement,
macros, grid, routing, antenna, power, ir, parasitics, corners, clocks, sdc, constrained and
exceptions, with setup +0.009 ns and hold +0.072 ns at worst, and IR drop 0.46% at 71.3 mW. It
failed electrical on one net:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3202/X 313.2 fF (at most 300)

The ECO had timed this layout on nominal parasitics, where that net stays under 300 fF. The next
run scales them as the sign-off does (r14).
