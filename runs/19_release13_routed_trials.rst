Run 19: release 1.3's tree fix, routed repair and first sign-off figures (trials)
==================================================================================

Run 19 is one ``make signoff`` from a clean clone of commit b95a19a with an empty build folder and ``HOME``
empty, at the flow's new 12 threads, started at 03:21 UTC on 2026-12-23. Beside it, a copy of run 18's routed
database was taken through the mended routed-layout repair, the fill and final stages and a sign-off run (trial
R below). Trial R showed two faults that every release 1.3 layout so far carries: the outline is smaller than
the outline frozen at RTL freeze, so the ``die_area_um2`` goal fails, and the hand-off check fails on the names
of the gated subtrees' clock buffers. Both are mended in the flow after run 19 had passed its floorplan, so run
19 is a trial too, and no layout of release 1.3 is signed off.

The tree: register groups delayed
---------------------------------

Run 18's tree left the port registers 31.0 ps from their mean at SS (estimated parasitics), against the 30 ps
target. A probe session on that tree (SS, middle of each flop's early and late arrival) put the port
registers' mean at 263.3 ps and showed where the spread came from::

    mean 263.3 n 5627 min 232.3 max 277.3
    GATE u_ingress0/g_entry[3].g_group[2].u_clock_gate/u_gate   n 64 min 232.3 max 233.1 avg 232.7
    GATE u_ingress0/g_entry[3].g_group[1].u_clock_gate/u_gate   n 64 min 238.4 max 240.7 avg 239.5
    u_channel0/u_commit gated=0                                 n 24 min 240.1 max 262.8 avg 248.2

Each gate's own flops lie within 3 ps of one another, but the builder places some gated subtrees early. The
tree stage now measures every register group (a register gate with its subtree, or an ungated leaf buffer with
its flops) after the SRAM and lane gates hang, and puts a BUFx4 (LVT) ahead of each group that arrives more
than 10 ps before the median over all groups' flops (b95a19a). A first version measured against the median of
the ungated flops alone (270.0 ps late arrival), against which the ingress 0 gates read only 5 to 9 ps early,
and it added 3 buffers; the port registers then spread 25.2 ps in the probe. Against the median of all groups
(282.3 ps late arrival) it added 83::

    Clock delay reference: median arrival 282.3 ps at SS over 10499 registers of 344 groups
    Clock delay round 0: 87 groups tried one buffer later, 83 kept, 4 taken out
    Clock delay buffers: 83 over 344 groups; 4 groups still more than 10 ps early, 33 more than 10 ps late

Run 19's tree database is the same as that of the tree trial (SHA-1 of ``4_1_cts.odb`` 8b3a0f5d in both), on
which ``make clock-report`` gave::

    clock_report SS core_clk: insertion 301.7 ps late, 213.6 ps early, skew 42.9 ps over 10775 sinks; 5627 port registers within 17.6 ps of their mean 265.9 ps
    clock_report FF core_clk: insertion 201.8 ps late, 133.7 ps early, skew 40.1 ps over 10775 sinks; 5627 port registers within 17.7 ps of their mean 174.2 ps
    CLOCK REPORT PASS: 4_cts.odb, insertion, skew and port registers within targets at SS and FF

.. list-table:: Tree stage, estimated parasitics
   :header-rows: 1

   * - Figure
     - Run 18's tree
     - Run 19's tree
   * - Port registers from their mean, SS / FF
     - 31.0 / 21.2 ps
     - 17.6 / 17.7 ps
   * - Skew, SS / FF
     - 45.0 / 40.1 ps
     - 42.9 / 40.1 ps
   * - Insertion (late), SS / FF
     - 301.7 / 201.8 ps
     - 301.7 / 201.8 ps
   * - SLVT after the tree's recovery
     - 2.7% (mended recovery, trial)
     - 1.8%

Trial R: run 18's routed layout through the mended repair
---------------------------------------------------------

Run 18's routed-layout repair had ended with -1.9 ps of setup at SS after its flavor steps. The cause was the
power recovery from LVT to RVT, which moves back only the cells of each endpoint's worst path, pass by pass,
and stops after ten passes::

    Recovery L to R pass 7: 1 endpoints under 6.0 ps, 2 cells moved back
    Recovery L to R pass 8: 1 endpoints under 6.0 ps, 2 cells moved back
    Recovery L to R pass 9: 1 endpoints under 6.0 ps, 2 cells moved back

The sizing step that followed sent the whole block through the detailed router again, which stopped after 1 h
38 min on a pin that it could no longer reach::

    [ERROR DRT-1231] Pin u_ingress0/g_entry\[3\].g_group\[4\].group_bits\[23\]$_DFF_P_/SI does not have access point

The routed repair now runs setup and hold by flavor once more after the recovery, works its flavors to 6 ps of
setup and hold, and calls the sizing step only for what is left under 5.5 ps. The sizing step also takes the
wires off the nets of every cell beside a changed one, so that the router finds their pins again (d6e393f; that
part has not run yet). On a copy of run 18's routed database, at 4 threads, the repair ended without sizing::

    ECO setup pass 0: 1 endpoints under 6.0 ps
    ECO: 23 cells moved to a faster flavor for setup after recovery
    ECO: 7 cells moved to a slower flavor for hold after recovery
    ECO repaired slow setup: worst slack 6.3 ps
    ECO repaired fast hold: worst slack 5.9 ps
    ECO sizing: nothing to repair

The copy then ran the fill and final stages and ``make signoff SIGNOFF_FLAGS=`` (``signoff run -j 4`` without
``--record``, beside the own checks and the hand-off). Sign-off's verdict, with its figures::

    OPEN  goals        7 of 8 items passed, 0 s
            fail die_area_um2/min: 22404 (at least 25231)
    FAIL  record       15 of 22 items passed, 0 s
    figures: ... die_area_um2=22404 core_area_um2=21723 cell_area_um2=7434.7 wire_length_um=3.909e+05 power_mw=77.581 period_ns=0.833 setup_slack_ns=0.006274 hold_slack_ns=0.005949 ...
    SIGNOFF FAIL shiraz_wdb (not signed off): 26 passed; failed: record; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check fails because the run compares its figures with release 1.2's row of ``runs/signoff.csv``,
which a ``--record`` run replaces. The own checks and the hand-off::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1359 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 307.6 ps late, 192.7 ps early, skew 70.7 ps over 10775 sinks; 5627 port registers within 35.5 ps of their mean 245.7 ps
    clock_report FF core_clk: insertion 205.8 ps late, 123.0 ps early, skew 55.3 ps over 10775 sinks; 5627 port registers within 29.0 ps of their mean 159.6 ps
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 56.4% of the L, SLVT 1.2% of cells
    HOLD CLASSES FAIL: 6_final.odb, 432 of 4461 hold buffers (9.7%) needed by neither corner at +5 ps, limit 5%
    HANDOFF FAIL: model/SS, model/TT, model/FF, shiraz_wdb_SS.lib, shiraz_wdb_TT.lib, shiraz_wdb_FF.lib

.. list-table:: Trial R against release 1.2 (sign-off figures, TT power in the sustained workload)
   :header-rows: 1

   * - Figure
     - Release 1.2 (sign-off run 11)
     - Trial R
     - Release 1.3 target
   * - ``power_mw``
     - 89.6 mW
     - 77.6 mW
     - at most 82.0 mW
   * - SRAMs / flops / clock network / other cells
     - 37.0 / 20.2 / 16.4 / 16.1 mW
     - 37.0 / 17.0 / 9.7 / 14.0 mW
     -
   * - Leakage (in the groups above)
     - 1.5 mW
     - 1.3 mW
     -
   * - ``cell_area_um2``
     - 8,287 um2
     - 7,434.7 um2
     - at most 8,100 um2
   * - ``setup_slack_ns`` at SS / ``hold_slack_ns`` at FF
     - +6.5 / +5.1 ps
     - +6.3 / +5.9 ps
     - at least +5 ps each
   * - SLVT share of cells
     - 26.3%
     - 1.2%
     - at most 20%
   * - Hold buffers needed by neither corner at +5 ps
     - not measured (run 14: 1,378 of 2,660 served only the tree's margin)
     - 432 of 4,461 (9.7%)
     - at most 5%
   * - Port registers from their mean, SS (routed)
     - 17.7 ps (run 14)
     - 35.5 ps (run 18's tree)
     - at most 30 ps
   * - Die area
     - 25,232 um2
     - 22,404 um2
     - 25,231 to 25,232 um2 (outline frozen)

Trial R carries run 18's tree, so its port-register window is that of the tree before the delay step. Its
power, area and slack figures are those of a smaller outline than the frozen one.

Faults found by trial R
-----------------------

- Outline. The floorplan script grew the box from the synthesized area at 48% utilization, and release 1.3's
  smaller netlist gave 211.68 um x 105.84 um, while the chip reserves the L frozen at RTL freeze (224.64 um x
  112.32 um, the ``die_area_um2`` goal). The script now takes the frozen box height (``L_BOX_HEIGHT``) and stops
  if the L cannot hold the netlist at 48% (18a1eac). ``make check-floorplan`` holds the box, and on run 18's
  placement it fails as it should: ``FAIL box 211.680 x 105.840 um is the outline frozen at RTL freeze (224.64 x
  112.32 um)``, ``76 passed, 1 failed``. Runs 18 and 19 both carry the smaller outline.
- Hand-off names. The tree builder names a gated subtree's buffers after the gate's output net, which gives
  756 top-level names with an escaped divider, such as ``clkbuf_3_2__f_u_ingress2\/g_entry\[0\].g_group\[3\].group_clk``.
  The hand-off's annotated SDF copy then missed 746 cell arcs (``handoff: 279275 of 286239 delays
  annotated``), and the check failed at every corner. The tree stage now renames those cells without the
  divider (1559387). A probe on run 19's tree database renamed all 756 and found each under its new name.
- Hold buffers needed by neither corner. Run 18's routed layout before its repair had 233 of 4,461 (5.2%). The
  routed repair's recovery then moved 10,492 cells from LVT to RVT, which slowed the data paths behind the
  hold buffers, and the share rose to 9.7%. Global route now repairs setup, recovers power from SLVT to LVT and
  from LVT to RVT, and only then repairs hold, so that its hold buffers meet the flavors that the layout keeps.

Run 19
------

Run 19's clone was moved from b95a19a to d6e393f at 05:00 UTC, during global routing. The two commits change
``flow/eco.tcl``, which the fill stage reads first, and the specification, so every stage up to detailed
routing ran the files of both commits alike.

.. list-table:: Run 19's stages (12 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 03:21 to 03:50
     - ``make check-floorplan``: 77 passed; ``signoff run --early``: ``SIGNOFF PARTIAL``, 4 passed
   * - Tree
     - 18 min 41 s
     - 83 delay buffers, tree as above, SLVT 1.8% after recovery
   * - Global route
     - 45 min 20 s
     - 0 overflow, 1,996 hold buffers at a 6 ps margin, SLVT 1.5%
   * - Detailed route
     - 1 h 46 min 54 s
     - 0 violations (19,273, 2,718, 2,007, 72, 9, 9 and 0 after its seven passes)
   * - Routed repair
     - 20 min 48 s
     - flavors only: setup +6.4 ps at SS, hold +5.8 ps at FF, ``ECO sizing: nothing to repair``

The own checks on run 19's final layout (``make signoff``'s ``build/signoff/checks.log``)::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1359 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 299.8 ps late, 202.2 ps early, skew 53.0 ps over 10775 sinks; 5627 port registers within 22.8 ps of their mean 252.7 ps
    clock_report FF core_clk: insertion 198.6 ps late, 127.6 ps early, skew 44.3 ps over 10775 sinks; 5627 port registers within 18.4 ps of their mean 165.1 ps
    CLOCK REPORT PASS: 6_final.odb, insertion, skew and port registers within targets at SS and FF
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 56.5% of the L, SLVT 1.5% of cells
    HOLD CLASSES FAIL: 6_final.odb, 510 of 4607 hold buffers (11.1%) needed by neither corner at +5 ps, limit 5%

The tree's delay step holds on the routed wires: the port registers stay 7.2 ps inside the 30 ps window at SS,
where trial R's layout, with run 18's tree, was 5.5 ps outside it. The hold buffers that no corner needs are 406
on scan shift inputs, 173 between registers, 46 at SRAM inputs and 37 at input ports (a buffer serving several
classes counts in each).

Sign-off's run inside ``make signoff`` (``-j 6 --record``, 07:05 to 07:48 UTC; ``runs/reports/run19_signoff.txt``)::

    OPEN  goals        7 of 8 items passed, 0 s
            fail die_area_um2/min: 22404 (at least 25231)
    figures: ... die_area_um2=22404 core_area_um2=21723 cell_area_um2=7457.5 wire_length_um=3.9013e+05 power_mw=77.797 period_ns=0.833 setup_slack_ns=0.006408 hold_slack_ns=0.005404 ...
    SIGNOFF OPEN shiraz_wdb (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals row of ``signoff/pending`` covered the die area, so the verdict is OPEN. The clone's new row of
``runs/signoff.csv`` is not kept, since the layout has the wrong outline. The hand-off failed as in trial R
(``handoff: 279235 of 286219 delays annotated``), since run 19's tree predates the renaming.

.. list-table:: Run 19 against release 1.2 (sign-off figures; TT power in the sustained workload, an estimate)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 19
     - Release 1.3 target
   * - ``power_mw``
     - 89.6 mW
     - 77.8 mW
     - at most 82.0 mW
   * - SRAMs / flops / clock network / other cells
     - 37.0 / 20.2 / 16.4 / 16.1 mW
     - 37.0 / 17.0 / 9.9 / 14.0 mW
     -
   * - Leakage (in the groups above)
     - 1.5 mW
     - 1.3 mW
     -
   * - ``cell_area_um2``
     - 8,287 um2
     - 7,457.5 um2
     - at most 8,100 um2
   * - ``setup_slack_ns`` at SS / ``hold_slack_ns`` at FF
     - +6.5 / +5.1 ps
     - +6.4 / +5.4 ps
     - at least +5 ps each
   * - SLVT share of cells
     - 26.3%
     - 1.5%
     - at most 20%
   * - Hold buffers needed by neither corner at +5 ps
     - not measured
     - 510 of 4,607 (11.1%)
     - at most 5%
   * - Port registers from their mean, SS / FF (routed)
     - 17.7 / 13.8 ps
     - 22.8 / 18.4 ps
     - at most 30 ps
   * - Die area
     - 25,232 um2
     - 22,404 um2
     - 25,231 to 25,232 um2

.. figure:: ../doc/images/shiraz_wdb_final_run19.png

   Run 19's final layout, with the smaller outline (211.68 um x 105.84 um box).

Global route recovering power before hold repair (attempt 2 on the hold buffers)
----------------------------------------------------------------------------------

A trial of the global-route stage from run 19's tree database ran the repair in the post-route hook, with the
stock repair off: slew and setup repair, recovery from SLVT to LVT and from LVT to RVT (9,991 cells kept on
RVT), then hold repair. In two runs the hold repair stopped at once, the second time with the recovery's swaps
inside an incremental global route::

    Flavors after recovery: 45323 cells, RVT 27505, LVT 17094, SLVT 724 (1.6%)
    repair_timing -setup_margin 20 -hold_margin 6 -repair_tns 100 -hold -verbose
    [ERROR EST-0104] inconsistent parasitics state

A probe session repeated it with 200 swaps by ``replace_cell`` after ``estimate_parasitics -global_routing``,
another estimate, and ``repair_timing -hold`` (``PROBE A failed: EST-0104``). So the resizer's hold repair on
global-route parasitics does not accept the swapped cells. A third trial swapped the flavors through the
database (``swapMaster``), as the routed repair does, and stopped in the same way after the same recovery
(9,991 cells kept on RVT). What leaves the estimator in that state has not been found. The change was left out
of the flow, and the hold-buffer goal stays open after these attempts.

Left open
---------

- No layout has the frozen outline yet, so no release 1.3 figure is a sign-off figure of the release.
- Hold buffers needed by neither corner: 11.1% in run 19 and 9.7% in trial R against 5%.
- The hand-off's renaming of the clock buffers has been probed on run 19's tree database only.
- The routed repair's sizing step, with the neighbours' nets rerouted, has not run.
- Sign-off's DRC deck checked its own sample of windows in each run (``deck ran 258 rules``); the four runs with
  other seeds that release 1.3 asks for were not made, since neither layout is the release's.
- CI's steps (``.ci/run``) passed on a clean clone of 18a1eac with the frozen outline (lint, ``signoff-ci``,
  placement, ``make check-floorplan`` 77 passed with the L's core at 46.1% placed, ``signoff run --early``).
