Sign-off run 2: the frozen RTL, routed
======================================

The whole ``signoff run signoff/shiraz_wdb.toml`` ran on a copy of the run 9 results (``-D results=build/snap9``,
12 cores, ``--record``) from a checkout whose RTL, constraints and sign-off configuration are those of run 9, with
the IR feed points of the run 9 floorplan. These are the steps of ``make signoff`` after ``make final``, run one by
one on a copy. It took 35 minutes. The verdict was::

    SIGNOFF FAIL shiraz_wdb (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size (54,290 cells), equiv, rtl, structure, crossings,
placement, macros, grid, parasitics, corners, power, ir, exceptions (14 exceptions on 726 endpoints), constrained, sdc
and goals (32 bytes per cycle, release latency 7). The clocks group passed port skew in every corner. The one surviving mutant again drives a data SRAM's ``ren_in`` pin high, which the pin only
samples on an edge of its gated read clock, when the correct design drives it high too.

Power in the sustained workload was 90.0 mW at TT (117.6 mW in sign-off run 1, which added 3 mW to each SRAM). The static drop, fed at the 175 points of each net where the top's M8 is assumed to cross the M7
straps, was 1.72% on VDD and 1.58% on VSS (12.1 and 11.1 mV)::

    Worstcase IR drop: 1.21e-02 V
    Percentage drop  : 1.72 %

Failed items and their causes, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup/func/SS
     - -37.2 ps, 157 endpoints, -1.693 ns in all
     - a client FIFO's read pointer through its head multiplexer and the steering match into
       ``u_channel1/u_steer/shift_data``, where an AND4x1 and an OR3x1 drive routed wire at 0.20 and 0.23 ns slew.
       The path met +5.0 ps at the tree with placement parasitics; the flow runs no repair after global routing.
   * - output_hold/func/SS
     - -12.1 ps, 63 endpoints
     - lanes 0 and 1, whose ``wdclk`` stages were chosen at the tree with placement parasitics
   * - hold/func/FF and hold/shift/FF
     - -2.1 ps, 21 endpoints
     - ``fill_data`` inputs into the fill entries, inside the flow's 10 ps hold margin at the tree
   * - electrical slew, both modes
     - 73 pins at SS, 83 at TT, 125 at FF, up to 0.411 ns (0.32 allowed)
     - nets of ``u_cdc`` and others, routed with no repair after global routing
   * - routing rules and shorts, LVS shorts, DRC M7.AUX.3
     - 20 router markers, 16 shorts in the trace, 2 shorts in LVS, 6 M7 bends
     - ``fill_data`` pins on the notch's north edge whose M5 or M7 track is that of a supply strap ending 0.36 um
       inside the edge; the pins are placed clear of the straps from commit f77ad15
   * - clock slew/func/TT
     - 76.9 ps (60 allowed), 59 clock pins
     - lane 1 launch flops, whose ICGx8DC drives 64 flops over routed wire

The routing, DRC, LVS and clock slew rows were added to ``signoff/pending`` after this run, so its verdict reads
FAIL rather than OPEN. The run also flagged the pending port skew row as passing, and that row was removed.

Against sign-off run 1, the fill buffer's setup miss (-101.5 ps on 675 endpoints), the clock tree's insertion, skew
and port spread, the lane clock slew and the shift constraints are closed. The project's own checks on the same
layout are in ``09_frozen_rtl_route.rst``: reset check, scan flush, clock report and utilization pass, and the lane
table fails for lanes 0 and 1 at SS.
