Run 24: hold read again after the hold-buffer trim
==================================================

Run 23's layout, the first with the grid for the block's 1.5% share of the static drop, failed sign-off's hold goal
alone: +1.76 ps at FF on ``scan_in[8]`` through its port buffer into ``u_ahb/data_address[5]``'s SI pin. Trial T9
traced the miss to the routed repair's hold-buffer trim, commit 643d971 reads hold again after the trim, and run
24 built the block from a clean checkout with it.

Trial T9: where run 23's path lost its margin
---------------------------------------------

T9 timed three of run 23's databases in the flow's own sessions (both corners, its parasitics read before the
constraints, the ``wdclk`` clocks deleted as in the routed repair), and listed the hold paths from the input ports:

- ``5_2_route.odb``, the first detailed route, extracted with the kit's rules: no path from ``scan_in[8]`` under
  14 ps at either corner. On that layout the port's net drives the hold buffer ``hold8850`` (HB4xp67, RVT), which
  drives the port buffer ``scan_in8_buffer`` (BUFx2, LVT there), which drives the SI pin.
- ``5_3_eco_unrouted.odb``, written by the routed repair after its trim and before its second route, extracted
  from the wires it kept: +2.29 ps at FF on the path, now without ``hold8850``. The routed repair's log gives
  ``Hold trim: 241 of 3857 hold buffers chosen with 8.0 ps kept at SS and FF``, so the trim had read at least
  8 ps without the buffer.
- ``6_final.odb`` with its final parasitics: +1.76 ps at FF, as sign-off read it; the flavor steps had moved the
  port buffer to RVT.

The trim reads an endpoint's slack without a buffer as its slack less the buffer's own delay from A to Y. A hold
buffer's output edge is slow, and the cell that it drives (here the port buffer) is slower for it; taking the
buffer out takes that delay too, which the estimate leaves out. At ``scan_in[8]`` the error was more than 5.7 ps.

T9 then ran the routed repair of 643d971 on a copy of run 23's ``5_2_route.odb``, stopped after its legalisation
and before its second route (a stop added to a copy of ``flow/eco.tcl`` outside the project). Every step up to
the trim repeated run 23's log line for line. Then: ``ECO sizing: worst hold 1.9 ps without the trimmed buffers``;
the resizer found 11 endpoints under the 6 ps margin, inserted 3 hold buffers and ended at +6.007 ps, and
``ECO sizing: 9 cells added, 0 resized or moved, 253 nets changed``. T9's second route was not run.

The change
----------

Commit 643d971 (``flow/eco.tcl``): once the trimmed buffers are out, the routed repair reads the worst hold slack
again, and when it is under the 6 ps margin the resizer's setup and hold repair runs before the whole block is
routed again, as it does when the flavor steps leave a miss. The trim itself is unchanged.

Run 24: make signoff with the hold read after the trim
------------------------------------------------------

Run 24 is one ``make signoff`` from a clean clone of commit 643d971 placed beside the locked limits, so that
sign-off compares the lock, with an empty build folder and ``HOME`` empty, at the flow's 14 threads, from 14:55 to
17:47 UTC on 2026-12-24 (2 h 52 min; trial T9 shared the machine for its first 26 minutes). At 15:21, during the
clock tree, the clone was moved to commit 84877d6, which takes the hold goal's row out of ``signoff/pending``
(sign-off fails a row under which nothing fails) and changes no file that the flow or the checks read.

.. image:: ../doc/images/shiraz_wdb_final_run24.png

Run 24's final layout (``flow/layout_image.py`` on ``6_final.odb``), in the colours of run 23's picture.

.. list-table:: Run 24's stages (14 threads), from the flow's logs
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - What it gave
   * - Synthesis and floorplan
     - 14:57
     -
   * - Placement
     - 15:07
     -
   * - Clock tree
     - 15:17
     - ``Clock delay buffers: 29 over 345 groups``, ``Inserted 1015 hold buffers``, as in run 23
   * - Global route
     - 15:29
     - no overflow (M3 35.4%, M5 12.6%, M7 2.4% used), ``Inserted 1303 hold buffers``; ``5_1_grt.odb`` has
       run 23's size to the byte
   * - Detailed route
     - 16:04
     - 0 violations after the 7th pass, peak 23.2 GB
   * - Fill stage (routed repair)
     - 17:06
     - as in T9 up to the route: hold trim 241 of 3,857, then ``worst hold 1.9 ps without the trimmed
       buffers``, 3 hold buffers, 9 cells added; the whole block routed again (0 markers); on the new wires 53
       endpoints under 6 ps of hold, 51 cells to a slower flavor and 110 to a faster one; last reading: setup
       +6.1 ps at SS, hold +7.8 ps at SS and +5.9 ps at FF
   * - Final report and GDS
     - 17:12
     -
   * - Sign-off, own checks and hand-off
     - 17:47
     - see below

Sign-off and the own checks
---------------------------

``SIGNOFF PASS shiraz_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``runs/reports/run24_signoff_shiraz_wdb.txt``). Lock passed (3 of 3), ``ir`` passed against the 1.5% share with
the 340 feed points of each net, and ``goals`` passed 8 of 8:

.. list-table:: Run 24's goals and IR drop (sign-off's report), against run 23
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
     - Goal or limit
   * - Hold at FF
     - +1.76 ps
     - +5.92 ps
     - at least +5 ps
   * - Setup at SS
     - +6.34 ps
     - +6.06 ps
     - at least +5 ps
   * - Power, sustained workload, TT
     - 77.40 mW
     - 77.40 mW
     - at most 82 mW
   * - Cell area
     - 7,345.2 µm²
     - 7,346.1 µm²
     - at most 8,100 µm²
   * - Static IR drop, VDD
     - 0.73% (5.12 mV)
     - 0.73% (5.12 mV, at channel 1's mask SRAM)
     - 1.5% (10.5 mV)
   * - Static IR drop, VSS
     - 0.74% (5.18 mV)
     - 0.74% (5.17 mV, at a ``core_clk`` tree buffer)
     - 1.5% (10.5 mV)

The worst hold path at FF is a scan shift between two client 3 FIFO entries, +5.9 ps
(``runs/reports/run24_hold_path.txt``). The DRC deck ran on its default 56 windows and passed.

The own checks (``runs/reports/run24_own_checks.txt``): ``CLOCK REPORT PASS`` (``core_clk`` insertion 296.6 ps
and skew 51.5 ps at SS; port registers within 26.2 ps of their mean at SS and 17.1 ps at FF), ``LANE SKEW PASS``
(every lane at least 6.0 ps inside at SS), ``UTILIZATION PASS`` (49.6% of the L, SLVT 1.9% of cells), reset
four-state check and scan flush pass, and ``HOLD CLASSES FAIL``: 400 of 3,625 hold buffers (11.0%) are needed by
neither corner at +5 ps, against 5%, which stands in ``signoff/pending`` after three attempts. ``make`` therefore
ended with an error after sign-off. ``HANDOFF CHECK PASS: shiraz_wdb_1_3``. Power by group (``make
power-groups``): SRAMs 37.0 mW, flops 17.0, clock network 9.7, other cells 13.8, leakage 1.34 within them.

The release bars and four more DRC draws
----------------------------------------

Commit 712fa5a commits ``runs/signoff.csv`` as run 24's ``--record`` wrote it. In run 24's clone, moved to
712fa5a, from 17:56 to about 18:38 UTC, side by side:

- ``signoff run signoff/shiraz_wdb.toml --release -j 4 --out build/signoff/release_712fa5a``:
  ``SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock``
  3 of 3, ``goals`` 8 of 8 and ``record`` 22 of 22 (``runs/reports/run24_release.txt``);
- ``signoff run signoff/shiraz_wdb.toml --only drc --seed N -j 1 --out build/signoff/drc_seedN`` for N = 2, 3, 4
  and 5: each passed in its 56 windows. ``scripts/drc_windows.py`` counts 154 different windows of the die's 276
  over the default draw and the four seeds; 122 were checked by none (``runs/reports/run24_drc_windows.txt``).

What failed or went unchecked
-----------------------------

- hold-classes: 400 of 3,625 hold buffers (11.0%) needed by neither corner, against 5%, missed after three
  attempts (``signoff/pending``); run 23 read 10.4%. So ``make signoff`` ended with an error, after sign-off
  had passed, and release 1.3 is not declared.
- The trim's estimate itself is unchanged: it still leaves out a buffer's slow edge at the next cell, and the
  reading after the trim repairs what that costs. T9's second route was not run; run 24 is the route.
- 122 of the die's 276 DRC windows were checked by no run on run 24's layout.
- After the second route only flavors can change; run 24's cleared every endpoint, but no step guards a path
  that has no cell left to slow.
- T9's probes ran in the flow's sessions with a copy of ``flow/eco.tcl`` that stops before the route; that copy is
  not part of the project.
