Runs
====

Each row is one flow run, with the commit whose files it used. Timing is the flow's own report at the slow corner
(SS, 0.63 V, 100 C) in the flow mode (``scan_en`` free), with 5% OCV, 10% on the SRAMs and the specification's
uncertainty. Before the clock tree the clocks are ideal, so the lane outputs are compared with a ``wdclk`` edge that
leaves out the lane's clock gate, inverter and port buffer (see the record of run 1). Area is the placed area of
standard cells, taps and SRAMs, and utilization is that area over the L's own core area.

The report excerpts in ``reports/`` show the build folder of the machine that ran them as ``build/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 2b5d502 (``INGRESS_DEPTH`` 3)
     - detailed placement, trial global route
     - -72.6 (lanes); +51.5 without lanes
     - -14,966
     - -16.1 (not yet repaired)
     - 0 (trial)
     - not routed
     - 9,376 (51.5%)
     - ``01_first_placement.rst``
   * - 2
     - 2b5d502 with soft blockages over the SRAM channels
     - detailed placement
     - -87.1 (lanes); +43.7 without lanes
     - not kept
     - not measured
     - not measured
     - not routed
     - not kept
     - ``02_channel_blockages.rst``
   * - 3
     - 20caa52 (``INGRESS_DEPTH`` 4)
     - detailed placement
     - -75.0 (lanes); +53.1 without lanes
     - -15,034
     - -16.1 (not yet repaired)
     - not measured
     - not routed
     - 10,207 (51.7%)
     - ``03_depth4_placement.rst``
   * - 4
     - 446da01 flow scripts before the tree rework, RTL of 20caa52
     - GDS
     - -101.5 at sign-off (func, SS)
     - not kept (675 endpoints)
     - -3.1 at sign-off (FF); lanes -8.4 at SS
     - 0 (27.5% usage)
     - 0 router violations, 0 beyond stock at DRC
     - 11,089 (47.1% by the flow, 56.2% over the L)
     - ``04_first_route.rst``, ``signoff_run_1.rst``
   * - 5
     - 446da01 (reworked clock hooks), RTL of 20caa52
     - clock tree; stopped in global routing
     - met at the clock tree after repair
     - not kept
     - met at the clock tree with a 10 ps margin; lanes +1.0 to +7.9 at SS
     - not known (extra iterations started)
     - not routed
     - not kept
     - ``05_clock_tree_rework.rst``
   * - 6
     - b7f2011 (fill buffer of d6dd8f5), clean clone under ``.ci/run``
     - detailed placement
     - -72.3 (lanes); +17.1 without lanes
     - -15,108
     - -11.8 (not yet repaired)
     - not measured
     - not routed
     - 47.4% of the L at synthesis
     - ``06_fill_fix_placement.rst``
   * - 7
     - be95ef0 (RTL of d6dd8f5, flow scripts of 446da01)
     - detailed routing, stopped in the eleventh pass
     - +17.1 at the clock tree; -30.7 at global route (core reset fan-out)
     - not kept
     - met at the clock tree with a 10 ps margin (4,251 hold buffers)
     - 0 (27.0% usage)
     - 6 router markers left at fill pins under M5 straps
     - 47.4% of the L at synthesis
     - ``07_stopped_route.rst``
   * - 8
     - 3d906f9 (reset synchronizer at the centroid, ``SLEW_MARGIN`` 15)
     - global route, stopped
     - +54.9 at placement without lanes; -114.9 at global route (client FIFO pop)
     - not kept
     - met at the clock tree (4,521 hold buffers)
     - 0 (26.9% usage)
     - not routed
     - as run 7
     - ``08_reset_placement.rst``

   * - 9
     - d549228 (frozen RTL of eff4f8e, reset synchronizer at the centroid, ``SLEW_MARGIN`` 15)
     - GDS
     - -37.2 at sign-off (func, SS)
     - -1,693 at sign-off (157 endpoints)
     - -2.1 at sign-off (FF, 21 endpoints); lanes -12.1 at SS
     - 0 (26.2% usage)
     - 20 router markers, 2 LVS shorts, 6 DRC markers, all at fill pins under supply straps
     - 10,504 placed (51.1%), 54.0% of the L routed
     - ``09_frozen_rtl_route.rst``, ``signoff_run_2.rst``
   * - 10
     - e072f74 (lane clock buffers, setup margin through global route, repair after global routing, flavor-only
       repair on the routed layout), RTL of eff4f8e
     - GDS, with ``make signoff``
     - +6.3 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +0.3 at sign-off; lanes at least 6.0 inside their window
     - 0 (26.2% usage)
     - 11 router markers (M7 spacing at 8 fill pins); DRC and LVS pass beyond stock rules
     - 54.0% of the L routed, SLVT 26.6%
     - ``10_routed_repair.rst``, ``signoff_run_3.rst``
   * - 12
     - 7f5a46e (fanout limit of 64, pins off the straps by the wide-metal spacing, launch flops in the routed-layout
       hold repair), RTL of eff4f8e; one ``make signoff`` from a clean checkout that stayed at that commit
     - GDS, with ``make signoff``
     - +5.5 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +2.6 at sign-off; lanes inside their window, lane 3 by 3.5 at SS
     - 0 (26.2% usage)
     - 0 router markers; DRC and LVS pass beyond stock rules
     - 54.1% of the L routed, SLVT 26.5%
     - ``12_fanout_spacing.rst`` (with sign-off run 4)
   * - 13
     - 841d72e (``SLEW_MARGIN`` 25, up to 120 lane balancing steps), RTL of eff4f8e
     - global route (trial)
     - +20.1 after repair at global route (-50.2 before)
     - not kept
     - not measured (386 hold buffers at global route)
     - 0 (26.26% usage)
     - not routed
     - not measured
     - ``13_slew_margin_grt.rst``
   * - 14
     - fa38806 (clock gates fed through buffers of their own, ``SLEW_MARGIN`` 25, up to 120 lane balancing steps,
       empty pending list), RTL of eff4f8e; one ``make signoff`` from a clean checkout that stayed at that commit
     - GDS, with ``make signoff``; SIGNOFF PASS
     - +6.5 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +5.7 at sign-off; lanes at least 6.0 inside their window
     - 0 (26.29% usage)
     - 0 router markers; DRC and LVS pass beyond stock rules
     - 54.2% of the L routed, SLVT 26.3%
     - ``14_clock_gate_feeders.rst`` (with sign-off run 5)
   * - 14R
     - 00666e9 (run 14's flow files), RTL of eff4f8e; ``make signoff`` from a clean checkout, then
       ``signoff run --release``
     - GDS; the release run gave SIGNOFF PASS with ``record`` 22 of 22
     - +6.5 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +5.7 at sign-off
     - 0 (26.29% usage)
     - 0 router markers; DRC and LVS pass beyond stock rules
     - as run 14
     - ``15_port_budget_reference.rst`` (with sign-off run 6)
   * - 15
     - ef61a57 (tree stage reads the port budgets on estimated wires), RTL of eff4f8e; trial from run 14R's
       placement, not a clean run
     - GDS, with ``make signoff`` in the trial worktree; SIGNOFF FAIL on one routing marker; taken back in e27ffec
     - +6.4 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +6.0 at sign-off
     - 0 (26.27% usage)
     - 0 router markers; sign-off's routing check 1 (M3 corner spacing); DRC and LVS pass beyond stock rules
     - 54.2% of the L routed, SLVT 26.3%
     - ``15_port_budget_reference.rst``
   * - 16
     - 7ca6b3c (ECO 1 by ``eco/eco1.tcl``, trial D; trials E to H to d71bbdd) on run 14R's routed database; RTL of
       eff4f8e with ``eco/rtl.patch``; not ``make signoff`` runs
     - GDS of the ECO (variant ``eco1``); trial D: SIGNOFF FAIL on routing, DRC (corner spacing) and the missing
       record row; trial H: routing, DRC and frozen pass (sign-off run 9, ``--only``)
     - +6.5 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +5.1 at sign-off
     - 0 in the scratch routing
     - 6 corner-spacing markers in sign-off's routing check, 4 in its DRC; 0 in the scratch router
     - 54.2% of the L, 43 cells added, 103 nets rerouted
     - ``16_eco1_routing.rst``
   * - 17
     - 103dfd6 (``make signoff``; release 1.1 stages from a clean clone of fca4e65, whose flow files are the same)
     - GDS of release 1.1 and of ECO 1, both signed off; release 1.2's views written and read back
     - +6.5 at sign-off (both modes, all corners)
     - 0 at sign-off
     - +5.1 at sign-off (release 1.2); +5.7 (release 1.1)
     - 0 in the scratch routing
     - 0 router markers; DRC and LVS pass beyond stock rules (both configurations)
     - 54.2% of the L, 43 cells added, 102 nets rerouted
     - ``17_eco1_release.rst``
   * - 18
     - 2b037a3 (tree by stage, register gates on the tree, power recovery by flavor), RTL of 92c41e5; the tree
       database of the recovery fault kept, so a trial
     - detailed routing (clean); routed-layout repair run again after a fault
     - -10.1 routed before repair, -1.9 after its flavor steps; +17.8 at global route (``wdclk`` deleted)
     - 0 at global route
     - -2.8 routed before repair, +5.5 after its flavor steps
     - 0
     - 0 router markers; no sign-off run
     - 7,434.7 of standard cells routed, SLVT 1.3%, 4,461 hold buffers (5.2% needed by neither corner)
     - ``18_release13_first_tree.rst``
   * - 19
     - b95a19a, moved to d6e393f during global routing (``make signoff`` in a clean clone, 12 threads); trial R
       on run 18's routed layout with d6e393f's routed repair
     - GDS and sign-off run of a layout with a smaller outline than the frozen one: ``SIGNOFF OPEN``, 26 passed,
       goals open on ``die_area_um2``; hand-off failed
     - +6.4 at sign-off (trial R +6.3)
     - 0 at sign-off
     - +5.4 at sign-off (trial R +5.9)
     - 0
     - 0 router markers; DRC and LVS pass beyond stock rules
     - 7,457.5 of cells, 77.8 mW, SLVT 1.5%, 4,607 hold buffers (11.1% needed by neither corner)
     - ``19_release13_routed_trials.rst``
   * - 20
     - e7522b1 (``make signoff`` in a clean clone, 12 threads); trial T3 on run 19's routed layout with the
       hold-buffer trim of dcf708f
     - Frozen outline routed clean; stopped in the routed repair's detailed route (DRT-1231), no GDS or sign-off
       run. Trial T3 killed for memory in its detailed route
     - +6.4 after the routed repair's flavor steps (before its sizing)
     - 0 after the flavor steps
     - +1.8 after the flavor steps, which sent the block to the sizing step
     - 0 at global route
     - 0 router markers after detailed route; the routed repair's route stopped with 774 violations after pass 1
     - 4,250 hold buffers before the routed repair (6.2% needed by neither corner)
     - ``20_release13_frozen_outline.rst``
   * - 21
     - 42ea1c8, moved to d670aca during the clock tree (``make signoff`` in a clean clone, 14 threads); trial T5 on
       run 20's routed layout with 0bd4990's routed repair
     - Run 21 stopped in detailed route after rebuilding run 20's layout; T5 stopped with DRT-1231 in its first
       sizing route, and its second was lost with the machine
     - +6.4 after T5's flavor steps
     - 0 after the flavor steps
     - +1.8 after the flavor steps; the sizing step then read 68 endpoints under 6 ps
     - 0 at global route
     - 17,432 violations after run 21's pass 0, as in run 20; T5's sizing route 787 after pass 1
     - T5's trim chose 207 of 4,250 hold buffers
     - ``21_release13_route_retry.rst``
   * - 22
     - 6665c61 (``make signoff`` in a clean clone, 14 threads)
     - GDS and sign-off: every goal met, ``SIGNOFF FAIL`` only on the stale goals row of the pending list; own
       checks fail on ``clock-report`` (30.1 ps) and ``hold-classes``; hand-off check passes
     - +7.2 at sign-off
     - 0 at sign-off
     - +5.6 at sign-off
     - 0 at global route
     - 0 router markers after both detailed routes; 0 DRC violations in 56 windows
     - 7,393.6 of cells, 77.5 mW, SLVT 2.6%, 4,091 hold buffers (10.6% needed by neither corner)
     - ``22_release13_candidate.rst``
   * - 23
     - 372b458 (``make signoff`` in a clean clone beside the lock, 14 threads; grid for the 1.5% IR share)
     - GDS and sign-off: IR 0.73% on VDD and 0.74% on VSS, ``SIGNOFF FAIL`` on the hold goal alone (+1.76 ps at
       FF); own checks fail on ``hold-classes`` alone; hand-off check passes
     - +6.3 at sign-off
     - 0 at sign-off
     - +1.76 at sign-off
     - 0 at global route
     - 0 router markers after both detailed routes; 0 DRC violations in 56 windows
     - 7,345.2 of cells, 77.4 mW, SLVT 1.8%, 3,616 hold buffers (10.4% needed by neither corner)
     - ``23_ir_share_grid.rst``
   * - 24
     - 643d971, moved to 84877d6 (pending list only) during the clock tree (``make signoff`` in a clean clone beside
       the lock, 14 threads); trial T9 on run 23's layout
     - GDS and sign-off: ``SIGNOFF PASS``, 28 passed, IR 0.73% on VDD and 0.74% on VSS; own checks fail on
       ``hold-classes`` alone; hand-off check passes
     - +6.1 at sign-off
     - 0 at sign-off
     - +5.9 at sign-off
     - 0 at global route
     - 0 router markers after both detailed routes; 0 DRC violations in 56 windows
     - 7,346.1 of cells, 77.4 mW, SLVT 1.9%, 3,625 hold buffers (11.0% needed by neither corner)
     - ``24_hold_trim_reread.rst``
