Run 21 and trial T5: release 1.3 again with the frozen outline, and the routed repair's route tried again
======================================================================================================

Run 21 is one ``make signoff`` from a clean clone of commit 42ea1c8 with an empty build folder and ``HOME``
empty, at the flow's new 14 threads, started at 15:20 UTC on 2026-12-23. Its clone was moved to d670aca at
15:52 UTC, during the clock tree stage; the two commits differ only in ``flow/eco.tcl``, which the fill stage
reads first, so every stage that ran read the same files under both. Run 21 was stopped at 17:28 UTC in its
detailed route's pass 1, since it had rebuilt run 20's layout and its routed repair could only repeat what a
trial on run 20's routed database shows sooner (trial T5 below). Run 21 has no routed layout.

Trial T5 runs the fill stage of 0bd4990 (d670aca's routed repair, which also writes its sized layout before
routing it) on a copy of run 20's routed database at 14 threads, from 17:34 UTC.

Run 21's stages
---------------

.. list-table:: Run 21's stages (14 threads), from the flow's logs
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - What it gave
   * - Synthesis and floorplan
     - 15:25
     - ``Outline: box 224.640 x 112.320 um, notch 78.624 x 50.490 um, core of the L 20538.7 um2``
   * - Placement
     - 15:47
     -
   * - Clock tree
     - 16:05
     - ``Clock delay buffers: 45 over 346 groups; 11 groups still more than 10 ps early, 53 more than 10 ps
       late``; ``Clock cells renamed without a hierarchy divider: 746``
   * - Global route
     - 16:36
     - ``Inserted 1605 hold buffers``, as in run 20
   * - Detailed route
     - stopped at 17:28 in pass 1
     - ``Number of violations = 17432`` after pass 0, as in run 20

At 14 threads the flow gave run 20's figures at every stage that ended (run 20 ran at 12). The tree renamed 746
clock cells where run 20 renamed 762; the tree's delay buffers are named without the hierarchy divider from the
start since 5cf9deb, and the difference was not traced further.

Trial T5: the routed repair of 0bd4990 on run 20's routed layout
----------------------------------------------------------------

Trial T5 ran the fill stage of 0bd4990 on a copy of run 20's build at 14 threads. Its flavor steps gave run
20's figures again (setup +6.4 ps at SS, hold +1.8 ps at FF, 11,902 cells changed flavor), so the sizing step
ran. The hold-buffer trim, with 8.0 ps kept at SS and FF since 42ea1c8::

    Hold trim: 207 of 4250 hold buffers chosen with 8.0 ps kept at SS and FF; kept for hold 4040, for the driver's setup 3, for their loads 0

The resizer then read 68 endpoints under its 6 ps hold margin, against 54 in run 20 without the trim, the worst
at 1.0 ps on ``u_channel0/u_data1/u_sram/wdata_in[25]``. Whether that endpoint lies behind a removed buffer was
not traced; if it does, the trim's estimate was about 7 ps off there. The step added 51 cells, freed 672 nets
of neighbouring cells and sent 971 nets to the detailed router, whose first attempt ended its passes 0 and 1
with 2,308 and 787 violations and stopped in pass 2 on DRT-1231, on the same two pins as run 20 and trial T4::

    [ERROR DRT-1231] Pin u_ingress0/g_entry\[2\].g_group\[4\].group_bits\[11\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_ingress1/g_entry\[0\].g_group\[0\].group_bits\[18\]$_DFF_P_/D does not have access point

The second attempt took the wires off 114 nets around the two pins' cells and was in its detailed route when
the build machine was lost, at about 19:20 UTC; its logs and databases did not survive, so its outcome is not
known. A probe of the kit's pin access on T5's sized layout before its route (``5_3_eco_unrouted.odb``), which
was to list the pins without a preferred access point after the repair's flavor swaps, was lost with it.

What was decided
----------------

- The routed repair no longer routes the changed nets alone (0b0c9fe). Four such routes stopped in their
  third pass with DRT-1231 (run 18's sizing step, run 20's, trials T4 and T5), and neither second attempt ended;
  the first detailed route of the same placements never stopped so in runs 18 to 21. After sizing, every
  signal net loses its wires, the router routes the whole block from the guides that global route keeps in the
  database, and the flavor steps and the lanes' choice run once more on the new wires, which keeps every wire.
  The cost is a second full detailed route, about 1 h 30 min at 12 to 14 threads.
- The cause of DRT-1231 on a pin that pin access had given an access point is still unknown, and is an open
  item.
- ``make power-groups`` (74d67e9) sums sign-off's per-instance power report by group. On run 19's sign-off
  report it gave 37.0 mW for the SRAMs, 17.0 for the flops, 9.9 for the clock network, 14.0 for the other
  cells (1.34 mW of leakage within these), 77.80 mW in all, sign-off's own total; it was seen to fail on a missing report and
  on a line that it could not read.
