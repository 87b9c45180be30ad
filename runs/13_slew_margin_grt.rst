Run 13: slew margin of 25%, through global route
================================================

This run took the flow of run 12 with two changes through global routing only, at 8 threads, in a worktree of
its own, with the flow files of commit 841d72e, to judge them before a full run:

* ``SLEW_MARGIN`` 25 in place of 15 (``flow/config.mk``). Run 12's slew misses were the far ends of one long net
  (``u_channel1/u_steer/net5830``, a BUFx10 in SL driving 60 sinks over 53 um), read at 0.326 ns at SS on the
  routed wires where repair after global routing had estimated it inside 0.272 ns; run 10's were 0.340 ns on a
  139-sink net estimated inside the same bound. Routed slews came out 20 to 25% over the estimate in both runs,
  so the margin now covers that.
* Up to 120 balancing steps for each lane in the routed-layout stage (``flow/eco.tcl``), since lane 3 of run 12
  stopped at the limit of 40, 3.5 ps inside its window.

The second change acts only after detailed routing, so this run does not judge it.

Figures
-------

Placement is that of run 12 up to global placement (the same 234 slew and 117 fanout violations, 1,669 buffers);
placement repair then found 3 slew violations (run 12: 2). ``scripts/check_floorplan.tcl`` passed 77 of 77 items
on the placed database, and ``signoff run --early`` passed lock, placement, exceptions, constrained and sdc on it
(4 threads, outside the run).

.. list-table:: Run 12 and run 13 through global route
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup after the tree's repair (SS, placement parasitics)
     - +20.9 ps
     - +23.1 ps
   * - Global route
     - no overflow, 26.23%, 527,054 um
     - no overflow, 26.26%, 527,907 um
   * - Slew violations at global route, and their repair
     - 6, with 9 buffers
     - 38, with 65 buffers in 35 nets
   * - Setup at global route, before and after repair
     - -32.3 to +20.1 ps
     - -50.2 to +20.1 ps
   * - Hold buffers at global route
     - 309
     - 386

Repair at global route now splits the net of run 12's misses: a BUFx16f in R (``wire10641``) at x = 105.7 um
drives its far part, 51 sinks, so that the fanout buffers at x = 140 to 147 um lie about 41 um from their driver
instead of 53 um. Whether that keeps the routed slew inside 0.32 ns is for a full run to show; no detailed route
was made. Setup before repair at global route is 18 ps worse than in run 12, and repair recovers it to the same
+20.1 ps.
