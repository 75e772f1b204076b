r08: first whole sign-off run
=============================

The first whole run of the sign-off command on the routed design of r07 ended early in the timing
and power groups, and showed four faults of the layout and the configuration:

::

    OPEN  parasitics   error run: openroad exited with 1: [ERROR ODB-0420]
                       tmg_conn::detachTilePins: tilepin inside iterm.
    OPEN  grid         fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
    OPEN  structure    fail latch: 7 latches not listed under [[allow]] what = "latch"
    OPEN  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry:
                       adc_data[9] (asynchronous) to u_core.u_cnv_if.u_adc_side.adc_data_q[9] (clk_cnv)
    OPEN  lvs          fail gds/cells: 885245 cells differ between the GDS and the database

- Extraction stopped on the 48 port nets. Each port's shape lies on its pad's bond pin on Metal5,
  and the router left a stub wire that ends inside the pad's pin. Destroying those 48 wires in a
  scratch session let extraction finish, so the final stage now removes them; the port and the pad
  pin stay joined by overlap.
- The four supply nets had no feed point. Each now gets ports over its supply pads' own pins on
  TopMetal1 (12 for VDD, 12 for VSS, 30 for IOVDD, 40 for IOVSS), so the grid is fed where the board
  feeds it.
- The seven latches are the scan lockup latches; they are listed under [[allow]].
- The ADC bus counted as asynchronous only because of the func-mode bound on its scan-in paths; it is
  listed as such.
- The GDS did not belong to the database: two GDS runs had written the same build folder at once.
  The design was rebuilt in a folder of its own from synthesis with the committed scripts, and that
  build replaced the old one.

Passed in this run: lock, design, bench (17 items), coverage, size, placement, antenna, macros and
equiv (the final netlist proved equal to the synthesized one, with scan_en and test_mode at 0). DRC
was stopped before it finished, because the GDS was the wrong one. The second run is r09.
