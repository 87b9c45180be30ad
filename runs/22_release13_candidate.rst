Run 22: release 1.3 to GDS and sign-off, the routed repair routing the whole block again
========================================================================================

Run 22 is one ``make signoff`` from a clean clone of commit 6665c61 with an empty build folder and ``HOME`` empty,
at the flow's 14 threads, from 19:46:55 to 23:00:23 UTC on 2026-12-23 (3 h 13 min), on a build machine of 15
cores and 47 GB that held none of the earlier sessions' build folders. It is the first release 1.3
layout with the frozen outline to reach GDS. Its routed repair ran 0b0c9fe's route: after the sizing step
every signal net lost its wires and the detailed router routed the whole block again, which ended with 0
violations. Sign-off met every goal of release 1.3; its verdict was ``SIGNOFF FAIL`` only because the pending
list still held the goals row, which sign-off asks to remove once nothing fails under it. The project's own
clock report (port registers 30.1 ps from their mean at SS, against 30) and hold-buffer count (10.6%, against
5%) failed, and the hand-off check passed. Release 1.3 is therefore not signed off.

.. image:: ../doc/images/shiraz_wdb_final_run22.png

Run 22's final layout (``flow/layout_image.py`` on ``6_final.odb``): client FIFOs along the north edge (green),
pseudo-channels 1 (orange) and 0 (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the
west edge (yellow), pins in red.

Stages
------

.. list-table:: Run 22's stages (14 threads), from the flow's logs
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - What it gave
   * - Synthesis and floorplan
     - 19:50
     - ``Outline: box 224.640 x 112.320 um, notch 78.624 x 50.490 um, core of the L 20538.7 um2``
   * - Placement
     - 20:01
     -
   * - Clock tree
     - 20:13
     - ``Clock delay buffers: 45 over 346 groups``; ``Clock cells renamed without a hierarchy divider: 746``;
       1,192 hold buffers
   * - Global route
     - 20:32
     - 1,990 endpoints under the hold margin, ``Inserted 1605 hold buffers``, as in runs 20 and 21
   * - Detailed route
     - 21:16
     - 0 violations after 12 passes, ``detailed_route`` 2,587 s, peak 22.6 GB
   * - Fill stage (routed repair)
     - 22:17
     - 3,631 s, of which 29 min for the second detailed route; see below
   * - Final report and GDS
     - 22:22
     -
   * - Sign-off, own checks and hand-off
     - 23:00
     - see below

Every stage up to the detailed route gave run 20's and run 21's figures. The machine ran the stages about twice
as fast as the earlier one (placement 11 minutes against 22 in run 21, detailed route 43 minutes against
1 h 31 min in run 20).

The routed repair
-----------------

On the extracted wires of the routed layout the repair read run 20's figures again (setup -2.4 ps at SS, hold
-1.4 ps at FF); its flavor steps gave setup +6.4 ps and hold +1.8 ps, with 11,912 cells changed in flavor
(11,133 kept on RVT from LVT by the recovery, SLVT 2.6%). The sizing step then ran::

    Hold trim: 207 of 4250 hold buffers chosen with 8.0 ps kept at SS and FF; kept for hold 4040, for the driver's setup 3, for their loads 0
    Hold trim: 207 hold buffers removed
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    ECO sizing: 48 cells added, 0 resized or moved, 294 nets changed
    ECO sizing: the whole block is routed again from its guides (48403 nets lose their wires)

The resizer's table started at 0.988 ps on ``u_channel0/u_data1/u_sram/wdata_in[25]``, as in trial T5, and ended
at 6.003 ps. The second detailed route took 29 min 7 s: 17,181 violations after pass 0, then 2,544 and 1,902,
and 0 at the end, with a peak of 30.2 GB for the session (the repair's timer and the router together). On the
new wires, and after the flavor steps ran once more::

    ECO sizing: the router ended with 0 markers
    ECO sized slow setup: worst slack 2.0 ps
    ECO sized fast hold: worst slack 3.9 ps
    ECO: 19 cells moved to a faster flavor for setup on the new wires
    ECO: 74 cells moved to a slower flavor for hold on the new wires
    ECO sized and routed slow setup: worst slack 6.9 ps
    ECO sized and routed fast hold: worst slack 5.6 ps

Every net's new wires moved setup by 4.4 ps and hold by 1.7 ps from the figures that the sizing step had
worked to; the flavor steps on the new wires gave both back, without touching a wire. The lanes' choice changed
no cell on the new wires (worst window slack 6.1 ps, lane 3).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/shiraz_wdb.toml -j 6 --record`` beside the own checks and the hand-off
(``build/signoff/shiraz_wdb.log``)::

    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/*: nothing fails under the pending row shiraz_wdb:goals: remove the row
    SIGNOFF FAIL shiraz_wdb (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other group passed. ``lock`` was not applicable in the clone's folder, which has no locked copy beside it;
``record`` wrote the run's 20 figures to ``runs/signoff.csv`` (now committed). The goals:

.. list-table:: Release 1.3's goals on run 22, against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (sign-off run 11)
     - Run 22
     - Goal
   * - ``power_mw``, TT, sustained workload
     - 89.6
     - 77.48
     - at most 82.0
   * - ``cell_area_um2``
     - 8,287
     - 7,393.6
     - at most 8,100
   * - ``setup_slack_ns``, SS
     - +0.0065
     - +0.00722
     - at least +0.005
   * - ``hold_slack_ns``, FF
     - +0.0051
     - +0.005633
     - at least +0.005
   * - ``die_area_um2``
     - 25,232
     - 25,232
     - the frozen outline
   * - Lane bytes per cycle, release latency
     - 32, 7 cycles
     - 32, 7 cycles
     - 32, at most 7

Other sign-off figures: 0 router violations, 0 DRC violations in the 56 windows that the deck ran on (24,954
markers of stock rules), IR drop 1.72% on VDD and 1.81% on VSS, clock latency 265.6 ps and skew 62.7 ps,
mutants 96.7% with the one known survivor (``ren_in`` stuck at 1), lines and branches 100%.

Power by group (``make power-groups`` on the run's sign-off folder)::

    power group SRAMs: 37.0 mW over 10 instances
    power group flops: 17.0 mW over 10908 instances
    power group clock network: 9.9 mW over 1287 instances
    power group other cells: 13.6 mW over 109757 instances
    power group leakage (in the groups above): 1.34 mW
    POWER GROUPS: total 77.48 mW over 121962 instances

Release 1.2's groups were 37.0, 20.2, 16.4 and 16.1 mW, with 1.5 mW of leakage (*Shiraz-WDB integration notes*,
section *Power at the sustained workload*).

The own checks and the hand-off
-------------------------------

From ``build/signoff/checks.log``::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns   (RTL and final netlist)
    SCAN FLUSH PASS: 9 chains shifted intact over 1359 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 320.4 ps late, 211.6 ps early, skew 62.9 ps over 10775 sinks; 5625 port registers within 30.1 ps of their mean 266.3 ps
    clock_report SS: MISS with extracted parasitics, core_clk port registers 30.1 ps from their mean, over 30
    clock_report FF core_clk: insertion 207.5 ps late, 133.0 ps early, skew 46.1 ps over 10775 sinks; 5625 port registers within 21.1 ps of their mean 177.0 ps
    CLOCK REPORT FAIL: 6_final.odb misses its targets at SS
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 49.8% of the L, SLVT 2.6% of cells
    HOLD CLASSES FAIL: 6_final.odb, 432 of 4091 hold buffers (10.6%) needed by neither corner at +5 ps, limit 5%
    OWN CHECKS FAIL: clock-report hold-classes
    HANDOFF CHECK PASS: shiraz_wdb_1_3, abstract, Liberty SS TT FF, netlist with SPEF in both modes, SS and FF models within 5 ps of the routed block or pessimistic

The lanes keep at least 6.1 ps inside their window at SS (lane 3's hold side) and 14.8 ps at FF. The hand-off
check's most optimistic arc is ``fill_ready`` clock to output at FF, by 0.4 ps; the clock buffers that the
annotated SDF copy missed in run 19 are now named without the hierarchy divider, and no arc was missed.

The clock report's miss, read with the report's own method and the same parasitics (a copy of
``scripts/clock_report.tcl`` that also lists the extreme port registers): the latest port registers are the fill
entries' group 4 (``u_fill/g_entry[0]`` and ``[1]``, ``g_group[4]``), at 296.4 ps, 30.1 ps after the mean of 266.3
ps, and they also carry the block's latest arrival (320.4 ps late); the earliest are ``u_ingress1/g_entry[3]``'s
group 2, at 241.3 ps. On the flow's own extraction (``6_final.spef``) the same report reads 26.1 ps. Traced up
through the database, the two fill group 4 gates, at (145.4, 58.1) and (144.8, 59.7) µm, hang on
``u_fill/delaybuf_2_core_clk`` at (123.3, 66.7) µm, below ``clkbuf_leaf_22_core_clk`` at (100.7, 74.8) µm,
``delaybuf_4_core_clk`` at (77.7, 85.9) µm and ``clkbuf_1_0_0_core_clk``, the root's west branch: two delay
buffers that the tree builder inserted itself, and about 70 µm of clock route east to the notch. The fill group 3
gate of entry 0, at (197.9, 72.6) µm, hangs on ``clkbuf_leaf_20_core_clk`` beside it, one level below the east
branch, and the earliest port registers' gate (``u_ingress1/g_entry[3].g_group[2]``) likewise. The same fill
flops are the worst hold endpoints of the tree stage's repair (-49.7 ps on
``u_fill/g_entry[1].g_group[4].group_bits[4]`` D at the start of its hold table). Mending this is a change of the
tree stage (where the builder hangs these two gates, or its delay buffers), so it needs a new run from the
tree.

The hold-buffer count by class: 406 of the 432 buffers that neither corner needs serve scan inputs. The trim
takes a buffer out only if its endpoints keep 8 ps at SS and FF without it, and the check counts it as unneeded
at 5 ps; buffers whose endpoints keep 5 to 8 ps without them stay.

Enable paths of the register gates (design review, P3), by ``scripts/gate_enables.tcl`` on ``6_final.odb`` with
sign-off's parasitics of each corner: the 92 gates' worst enable path is
``u_ingress2/g_entry[2].g_group[3].u_clock_gate/u_gate/ENA`` at both corners, setup +295.9 ps at SS and +543.9
ps at FF, hold +288.9 ps at SS and +144.2 ps at FF.

Sign-off at d7ca3de, the release bars and four more DRC draws
--------------------------------------------------------------

Commit d7ca3de takes the goals row out of ``signoff/pending`` and commits ``runs/signoff.csv`` as run 22's
``--record`` wrote it; neither file is read by the flow. A checkout of d7ca3de beside the locked copy, with its
build folder linked to run 22's, ran from 22:55 to about 23:40 UTC, side by side (``runs/reports/run22_release.txt``):

- ``signoff run signoff/shiraz_wdb.toml -j 4 --out build/signoff/plain_d7ca3de``:
  ``SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
- ``signoff run signoff/shiraz_wdb.toml --release -j 4 --out build/signoff/release_d7ca3de``:
  ``SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
  ``lock`` 3 of 3, ``goals`` 8 of 8 and ``record`` 22 of 22;
- ``signoff run signoff/shiraz_wdb.toml --only drc --seed N -j 1 --out build/signoff/drc_seedN`` for N = 2, 3, 4
  and 5: each passed, with 0 violations in its 56 windows (``runs/reports/run22_drc_windows.txt``).

``scripts/drc_windows.py``, which tells windows apart by the shapes of their clips, counts 154 different windows
of the die's 276 over the default draw and the four seeds; 122 windows were checked by none of them. The two runs
of the default draw above gave the same 56 windows, as they should.

These passes judge run 22's layout, not a release: the own checks of the previous section fail, and the layout
was built at 6665c61, whose pending list still held the goals row.

Trial T6: the tree builder without its own latency balancing
------------------------------------------------------------

The fill group 4 gates hang below two of the tree builder's delay buffers (``Balancing latency for clock
core_clk``, ``inserted 7 delay buffers``). Trial T6 ran the tree stage again on a copy of run 22's placement at 6
threads, with one argument added to the builder:

- ``-delay_buffer_derate 0``: the builder still inserted 7 delay buffers; stopped.
- ``-no_insertion_delay``: no latency balancing by the builder, but its tree then left the register groups
  far apart, and the tree stage's own delay step, which delays early groups only, added
  ``Clock delay buffers: 995 over 347 groups; 22 groups still more than 10 ps early, 98 more than 10 ps late``,
  against run 22's 45, 11 and 53; the median register arrival rose from 286.8 to 329.8 ps at SS. Stopped before
  the stage's hold repair, and not adopted.

What was seen and left
----------------------

- ``make handoff`` depends on the flow's ``final`` target, and in this run it wrote ``6_final.gds`` again (the
  flow's GDS merge, 22:44) while sign-off was running on the same file; sign-off's GDS-to-database comparison
  passed. The merge's inputs had not changed, and why the flow's make ran it again was not traced.
- Sign-off's own ``lock`` check is not applicable in a clone without the locked copy beside it; the runs at
  d7ca3de above were made from a checkout that has one.
- ``scripts/timing_session.tcl`` takes sign-off's SPEF for any database older than it, so an own check pointed
  at an earlier stage's database (``DATABASE=...4_1_cts.odb``) after a sign-off run reads the final layout's
  parasitics on the tree's netlist. It was seen doing so once in this session (a clock report of run 22's tree
  database gave the final layout's figures), and that report was not used.
- The resizer's hold table ended at 6.003 ps with 3 hold buffers in its last line, where the step's own count
  is 48 cells added; the table counts per row.
