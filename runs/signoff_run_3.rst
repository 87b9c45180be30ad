Sign-off run 3: run 10, routed
==============================

This is the whole ``signoff run signoff/shiraz_wdb.toml -j 8 --record`` that the fourth start of ``make signoff``
made on run 10's layout (``runs/10_routed_repair.rst``), with every stage's inputs those of commit e072f74 and the
``signoff/pending`` of that commit. It took 36 minutes. The verdict was::

    SIGNOFF FAIL shiraz_wdb (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, grid, size, design, structure, parasitics, slack (36 of 36), corners, equiv, bench,
crossings, coverage, macros, power, gatesim (24 of 24), rtl, mutants, ir, exceptions, constrained, sdc and goals.
Setup and hold now pass in both modes at SS, TT and FF, the lane outputs among them; the worst setup slack is
+6.3 ps and the worst hold slack +0.3 ps (``runs/signoff.csv``). The one surviving mutant is again the equivalent
``ren_in`` case of a data SRAM.

Three of the five failed groups fail only on rows of ``signoff/pending`` under which nothing fails any more, so
those misses are closed: LVS shorts, the M7 bends of the DRC deck, and the lane clock-pin slew at TT (76.9 ps in
sign-off run 2, now inside 60 ps with the lane clock buffers). The routing group's shorts row is closed in the same
way. Two misses remain:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - routing rules, M7
     - 11 metal-spacing markers on 8 ``fill_data`` pins (run 9: 20 markers with 16 shorts)
     - The pins keep off the M7 straps' tracks by the layer's minimum spacing only, and the route from a pin on
       M7 passes the end of a strap 0.544 um wide at y = 50.85, which needs the wide-metal spacing.
   * - slew, both modes
     - 64 pins over 0.32 ns at SS and TT, 67 at FF, worst 0.340 ns at SS and 0.356 ns at FF at
       ``u_channel1/u_steer/_5827_/A`` (run 9: up to 125 pins, 0.411 ns)
     - Repair after global routing saw 13 slew misses on estimated wires. On the routed layout only a flavor swap
       is made, and a larger driver or a buffer needs a new detailed route of the whole block.

Power in the sustained workload was 89.5 mW at TT. The static drop, fed at the 175 points of each net where the
top's M8 is assumed to cross the M7 straps, was 1.72% on VDD and 1.44% on VSS::

    Worstcase IR drop: 1.01e-02 V
    Percentage drop  : 1.44 %

The outline is 25,231.6 um2, inside the goal held at RTL freeze. The rows of ``signoff/pending`` were brought to
this result after the run: the four closed rows were removed, the routing row took the figures above, and the slew
row came back with them.
